.. ============================================================================
.. index.rst : table of flow runs
.. ============================================================================

==========
Flow runs
==========

Every flow run is listed below, in order. Timing is at the stage reached:
setup WNS and TNS at the slow corner and hold WNS at the fast one, in ps,
with ideal clocks before the tree. Overflow is the global router's total on
the placed database. Area is standard cell area (taps included, macros
excluded) and, after a slash, the core. A dash marks a figure that the
stage does not give.

== ============= ========= ====== ===== ====== ==== ======== ==== =============== ================
#  Level, run    Stage     Cells  WNS   TNS    Hold Overflow DRC  Area (um2)      Record
== ============= ========= ====== ===== ====== ==== ======== ==== =============== ================
1  bank, sq8     synthesis 9,311  --    --     --   --       --   1,281           bank_sq_depth
2  bank, sq16    synthesis 13,207 --    --     --   --       --   1,851           bank_sq_depth
3  bank, sq24    synthesis 15,968 --    --     --   --       --   2,319           bank_sq_depth
4  bank, sq16    placement 13,303 0     0      -0.1 not run  --   2,082 / 8,958   bank_sq_depth
5  bank, sq24    placement 15,890 0     0      -0.1 0        --   2,585 / 9,896   bank_place_sq24
6  bank, ci-flow placement 15,890 0     0      -0.1 0        --   2,585 / 9,896   bank_checks
7  top, early    synthesis 30,980 --    --     --   --       --   4,609           bank_checks
8  bank, ci-flow placement 15,883 0     0      -0.1 0        --   2,585 / 9,896   bank_place_sq24
9  bank, sq24    tree      19,652 -8.5  -9.5   0    not run  --   3,000 / 9,896   bank_cts_trial
10 top, place 1  placement 37,250 0     0      -231 0        --   5,937 / 138,170 top_spine
11 top, place 2  placement 39,551 -1017 -1.8e6 -203 stopped  --   6,657 / 129,960 top_spine
12 top, place 3  placement 36,761 -565  -9.7e5 -240 8,795    --   5,887 / 129,960 top_spine
13 top, place 4  placement 37,384 -555  -4.2e5 -232 0        --   5,954 / 138,170 top_spine
14 top, place 5  placement 37,372 -690  -1.5e5 -244 0        --   5,453 / 138,170 top_spine
15 top, place 6  placement 37,554 -753  -1.8e6 -232 0        --   5,995 / 138,170 top_spine
16 bank, sq24    placement 15,847 0     0      -0.1 0        --   2,580 / 9,896   bank_place_sq24
17 bank, sq24    tree      18,871 0     0      0    not run  --   2,931 / 9,896   bank_route
18 top, place 7  placement 37,312 0     0      -221 0        --   5,935 / 138,170 top_spine
19 bank, sq24    routed    20,862 -22   -99    +4.4 0        0    3,037 / 9,896   bank_route
20 top, place 8  placement 37,334 0     0      -221 0        --   5,941 / 138,170 top_clock
21 top, tree 8   tree      48,891 -432  -4,799 0    --       --   7,030 / 138,170 top_clock
22 top, route 8  routed    50,347 -52   -106   -14  0        0    7,143 / 138,170 top_route
23 bank, eco     routed    20,869 +12   0      +5.5 0        0    3,038 / 9,896   bank_route
24 bank, eco2    routed    20,869 +11   0      +6.0 0        0    3,038 / 9,896   bank_eco_rails
25 top, eco      routed    50,597 -2.2  -2.2   +5.3 0        0    7,014 / 138,170 top_eco
26 top, final    routed    52,601 -32   -226   -17  0        0    7,167 / 138,170 top_final_eco
27 top, last     routed    53,156 -52   -1,688 -3.1 0        0    7,250 / 138,170 top_final_eco
28 top, vt       routed    53,156 +0.4  0      +0.2 0        0    7,250 / 138,170 top_vt_eco
29 top, slew     routed    54,094 -4.0  -4.0   -7.1 0        0    7,325 / 138,170 top_vt_eco
30 top, close    routed    54,094 +12   0      +1.3 0        0    7,325 / 138,170 top_vt_eco
31 top, repeat   routed    54,172 +13   0      +1.0 0        0    7,333 / 138,170 top_repeater_eco
32 top, hold     routed    54,172 +13   0      +2.3 0        0    7,333 / 138,170 top_repeater_eco
33 bank, trial 1 tree      18,830 --    --     +10  not run  --   2,929 / 9,896   bank_straight
34 bank, trial 2 global rt 17,334 +15   0      +10  0        --   2,820 / 9,896   bank_straight
35 bank, sq24    routed    17,313 -44   -542   +7.4 0        0    2,819 / 10,453  bank_straight
36 bank, eco     routed    17,355 +8.7  0      +4.5 0        0    2,822 / 10,453  bank_straight
37 top, straight placement 38,699 0     0      0    0        --   6,060 / 143,581 top_straight
38 top, straight global rt 50,501 +22   0      +10  0        --   6,853 / 143,581 top_straight
39 top, straight routed    50,501 -37   -37    -10  0        0    6,853 / 143,581 top_straight
40 top, window   global rt 50,226 +21   0      +9.5 0        --   6,842 / 143,581 top_window
41 top, window   routed    50,226 -10   -14    -9.1 0        0    6,842 / 143,581 top_window
42 top, eco 1    routed    50,336 +11   0      -1.1 --       1864 --              top_window
43 top, eco 2    routed    50,336 -9.5  -10    -5.8 --       0    6,851 / 143,581 top_window
44 top, m6       global rt --     +22   0      +10  0        --   --              top_m6
45 top, m6       routed    49,985 -39   -73    -14  --       0    --              top_m6
46 top, m6 eco   routed    49,985 +8.4  0      -17  --       0    --              top_m6
47 top, m6b      global rt --     +21   0      +10  0        --   --              top_m6
48 top, m6b      routed    51,646 -12   -19    -6.8 --       0    --              top_m6
49 top, m6b eco  routed    51,646 +7.1  0      +4.8 --       0    --              top_m6
50 top, m6c      routed    51,646 -15   -24    -7.0 --       0    --              top_m6
51 top, m6c eco  routed    51,646 +5.0  0      +3.7 --       0    --              top_m6
52 top, m6d      routed    51,675 -16   -61    -11  --       0    --              top_m6
53 top, m6d eco  routed    51,675 +5.4  0      +4.1 --       0    --              top_m6
54 bank, release routed    18,746 -31   -451   +5.4 --       0    2,822 / 10,453  release_1_0
55 bank, rel eco routed    18,769 +3.2  0      +3.3 --       0    2,824 / 10,453  release_1_0
56 top, release  routed    52,643 -18   -20    -11  0        0    7,165 / 143,581 release_1_0
57 top, rel eco  routed    52,643 +9.4  0      +4.7 --       0    7,165 / 143,581 release_1_0
58 top, rep150   global rt --     +24   0      +10  0        --   --              top_repeaters
59 top, rep170   global rt --     +21   0      +10  0        --   --              top_repeaters
60 top, rep150   routed    53,523 -35   -56    -5.9 --       0    7,190 / 143,581 top_repeaters
61 top, rep eco  routed    53,523 +8.5  0      +4.2 --       0    7,190 / 143,581 top_repeaters
62 bank, rel2    routed    18,746 -31   -451   +5.4 --       0    2,822 / 10,453  release_1_0
63 bank, r2 eco  routed    18,769 +3.7  0      +3.3 --       0    2,824 / 10,453  release_1_0
64 top, rel2     routed    53,427 -2.6  -2.6   -6.0 0        0    7,181 / 143,581 release_1_0
65 top, r2 eco   routed    53,427 +6.0  0      +2.1 --       0    7,181 / 143,581 release_1_0
66 top, hb       global rt --     +21   0      +10  0        --   --              hold_cells
67 top, hb2      global rt --     +21   0      +10  0        --   --              hold_cells
68 bank, hb      global rt --     +0.6  0      +10  0        --   --              hold_cells
69 top, hb2      routed    49,540 -19   -68    -1.5 --       0    6,964 / 143,581 hold_cells
70 top, hb2 eco  routed    49,540 +5.9  0      +6.0 --       0    6,964 / 143,581 hold_cells
71 bank, run     routed    18,746 -31   -451   +5.4 --       0    2,822 / 10,453  signoff_run
72 bank, run eco routed    18,769 +3.7  0      +3.3 --       0    2,824 / 10,453  signoff_run
73 top, run      routed    53,427 +1.0  0      -6.5 0        0    7,181 / 143,581 signoff_run
74 top, run eco  routed    53,427 +5.5  0      +4.0 --       0    7,181 / 143,581 signoff_run
75 bank, bist    routed    18,746 -31   -451   +5.4 --       0    2,822 / 10,453  bist_reset_run
76 bank, bist e  routed    18,769 +3.7  0      +3.3 --       0    2,824 / 10,453  bist_reset_run
77 top, bist     routed    54,384 -29   -33    -1.7 0        0    7,232 / 143,581 bist_reset_run
78 top, bist e   routed    54,384 +20   0      +4.6 --       0    7,232 / 143,581 bist_reset_run
79 top, skew e   routed    54,384 +20   0      +4.6 --       0    7,232 / 143,581 skew_eco_run
80 bank, reb     routed    18,746 -31   -451   +5.4 --       0    2,822 / 10,453  rebuild_run
81 bank, reb e   routed    18,769 +3.7  0      +3.3 --       0    2,824 / 10,453  rebuild_run
82 top, reb      routed    54,384 -29   -33    -1.7 0        0    7,232 / 143,581 rebuild_run
83 top, reb e    routed    54,384 +20   0      +4.6 --       0    7,232 / 143,581 rebuild_run
== ============= ========= ====== ===== ====== ==== ======== ==== =============== ================

