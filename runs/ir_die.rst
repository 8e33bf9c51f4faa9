.. ============================================================================
.. ir_die.rst : static IR drop of the whole die
.. ============================================================================

==============================
IR drop of the whole die
==============================

1. Run
======

``make ir-die`` (``scripts/ir_die.tcl``, target in ``flow/ir_die.mk``)
analyzed the routed top (``hold_eco``, ``6_final``) with all eight
partitions in it. The routed bank after its second ECO round
(``sq24_eco2``, ``6_final``) was copied into each instance's place and
orientation, cells and supply shapes alike, under the top's own grid from
the database. The 55 package bumps (28 VDD, 27 VSS, VDD at the lower-left)
were the only sources, each on both M9 straps of its net under its 16 um
pad. The routed top's own pins, pdngen's slivers at the die edge among
them, were removed.

Power is 1.25 times that of the workload's 2,000 cycles of sustained
traffic (cycles 102 to 2101), at the typical corner. Each bank's cells
take the replay of its own port trace on the routed bank netlist
(``scripts/ir/bank_activity.py --bank N``), and its macros 3.0 mW while
accessed and 0.3 mW otherwise by their access rates. The top's own cells
take a replay of the top's ports on its routed netlist, with each bank
playing back its recorded outputs (``scripts/ir/top_activity.py``). Every
replay compared 2,000 cycles with the RTL run without a mismatch. The top's
cells draw 20.89 mW, against 21.20 mW in sign-off's own workload run on the
same database. The solver (PDNSim) ran on 4 threads in 8.9 minutes with a
peak of 6.41 GB.

The run was ``make -f Makefile -f flow/ir_die.mk ir-die``, before the
Makefile included ``flow/ir_die.mk``, with the databases named above.

2. Results
==========

The worst drop of each rail and group at 1.25 times peak power is listed
below, in mV and as a share of 0.7 V. The limit is 3% (21 mV) per rail.

=========== ===== ============= ============= =========================
Group       mW    VDD           VSS           Worst place (VDD)
=========== ===== ============= ============= =========================
top cells   26.11 4.71 (0.67%)  4.71 (0.67%)  spine mouth (81.2, 145.5)
bank0       13.25 6.01 (0.86%)  7.27 (1.04%)  (156.5, 46.8)
bank1       13.25 6.12 (0.87%)  6.97 (1.00%)  (274.2, 46.8)
bank2       13.22 6.03 (0.86%)  6.54 (0.93%)  (354.7, 40.9)
bank3       13.24 6.61 (0.94%)  5.71 (0.81%)  (472.4, 40.9)
bank4       13.24 5.82 (0.83%)  6.98 (1.00%)  (156.5, 205.4)
bank5       13.24 5.67 (0.81%)  6.69 (0.96%)  (274.2, 205.4)
bank6       13.25 5.92 (0.84%)  6.36 (0.91%)  (354.7, 211.3)
bank7       13.25 6.22 (0.89%)  5.45 (0.78%)  (472.4, 211.3)
=========== ===== ============= ============= =========================

Both rails pass, VDD at 6.61 mV (0.94%) and VSS at 7.27 mV (1.04%). The
worst drops are in the macro channels of the banks, far from the spine.
The top's own cells reach 4.71 mV, which is 0.54% at peak power against
the top's share of 1.8%. The maps of both rails are below, with every bump
drawn (red VDD, blue VSS) and the worst place marked.

.. image:: ir_die_vdd.png
   :width: 700

.. image:: ir_die_vss.png
   :width: 700

3. Difference from the instance analysis and from sign-off
===========================================================

``make ir`` showed about 28 mV in the top's cells at the west end of the
spine, and sign-off's ``power`` and ``ir`` checks read 1.45% at peak. The
runs below separate the causes. Each gives the worst drop of the top's own
cells, at 1.25 times peak power unless stated otherwise.

