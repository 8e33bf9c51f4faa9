.. ============================================================================
.. top_m6.rst : top with its clock trunk on M6 and M7, threshold-voltage ECO
.. ============================================================================

==========================================================
Top level: trunk on M6 and M7, port margin, swap-only ECO
==========================================================

1. Changes
==========

The previous run (runs/top_window.rst) left three misses with a known
cause each. Every fix below sits in the stage of its cause.

* Clock layers (``flow/vlsu/route_layers.tcl``, run before the global
  route). The plan puts the trunk, the root and the branches on M6 and
  M7; the flow had given them the platform's M4 to M7, and the router had
  put the root-to-west branch on M4 and M2, 31 ps slower than the tree
  step's estimate. The global router gives its clock layer range to every
  clock net that drives no register clock pin. With the range at M6-M7
  for all such nets, the tree builder's inner levels in the crossbar went
  up too, and the first global route ran 45 extra congestion iterations
  (5 before) and was stopped. Now only the nets of the ``clk`` and
  ``pclk`` ports and the nets driven by the trunk, root, branch, feed and
  tap cells (named ``clock_*``, 43 nets) keep the clock type and the
  M6-M7 range; the tree builder's nets take the signal type and the
  signal range, as their leaf nets had.
* Port budgets against the whole design's mean (``flow/lib/port_margin.tcl``,
  in the tree step and the ECO round). At the top the partitions are
  timing models, so the constraints' mean clock arrival counts only the
  top's 7,344 registers; the flat check counts all 32,848. On the routed
  database of the previous run, after threshold-voltage swaps, the flow
  read hold +2.7 ps and the flat check -22.1 ps at FF on the same
  ``lane_data`` paths: the reference register of the port budgets came
  31.4 ps after the whole design's mean at FF (16.4 ps at SS). The script
  estimates that mean from the top's registers and, per partition, its
  clock pin's arrival plus the register count and mean latency of the
  partition's clock views, and moves the clk inputs' earliest arrival and
  the clk outputs' latest required time earlier by the difference (hold:
  the largest over the corners; setup: the slowest corner's).
* ECO round (``flow/vlsu/eco_vt.tcl`` in ``make eco-top``). The round with
  buffers and a fresh route of every net took 69 min and moved setup and
  hold by as much as it repaired (setup -10.4 to -9.5 ps). Threshold-voltage
  swaps keep every wire. On the previous run's routed database
  (``base`` at ``1a1d4f4``, trial in a scratch folder, 3 threads) they gave
  setup -10.4 to +10.6 ps, hold -5.1 to +2.7 ps and 31 to 4 slew pins
  (323.2 to 324.0 ps against 320 ps, loads of ``u_return`` nets) in about
  ten minutes, with 71 swaps.

2. First run (``m6``)
=====================

The stages ran on the partition's final views (``sq24_eco``, built at
``974bfab``), in the main build folder at the working tree of this
record's commit, without the tree step's hold allowance and the route
step's slew margin of section 3. The top was synthesised, floorplanned and
placed again first, as ``flow/vlsu/config.mk`` had changed; the tree step
then gave the feed balance of runs/top_window.rst to the tenth of a ps.
Times and peak memory are the stage's, from ``/usr/bin/time``; the tree
and routing stages had twelve threads on twelve cores.

============ ======= =========== ===============================================
Stage        Time    Peak memory Result
============ ======= =========== ===============================================
tree         3 min   2.0 GB      port margin 2.4 ps at FF on the placement
                                 estimate; 4,464 hold buffers
global route 12 min  --          14 nets on M6-M7; 7 extra congestion
                                 iterations, no overflow; setup +21.8 ps, hold
                                 +10.0 ps after repair; 391 slew buffers in
                                 275 nets, 304 hold buffers
routing      36 min  29.0 GB     0 violations, 0 antenna violations
final        6 min   4.0 GB      setup -39.3 ps (TNS -73.3 ps, 4 endpoints),
                                 34 hold endpoints, 29 slew pins (flow report)