Run 6 placed as run 5 but failed in its last step, where the search for
unmatched constraint names also caught Liberty warnings. Run 8 is the
bank part of ``make test``, after the macro grid's straps were moved off
the macro sides, and passed every check. The top's synthesis (row 7) maps
with RVT only and keeps the banks as black boxes. Its 30,980 cells are well
above the 19,000 of the plan.

Rows 10 to 15 are top placements on a bank abstract made from the placed
bank, so they are estimates. Their WNS is the flow's own view, in which
``scan_en`` is free and binds; in the functional mode run 4 closes with
+43.3 ps, while runs 5 and 6, with the committed RVT-only flat synthesis,
miss by 690 ps and more in the address generator. Run 1 used simpler
constraints than the project's. Run 18 is the committed flow with the
bank's synthesis recipe at the top, and closes placement timing. Row 16 is
the bank with its pin reset register, and row 17 its clock tree with the
macro clocks on the register tree. Row 19 is the bank with its scan chains
to GDS, with sign-off's extracted timing. Rows 20 and 21 are the top with
its scan chains and its own clock trunk, on bank views from the bank's
tree. Row 21's misses are all scan-port paths into the far partitions,
under a 625 ps budget that the functional mode no longer sets. Rows 19,
22 and 23 give sign-off's own slack with extracted parasitics; row 22 is
the top before its timing ECO, row 23 the bank after its ECO. Row 24 is the
bank's second ECO round, which moved twelve clock cells onto supply straps
for its IR drop. Row 25 is the top after its timing ECO and the redrawn
supply grid, with sign-off's slack.
Rows 26 and 27 are the top's clock rebalance and slew round
(``final_eco``) and the round after it (``last_eco``), each routed afresh
after incremental routes stopped on ``DRT-1231``; their figures are the
flow's final report on its own extraction (runs/top_final_eco.rst).
Sign-off's figures for ``last_eco`` and for ``supply_eco``, which only
ties four supply pins, are in that record.
Row 28 is the top after threshold-voltage swaps on ``supply_eco`` with no
wire change (``vt_eco``), row 29 the slew round on it, routed afresh
(``slew_eco``), and row 30 the swaps on that route (``close_eco``), the
top's last stage. Their figures are the flow's final report on its own
extraction; sign-off's are in runs/top_vt_eco.rst.
Row 31 is ``close_eco`` with repeater chains on its long wires and an
incremental route (``repeater_eco``), and row 32 the threshold-voltage
swaps with a hold margin on it (``hold_eco``), the top's last stage
(runs/top_repeater_eco.rst).

