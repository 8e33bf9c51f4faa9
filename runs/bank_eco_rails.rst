.. ============================================================================
.. bank_eco_rails.rst : second bank ECO round, clock cells onto straps
.. ============================================================================

==========================================
Bank ECO round 2: clock cells onto straps
==========================================

1. Cause
========

After the first ECO round the bank failed sign-off on its VSS drop alone,
4.96 mV (0.709%) against the partition's 0.6%. The sign-off map
(``ir/VSS.voltage.csv``) had nine nodes above 4.2 mV, all on one M1 rail at
y = 44.28 um, from x = 36.6 to 38.8 um::

    macro_clock_buffer_1                         37.989  44.28  0.004965
    clkbuf_3_3_0_u_drain/g_slot\[2\].slot_clk   37.962  44.28  0.004965
    PHY_EDGE_ROW_156_2_Right_315                 38.826  44.28  0.004960

The row ends at the halo of macro 1, 4 um past the last M5 strap pair of
the core grid (x = 34.8 um), so the rail stub carries its cells' current
on M1 and M2 alone. Two clock buffers sit on that stub: the BUFx24 of a
drain slot tree (14.3 uW) and the macro's own clock buffer (11.6 uW).

2. Fix
======

``make eco-bank`` now runs a second round of ``flow/lib/eco.tcl`` on the
first round's database, with ``ECO_RAIL_MOVES=1`` and parasitics extracted
from it. Every clock cell (``clkbuf_*``, ``clkload*``,
``macro_clock_buffer_*``) whose centre lies more than half the M5 strap
pitch (2.7 um) from a strap of either net is moved onto the nearest strap
pair of its row, if that is within 6 um. Twelve cells moved by 2.8 to
5.7 um, the four macro clock buffers among them. Four tree buffers on the
first row above the macros are 12 to 20 um from a strap that spans their
row and were left in place. Timing repair found nothing to do. Wires of
137 nets were removed, and the detailed router went from 1,006 violations
to 0 in five passes, 36.5 minutes on 6 threads.

3. Results
==========

The figures below are sign-off's (``signoff run signoff/vlsu_bank.toml
--record`` on ``sq24_eco2``) against the first round's run.

================== ================= =================
Figure             Round 1           Round 2
================== ================= =================
VSS drop           4.96 mV (0.709%)  2.56 mV (0.366%)
VDD drop           3.42 mV (0.489%)  2.53 mV (0.362%)
setup slack, SS    +11.8 ps          +10.7 ps
hold slack         +5.5 ps           +6.0 ps
power, workload TT 14.6 mW           14.6 mW
cells, area        20,869, 3,038 um2 20,869, 3,038 um2
================== ================= =================

The run passed 26 checks. ``ir`` failed only because its pending row for
the VSS drop no longer matched a failure, and the row was removed. The new
worst points are a hold buffer at (74.76, 44.01) on VDD and a tree buffer
at (37.48, 38.34) on VSS.

4. Not checked
==============

The DRC deck ran on 36 of the die's 120 windows, as sign-off samples them.
The first round ran with the ECO script as it stood before this round's
options were added; with neither option set, the steps that it ran are
unchanged. Utilization stays at 59.5% against 54% (listed).
