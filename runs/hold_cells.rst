.. ============================================================================
.. hold_cells.rst : hold repair with the kit's delay cells, trials
.. ============================================================================

======================================
Hold repair with the kit's delay cells
======================================

1. Cause
========

The release build's top (runs/release_1_0.rst, ``f8ebb7b``) holds 6,360
hold buffers, 13.07% of its 48,651 cells, against an aim of a few
percent. ``scripts/hold_buffers.py`` now follows a chain back through
buffers and inverters, so that a chain behind the input buffer of a port
counts as a port chain (``cb6db35``). On that build's routed top it
reads:

=========== ======= ======== ========
Class       before  after    share
=========== ======= ======== ========
port        3,149   4,854    9.98%
scan        602     602      1.24%
macro       0       0        0.00%
functional  2,609   904      1.86%
=========== ======= ======== ========

Three quarters of the hold buffers are on the input ports of the core
clock. Their hold budget counts from the design's mean clock arrival at
0 ps, moved 24.5 ps earlier by ``flow/lib/port_margin.tcl`` (the flat
mean against the top's own), and the tree step repairs with a further
21 ps allowance for its placement estimate and the 10 ps hold margin.
The tree step's hold repair began at 2,747 endpoints, the worst at
``u_cmd_input/g_beat[1].entry_value[429]`` with -112.8 ps at FF. Every
one of the 692 inputs thus needs 60 to 110 ps of delay at FF, and
``BUFx2`` gives about 13 ps, so the resizer built chains of four to eight
buffers behind each port. The beat registers' late clock, which the
README gave as the cause, accounts for at most 25 ps of this (their
arrivals at FF are 310.9 to 346.6 ps against a mean of 322.2 ps over all
registers of both levels).

The kit has delay cells for this purpose (``HB1xp67`` to ``HB4xp67``),
which the platform keeps out of the flow with every other 0.67x cell.
``HB4xp67`` gives about 36 ps at FF and 70 ps at SS into a small load, at
1.4 times the area of ``BUFx2``.

2. Change under trial
=====================

A script sourced in the tree step before its repair and, at the top, at
the end of the hook before the global route (at the partition as that
hook) wraps the flow's timing repair: setup is repaired first without the
delay cells, then the cells in ``HOLD_CELLS`` (the four RVT ``HB`` cells)
are allowed while hold is repaired, and kept out again afterwards, so that
no delay cell is taken as a repeater::

    rename repair_timing_helper repair_timing_without_hold_cells
    proc repair_timing_helper {args} {
      if {"-setup" in $args || "-hold" in $args} {
        return [repair_timing_without_hold_cells {*}$args]
      }
      repair_timing_without_hold_cells -setup {*}$args
      unset_dont_use $::env(HOLD_CELLS)
      repair_timing_without_hold_cells -hold {*}$args
      set_dont_use $::env(HOLD_CELLS)
    }

The change is not in the flow at this commit: it changes the tree step of
both levels, so it enters with the next build from an empty folder.

3. Trials at the global route
=============================

Each trial started from the release build's placement (``3_place.odb``
made at ``363279d``, whose inputs are those of this commit) in a folder
of its own, and ran the flow's tree step and global route step at the
flow's thread counts (twelve for the top, eight for the partition), beside
the partition's route of the sign-off run at ``39e6ef0``. Trial ``hb``
used the delay cells in the tree step only, trial ``hb2`` also in the
global route step (from ``hb``'s tree). The release build's own steps
are given for comparison (its logs and databases).

========================================= ========== ========== ==========
Top level                                 release    hb         hb2
========================================= ========== ========== ==========
hold cells after the tree step            6,060      2,228      2,228
of them HB4xp67                           0          2,150      2,150
route step's hold repair, endpoints       263        406        406
hold cells after the route step           6,360      2,708      2,436
share of cells                            13.07%     6.01%      5.44%
port class                                4,854      1,803      1,540
scan class                                602        514        511
functional class                          904        391        385
setup WNS after the route step            +20.1 ps   +20.9 ps   +21.0 ps
slew slack after the route step           100.9 ps   104.8 ps   104.8 ps
global route overflow                     0          0          0
cells after the route step                48,651     45,036     44,764
standard-cell area after the route step   7,042 um2  6,838 um2  6,825 um2
========================================= ========== ========== ==========

At the partition the hold repair has less to do, since its registers
and its port budgets share one tree: 731 endpoints at the tree step, the
worst -16.6 ps, one cell each.

========================================= ================ ================
Partition                                 release          hb
========================================= ================ ================
hold cells after the route step           928              761
share of cells                            5.35%            4.43%
port / scan / functional class            756 / 155 / 17   596 / 149 / 16
setup WNS after the route step            +1.3 ps          +0.6 ps
standard-cell area after the route step   2,782 um2        2,792 um2
global route overflow                     0                0
========================================= ================ ================

4. Top trial to the ECO round
=============================

Trial ``hb2`` was then routed (57 min on eight threads, beside the
partition's ECO round of the sign-off run, 27.3 GB), given the flow's
final report and extraction, the flow's ECO round (threshold-voltage
swaps, ``flow/vlsu/eco_vt.tcl`` with the settings of
``flow/vlsu/top.mk``) and the final report again, all in its own folder.
The router's results depend on the thread count, so the flow's own run
at twelve threads will differ in detail. Flat timing over both levels
(``make flat-timing`` with the trial's netlist and SPEF) read the release
build's partition views. The release build's figures are given for
comparison.

====================================== ============== ==============
Figure                                 release        hb2 trial
====================================== ============== ==============
router violations                      0              0
cells, taps included                   53,427         49,540
standard-cell area, taps included      7,181 um2      6,964 um2
hold cells (share of cells)            6,360 (13.07%) 2,436 (5.44%)
setup WNS / TNS after routing          -2.6 / -2.6    -19.3 / -67.9
hold WNS after routing                 -6.0 ps        -1.5 ps
slew pins over 320 ps after routing    0              0
worst slew after routing (SS)          292.9 ps       300.2 ps
ECO round: swaps                       40             43
ECO round: setup / hold                +6.0 / +2.1 ps +5.9 / +6.0 ps
flat setup, func, SS                   +6.0 ps        +5.9 ps
flat hold, func and shift, FF          +4.2 ps        +6.0 ps
flat clock insertion SS / FF           539.6 / 384.5  541.4 / 377.6
flat clock skew SS / FF                84.6 / 82.5    85.4 / 74.9
====================================== ============== ==============

The worst setup path after routing runs from ``g_bank[7].u_bank``'s
``rsp_valid`` through the crossbar's select logic in ``u_return``, the
region of the release build's worst paths; the ECO round's first setup
pass took it to +5.9 ps with 43 swaps. Every flat check passes on the
trial. The hold cells on port paths fall from 4,854 to 1,540, the
functional ones from 904 to 385.

5. Not run, and open
====================

* The sign-off command ran six items on the trial's routed top
  (``signoff run signoff/vlsu.toml --only
  electrical,slack,lvs,equiv,gatesim,drc -j 3``, in a folder of its own,
  with the release build's partition views), all of which pass: equiv 6
  of 6, lvs 7 of 7, electrical 13 of 13 (worst slew 300.2 ps at
  ``place23562/A``), slack 30 of 30 (setup +5.9 ps, hold +6.0 ps), gatesim
  24 of 24, drc 3 of 3 (the deck on 297 of 1,482 windows, 78 min). The
  verdict is SIGNOFF PARTIAL, since the other items were not run, the
  IR analyses and the own checks other than flat timing among them.
* The partition trial stopped at the global route: its hold repair
  needs one cell per endpoint either way, and the delay cells lower its
  count by 167 and add 10 um2 (about 0.1 point of utilization).
* The change enters the flow with the next build of both levels from an
  empty folder, which then needs its own sign-off.
