.. ============================================================================
.. skew_eco_run.rst : clock column swaps in the top's ECO round, sign-off
.. ============================================================================

====================================================
Clock column swaps in the top's ECO round, sign-off
====================================================

1. The miss
===========

In the sign-off run at ``002abc0`` (runs/bist_reset_run.rst) flat timing
over both levels read a clock skew of 101.6 ps at SS against the
requirement's 100 ps over all registers of both levels. The check counts
the SRAM clock pins among the sinks, since the macro's Liberty has timing
checks on them.

Each sink's arrival on that run's routed databases (func, ps) is given
below. A session script first read it on the database of ``002abc0``;
``runs/skew_trial.tcl``, which reads both levels flat with the netlists,
parasitics, constraints and midway figure of ``make flat-timing``, gave
the same figures in every digit on this run's database with the four
column stages set back to SL (``SWAPS``), so the table can be made again:

=================================== ============= =============
Sinks                               SS            FF
=================================== ============= =============
SRAM clock pins, banks 0, 1, 4, 5   470.4 - 496.8 315.1 - 332.7
SRAM clock pins, banks 2, 3, 6, 7   475.5 - 506.2 319.4 - 339.9
registers, banks 0, 1, 4, 5         512.0 - 553.1 341.0 - 375.1
registers, banks 2, 3, 6, 7         517.0 - 562.5 345.3 - 382.3
registers of the top (7,344)        498.7 - 572.0 351.3 - 408.1
=================================== ============= =============

The partitions' SRAM clock pins are the earliest sinks of the whole tree,
about 40 ps before the partitions' registers, and the partitions alone
span 92.1 ps at SS. The top's latest sinks are the request data registers
of ``u_broadcast`` behind its large clock gate (321 of the top's
registers after 560.4 ps, 41 after 570.4 ps). This record first put the
miss down to the tree step's window (``flow/vlsu/clock_balance.tcl``)
leaving the SRAM clock pins out. runs/skew_window.rst shows that the
window does count them (the view's 181.3 ps at SS is the clock pin of
macro 2), and that the tree step foresaw the miss: the feed of the large
clock gates was cut to its last stage and still ended 25.1 ps after the
window, and the balance never delays the partitions' clock pins.

2. The mend
===========

Each column stage of the trunk (``clock_column_0`` to ``clock_column_3``)
drives the clock pins of two partitions and nothing else, so a slower
column stage delays the SRAM clock pins and the registers of its two
partitions together and leaves every path inside a partition as it was.
The top's ECO round (``flow/vlsu/eco_vt.tcl``, stage ``eco``) swaps named
clock stages to another threshold voltage before its setup and hold
passes (``VT_CLOCK_SWAPS``), with no wire change. The session script
applied candidate swaps to the routed top of ``002abc0`` and timed it flat
again; ``runs/skew_trial.tcl`` with the same column stages on this run's
database gave the same earliest sink, skew and SS setup in every row, and
its last row without swaps equals ``make flat-timing`` below:

================================== ========= ========= ========= ==========
Columns 0, 1 / 2, 3                Earliest  Skew SS   Skew FF   Setup SS
================================== ========= ========= ========= ==========
SL / SL (as routed)                470.4 ps  101.6 ps  93.0 ps   +6.3 ps
L / SL                             475.5 ps  96.6 ps   90.8 ps   +6.3 ps
R / SL                             475.5 ps  96.6 ps   88.7 ps   +6.0 ps
R / L                              482.0 ps  90.1 ps   86.7 ps   +6.0 ps
================================== ========= ========= ========= ==========

Hold stayed at +4.6 ps at FF and +24.1 ps at SS in every row. R on
columns 0 and 1 and L on columns 2 and 3 was taken (``5ba1031``,
``flow/vlsu/top.mk``, with the reason beside the setting): the
partitions' latest register moves to 570.5 ps, still before the top's
572.0 ps, and the insertion stays at 572.0 ps.

The tree step itself was not changed: a change there would give a new
tree and route, and the databases of ``002abc0`` were kept. The tree
step's balance, which cannot delay the partitions' clock pins, stays in
the flow and is listed below.

3. Build
========

