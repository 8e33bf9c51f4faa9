.. ============================================================================
.. specification.rst : specification of the Aldhibah VLSU
.. ============================================================================

==============================
Aldhibah VLSU specification
==============================

1. Design
=========

The VLSU is the vector load-store unit of one vector DSP core. It holds
64 KB of data memory in eight banks of 8 KB, each built from four
``fakeram_256x64`` macros, 32 macros in all. It runs at 800 MHz (1.25 ns) at
the SS corner (0.63 V, 100 C), with hold also closed at the FF corner. The
planned size is about 179,000 cells: about 20,000 in each of eight identical
bank partitions and 19,000 at the top level.

A command arrives on the command link and, for stores and indexed
operations, one or two lane beats of 16 lanes arrive on the lane link.
Address generation forms one byte address per lane. The conflict arbiter
groups lanes by bank and 64-bit word, serves one word per bank per cycle and
keeps the other lanes pending for the next cycle in lane order. Granted
requests are broadcast to all eight banks. Each bank combines the granted
store bytes into its store queue, or reads its macros and merges any queued
bytes into the load data. The return crossbar puts the read bytes back in
lane order on the load link.

Aligned unit-stride vectors sustain one vector per cycle. Any other access
takes one cycle per distinct word in its busiest bank, and one cycle when no
lane is performed. A scatter takes at least two, one for each lane beat. A
load without conflicts, behind no older vector, returns 7 cycles after its
command, store-queue hits included.

The ports, command format, address map, registers and ordering outcomes are
given in the interface document (Aldhibah VLSU interface). This document
gives the structure behind them.

2. Levels, names and modes
==========================

The names below are used by the constraints, the flow and the sign-off
limits.

====================== ======================================================
Item                   Name
====================== ======================================================
top level              ``vlsu``
bank partition         ``vlsu_bank``, instances ``g_bank[0..7].u_bank``, one
                       layout
core clock             ``clk``, 1.25 ns
APB clock              ``pclk``, 10 ns, asynchronous to ``clk``
resets                 ``rst_n`` (core), ``presetn`` (APB), active low
modes                  ``func``, and ``shift`` with both clocks at 10 ns
sizing parameter       ``SQ_DEPTH``, store-queue entries per bank, 8 to 24
====================== ======================================================

3. Units
========

The units and their levels are listed below with their planned sizes. The
sizes measured at first synthesis are in the runs record.

============================== ===== =========================================
Unit                           Level Function
============================== ===== =========================================
command and lane input         top   port registers, decode, beat pairing
address generation             top   16 lane adders, bank, word and macro
conflict arbiter               top   same-word matrix, per-bank pick, replay,
                                     store credits
broadcast                      top   request registers to the banks
return crossbar                top   lane routing, vector assembly, load
                                     return buffer
completion                     top   in-order completions
APB and BIST control           top   registers, clock-domain crossing, BIST
                                     sequencing
reset                          top   synchronizers, partition reset registers
request input and combine      bank  capture registers, byte combine
store queue                    bank  ``SQ_DEPTH`` entries, match, combine,
                                     forward
drain and read-modify-write    bank  macro scheduling, partial-word merge
macro wrappers                 bank  four ``fakeram_256x64``
March BIST                     bank  March C- over the four macros
============================== ===== =========================================

4. Pipeline
===========

A load without conflicts passes the stages below, one cycle each. The
command is accepted at the clock edge that ends cycle 0, and each stage is
registered at the end of its cycle.

===== ===== =================================================================
Cycle Level Work
===== ===== =================================================================
1     top   lane addresses; bank, half and word per lane; same-word matrix
2     top   per bank, the first pending lane and all pending lanes on its
            word are granted; broadcast registers
3     bank  broadcast captured at the spine edge
4     bank  macro select from the capture registers, sampled by the macro at
            the end of the cycle; store-queue match for loads; byte combine,
            match and insert for stores
