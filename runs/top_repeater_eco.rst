.. ============================================================================
.. top_repeater_eco.rst : repeater and hold rounds on the routed top
.. ============================================================================

=============================================
Top repeater and hold rounds (repeater_eco)
=============================================

``close_eco`` passed sign-off's slack check but left 6 pins over the
320 ps slew limit at SS (runs/top_vt_eco.rst). Four of their drivers are
``BUFx2`` repeaters that the slew round had added without seeing their
wire. Two stages now follow ``close_eco`` in ``make eco-top``:
``repeater_eco`` splits the long wires with repeater chains and routes
only the nets it touches, and ``hold_eco`` restores the hold margin with
threshold-voltage swaps.

1. Cause
========

On the extraction of ``close_eco``, each failing pin was the far end of a
single long wire. Trying every larger buffer in place of the driver, with
the wire's own extraction, showed that the driver is not the limit:

=============== ============= ========== ========= ============
Pin             Driver        Wire       Slew      With BUFx24
=============== ============= ========== ========= ============
wire35565/A     BUFx2 SL      185 um     531.8 ps  442.6 ps
wire35567/A     BUFx2 SL      182 um     511.2 ps  426.3 ps
wire21496/A     BUFx10 SL     266 um     408.1 ps  392.6 ps
wire35602/A     BUFx2 SL      178 um     392.7 ps  294.3 ps
place16739/A    INVx4 SL      117 um     334.9 ps  307.1 ps (INVx13)
place16937/A    BUFx2 SL      123 um     322.1 ps  229.9 ps
=============== ============= ========== ========= ============

(Wire is the Manhattan distance from the driver pin to the load.) The
wire's resistance and capacitance make the edge, so the wire has to be
split. All six paths have at least 197 ps of hold slack and 254 ps of
setup slack.

2. repeater_eco
===============

``flow/vlsu/eco_repeaters.tcl`` runs as the edit of ``flow/lib/eco.tcl``
on ``close_eco`` with its SPEF. Every input pin over 300 ps at SS whose
setup and hold slack are both at least 50 ps takes a chain of
``BUFx6f_ASAP7_75t_R`` repeaters, one per 80 um at most, on a Manhattan
path from its driver that keeps every repeater off the partitions and
their halos. On ``close_eco`` that is 19 pins on 19 nets and 24
repeaters: three for the 266 um wire, two for each of the three wires of
about 180 um, and one for each other net. The repair margins of
``eco.tcl`` are zero. Its slew repair, which times the netlist with the
library's wire load model once the edit has changed it, added 54
``BUFx2`` L cells on 58 nets (long-wire and load repairs on repeater
chains and on partition inputs of ``req_data``). Setup and hold repair
found nothing to do.

Only the nets of the 78 new cells and of their 290 neighbours (578 nets)
were routed again. The incremental route ended with no violation after
four iterations of the detailed router, in 47 minutes on 8 threads (peak
30.6 GB).

The flow's final report on ``repeater_eco``:

=================== ============= ===============
Figure              close_eco     repeater_eco
=================== ============= ===============
setup, SS           +12.48 ps     +12.73 ps
hold, FF            +1.34 ps      +0.97 ps
slew pins over      6             0
worst slew slack    -211.8 ps     +22.3 ps
standard cells      59,184        59,262
=================== ============= ===============

Sign-off (``signoff run signoff/vlsu.toml -j 10 --record`` on
``repeater_eco``) gave SIGNOFF FAIL with 27 checks passed. The electrical
check had no pin over a limit and failed only on the ``signoff/pending``
row of the old slew miss, which has been removed. Slack missed hold by
0.028 ps on one path at FF in both modes, the scan path from
``u_cmd_input/g_beat[2].entry_value[234]`` to
``g_beat[1].entry_value[235]/SI``. Flat timing
(``make flat-timing CHECK_DIR=build/checks_repeater``) gave the same miss,
-0.0 ps. The route had moved the clock of both registers by about 3 ps.

3. hold_eco
===========

``hold_eco`` runs ``flow/vlsu/eco_vt.tcl`` on ``repeater_eco`` with its
SPEF, as ``close_eco`` does, but with a hold margin of 4 ps
(``VT_HOLD_MARGIN``). The flat check and sign-off have read about 1 ps
less hold slack than the flow's report on every route, and the margin
covers that. A first try made 41 cells slower in its hold step, and the
worst hold slack fell to -2.1 ps. Most of these cells were launch
registers of the failing paths, and each one is also the capture register
of the next scan path, where a slower flip-flop needs more hold time.
With ``VT_HOLD_GUARD`` set, the hold step now keeps a swap only if the
worst hold slack does not fall and the summed shortfall under the margin
does not grow. The first try was stopped and its database discarded.

