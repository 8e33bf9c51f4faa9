.. ============================================================================
.. ir_instances.rst : static IR drop of the eight partition instances
.. ============================================================================

==========================================
IR drop of the eight partition instances
==========================================

1. Run
======

``make ir`` (``scripts/ir_instances.tcl``) analyzed each partition instance
under the top grid. The routed bank after its second ECO round
(``sq24_eco2``, ``6_final``) was moved to each instance's place and
orientation from the top's placed database, with the top's M7, M8 and M9
straps drawn over it by the rules of ``flow/vlsu/pdn.tcl`` (two 2 um
VDD/VSS pairs under each bump row and column and one pair midway), the
cells of the neighbouring partitions and of the top within 100 um, and the
package bumps in that window as the only sources, each on both M9 straps of
its net under the pad. Power is 1.25 times that of the workload's 2,000
cycles of sustained traffic: bank cells from a replay of bank 0's port
trace on the routed netlist (typical corner), macros at 3.0 mW accessed and
0.3 mW idle by each macro's access rate, and the top's own cells from an
activity estimate.

2. Results
==========

The drop of each instance and rail is listed below, in mV and as a share
of 0.7 V. The limit is 3% (21 mV). The previous run, on the placed bank
under the 6 um M9 straps, is given for comparison.

======== ============= ============= ========================= ===============
Instance VDD           VSS           Top cells in window (mW)  Previous, VDD
======== ============= ============= ========================= ===============
0        6.52 (0.93%)  6.14 (0.88%)  68.7                      1.65%
1        5.07 (0.72%)  5.79 (0.83%)  18.4                      0.92%
2        5.09 (0.73%)  5.77 (0.82%)  6.0                       0.89%
3        5.18 (0.74%)  5.27 (0.75%)  2.8                       0.82%
4        11.09 (1.58%) 10.21 (1.46%) 69.3                      2.86%
5        4.84 (0.69%)  5.70 (0.81%)  18.4                      0.90%
6        5.04 (0.72%)  5.69 (0.81%)  6.0                       0.89%
7        4.97 (0.71%)  5.09 (0.73%)  2.8                       0.82%
======== ============= ============= ========================= ===============

Every instance passes. Instance 4 is still the worst, at its spine-edge
corner next to the top's own logic at the west end of the spine. The map
of instance 4's VDD rail is below, with the bumps drawn. Its hottest area
is the top's own cells in the spine, up to about 28 mV in this window,
which this check does not judge. The top's cells are judged by sign-off
over the whole die, with every bump, at peak power (runs/top_eco.rst).

.. image:: ir_bank4_vdd.png
   :width: 600

3. Not checked
==============

The top's cell power is an estimate from toggle rates, not a simulation.
Every instance uses bank 0's cell activity. The self-test (``make
ir-selftest``, bank 0 at five times peak power) was not run again with the
new grid; it failed as it must in the previous run, at 6.58% on VDD.
