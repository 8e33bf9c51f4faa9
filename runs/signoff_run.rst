.. ============================================================================
.. signoff_run.rst : one make signoff from an empty build folder
.. ============================================================================

=======================================================
Sign-off run: both levels from an empty build folder
=======================================================

1. Build
========

Both levels were built and judged by one ``make signoff`` at commit
``39e6ef0``, in a fresh clone of the repository whose ``build/`` was
linked to an empty folder, with the installed tools and ``signoff`` 1.6d.
Nothing was made beforehand: the partition's stages, the top's
synthesis, floorplan, placement, tree, route and ECO round, the views of
both levels, both sign-off runs with ``--record`` and the own checks all
ran inside that one call, from 21:30 on 26 December to 02:27 on 27
December (4 h 57 min, exit status 0). The peak memory of the whole run
was that of the top's route, 28.2 GB.

Every stage input at ``39e6ef0`` equals that of release 1.0's second
build at ``f8ebb7b`` (runs/release_1_0.rst). The commits between them
change the records, the documents, ``scripts/integration_figures.py``
and, at ``3fd4b78``, ``signoff/pending``, where the stale row that failed
the top's electrical item inside that build's ``make signoff`` was
removed.

Beside the run, in a folder of its own, ran the trials of
runs/hold_cells.rst: the top's global route (twelve threads) during the
partition's route, its detailed route (eight threads, 27.3 GB) during the
partition's ECO round, and six sign-off items on it (three threads)
during the top's placement, tree and route. The top's route therefore
took 65 min where release 1.0's took 54 min.

2. Stage times
==============

The stage times and peak memory come from the stage time files beside
the stamps (``scripts/stage_times.py``).

============================= ========= ========= ======================================
Stage                         Time      Peak      Result
============================= ========= ========= ======================================
partition synthesis           0.7 min   0.7 GB    15,966 cells
partition floorplan           1.0 min   0.8 GB
partition placement           3.1 min   1.1 GB
partition tree                1.2 min   1.0 GB
partition route               53.2 min  11.1 GB   0 router violations; setup -30.6 ps,
                                                  hold +5.4 ps (flow report)
partition final               1.9 min   1.4 GB
partition ECO round           52.8 min  12.0 GB   flow report setup +3.7 ps, hold
                                                  +3.3 ps, 0 slew pins
top synthesis                 1.3 min   0.5 GB    beside the partition's synthesis
top floorplan                 3.5 min   0.9 GB
top placement                 11.0 min  1.9 GB
top tree                      4.8 min   2.0 GB    1,602 repeaters on 1,584 nets
top route                     64.8 min  28.2 GB   0 router violations
top final                     7.2 min   3.8 GB    setup +1.0 ps, hold -6.5 ps, 0 slew
                                                  pins, worst 292.9 ps (flow report)
top ECO round                 9.6 min   3.9 GB    32 swaps: setup +5.5 ps, hold +4.0 ps,
                                                  0 slew pins (flow report)
============================= ========= ========= ======================================

The partition's sign-off (``-j 3``, about 25 min, the mutants the
longest item) ran beside the top's flow, and the top's sign-off (``-j 10``,
about 40 min, the DRC deck the longest item) beside the own checks, of
which the two IR analyses, one after the other, were the longest.

3. Reproduction
===============

The partition repeated release 1.0's second build exactly: its netlist,
LEF and Liberty views are the same files, and its SPEF differs only in
the date line. The top repeated it through placement (the same
``3_place.odb``), the tree step's repeaters and the global route (the
same 53,427 cells, 7,181.2 um2 and 1,175,068 um of global wire). Its
routed netlist has the same connections, but two nets that the route
step's slew repair made (``slew_repeater_net_1027371`` and
``slew_repeater_net_1127372``) stand in the database in the other order,
and the detailed route differs in detail (that the order is the cause
was not checked): setup +1.0 ps against -2.6 ps after routing, and after the ECO
round +5.5 ps with 32 swaps against +6.0 ps with 40.

4. Sign-off
===========

Both levels were judged by ``signoff run`` with ``--record`` inside the
one ``make signoff``. Both give SIGNOFF PASS: the partition with 27
items passed, the top with 28. The items that the command marks not
applicable are ``lock`` (the clone has no copy of the locked limits beside
it; the CI run compares them), ``frozen``, ``antenna``, ``rebuilt``,
``faults`` and, at the partition, ``levels``. The main figures of the two
runs are given below (``runs/signoff.csv`` holds them all).

