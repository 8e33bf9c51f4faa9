.. ============================================================================
.. bank_cts_trial.rst : first clock tree of the bank, as a trial
.. ============================================================================

===========================
Bank clock tree trial
===========================

1. Run
======

The placed bank of ``bank_place_sq24`` was taken through the flow's clock
tree stage once, to try the post-tree hook. The tree is the stock one (the
macros on their own tree), the hook reads the constraints again with the
port budgets on the mean clock arrival, repairs setup and hold (hold margin
10 ps) and legalizes. Timing below is read with placement parasitics and
the built tree.

========================== =================================================
Figure                     Value
========================== =================================================
setup WNS / TNS at SS      -8.5 ps / -9.5 ps
worst register path        +40.1 ps (``u_drain`` slot state to slot data)
hold WNS at FF             0 ps, after 1,321 hold buffers
cells                      19,652 and 1,348 taps, 13.4% SLVT
utilization                58.7%
========================== =================================================

2. Misses
=========

Both misses start at ``rst_n`` and end on the enable of a clock gate:

::

    slack_ps depth  from   to        start -> end
        -8.5     3  (top)  u_return  rst_n -> u_return/u_forward_gate/u_icg/ENA
        -1.1     2  (top)  u_drain   rst_n -> u_drain/g_slot[2].u_gate/u_icg/ENA

The gate wrapper opens the gate while ``rst_n`` is low, so ``rst_n`` reaches
every gate's enable. A gate sits early in the tree, and its enable is
checked against its own clock pin, which the tree reaches at 117 ps, while
the reference register of the 800 ps port budget is reached at 295 ps. With
the gate's setup of 67 ps the budget leaves these paths about 165 ps, of
which the port buffer and two repeaters on ``rst_n`` take 164 ps and the
gate's enable logic the rest. A port that ends on a register has 410 ps. The
cause is the reset's structure, not the placement: the bank should register
``rst_n`` at its spine edge before it fans out to the gates and the
registers, which costs one cycle of reset delay and no other change. A
shorter top budget for ``rst_n`` alone would also serve, but the top's
reset register for each bank then must sit near that bank.

3. Not checked
==============

Clock latency and skew were not measured. The macros' clock pins are on a
tree of their own, which the sign-off notes advise against. No routing or
extraction was run.