The run was made in the clone and build folder of runs/bist_reset_run.rst,
checked out at ``5ba1031``, by one ``make signoff`` (14:20 to 15:12,
52.6 min, largest process 12.5 GB). The stamps of the top's synthesis, floorplan, placement, tree, route and
final stages and of every partition stage were up to date, so the run
kept those databases and made the top's ECO round again, then the views,
the hand-off, both sign-off runs and the own checks. The top's
synthesis was up to date, so the double synthesis of
runs/bist_reset_run.rst (section 2), which ``layouts-top`` now avoids
by taking the synthesis as a prerequisite, could not occur.

The ECO round's log (``build/flow/vlsu/logs/asap7/vlsu/eco/6_eco.log``):

====================== ========= ========= ======== ========= =====
Step                   Setup     TNS       Hold     Slew pins Swaps
====================== ========= ========= ======== ========= =====
start (routed top)     -29.4 ps  -33.2 ps  +4.6 ps  0         0
named clock stages     -29.4     -40.0     +4.6     0         4
setup, 1 pass          +20.4     0         +4.6     0         36
useful skew, 1 pass    +20.4     0         +4.6     0         36
slew, 1 pass           +20.4     0         +4.6     0         36
====================== ========= ========= ======== ========= =====

The round, with the flow's final report and GDS of its variant, took
7.9 min (peak 3.9 GB). Its setup pass made 32 swaps, as the round of
``002abc0`` did, to the same setup, TNS and hold.

4. Sign-off
===========