ECO round    15 min  4.2 GB      543 swaps: setup +8.4 ps, hold -19.3 ps
                                 against the port margin, 11 slew pins (flow
                                 report, with the ECO's report and GDS)
============ ======= =========== ===============================================

The trunk is now on M6 and M7 (lengths by layer from the routed DEF, um)::

    clk                M7 102.3
    clock_trunk_1_clk  M6 58.3, M7 25.6
    clock_trunk_2_clk  M6 94.5, M7 10.2
    clock_trunk_3_clk  M6 93.0
    clock_root_clk     M6 240.6, M7 1.7
    clock_west_1_clk   M6 85.0
    clock_west_2_clk   M4 46.4, M6 13.0, M5 10.2, M7 10.2, M2 8.1
    clock_half_0_clk   M6 119.7
    clock_column_0_clk M5 56.3

The router still took M4 and M2 for part of ``clock_west_2_clk``, against
its global route. The column nets drive partition clock pins, which the
global router counts as register clock pins, so they keep the signal
range.

The ECO round's port margin on the routed tree was 23.5 ps at FF (inputs,
hold) and 10.5 ps at SS (outputs, setup): the extraction put the reference
register later against the whole design's mean than the tree step's
estimate had (2.4 ps), so the tree step's hold repair had too little.
Flat timing of the ECO round's database (``make flat-timing
CHECK_DIR=build/checks_m6``):

=============== ======== =====================================
Check           Limit    Measured
=============== ======== =====================================
setup, SS       0        +8.4 ps (func)
hold, FF        0        -13.3 ps, func and shift (miss)
hold, SS        0        +17.1 ps
insertion       595 ps   536.6 ps SS, 380.4 ps FF
skew            100 ps   82.6 ps SS, 78.9 ps FF
=============== ======== =====================================

The clock limits pass with 58 ps and 17 ps to spare: the trunk on M6 and
M7 brought the top's mean arrival at SS from 579.6 ps to 504.1 ps. The
hold misses are the ``lane_data`` and ``cmd_data`` input paths of the
earlier runs. The remaining slew pins are loads of one net,
``u_return/net26981`` (a BUFx5 with 16 loads over 79 by 35 um), at up to
377.6 ps, which the route step's repair had judged within its 20% margin.

On the ECO round's database (``scripts/hold_buffers.py``,
``scripts/check_vt.py`` with ``sq24_eco``): 45,201 cells, 4,768 hold buffers
(10.55%: port 2,134, scan 622, macro 0, functional 2,012); SLVT 16.1% of
184,041 cells.

3. Second run (``m6b``)
=======================

Two more fixes went into the second run, each from a cause that the first
run showed.

* The tree step's hold repair takes an allowance of 21 ps on the port
  margin (``PORT_HOLD_ALLOWANCE`` in ``flow/vlsu/cts.mk``): the difference
  between the port margin of the tree step's placement estimate (2.4 ps)
  and that of the extraction of the routed tree (23.4 ps) in the first run.
* The route step's slew repair takes a margin of 30% of the limit
  (``TOP_ROUTE_SLEW_MARGIN`` in ``flow/vlsu/top.mk``), where the tree step's
  20% had left ``u_return/net26981`` at 377.6 ps once routed.

The run started at the tree step (its inputs had changed) in the main
build folder, on ``sq24_eco``. Times and peak memory as in section 2; the
routing stage shared the machine with the partition's rebuild of section
4 for its first half.

============ ======= =========== ===============================================
Stage        Time    Peak memory Result
============ ======= =========== ===============================================
tree         3 min   2.0 GB      port margin 2.4 + 21 = 23.4 ps at FF;
                                 5,744 hold buffers (4,464 in section 2)
global route 14 min  --          5 extra congestion iterations, no overflow;
                                 setup +21.0 ps, hold +10.0 ps after repair;
                                 692 slew buffers in 449 nets, 9 setup
                                 buffers, 387 hold buffers
routing      40 min  29.2 GB     0 violations, 0 antenna violations
final        6 min   4.1 GB      setup -11.7 ps (TNS -19.2 ps, 3 endpoints),
                                 hold -6.8 ps (18 endpoints), 0 slew pins
                                 (flow report)
ECO round    7 min   4.1 GB      port margin 23.3 ps at FF, 10.1 ps at SS;
                                 27 swaps: setup +7.1 ps, hold +4.8 ps, 0
                                 slew pins (flow report, with the ECO's
                                 report and GDS)
============ ======= =========== ===============================================

Flat timing of the ECO round's database over both levels (``make
flat-timing CHECK_DIR=build/checks_m6b``, 2 min with four runs side by
side) passes every check:

=============== ======== =====================================
Check           Limit    Measured
=============== ======== =====================================
setup, SS       0        +7.1 ps func, +476.9 ps shift
hold, FF        0        +5.0 ps func and shift
hold, SS        0        +22.5 ps
insertion       595 ps   542.0 ps SS, 384.0 ps FF
skew            100 ps   86.0 ps SS, 81.4 ps FF
=============== ======== =====================================