Rows 33 to 36 are the bank by the straight flow (runs/bank_straight.rst):
two trials in a scratch folder, on the old core, to the tree and to
global route, then the routed bank on the core sized from trial 2 and its
single ECO round. Their figures are the flow's own reports; rows 33 and 34
give the repair's result with its 10 ps hold margin.

Rows 37 to 39 are the top by the straight flow on the new partition's
views (runs/top_straight.rst): placement, global route after its repair,
and the routed database before its ECO round, whose route did not finish.
Row 37's timing is the flow's view with estimated wires; rows 38 and 39
are the flow's reports. The cell counts of rows 38 and 39 hold the 4,776
tap cells; row 37's is the count of the placement report.

Rows 40 to 43 are the top with its feeds set in the clock window and the
chain-end fix (runs/top_window.rst), at commit ``1a1d4f4`` on the
partition's views of ``sq24_eco``: global route after its repair, the
routed database (flow report), and its ECO round with an incremental
route, which ended with 1,864 router violations, and again with every
net routed afresh (row 43). Rows 42 and 43 give the ECO variant's final
report. Their cell counts hold the 4,776 tap cells.

Rows 44 to 46 are the top with its trunk on M6 and M7, the port budgets
against the whole design's mean and the threshold-voltage ECO round
(runs/top_m6.rst), on the partition's views of ``sq24_eco``: global route
after its repair, the routed database (flow report) and the ECO round
(flow report). Row 46's hold is read against the port budgets moved by
the port margin (23.5 ps at FF); flat timing of that database read hold
-13.3 ps at FF. The cell counts hold the tap cells.

