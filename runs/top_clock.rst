.. ============================================================================
.. top_clock.rst : clk trunk, root and tree of the top level
.. ============================================================================

==============================
Top clock trunk and tree
==============================

1. Clock network
================

``clk`` enters on the south edge at the east corner. The east channel and
the edge channels hold no rows, so the port drives 100 um of wire up the
east channel to the first trunk buffer in the spine's lowest row. Three
more buffers, about 100 um apart, carry the trunk west along the middle of
the spine to the root, which stands midway between partition columns 1
and 2. The root drives three branches:

- the partitions, through a small H: one buffer for each half of the spine
  and one for each column, whose two pins lie 28 um above and below it,
- the west block, through a chain along the spine to the centre of its
  clock sinks, where three feeds with their own delay stages drive one tap
  each for the plain registers, the 102 small clock gates (32 to 82
  registers each) and the 6 large ones (472 to 576 registers each),
- eight registers that stand far out in the spine (request bits near the
  root, the ``rst_n`` synchronizer near the port), through 16 delay stages
  and one tap for each group of them.

The tree builder works only below the taps and on every net behind a
clock gate. The hook ``clock_trunk.tcl`` finds the port and the sinks by
query, places its 47 buffers on row sites, sets the trunk and branch nets
dont_touch and sets ``CTS_ARGS`` with the list of tap and gated nets and
``pclk``, whose tree is built from its port as before. Every buffer, the
builder's included, is ``BUFx16f_ASAP7_75t_SL``. The delay stages (about
16 ps each) place the west block's registers in the window in which the
bank's own tree clocks the bank's registers.

2. Run
======

The placed top of the base variant (3_place) was copied into a folder of
its own and taken through the flow's tree stage with the settings below,
which include the post-tree hook (constraints read again on the built
tree, setup and hold repair with a 10 ps hold margin, legalization). The
bank's timing view was written for this run from a tree of the bank's
placed database at ``SQ_DEPTH`` 24 (stock tree, SRAM clocks on the register
tree, no repair), because the placement view has no tree and a 219 fF
clock pin. Every figure here therefore rests on an estimate of the bank.

::

    export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
    export SKIP_CTS_REPAIR_TIMING = 1
    export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/lib/post_cts.tcl

Latencies are read at SS with placement parasitics, clock wires estimated
as M5, from the ``clk`` port to the clock pin of each register or
partition, without the 5% OCV derate unless stated. The step took 3
minutes on 4 threads.

3. Results
==========

The clock arrivals after the tree stage are listed below.

=========================== ====== ============ ============ ==============
Sinks                       Count  Latency (ps) Spread (ps)  Max slew (ps)
=========================== ====== ============ ============ ==============
partition clock pins        8      309.8-314.4  4.6          54.3
top registers, all          7,344  546.2-623.8  77.6         43.7
plain registers             478    546.2-575.6  29.4         43.7
behind small gates          3,514  559.3-596.9  37.6         31.0
behind large gates          3,352  559.9-623.8  63.9         31.0
clock gate pins             108    448.4-508.6  60.2         62.1
top registers, 5% late OCV  7,344  573.5-655.0  81.5         
``pclk`` registers          77     61.6-62.7    1.1          13.8
=========================== ====== ============ ============ ==============

The latest top registers are those of the broadcast data gate, whose 576
registers spread 170 um along the spine (585 to 624 ps). At TT no register
clock pin has more than 60 ps of slew. The clock network holds the 47
placed buffers, 882 buffers and 548 dummy-load inverters from the tree
builder. The top then has 42,914 cells, 20.9% of them SLVT. After repair
the worst setup slack is +16.4 ps at SS and the worst hold slack +10.0 ps
at FF, with 4,125 hold buffers.

The bank's own tree, read the same way from its clock pin with a 40 ps
input slew, reaches its 3,184 registers at 230.3 to 315.3 ps and its four
SRAM clock pins at 308.2 to 382.4 ps (with 199 ps of slew). The flat
estimate adds these to the partition pins' arrival.

================================ ============= ============= ==============
Flat estimate                    Earliest (ps) Latest (ps)   Skew (ps)
================================ ============= ============= ==============
registers of both levels         540.1         629.7         89.6
with the SRAM clock pins         540.1         696.8         156.7
specification                                  595           100
================================ ============= ============= ==============

4. Trials
=========

Each change was judged by a tree stage without repair on the same placed
database. The trials are listed below.

===================================================== =========== ============
Tree                                                  Partitions  Top
                                                      (ps)        registers (ps)
===================================================== =========== ============
stock tree, no trunk                                  558-599     870-1,080
trunk and H of BUFx12 (LVT) every 80 um, one west tap 410-413     697-902
one west tap, ``-balance_levels``, BUFx16f trunk      309-317     506-713
three west taps and the spine registers' own tap      310-314     546-624
===================================================== =========== ============

The stock tree put the partition pins and the clock gates on a macro tree
and the top's registers 270 to 520 ps after the pins. With one west tap the
tree builder balanced the gate pins against the plain registers, so a
gated register came one gate and one subtree later than a plain one, and
the subtree of a large gate is about 80 ps deeper than that of a small
one. At SS the stage delay and not the wire dominates the trunk: BUFx16f
in SLVT reached the partition pins 85 ps earlier than BUFx12 in LVT, and a
160 um spacing gave 270 ps of slew at the next input without a gain. The
spine registers came 80 to 110 ps late on the west tap. A single tap over
all of them left one leaf net across two groups with 77 ps of slew at TT.

5. Not done or open
===================

The specification's insertion (595 ps) is missed by 35 ps on the bank's
registers and its skew is met only without the SRAM clock pins. The top
reaches the partition pins at 312 ps, and the wire from the port to the
farthest pin is about 570 um, so a bank tree of at most 283 ps is needed.
The SRAM clock pins hang on leaf nets with 199 ps of slew inside the bank.

The trunk is estimated as M5, as every clock wire is. Nothing holds it on
M6 and M7, since the router takes no layer range for single nets, and no
routing or extraction was run. The delay stages are set from this run and
must be set again once the bank's routed views exist.

Repair added 4,125 hold buffers. The worst misses before repair (-84 ps)
were on input port registers behind the large gates, which stand above the
mean clock arrival that the port budgets count from. How the buffers
divide among the endpoints was not analysed, and the port skew against
sign-off's limit was not checked. Sign-off was not run.