On the ECO round's database (``make hold-buffers check-vt check-area``):
46,862 cells (taps and fill left out), 6,131 hold buffers (13.08%: port
2,914, scan 626, macro 0, functional 2,591), SLVT 16.0% of 185,702 cells
with ``sq24_eco``, channels and outline pass (14 checks). The hold buffers
grew by 1,363 over section 2: the port class by 780 from the tree step's
allowance and the functional class by 579. The port class stays large
because the ``u_cmd_input`` beat registers, which take ``lane_data`` and
``cmd_data``, are clocked about 55 ps after the whole design's mean at FF
behind the large gates' feed, while the inputs may change at that mean.

The picture of the routed database is ``runs/top_m6_route.png``, its clock
nets ``runs/top_m6_clocks.png`` (flow report of the ECO round).

4. Partition rebuilt from an empty folder
=========================================

The partition was rebuilt beside these runs from an empty work folder
(``BANK_WORK=build/bank_rehearsal``), stage by stage, at the working tree
of section 2, with eight threads as pinned but on three to eight cores
shared with the top:

============= =========== ==================================================
Stage         Time        Result
============= =========== ==================================================
synthesis     0 min       --
floorplan and 4 min       ``3_place.odb`` identical byte for byte to the
placement                 main build's
tree          1 min       ``4_cts.odb`` identical byte for byte to the main
                          build's (the chain reorder moves no shared buffer
                          in the partition)