Rows 47 to 49 are the second run of runs/top_m6.rst, with the tree step's
hold allowance and the route step's 30% slew margin: global route after
its repair, the routed database and the ECO round (flow reports, hold
read against the moved port budgets). Flat timing of row 49's database
passes: setup +7.1 ps at SS, hold +5.0 ps at FF, insertion 542.0 ps,
skew 86.0 ps.

Rows 50 and 51 are the third run of runs/top_m6.rst, with the chain
reorder's net renaming and leaf clock nets left as they were: the routed
database and the ECO round (flow reports). Its global route repeated row
47. Flat timing of row 51's database passes: setup +5.0 ps at SS, hold
+5.1 ps at FF, insertion 541.5 ps, skew 85.5 ps.

Rows 52 and 53 are the fourth run of runs/top_m6.rst, with a leaf buffer
for every register that the tree builder left on an upper level: the
routed database and the ECO round (flow reports). The worst register
clock-pin slew at TT is 41.9 ps; 15 pins of one net stay over the slew
limit (388.3 ps), so no sign-off or flat run was made on it.

Rows 54 to 57 are the release run of runs/release_1_0.rst, made by
make signoff from an empty build folder: each level's routed database
and its ECO round (flow reports). Row 56's overflow is that of its global
route step. The partition's sign-off reads setup -6.6 ps at SS on one
endpoint and the top's 25 slew pins over the limit in ``u_return``; flat
timing over both levels passes (setup +5.8 ps, hold +4.3 ps).

Rows 58 and 59 are the trials of runs/top_repeaters.rst from the release
build's placement, with the tree step's repeater target at 150 and 170 ps:
the global route after its repair (flow logs). Rows 60 and 61 are the
150 ps trial routed and after its ECO round (flow reports, the ECO
round's hold read against the moved port budgets); no slew pin is over
the limit in either.

Rows 62 to 65 are the second build of release 1.0 (runs/release_1_0.rst),
made by make signoff from an empty build folder at ``f8ebb7b``: each
level's routed database and its ECO round (flow reports). Row 64's
overflow is that of its global route step. The partition's route repeats
row 54. Both levels give SIGNOFF PASS, the top on its sign-off run
again at ``3fd4b78`` without the stale pending row that failed it inside
make signoff; flat timing over both levels passes (setup +6.0 ps, hold
+4.2 ps).

Rows 66 to 70 are the trials of runs/hold_cells.rst from the release
build's placement, with hold repaired by the kit's delay cells: at the
global route after its repair (rows 66 to 68, flow logs), and the top's
trial routed and after its ECO round (flow reports, the ECO round's hold
read against the moved port budgets). The top's hold cells fall from
6,360 to 2,436 (5.44% of its cells), and flat timing over both levels
passes on row 70.

Rows 71 to 74 are the sign-off run of runs/signoff_run.rst, one make
signoff from an empty build folder at ``39e6ef0``: each level's routed
database and its ECO round (flow reports). Row 73's overflow is that of
its global route step. The partition repeats rows 62 and 63; the top
differs from rows 64 and 65 in the detail of its detailed route. Both
levels give SIGNOFF PASS in that run, and flat timing over both levels
passes (setup +5.9 ps, hold +4.0 ps).

Rows 75 to 78 are the sign-off run of runs/bist_reset_run.rst, after the
top's RTL change that keeps the BIST result through a core reset: each
level's routed database and its ECO round (flow reports, the top's ECO
round's hold read against the moved port budgets). Row 77's overflow is
that of its global route step. The partition repeats rows 71 and 72. Both
levels give SIGNOFF PASS; flat timing passes but for the clock skew at SS,
101.6 ps against 100 ps.

Row 79 is the top's ECO round made again on row 77's routed database with
the four clock column stages swapped to slower threshold voltages first
(runs/skew_eco_run.rst, at ``5ba1031``). Both levels give SIGNOFF PASS, and
flat timing over both levels passes, the clock skew at SS at 90.1 ps.

Rows 80 to 83 are the rebuild of runs/rebuild_run.rst, one make signoff
from an empty build folder at ``858113e``. Its routed and final databases
at both levels are the same bytes as those of rows 75, 76, 77 and 79, so
the rows repeat them. Both levels give SIGNOFF PASS in that one call, and
flat timing over both levels passes (setup +6.0 ps, hold +4.6 ps, skew
90.1 ps at SS).