5     bank  read data merged with forwarded bytes; return register
6     top   return crossbar and vector assembly
7     top   load output register drives ``load_valid``
===== ===== =================================================================

The macro pins are driven from the capture registers through the macro
select, with only hold buffers between, so the bank has no macro input
register stage. The latency is therefore 7 cycles against the bound of 8.
The spare cycle may be used only for a repeater stage in the broadcast or
the return path.

The arbiter computes the 16 by 16 same-word matrix in cycle 1, so its cycle
2 loop holds only a priority pick and a mask update. It holds one vector at
a time and takes the next in the cycle after the last grant of the current
one. An aligned unit-stride vector puts exactly one word in each bank, so it
is granted in one cycle.

The bank pipeline, its store queue and its credit return are specified in
section 11.

5. Flow control
===============

Flow control across the partition boundary uses credits, never a
combinational ready. The arbiter keeps a store credit count for each bank,
which starts at ``SQ_DEPTH``. A store grant spends exactly one credit, for
one word, however many lanes it carries. The bank returns a 2-bit count in
each cycle, since a combine and a freed entry can happen in one cycle.

Loads never stall in a bank. The top reserves a load return buffer slot for
each load before it is issued, so ``load_ready`` low never stalls a bank. It
stops issuing loads when no slot is free.

6. Clocks and resets
====================

6.1 Clocks
----------

``clk`` enters at the south-east corner. A buffered trunk runs north in the
east channel and west along the spine to a root at the middle of the spine.
From the root a balanced tree feeds the clock pin of each partition, at the
middle of its spine edge, and the tree of the west block. The SRAM clock
pins hang on the register tree. Insertion delay is at most 595 ps and skew at
most 100 ps over all registers of both levels, measured flat. ``pclk`` clocks
only the APB slave and its side of the crossing.

6.2 Resets
----------

Each raw reset passes a two-register synchronizer in its own domain. Every
other register that holds control state has a synchronous reset, since no
ASAP7 scan flip-flop has an asynchronous one. Data registers and the BIST
result (section 6.3) have none. The clock gate wrapper holds its gate open while the
synchronized reset is asserted, so the reset reaches every gated register.
Each partition receives its reset from a top-level register.

The minimum reset lengths follow from the synchronizers and from the
core-in-reset flag, which must be seen by ``pclk``.

======= ============ =========================================================
Reset   Minimum low  Derivation
======= ============ =========================================================
rst_n   32 ``clk``   the synchronized reset asserts within 3 cycles; the
                     flag crossing into ``pclk`` must stay high for two
                     ``pclk`` periods (16 ``clk`` cycles) to be sampled
                     cleanly, and 32 cycles (40 ns) leaves margin
presetn 4 ``pclk``   two synchronizer stages and one cycle to reset the
                     APB registers
======= ============ =========================================================

A reset of one domain alone, and the state of the ports during reset, are
specified in section 9 of the interface document.

6.3 BIST handshake
------------------

BIST start and status cross between ``pclk`` and ``clk`` by a four-phase
request and acknowledge handshake through synchronizers. The ``clk`` side
acts only on a rising edge of the synchronized request seen after its own
reset has ended. A request already high when the core reset ends is not a
new request. The core-in-reset flag, synchronized into ``pclk``, makes the
APB slave drop a pending request and answer ``clk`` registers with
``pslverr``.

The 32-bit BIST result is written on the ``clk`` side when the banks finish,
before the acknowledge rises, and is taken by ``pclk`` on the synchronized
acknowledge. It has no reset, because a core reset drops the acknowledge
before the core-in-reset flag reaches ``pclk``, and the APB side may still
take the result in between.

A BIST start is sequenced by the top. It closes ``cmd_ready``, takes the
lane beats still owed to accepted commands, closes ``lane_ready``, and waits
until the pipeline, the return buffer and the completions are empty and
every credit count is back at ``SQ_DEPTH``. It then raises ``bist_start`` to
all banks, each of which empties its drain before March C-, and reopens the
ports when all banks report done.

