.. ============================================================================
.. bank_route.rst : bank partition from placement to GDS, and its sign-off
.. ============================================================================

====================================
Bank partition to GDS and sign-off
====================================

1. Run
======

The bank at ``SQ_DEPTH`` 24 was taken from synthesis to GDS with ``make
place-bank cts-bank route-bank final-bank THREADS=10`` at commit
``5b2399a``: reset register at the pin, scan chains stitched after global
placement, SRAM clocks fed from the register tree, and post-tree repair
with a 10 ps hold margin. A first route of the same bank without the scan
chains was stopped in its second optimization pass, once the chains were
ready. The steps took these times on 10 threads.

=============================== ========= ====================================
Step                            Minutes   Result
=============================== ========= ====================================
global placement and stitching  1.5       4 chains of 796 flip-flops
resize and detailed placement   1.6       54.5% utilization
clock tree and repair           1.8       4,314 hold buffers, setup met
global route                    2.4       0 overflow, M2 38%, M3 36%
detailed route                  53.0      12,815 violations, 0 after 9 passes
fill, final report, GDS         2.0
=============================== ========= ====================================

The clock tree step first stopped with ``RSZ-0060 Max buffer count
reached``. The chains add a short path from every flip-flop's output to the
next one's scan input, and hold repair then needs more buffers than the
resizer's default cap of a fifth of the cells. The cap was raised to 40%.
The chains are ordered by place alone, so neighbours on a chain often sit
on different branches of the tree, and most of the hold buffers sit on
these scan paths. Ordering each chain by clock branch first is the next
step to cut them.

2. Results
==========

The routed bank is shown below (the flow's own picture).

.. image:: bank_route.png
   :width: 500

Timing from the flow's database with placement parasitics met setup and
hold. Sign-off (``signoff run signoff/vlsu_bank.toml``, extracted
parasitics) read the figures below.

========================== ==================================================
Figure                     Value
========================== ==================================================
cells (no fill, taps in)   20,862, 12.5% SLVT
utilization                59.5% (cells and macros over the core)
setup at SS, func          -22.2 ps, 17 of 6,696 endpoints, in ``u_drain``
hold                       +4.4 ps
power at TT, workload      14.6 mW
IR drop, VSS               0.71% against the partition's 0.6%
DRC, LVS, routing          pass
========================== ==================================================

The verdict was SIGNOFF FAIL with 22 checks passed. The failed checks and
their causes are:

- ``slack``: 17 endpoints of the drain slots' data registers, from the slot
  state, miss by up to 22 ps.
- ``electrical``: six pins in ``u_request`` are 5 ps over the 320 ps slew
  limit, and the four ``scan_out`` ports are driven straight from the last
  flip-flop of each chain with no port buffer.
- ``ir``: the worst VSS drop, 4.96 mV, is at the clock buffer of macro 1.
- ``coverage`` and ``mutants``: the bank's own bench configuration ran only
  the workload, so BIST and reset code was never reached (81% of lines,
  57% of mutants). The configuration now runs all twelve runs.
- ``record``: no row in ``runs/signoff.csv`` yet.

3. ECO
======

``make eco-bank`` read the routed database with parasitics extracted in
sessions of their own, buffered the four ``scan_out`` ports, and ran
``repair_design`` and setup and hold repair with 5 ps margins. Wires were
removed from the 1,050 nets of new, resized and moved cells, and the
detailed router took the bank from 1,488 violations back to 0 in 70
minutes on 5 threads, most of it in four passes over the last 17. Sign-off
was then run again on the ECO variant (``sq24_eco``), with ``--record``.

========================== ================ ================
Figure                     Before the ECO   After the ECO
========================== ================ ================
setup at SS, func          -22.2 ps         +11.8 ps
hold                       +4.4 ps          +5.5 ps
slew pins over the limit   6                0
ports without a buffer     4                0
VSS drop                   0.71%            0.71%
checks passed              22               26 of 27
========================== ================ ================

The verdict is SIGNOFF FAIL on ``ir`` alone, which is listed in
``signoff/pending``. The drop peaks at the clock buffer of macro 1, which
the clock-tree hook placed at the end of a short row in the channel
between macros 0 and 1, while the buffers of the other macros read less.
Moving that buffer into a full row, or giving the channel its own straps,
is the fix to try. Bench, coverage and mutants pass at this level now that
its bench runs all twelve runs. A scan shift through the four chains of
the routed database (before the ECO) passed, 4 of 4.

4. Not checked
==============

The utilization miss (59.5% against 54%) needs a larger core, since the
tree and hold buffers add five points after placement, and fewer hold
buffers, by ordering each chain by clock branch. Neither was changed in
this run.
