.. ============================================================================
.. bank_sq_depth.rst : bank synthesis at three store-queue depths
.. ============================================================================

=======================================
Bank synthesis at SQ_DEPTH 8, 16 and 24
=======================================

1. Runs
=======

The bank RTL was synthesized with ``make synth-bank SQ_DEPTH=N`` for N of
8, 16 and 24, with the settings of the flow's synthesis stage: slow corner
mapping, LVT, RVT and SLVT, hierarchy kept, no adder map, ``-noabc`` and
DFFHQx4 barred. The counts below are Yosys's, by unit (first level of
hierarchy), before the scan swap, taps, repair buffers, clock tree and hold
buffers.

========================= ======= ======= =======
Unit                      8       16      24
========================= ======= ======= =======
request                   2,284   2,284   2,284
store queue               3,335   7,295   10,022
drain                     2,542   2,454   2,464
return                    654     654     654
macro wrappers            4       4       4
BIST                      428     428     428
bank top level            64      88      112
total                     9,311   13,207  15,968
========================= ======= ======= =======

The store queue is the only unit that moves with the depth. It takes about
420 cells an entry at 8 entries and 340 to 500 above that.

2. Decision
===========

The plan counts 20,000 cells per partition including about 4,500 of hold,
clock and scan overhead, so the synthesized logic should come near 15,500.
Depth 24 gives 15,968 and depth 16 gives 13,207. Placed at depth 24 the
bank holds 15,890 cells and 1,348 taps (run ``bank_place_sq24``), and the
clock tree and the hold buffers on the macro inputs are still to come, so
24 is the allowed depth nearest to 20,000 cells. The flow and the Makefile
build depth 24 by default. The RTL default of ``SQ_DEPTH`` and the top's
parameter are still 16 and must follow.

3. Not checked
==============

Depth 8 was not placed. Depth 16 was placed once for comparison and met
timing (table in the index), but its global route was not run.
