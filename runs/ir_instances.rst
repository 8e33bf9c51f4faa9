.. ============================================================================
.. ir_instances.rst : static IR drop of the eight partition instances
.. ============================================================================

==========================================
IR drop of the eight partition instances
==========================================

1. Run
======

``make ir`` (``scripts/ir_instances.tcl``) analyzed each partition instance
under the top grid. The bank's placed database at ``SQ_DEPTH`` 24 with its
scan chains (``3_place``, no clock tree) was moved to each instance's
place and orientation from the top's placed database, with the top's M7,
M8 and M9 straps drawn over it by the rules of ``flow/vlsu/pdn.tcl``, the
cells of the neighbouring partitions and of the top within 100 um, and the
package bumps in that window as the only sources. Power is 1.25 times that
of the workload's 2,000 cycles of sustained traffic: bank cells from a
replay of bank 0's port trace on its placed netlist (typical corner),
macros at 3.0 mW accessed and 0.3 mW idle by each macro's access rate
(0.334 to 0.398), and the top's own cells from an activity estimate.

2. Results
==========

The drop of each instance and rail is listed below, in mV and as a share
of 0.7 V. The limit is 3% (21 mV).

======== ============= ============= =========================
Instance VDD           VSS           Top cells in window (mW)
======== ============= ============= =========================
0        11.52 (1.65%) 10.89 (1.56%) 68.7
1        6.47 (0.92%)  5.58 (0.80%)  18.4
2        6.21 (0.89%)  5.86 (0.84%)  6.0
3        5.76 (0.82%)  5.66 (0.81%)  2.8
4        20.00 (2.86%) 19.72 (2.82%) 69.3
5        6.27 (0.90%)  4.88 (0.70%)  18.4
6        6.23 (0.89%)  5.63 (0.81%)  6.0
7        5.78 (0.82%)  5.46 (0.78%)  2.8
======== ============= ============= =========================

Every instance passes, instance 4 by 1 mV. Its worst cells stand at its
spine-edge corner next to the top's own logic at the west end of the
spine, where the top's cells drop about 39 mV, well over the top's 1.8%
share. The map of instance 4's VDD rail is below, with the bumps drawn.

.. image:: ir_bank4_vdd.png
   :width: 600

3. Not checked
==============

The bank has no clock tree in this run, so its clock power is missing (a
trial on the bank's tree database without the top's cells read about 1.2%
against 0.86%). The top's cell power is an estimate from toggle rates, not
a simulation. Every instance uses bank 0's cell activity. The self-test
(``make ir-selftest``, bank 0 at five times peak power) fails as it must,
at 6.58% on VDD. The top's hot spot at the spine's west end is the next
work on the top grid.