============================== ===================== =====================
Figure                         ``vlsu_bank``         ``vlsu``
============================== ===================== =====================
verdict                        SIGNOFF PASS (27)     SIGNOFF PASS (28)
setup slack, SS                +3.7 ps               +5.5 ps
hold slack, FF                 +8.8 ps               +4.0 ps
worst slew, SS (limit 320 ps)  306.4 ps              292.9 ps
clock latency (mean, SS)       276.0 ps              496.1 ps
clock skew                     40.6 ps               58.8 ps
register clock-pin slew, TT    45.5 ps               49.7 ps
port skew                      22.6 ps               37.1 ps
die area                       11,358 um2            145,353 um2
utilization                    53.89%                (top core)
power, workload at TT          14.3 mW               135.6 mW
IR drop at peak                0.43% (2.98 mV)       1.32% (9.26 mV)
router violations              0                     0
DRC deck                       0 on 36 of 120        0 on 297 of 1,482
                               windows               windows
RTL line / branch coverage     100% / 100%           99.6% / 99.5%
mutants caught, all / control  96.7% / 95.0%         93.3% / 90.0%
============================== ===================== =====================

The partition's figures equal those of release 1.0's second build. The
top's setup slack is 0.5 ps lower and its hold slack 0.2 ps lower than
there, the register clock-pin slew 0.8 ps lower.

5. Own checks
=============

The own checks ran three at a time beside the top's sign-off. Their
results, times and peak memory are given below.

===================== ======== ======== =========================================================
Check                 Time     Peak     Result
===================== ======== ======== =========================================================
flat timing           7.3 min  3.5 GB   pass: setup +5.9 ps SS (func), +551.5 ps (shift); hold
                                        +4.0 ps FF, +22.4 ps SS, func and shift; insertion
                                        539.6 ps SS, 384.3 ps FF; skew 84.6 ps SS, 82.2 ps FF
area and channels     0.1 min  0.5 GB   pass: partition 53.89% (band 53 to 55%), outline
                                        2.2000:1, channels 2.70 to 6.48 um
SLVT share            0.1 min  0.4 GB   pass: 15.9% of 187,699 cells
hold buffers          0.1 min  0.4 GB   reported: 6,360 in the top (13.07% of 48,651 cells):
                                        3,149 port, 602 scan, 0 macro, 2,609 functional;
                                        partition 949 (5.46%)
IR checks             75.4 min 6.9 GB   pass, instance analysis: worst instance 4, 12.31 mV VDD
                                        (1.76%), 11.03 mV VSS, at 1.25 times peak; then the
                                        whole-die analysis: VDD 6.98 mV (1.00%), VSS 7.56 mV
                                        (1.08%) at 1.25 times peak, top cells 4.60 mV VDD,
                                        4.19 mV VSS; the netlist replay matches the RTL
own-check self-tests  0.3 min  0.6 GB   pass: every spoiled input refused
BIST netlist          12.4 min 2.4 GB   pass: 19,495 and 9,638 cycles; the self-test fails as
                                        it must
scan shift, routed    7.7 min  2.3 GB   pass: 48 of 48 chains
reset simulation      0.5 min  0.1 GB   pass: 123 of 123 at each depth, self-test caught
models' comparison    28.1 min 1.1 GB   pass at SS, TT and FF for both levels
===================== ======== ======== =========================================================

The hold-buffer check inside the run used the classes of ``39e6ef0``.
With the classes of ``cb6db35``, which follow a chain back through
buffers and inverters to its port, the same databases read 4,854 port,
602 scan and 904 functional in the top, and 777 port, 155 scan and 17
functional in the partition. The share is unchanged: 13.07% against an
aim of a few percent. Its cause and a trial of the fix are in
runs/hold_cells.rst.

The IR figures equal those of release 1.0's second build but for the
top's cells at VDD (4.60 mV, against 4.61 mV). The maps, with the bumps
drawn, are ``runs/ir_die_signoff_run_vdd.png`` and
``runs/ir_die_signoff_run_vss.png``, and the routed levels are pictured in
``runs/signoff_run_top_route.png`` and ``runs/signoff_run_bank_route.png``.

6. Not run, and open
====================

* ``make handoff`` ran inside the run: 21 views, 674,445,570 bytes in
  its manifest, and the GDS read-back passed (15 passed, 0 failed).
  ``signoff run --release``, the read-back's self-test on spoiled copies
  and the hand-off and integration tables of the documents were not run
  for this run's views; the release's are those of ``f8ebb7b``
  (runs/release_1_0.rst).
* The top's hold buffers stay at 13.07% of its cells, against an aim of
  a few percent, three quarters of them on the input ports of the core
  clock. The trial of runs/hold_cells.rst takes them to 5.44% with the
  kit's delay cells; it is not in this build.
* The store-rate pending rows (``sq_one_macro``, ``sq8_stores``,
  ``sq8_sq_full``) are unchanged.
* The lock item is not applicable in the clone, which has no copy of the
  locked limits beside it; the CI run compares them.