7. Test
=======

Every flip-flop is a scan flip-flop. Chains never mix clock domains, never
end on a synchronizer's first stage, and hold at most 1,000 flip-flops. Each
partition has four chains with ports on its spine edge. The top has 15
chains on ``clk`` and one on ``pclk``. Clock gates are ICG cells whose test
enable is driven by ``scan_en`` or ``test_mode``, instantiated through a
wrapper as are the macros and synchronizers.

8. Floorplan
============

8.1 Partition
-------------

Four macros occupy 2,809 um2 (16.72 by 42.0 um each) and 20,000 cells about
2,900 um2, so 54% utilization gives a core of about 10,600 um2, or 113 by
94 um at 1.2:1. The four macros stand along the edge away from the spine as
two mirrored pairs. The pins of a ``fakeram_256x64`` are on one short side,
so each pair faces its pins into a shared channel that holds the macro
select logic and hold buffers. The request, store-queue and return logic
lies in the band along the spine edge, where all signal pins are.

8.2 Top
-------

The top outline has an aspect ratio of 2.2:1. Its west block runs the full
height of the die beside the west edge. East of it the eight partitions sit
in two rows of four around a horizontal spine. The south row is placed R0
with its pins on its north edge. The north row is mirrored about the x axis,
so every partition faces the spine. Plain channels are at most 12 um wide.

The spine carries about 800 request bits eastward (594 common to all banks
and 26 for each) and 8 times 67 return and credit bits westward on M4 and
M6 between the straps. Its height is taken from the global-route congestion
map, starting from 56 um.

9. Power grid and IR drop
=========================

Supply enters only from the package bumps on a 50 um grid, the first bump
25 um from the lower-left die corner, VDD and VSS in a checkerboard, the
first bump VDD. Two pairs of VDD and VSS straps on M9 (vertical) and M8
(horizontal) pass under each bump column and row, within the 16 um bump
pad, and each bump feeds both straps of its own net. The straps are 2 um
wide, the widest that the ASAP7 rules allow on M8 and M9. M7 straps cover
the die and land on the partitions' M6 straps and on the top's own M5 and
M6 grid. Partitions have M1 and M2 rails and M5 and M6 straps, also over
their macros.

The drop limit is 3% of 0.7 V (21 mV) per rail at 1.25 times peak power.
Static drop is linear in current, so at the peak power of the workload run,
which sign-off simulates, both levels together may drop 2.4% (16.8 mV). The
share is given below.

=========== ========= ======== ================================================
Level       At peak   mV       Path
=========== ========= ======== ================================================
top         1.8%      12.6     bumps to partition pins and the top's cells
partition   0.6%      4.2      partition pins to its cells
=========== ========= ======== ================================================

Partition and bump pitch do not divide, so each of the eight instances sees
another bump pattern. Each instance is analysed under the top grid, fed at
its own bumps, at 1.25 times peak power. Macro power counts 3.0 mW while
accessed and 0.3 mW otherwise, by each macro's access rate in the workload
run.

10. Timing
==========

The timing limits are listed below.

=============================== ==============================================
Item                            Limit
=============================== ==============================================
``clk``                         1.25 ns in ``func``, 10 ns in ``shift``
``pclk``                        10 ns
uncertainty                     setup 40 ps, hold 8 ps
on-chip variation               5% early and late; 10% on the macro, which
                                has a typical view only
command in, completion out      625 ps, 680 ps
lane in, load out               500 ps, 560 ps
APB                             4.0 ns each way on ``pclk``
port driver and load            ``BUFx4_ASAP7_75t_R``, 5 fF
SLVT share                      at most 28% of cells
routing                         partition M1 to M6, top M1 to M7
=============================== ==============================================

Port budgets count from the mean clock arrival at the registers. The
partition has no specified port budgets. Its budgets are set in its own
constraints from the top's structure and checked by flat timing.

11. Bank partition
==================

.. include:: bank.rst