=== ============================================== ========== =============
Run Analysis, top database, top power              Top (mW)   VDD, VSS (mV)
=== ============================================== ========== =============
A   instance 4 window, ``base`` placed, estimate   58.55      30.66, 27.22
B   instance 4 window, ``hold_eco``, estimate      86.43      37.74, 33.18
C   whole die, ``hold_eco``, estimate              86.43      38.39, 33.56
D   instance 4 window, ``hold_eco``, workload      20.89      4.53, 4.49
E   whole die, ``hold_eco``, workload              20.89      4.71, 4.71
F   sign-off, ``hold_eco``, at peak power          21.20      4.32, 4.49
=== ============================================== ========== =============

Runs A, B and D are ``scripts/ir_instances.tcl`` with ``IR_INSTANCES=4``
(A as ``make ir`` sets it, B and D with ``IR_TOP_ODB`` set to ``hold_eco``),
C is ``IR_TOP_POWER=estimate make ir-die``, E is ``make ir-die``, and F is
``signoff run signoff/vlsu.toml --only power,ir`` with the bank's own
sign-off run in place (138.05 mW).

The instance analysis is wrong about the top's cells, and the error is
their power. ``scripts/ir/top_power.tcl`` sets every functional input to
0.238 toggles per cycle and lets the timer carry that through the logic.
This overstates the address generator most, at 35.7 mW against 2.7 mW in
the replay, and the spine mouth (x 80 to 130 um, y 98 to 154 um) draws
28.3 mW against 4.1 mW. The drop follows that current, 37.7 mV in B
against 4.5 mV in D. ``make ir`` also takes the top's cells from the
placed ``base`` database, not from the routed top.

The window is not the cause. With the same power it reads at most
0.65 mV less than the whole die (B against C, D against E), because the
current of cells outside it and the grid beyond its edge are left out.
Sources are the bumps alone in both, the 1.25 factor is applied to every
cell in both, and both take the database's layer resistances.

Sign-off's 1.45% is not in the top's cells. Its worst node is the middle
of one M6 pin of bank 1's abstract (256.1, 49.1). The solver hangs each
bank's 14.61 mW (its own sign-off run, macros at Liberty figures) on the
middle of its 17 M6 pins, and the current file shows 1.2 mA into that
node. That figure holds a lumped part of the partition's own drop, and it
overstates the banks' current (14.61 mW against 10.60 mW at peak here,
with the macros counted by access rate). Its top cells, at 4.32 mV and
4.49 mV at peak, agree with E (4.71 mV at 1.25 times, or 3.8 mV at peak).
Sign-off also sets M8 and M9 to 0.401 ohm per square where the database
holds 0.336 and 0.356 (``flow/vlsu/layer_rc.tcl``).

4. Top grid
===========

The top's own cells stay within the limit in the whole-die run with the
workload's power, at 4.71 mV, so no change to ``flow/vlsu/pdn.tcl`` is
proposed. Their worst place is the address generator at the spine mouth,
where the spine's M5 straps begin. With the estimate's power (run C) the
same place would reach 38.4 mV.

5. Self-tests
=============

``make ir-die-selftest`` (``tests/ir/die_selftest.sh``) runs the whole die
at five times peak power, and the check must fail. It failed as it must,
with VDD at 26.45 mV (3.78%) and VSS at 29.08 mV (4.15%), four times the
figures above.

``make ir-selftest`` stopped before its analysis with "no bank database
.../sq24/3_place.odb", since ``tests/ir/selftest.sh`` does not pass the
bank database that ``make ir`` passes, and this build folder holds no
``sq24`` results. It reports this as "the spoiled input was not caught".
With ``IR_BANK_ODB`` set to ``sq24_eco2`` it failed as it must, bank 0 at
26.07 mV (3.73%) on VDD and 24.56 mV (3.51%) on VSS. In a folder with
``sq24/6_final.odb`` it would take the bank before its ECO rounds and
rewrite the shared activity for it.

6. Not checked
==============

The replays have no cell delays, so glitch power is left out, as in
sign-off. The bumps are modelled as the pad's length of each M9 strap, not
as sign-off's three points per strap, and no package or bump resistance is
included. The partitions' 0.6% share is not judged on its own, since the
whole-die drop of a bank's cells holds the top's part too. Current density
was not checked. The self-test with thinned bumps was not run.