Both levels were judged by ``signoff run`` with ``--record``. The
partition's run (``-j 3``) ran inside the ``make signoff`` call, from 14:20
to 14:45, and gave SIGNOFF PASS with 27 items passed, the same figures as
in runs/bist_reset_run.rst. The top's run inside the call started at
14:32, before the partition's had ended, and gave SIGNOFF FAIL with 27
items passed and one failed: ``levels`` ("vlsu_bank: no run of its own
has judged this GDS"), which reads the partition's run; for the same
reason its power figure (21.2 mW) left the partitions out. ``ee7b100`` makes
the top's run wait for the partition's in ``make signoff``. The top's run
was then made again alone, by the command of that recipe
(``signoff run signoff/vlsu.toml -j 10 --record``, 15:23 to 15:53,
30.4 min, largest process 12.6 GB), on the same build, and gave SIGNOFF
PASS with 28 items passed. The items not applicable are those of
runs/bist_reset_run.rst. ``runs/signoff.csv`` holds the figures that
``--record`` wrote, the top's from its second run.

============================== ===================== =====================
Figure                         ``vlsu_bank``         ``vlsu``
============================== ===================== =====================
verdict                        SIGNOFF PASS (27)     SIGNOFF PASS (28)
setup slack, SS                +3.7 ps               +20.4 ps
hold slack, FF                 +8.8 ps               +4.6 ps
worst slew, SS (limit 320 ps)  306.4 ps              287.5 ps
clock latency (mean, SS)       276.0 ps              524.7 ps
clock skew (own registers)     40.6 ps               73.3 ps
register clock-pin slew, TT    45.5 ps               25.8 ps
port skew                      22.6 ps               47.3 ps
power, workload at TT          14.3 mW               135.8 mW
IR drop at peak                0.43% (2.98 mV)       1.32% (9.26 mV)
DRC deck                       0 on 36 of 120        0 on 297 of 1,482
                               windows               windows
============================== ===================== =====================

The top's figures equal those of runs/bist_reset_run.rst in every digit
shown: its sign-off counts the top's own registers for latency and skew,
and the swapped column stages drive only partition clock pins. The same
four mutants survive the top's run (numbers 7, 28, 99 and 103, README).

5. Own checks
=============

The own checks ran three at a time beside the top's first sign-off run
of the call, on the databases that the second run judged. Their results,
times and peak memory:

===================== ======== ======== =========================================================
Check                 Time     Peak     Result
===================== ======== ======== =========================================================
flat timing           6.3 min  3.5 GB   pass: setup +6.0 ps SS (func), +503.1 ps (shift); hold
                                        +4.6 ps FF, +24.1 ps SS, func and shift; insertion
                                        572.0 ps SS, 408.1 ps FF; skew 90.1 ps SS (earliest
                                        macro 2 of bank 6, 482.0 ps), 86.7 ps FF
area and channels     0.0 min  0.5 GB   pass: partition 53.89% (band 53 to 55%), outline
                                        2.2000:1, channels 2.70 to 6.48 um
SLVT share            0.0 min  0.4 GB   pass: 15.8% of 188,656 cells
hold buffers          0.1 min  0.4 GB   reported: 7,434 in the top (14.99% of 49,608 cells):
                                        5,269 port, 468 scan, 0 macro, 1,697 functional;
                                        partition 949 (5.46%)
IR checks             40.2 min 6.9 GB   pass, instance analysis: worst instance 4, 10.96 mV VDD
                                        (1.57%), 9.78 mV VSS, at 1.25 times peak; then the
                                        whole-die analysis: VDD 6.98 mV (1.00%), VSS 7.56 mV
                                        (1.08%) at 1.25 times peak, top cells 4.77 mV VDD,
                                        4.50 mV VSS
own-check self-tests  0.2 min  0.6 GB   pass: every spoiled input refused
BIST netlist          15.7 min 2.4 GB   pass: 19,495 and 122,022 cycles (the second with the
                                        core reset sweep); the self-test fails as it must
scan shift, routed    7.8 min  2.3 GB   pass: 48 of 48 chains
reset simulation      0.4 min  0.1 GB   pass: 139 of 139 at 8, 16 and 24, self-test caught
models' comparison    23.7 min 1.1 GB   pass at SS, TT and FF for both levels
===================== ======== ======== =========================================================

The IR figures equal those of runs/bist_reset_run.rst in every digit
shown. The routed levels are pictured in
``runs/bist_reset_run_top_route.png`` and
``runs/bist_reset_run_bank_route.png``; the swaps change no wire and no
cell outline, so those pictures stand for this build.

6. Release 1.1
==============

The build is release 1.1, run ``release_1_1`` of the top in the
generated tables. After the sign-off of section 4, in the same folder at
``5e136f6`` (no stage input changed since ``5ba1031``):

* ``signoff run signoff/vlsu_bank.toml --release -j 4``, into a folder
  of its own: SIGNOFF PASS, 28 passed (17.1 min);
* ``signoff run signoff/vlsu.toml --release -j 10``, into a folder of its
  own: SIGNOFF PASS, 29 passed (28.4 min);
* ``make check-gds-selftest``: 4 passed, the good GDS accepted and its
  three spoiled copies refused (0.7 min);
* ``make handoff-figures HANDOFF_RUN=release_1_1 HANDOFF_COMMIT=5ba1031``
  wrote ``doc/handoff_figures.rst``, and its self-test passed 3 of 3;
* ``make integration-figures INTEGRATION_RUN=release_1_1
  INTEGRATION_COMMIT=5ba1031`` wrote ``doc/integration_figures.rst``
  (4.5 min).

The two release runs ran side by side. The top's reads the partition's
``--record`` run of section 4 for its ``levels`` item.

``runs/clock_gate_slew.tcl`` (a record script, not a check) read the
clock pins of the top's 108 clock gates, which sign-off's clock-slew item
does not count, on this run's routed top at TT: worst 59.7 ps, at
``u_return/g_slot[2].g_lane[1].u_gate/u_icg/CLK`` (65.4 ps on release
1.0, by another session script).

7. Not run, and open
====================

* The tree step's balance (``flow/vlsu/clock_balance.tcl``) changes
  only the top's feeds and cannot delay the partitions' clock pins when
  a feed is at its last stage and still late (runs/skew_window.rst); the
  column swaps of the ECO round make up for it on this layout. A new
  placement or tree can land the top's registers outside what the
  swaps allow.
* The top's hold buffers are 14.99% of its cells, against an aim of a
  few percent; the trial with the kit's delay cells (runs/hold_cells.rst)
  is not in the flow.
* The testbench's ``+sq_depth`` argument is not checked against the
  depth that the bench was built with; a run of the depth-8 build with
  ``+sq_depth=24`` still passes.
* The ``lock`` item of sign-off is not applicable in the clone, which
  has no copy of the locked limits beside it; the CI run compares them.
* The fix of the double synthesis in ``make signoff`` was run only with
  the top's synthesis up to date; a call with the partition up to date
  and the synthesis out of date was not made.
