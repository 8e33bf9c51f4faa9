.. ============================================================================
.. bist_reset_run.rst : sign-off run after the BIST result and depth change
.. ============================================================================

=========================================================
Sign-off run after the BIST result and SQ_DEPTH change
=========================================================

1. Change
=========

Two faults of the top's RTL were mended after the freeze. A core reset in
the window after the APB side had first sampled the BIST acknowledge, and
before it saw the core-in-reset flag, cleared the BIST result that the
APB side then took, so a failing macro read back as passed with DONE set.
The result now has no reset and is written only when the banks finish
(``bb9007d``). The top's ``SQ_DEPTH`` parameter sized only the arbiter's
credits, while every bank took the package's depth. ``bb9007d`` passed it
to the banks as a parameter, which sign-off's design check refuses for a
hardened partition ("1 overrides of the design's parameters"), so at
``4382344`` the package alone sets the depth: ``vlsu`` takes it as a local
parameter and the banks are instantiated without parameters.

At a depth of 24 the partition's RTL and stage inputs are unchanged. At
the top the only change of logic is in ``u_bist_ctrl``, whose 32 result
registers lose their reset. The design findings are C13 and C14 of the design review
record, and the tests that fail before the mend are the core reset sweep
of the ``bist_fail`` run (20 of 41 reset times wrong on the old RTL) and
the store-queue size and credit checks of ``tests/reset_x`` (16 failed
checks at depths 8 and 16 on the old RTL).

The core reset sweep of the ``bist_fail`` run gave the results below with
``tests/run_bench.sh`` at ``bb9007d``, and with the same bench built from
the ``vlsu_bist_ctrl.sv`` of the commit before it, which reset the result
with the core.

================================= ====== ========== ===============
RTL                               Points DONE after Wrong results
                                         the reset
================================= ====== ========== ===============
``bb9007d``                       41     38         0
``vlsu_bist_ctrl.sv`` before it   41     38         20 (3 to 22 ns,
                                                    DONE with FAIL
                                                    0, BIST_FAIL 0)
================================= ====== ========== ===============

2. Build
========

The run was made in a fresh clone of the repository whose ``build/`` was
linked to an empty folder, with ``signoff`` 1.6d, in three calls of
``make signoff`` in that one folder:

* at ``bb9007d``, from 08:43: the partition's flow from synthesis through
  its ECO round and views, and the top's synthesis. It was stopped at
  10:29, as the partition's sign-off and the top's floorplan began, once
  the design check's refusal of the parameter override was known.
* at ``002abc0``, from 10:29: stopped after four minutes, because the
  partition was up to date, so the top's synthesis that ``make signoff``
  starts beside the partition's flow and the one that the top's layout
  target calls ran at the same time. The synthesized netlist
  (``early/synth.v``) that it left is the same file (same MD5) as a
  synthesis of ``4382344``'s RTL made alone in another folder.
* at ``002abc0``, from 10:33 to 13:25 (2 h 52 min, peak 29.9 GB in the
  top's route): ``make synth-top`` (up to date),
  then ``make signoff``. The partition's stages were up to date (their
  inputs at ``002abc0`` are those of ``bb9007d``), so this call ran the
  partition's sign-off, the top's layout from its floorplan, both views,
  the hand-off, the top's sign-off and the own checks.

Every commit after ``002abc0`` changes records, documents and
``signoff/pending`` only.

The stage times and peak memory come from the stage time files beside
the stamps (``scripts/stage_times.py``).

============================= ========= ========= ======================================
Stage                         Time      Peak      Result
============================= ========= ========= ======================================
partition synthesis           0.7 min   0.7 GB    15,966 cells
partition floorplan           1.0 min   0.8 GB
partition placement           3.2 min   1.1 GB
partition tree                1.2 min   1.0 GB
partition route               49.7 min  11.1 GB   0 router violations; setup -30.6 ps,
                                                  hold +5.4 ps (flow report)
partition final               1.5 min   1.4 GB
partition ECO round           46.8 min  12.3 GB   flow report setup +3.7 ps, hold
                                                  +3.3 ps, 0 slew pins
top synthesis                 1.2 min   0.5 GB    32,771 cells
top floorplan                 2.9 min   0.9 GB
top placement                 11.9 min  1.9 GB
top tree                      5.3 min   2.0 GB
top route                     62.9 min  28.5 GB   0 router violations, global route
                                                  overflow 0
top final                     6.2 min   4.0 GB    setup -29.4 ps, hold -1.7 ps, 0 slew
                                                  pins (flow report)
top ECO round                 6.8 min   3.9 GB    32 swaps: setup +20.4 ps, hold +4.6 ps,
                                                  0 slew pins (flow report)
============================= ========= ========= ======================================

The partition's figures equal those of the sign-off run at ``39e6ef0``
(runs/signoff_run.rst) in every row above and in its sign-off below.

3. Sign-off
===========

Both levels were judged by ``signoff run`` with ``--record`` inside the
last ``make signoff`` call, at ``002abc0``. Both give SIGNOFF PASS: the
partition with 27 items passed, the top with 28. The items that the
command marks not applicable are ``lock`` (the clone has no copy of the
locked limits beside it; the CI run compares them), ``frozen``,
``antenna``, ``rebuilt``, ``faults``, ``record`` and, at the partition,
``levels``. ``runs/signoff.csv`` holds the figures that ``--record``
wrote for both runs.