The stage's log:

========================= ======== ======= ========= =====
Step                      Setup    Hold    Slew pins Swaps
========================= ======== ======= ========= =====
start (repeater_eco)      +12.7 ps -0.0 ps 0         0
hold, 3 passes            +12.7    -0.0    0         19
hold by launch clock, 4   +12.7    +2.4    0         29
========================= ======== ======= ========= =====

The 29 cells (``6_eco_vt_swaps.txt`` of the stage) are 19 beat registers
of ``u_cmd_input`` (``g_beat[0]`` and ``g_beat[2]``) and 10 clock buffers
of those registers, 22 L to R, 6 SL to L and one SL to R. All 16
endpoints under 4 ps are scan paths between the beat registers, so the
margin was not reached (+2.4 ps in the stage). The flow's final report on
``hold_eco`` gives setup +12.73 ps, hold +2.32 ps and no slew pin over the
limit, with 59,262 cells and 7,481.0 um2 of standard cells.

The guard and the margin change the script that ``vt_eco`` and
``close_eco`` ran. With neither set, the script makes the same choices as
before. Both stages were run again from their inputs with the new script
into scratch folders, and their swap lists matched the recorded ones
exactly (258 and 61 cells). Their stamps were then brought forward
without a rerun.

4. Results
==========

Sign-off (``signoff run signoff/vlsu.toml -j 10 --record`` on
``hold_eco`` at commit ``65c4675``, 36 minutes) gave SIGNOFF PASS with 29
checks passed. Its figures:

======================== ==================================================
Check                    hold_eco
======================== ==================================================
setup, both modes        +12.73 ps (func SS, ``u_cmd_input/beat_read[0]``
                         to ``u_addr_gen/same_word[23]``)
hold, both modes         +2.37 ps (FF)
slew                     297.7 ps worst at SS against 320 ps, no pin over
IR drop                  1.45% VDD, 1.33% VSS against 1.8%
power, workload at TT    138.05 mW
DRC, LVS, routing        pass; the DRC deck ran on 292 of the die's 1,456
                         windows, as the command draws them
equivalence, gate sim.   pass
mutants                  pass, survivors 7, 28, 99 and 103 as before
======================== ==================================================

The deck samples windows, so two more draws were run on ``hold_eco``
(``signoff run signoff/vlsu.toml --only drc --seed 2`` and ``--seed 3``,
each with its own ``--out``). Each ran on another 292 windows and passed.
The three draws together do not cover the die, since the windows are
drawn at random and may overlap.

Flat timing of both levels (``make flat-timing CHECK_DIR=build/checks_hold``
on ``hold_eco`` and the bank views, each copy with its SPEF):

============ ========== ========= ========= ========
Mode, corner Setup      Hold      Insertion Skew
============ ========== ========= ========= ========
func SS      +12.2 ps   +19.4 ps  562.9 ps  89.2 ps
func FF      +293.9 ps  +2.4 ps   396.4 ps  77.9 ps
shift SS     +517.5 ps  +19.4 ps  --        --
shift FF     +784.7 ps  +2.4 ps   --        --
============ ========== ========= ========= ========

``make check-vt``: 13.7% SLVT against 28%. ``make check-area``: outline
and channels pass, the bank's utilization fails at 59.48%.
``make bist-netlist`` on the ``hold_eco`` netlist passes (19,495 and
9,638 cycles), and its self-test fails as it must. The scan shift
simulation (``tests/scan_shift/run.sh --bank`` on the routed bank
``sq24_eco2`` ``--top`` on ``hold_eco``, Verilator) shifts through all 48
chains of the routed netlists (32 bank chains of 796 flip-flops, 15 top
chains of 489 or 490 and one of 77) and passes.

The routed top of ``repeater_eco``, the flow's own picture, scaled. No
wire of ``hold_eco`` differs from it.

.. image:: top_repeater_route.png

5. Open
=======

The hold margin rests on the clock leaves and registers of
``u_cmd_input``'s beat registers, whose shift paths between chain
neighbours are the 16 endpoints under 4 ps at FF. Any later route of the
top moves them by a few ps.

The bank's utilization (59.48% against 54%) is unchanged.

Every figure here comes from stages built one after another in one build
folder. A single ``make signoff`` run from a clean checkout has not been
made.