route         119 min     on three cores for most of it; the netlist has 47
                          more ``BUFx2_ASAP7_75t_R`` (hold buffers of the
                          global route step's repair) and a few other cells
                          than the main build's ``sq24``
final         1 min       --
ECO round     54 min      its database differs from ``sq24_eco``
views         stopped     the route step's inputs changed under it
                          (``flow/lib/post_cts.tcl`` is an input of the
                          partition's tree step), and the run was stopped
============= =========== ==================================================

So the partition's placement and tree repeat exactly, but its route step
did not give the signed-off database again: the cause was not found (the
global route step's repair is the first difference seen). The partition
that the next ``make signoff`` builds is therefore a new one, and its
sign-off is open until that run.

The release run later showed the cause to lie in the main build, not in
the flow (runs/release_1_0.rst, section 8.5): its partition matches this
rebuild byte for byte, and its global route step's database matches the
main build's ``sq24``, whose route log ends in a stopped run. The main
build's routed ``sq24``, and with it ``sq24_eco``, came from an older
route in that folder.

5. Sign-off of the second run
=============================

``signoff run signoff/vlsu.toml -j 10 --record`` on the ECO round's
database of run ``m6b``, at commit ``48e9957``, 31 min: SIGNOFF FAIL, 21
checks passed. Excerpt of the verdicts::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    6 of 7: drivers that can fight: scan_out[32], scan_out[33]
    FAIL  equiv        4 of 6: outputs differ: load_data[124];
                       registers: u_addr_gen.vector_data[132]
    FAIL  rtl          4 of 6: the same two points against the RTL
    FAIL  gatesim      12 of 24: workload, strided, gather, backpressure,
                       sq_full and errors fail on the final netlist
    ERROR power, ir    the workload fails on the final netlist
    FAIL  clocks       14 of 16: slew/func/TT and slew/shift/TT 92.724 ps
                       (at most 60), u_addr_gen/vector_error$_DFF_P_/CLK;
                       2 of 7421 pins over
    FAIL  levels       vlsu_bank: no run of its own has judged this GDS

Causes, each read from the database and the netlist:

* Naming. In the database, the port ``scan_out[32]`` sits on the net
  ``scan_out_net_32`` of its buffer, and the net that the chain reorder
  left with the two functional loads (``u_return/load_slew27414``,
  ``wire27415``) is still named ``scan_out[32]``; the netlist writer prints
  it by that name, which in the netlist is the port. The same holds for
  chain 33 and ``u_cmd_input/load_slew27418``. The function of the
  database is right; that of its netlist is not. The failing points of
  structure, equiv and rtl are these two nets' loads, and every gate
  simulation fails on bit 4 of byte 3 of lane 3 of a load, which is
  ``load_data[124]``.
  ``flow/lib/scan_order.tcl`` now renames the net
  (``scan_out_functional_N``) and stops on any net that carries a port's
  name without the port; on this database the latter finds exactly these
  two nets, on ``sq24_eco`` none. On a scratch copy of the database with
  the two nets renamed so, ``signoff run --only structure,equiv`` (a copy
  of the configuration that points at the copy, its own ``--out``) passed
  every item of both checks; its only failures were the pending rows of
  run ``m6b`` for these checks, under which nothing failed any more.
* Clock slew. ``clknet_2_2_0_u_addr_gen/field_clk`` drives eight leaf
  buffers and ``u_addr_gen/vector_error`` from one BUFx16f, over 190 um
  (M3 100.9, M4 43.0, M2 34.6, M5 12.3 um). The run had given the signal
  type to every clock net but the trunk's; ``flow/vlsu/route_layers.tcl``
  now leaves nets that reach a register clock pin as they were (703 nets),
  and turns only the 300 nets that drive none. That did not remove the
  slew (section 6).
* Levels. The partition's whole run (SIGNOFF PASS at ``6c59b4e``) had been
  emptied from ``build/signoff/vlsu_bank`` by a later ``make
  signoff-quick``, whose runs judge part of a level in the same folder.
  Those runs now write to ``build/signoff_part``. The partition's whole
  run was repeated at ``9e858a7`` on ``sq24_eco`` (``-j 3``, 39 min, 6.0 GB
  peak): SIGNOFF PASS, 28 passed, with the figures of its earlier run.

6. Third run (``m6c``)
======================

The third run started at the tree step with both fixes of section 5, at
the code of commit ``9e858a7``, in the main build folder on ``sq24_eco``.
The tree step's chain reorder reported chains 32 and 33 as sharing their
port's buffers and renamed the old nets; the route step kept 703 leaf
clock nets as they were and gave the signal type to 300.

============ ======= =========== ===============================================
Stage        Time    Peak memory Result
============ ======= =========== ===============================================
tree         4 min   2.0 GB      as section 3 (5,744 hold buffers)
global route about   --          5 extra congestion iterations, no overflow;
             15 min              692 slew buffers in 449 nets, 387 hold
                                 buffers (as section 3)
routing      36 min  29.6 GB     0 violations (route stage 54 min in all)
final        6 min   4.2 GB      setup -15.0 ps (TNS -23.6 ps), hold
                                 -7.0 ps, 0 slew pins (flow report)
ECO round    7 min   4.1 GB      port margin 22.2 ps at FF, 8.9 ps at SS;
                                 25 swaps: setup +5.0 ps, hold +3.7 ps, 0
                                 slew pins (flow report)
============ ======= =========== ===============================================

Flat timing over both levels (``make flat-timing CHECK_DIR=build/checks_m6c``)
passes every check: setup +5.0 ps SS (func), +471.7 ps (shift); hold
+5.1 ps FF and +19.4 ps SS, func and shift; insertion 541.5 ps SS, 383.6 ps
FF; skew 85.5 ps SS, 80.9 ps FF. Cells, hold buffers and SLVT share are
those of section 3 (46,862 cells, 6,131 hold buffers, 16.0%); area and
channel checks pass.

``signoff run signoff/vlsu.toml -j 10 --record`` on this database, at the
code of ``9e858a7`` with the pending rows of the naming fault and of
``levels`` taken out: structure, equiv, rtl, gatesim, power and ir now
pass. The run took 32 min: SIGNOFF OPEN, 28 passed (slack, electrical,
LVS, DRC, levels, mutants among them); clocks stays open::

    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 93.264 ps (at most 60),
          u_addr_gen/vector_error$_DFF_P_/CLK; 2 of 7421 pins over

So the clock slew was not caused by the net type: the tree builder hangs
``u_addr_gen/vector_error`` and one more register on a level-2 net of
``u_addr_gen/field_clk`` that also drives eight leaf buffers, and the
router takes 190 um of it on M2 and M3. The fix belongs in the tree step
and is open.

The picture of this routed database is ``runs/top_m6c_route.png``.

7. Views and own checks on the third run
========================================

On the ECO round's database of run ``m6c`` (main build folder, code of
``5e1a9eb``): ``make -j3 top-handoff`` wrote the top's abstract, the three
Liberty views with the outline's area (145,353.04 um2) and the three
SPEF in about 4 min (1.4 GB peak). The own checks then ran through the
runner of ``make signoff`` (``make -o layouts signoff-checks`` with the
models' comparison left out of the list and run after the views), three
at a time, in about 21 min; times and peak memory from the runner's
``/usr/bin/time``:

================== ======= =========== =====================================
Check              Time    Peak memory Result
================== ======= =========== =====================================
flat-timing        5 min   3.5 GB      pass (as section 6)
check-area         0 min   0.5 GB      14 passed, 0 failed
check-vt           0 min   0.4 GB      SLVT 16.0%
hold-buffers       0 min   0.4 GB      bank 923, top 6,131 (13.1%)
own-checks         0 min   0.6 GB      PASS, 0 wrong (each check fails on
                                       its spoiled input)
ir                 16 min  4.2 GB      PASS; worst instance bank0 VDD
                                       7.12 mV (1.02%)
ir-die             12 min  6.9 GB      PASS; whole die at 1.25 times peak:
                                       VDD 6.38 mV (0.91%), VSS 6.94 mV
                                       (0.99%); top's own cells 4.68 mV;
                                       netlist replay of 2,000 cycles with
                                       no mismatch against the RTL
bist-netlist       9 min   2.4 GB      PASS: 19,495 and 9,638 cycles; the
                                       self-test fails as it must
scan-shift-routed  5 min   2.3 GB      48 of 48 chains
reset-x            0 min   0.1 GB      123 passed, 0 failed; self-test
                                       PASS
compare-models     45 min  1.1 GB      PASS at SS, TT and FF for the
                                       partition and the top (run after
                                       the views, two at a time); every
                                       difference over the bar is listed
                                       with its cause
================== ======= =========== =====================================

The whole-die maps with the bumps drawn are ``runs/ir_die_m6c_vdd.png``
and ``runs/ir_die_m6c_vss.png``.

8. Fourth run (``m6d``)
=======================

On ``m6c`` the tree builder had hung two registers of ``u_addr_gen``
(``vector_error`` and ``vector_store``, placed away from every cluster of
their gated clock) straight on the level-2 net
``clknet_2_2_0_u_addr_gen/field_clk``, beside eight leaf buffers and one
dummy load, and the net spans about 55 by 106 um. A third register,
``u_arbiter/holding``, sat the same way on a level-2 net of the register
tap. The tree step now gives each register that it finds on a net that
also feeds a clock buffer a leaf buffer of the tree's own cell beside it
(``flow/vlsu/clock_leaves.tcl``, first of the top's edits on the built
tree), and stops if one is left. It found these three.

The run started at the tree step in the main build folder, on
``sq24_eco``, with the code of this record's commit less the route step's
slew margin (30% here). The flow ran on eight cores, beside the
partition's route.

============ ======= =========== ===============================================
Stage        Time    Peak memory Result
============ ======= =========== ===============================================
tree         4 min   2.0 GB      3 leaf buffers; 5,729 hold buffers
global route 13 min  3.4 GB      5 extra congestion iterations, no overflow;
                                 700 slew buffers in 463 nets, 96 hold
                                 buffers
routing      57 min  29.2 GB     0 violations (route stage 70 min in all)
final        6 min   4.0 GB      setup -16.0 ps (TNS -60.7 ps), hold
                                 -11.4 ps; 15 slew pins, up to 388.3 ps
                                 (flow report)
ECO round    7 min   4.0 GB      67 swaps: setup +5.4 ps, hold +4.1 ps; the
                                 15 slew pins stay (flow report)
============ ======= =========== ===============================================

The clock slew was read in an OpenSTA session at TT with the final SPEF
and ``6_final.sdc`` on the ECO round's database, over the 7,421 register
clock pins that sign-off counts (clock gates aside). The worst is now
41.9 ps (``u_broadcast/req_half[2]``), against 93.3 ps on ``m6c``. The
clock pins of the clock gates in ``u_return``, which that item does not
count, reach 73.4 ps on one leaf net of the small-gate tap.

The 15 slew pins are the loads of one net, ``u_return/net26774``: a BUFx3
that the placement's repair put about 30 um east of its 15 loads, which
span 69 by 39 um. The placement estimate gives 234.0 ps at SS at the
farthest load, the extraction 388.3 ps (wire capacitance 28.3 fF against
38.3 fF), so the route step's repair, with its 30% margin on the global
route's estimate, had judged the net within the limit. The ECO round made
the driver one step faster and could do no more, since it changes no
wire. The route step's margin is now 40% (``TOP_ROUTE_SLEW_MARGIN`` in
``flow/vlsu/top.mk``). No sign-off run was made on this database, since
its electrical check would fail on these pins.

9. Open at this record
======================

* The hold buffers of the top (13.1%) miss the aim of a few percent; the
  port class follows from the beat registers' late clock (section 3).
* The clock gates' clock pins of ``u_return`` reach 73.4 ps of slew at TT
  on run ``m6d``; sign-off's clock-slew item does not count them.
* ``make signoff`` from an empty build folder, with the changes of
  section 8, is the next run (runs/release_1_0.rst).