============================== ===================== =====================
Figure                         ``vlsu_bank``         ``vlsu``
============================== ===================== =====================
verdict                        SIGNOFF PASS (27)     SIGNOFF PASS (28)
setup slack, SS                +3.7 ps               +20.4 ps
hold slack, FF                 +8.8 ps               +4.6 ps
worst slew, SS (limit 320 ps)  306.4 ps              287.5 ps
clock latency (mean, SS)       276.0 ps              524.7 ps
clock skew                     40.6 ps               73.3 ps
register clock-pin slew, TT    45.5 ps               25.8 ps
port skew                      22.6 ps               47.3 ps
die area                       11,358 um2            145,353 um2
utilization                    53.89%                (top core)
power, workload at TT          14.3 mW               135.8 mW
IR drop at peak                0.43% (2.98 mV)       1.32% (9.26 mV)
router violations              0                     0
DRC deck                       0 on 36 of 120        0 on 297 of 1,482
                               windows               windows
RTL line / branch coverage     100% / 100%           99.6% / 99.5%
mutants caught, all / control  96.7% / 95.0%         93.3% / 90.0%
============================== ===================== =====================

The same four mutants survive the top's run as at ``e96c092`` (numbers 7,
28, 99 and 103, README).

4. Own checks
=============

The own checks ran three at a time beside the top's sign-off. Their
results, times and peak memory are given below.

===================== ======== ======== =========================================================
Check                 Time     Peak     Result
===================== ======== ======== =========================================================
flat timing           5.7 min  3.5 GB   FAIL on the clock skew at SS, 101.6 ps against 100 ps;
                                        the rest passes: setup +6.3 ps SS (func), +503.1 ps
                                        (shift); hold +4.6 ps FF, +24.1 ps SS, func and
                                        shift; insertion 572.0 ps SS, 408.1 ps FF; skew
                                        93.0 ps FF
area and channels     0.0 min  0.5 GB   pass: partition 53.89% (band 53 to 55%), outline
                                        2.2000:1, channels 2.70 to 6.48 um
SLVT share            0.0 min  0.4 GB   pass: 15.8% of 188,656 cells
hold buffers          0.1 min  0.4 GB   reported: 7,434 in the top (14.99% of 49,608 cells):
                                        5,269 port, 468 scan, 0 macro, 1,697 functional;
                                        partition 949 (5.46%)
IR checks             71.7 min 6.9 GB   pass, instance analysis: worst instance 4, 10.96 mV VDD
                                        (1.57%), 9.78 mV VSS, at 1.25 times peak; then the
                                        whole-die analysis: VDD 6.98 mV (1.00%), VSS 7.56 mV
                                        (1.08%) at 1.25 times peak, top cells 4.77 mV VDD,
                                        4.50 mV VSS; the netlist replay matches the RTL
own-check self-tests  0.2 min  0.6 GB   pass: every spoiled input refused
BIST netlist          14.4 min 2.4 GB   pass: 19,495 and 122,022 cycles (the second with the
                                        core reset sweep); the self-test fails as it must
scan shift, routed    6.6 min  2.3 GB   pass: 48 of 48 chains
reset simulation      0.4 min  0.1 GB   pass: 139 of 139 at 8, 16 and 24, self-test caught
models' comparison    23.6 min 1.1 GB   pass at SS, TT and FF for both levels
===================== ======== ======== =========================================================

The IR maps, with the bumps drawn, are ``runs/ir_die_bist_reset_run_vdd.png``
and ``runs/ir_die_bist_reset_run_vss.png``, and the routed levels are
pictured in ``runs/bist_reset_run_top_route.png`` and
``runs/bist_reset_run_bank_route.png``.

The flat skew misses by 1.6 ps. Its latest sink is
``u_broadcast/req_data[566]`` at 572.0 ps, and its earliest the clock pin
of macro 2 of bank 0 at 470.4 ps. Against the run at ``39e6ef0``
(insertion 539.6 ps, skew 84.6 ps) the latest sink of the top's tree is
32.4 ps later and the earliest 15.4 ps later. The top's tree was built
from a new placement, since its netlist changed. Which branch moved, and
a fix by the tree step or by an ECO of the late leaves, were not worked
out. The miss was listed in ``signoff/pending`` as ``flat_skew``; its
cause and the ECO round that mends it are in runs/skew_eco_run.rst.

5. Not run, and open
====================

* ``make signoff`` ended with an error status, from the flat-timing
  check alone.
* ``make handoff`` ran inside the run. ``signoff run --release``, the GDS
  read-back's self-test on spoiled copies and the hand-off and
  integration tables of the documents were not run for this run's views.
  The release remains the one at ``f8ebb7b`` (runs/release_1_0.rst),
  whose RTL is that before the change.
* The top's hold buffers are 14.99% of its cells (13.07% at ``39e6ef0``),
  against an aim of a few percent. The trial with the kit's delay cells
  (runs/hold_cells.rst) is not in the flow.
* ``make signoff`` runs the top's synthesis twice at the same time when
  the partition is already up to date (section 2). A run from an empty
  folder is not affected, since the partition's flow takes two hours.
* The testbench's ``+sq_depth`` argument is not checked against the
  depth that the bench was built with; a run of the depth-8 build with
  ``+sq_depth=24`` still passes.
