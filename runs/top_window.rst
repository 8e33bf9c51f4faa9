.. ============================================================================
.. top_window.rst : top by the straight flow, feeds set in the clock window
.. ============================================================================

==================================================
Top level: feeds in the clock window, second route
==================================================

1. Changes
==========

Three changes went into this run of the top's straight flow, each at the
cause that the first run (runs/top_straight.rst) showed.

* ``flow/vlsu/clock_balance.tcl`` (commit ``275dea9``) sets each west feed
  on its earliest and latest registers at SS and FF, not on the mean of
  their late arrivals at SS. It reads the routed partition's earliest and
  latest register and macro clock latency from both clock views, adds the
  partition clock pins' arrival, and keeps the top's registers inside the
  window that the flat limits leave beside them::

      latest partition sink - 100 ps + margin
        ... min(earliest partition sink + 100 ps, 595 ps) - margin

  with a margin of 10 ps at SS and 7 ps at FF for the placement estimate.
  Within the window a feed's mean goes as near as it can to the
  partitions' mean register.
* ``flow/lib/scan_order.tcl`` (commit ``1a1d4f4``) moves the buffers between
  a chain's last flip-flop and its ``scan_out`` port only while they drive
  nothing but the way to the port. The first run's netlist had lost the
  function of two outputs: the resizer had buffered
  ``u_return/g_output[3].lane_value[6]`` for ``load_data[102]`` and
  ``scan_out[32]`` together, the chain reorder moved that buffer to chain
  32's new last flip-flop, and ``load_data[102]`` was then driven by
  ``g_output[10].lane_value[18]``. The netlist replay of the workload that
  ``make ir-die`` runs found it: ``load_data[102]`` differed from the RTL on
  329 of 2,000 cycles. Chains 32 and 33 of the top had the fault; the
  bank's four chains had none, since every buffer on their way to
  ``scan_out`` drives one load (checked on ``sq24_eco``, whose sign-off
  proved its final netlist equal to the synthesised one). The first top
  never reached sign-off, whose equivalence check would have judged it;
  the flow's own reports cannot see such a change.
* ``flow/lib/eco.tcl`` (same commit): the ECO round routes again only the
  neighbours' nets of at most 16 pins and no clock net, and on
  ``DRT-1231`` it removes the wires of that cell's and its neighbours'
  nets and routes again, twice at most, before it routes every net
  afresh.

2. Run
======

The stages ran at commit ``1a1d4f4`` on the partition's final views
(``sq24_eco``, built at ``974bfab``), from the placement of this session
(``make place-top``, commit ``275dea9``; the placement inputs did not change
after it). Times and peak memory are from the flow's logs; the detailed
route had the machine to itself.

============ ======= =========== ===============================================
Stage        Time    Peak memory Result
============ ======= =========== ===============================================
tree         3 min   2.0 GB      chains 32 and 33 keep their port buffers'
                                 functional loads; feeds set as in section 3
global route 12 min  3.4 GB      no overflow; setup +21.3 ps, hold +10.0 ps
                                 after repair; 368 slew buffers, 707 hold
                                 buffers
routing      56 min  29.4 GB     0 violations
final        6 min   4.0 GB      setup -10.4 ps (TNS -14.0 ps), 31 pins over
                                 the slew limit, hold TNS -112.9 ps (flow
                                 report on its own extraction)
============ ======= =========== ===============================================

3. Clock
========

The feed balance on the built tree, midway figures in ps (placement
estimate)::

    ss partition pins 313.1 to 317.7, partition sinks 500.6 to 576.7
    ss window for the top's registers 486.7 to 585.0
    ff window for the top's registers 296.8 to 428.7
    registers         +0 stages  ss 530.3 / 560.1 / 575.1
    small_gates       -2 stages  ss 534.2 / 546.6 / 573.9
    large_gates       -2 stages  ss 532.5 / 554.3 / 587.9  (one stage left)
    remote_registers  +0 stages  ss 520.7 / 558.7 / 581.3

Flat timing of the routed database before its ECO round (``make
flat-timing`` with ``TOP_FINAL`` at ``base``, ``CHECK_DIR=build/checks_s16base``)
still misses both clock limits:

=============== ======== ============================================ ===================
Corner          Limit    Measured                                     Sinks
=============== ======== ============================================ ===================
insertion, SS   595 ps   620.0 ps (miss)                              u_broadcast/req_data[459]
skew, SS        100 ps   113.0 ps (miss), earliest 507.0 ps           u_broadcast/req_lanes[38]
insertion, FF   595 ps   462.4 ps                                     same
skew, FF        100 ps   110.8 ps (miss)                              same
=============== ======== ============================================ ===================

The cause is the estimate, not the balance. Against the extraction, the
west block's sinks came about 30 ps later than the tree step's placement
estimate (midway, SS):

================= =============================== ===============================
Feed              Estimate, after the balance     Routed
================= =============================== ===============================
partition pins    313.1 to 317.7                  320.0 to 332.8
registers         530.3 / 560.1 / 575.1           570.7 / 595.3 / 611.4
small gates       534.2 / 546.6 / 573.9           562.0 / 574.4 / 602.7
large gates       532.5 / 554.3 / 587.9           552.5 / 583.1 / 620.0
spine registers   520.7 / 558.7 / 581.3           507.0 / 545.3 / 580.7
================= =============================== ===============================

The trunk from the port to the root came 18 ps earlier than estimated
(late arrival at ``clock_root`` 199.5 ps against 217.6 ps), and the west
branch from the root to ``clock_west`` (three buffers over about 240 um)
31 ps later (171.5 ps against 140.0 ps). The large gates' feed was already
down to its one stage, and below its tap the subtree of
``u_broadcast/u_data_gate`` reaches its registers 229 ps later, so no stage
count of the feeds can bring the west block under 595 ps. The trunk's wires explain the west branch. The plan puts the trunk on M6
and M7, but the flow gives its nets no layer range, and the router took M4
for nearly all of it and M2 for 53 um of ``clock_west_2_clk`` (lengths
from the routed DEF):

====================== ==========================================
Net                    Routed length by layer (um)
====================== ==========================================
clock_trunk_2_clk      M4 93.4, M5 10.6, M3 1.8
clock_root_clk         M4 241.1, M5 1.9
clock_west_1_clk       M4 85.3
clock_west_2_clk       M2 53.1, M5 20.5, M4 14.4, M3 4.3
clock_half_0_clk       M4 119.6
====================== ==========================================

A global route of the tree's database, timed on its own estimate, was no
better a guide: it put ``clock_root`` 35 ps later than routed (234.7 ps
against 199.5 ps) and the root-to-west branch 20 ps earlier. The next run
must route the trunk on M6 and M7 as the plan has it, so that the
estimate and the route agree, and keep a larger margin at the top of the
window for the subtrees below the taps, which came about 17 ps later than
estimated.

A trial with the gates of port registers on a tap of their own
(``u_cmd_input``'s three beat gates and two command gates, 1,842
registers) gave that tap a spread of 73 ps at SS; at its fewest stages the
latest port register still came 20 ps after the top's mean register, no
better than on the large-gate tap, and the change was not kept.

4. Hold buffers
===============

``scripts/hold_buffers.py`` on the routed top before its ECO round:

============ ========= ========= ==========================================
Class        First run This run  Cause of what remains
============ ========= ========= ==========================================
port         2,695     2,258     ``lane_data`` into the three beat registers
                                 of ``u_cmd_input``, which are clocked up to
                                 about 40 ps after the mean register that
                                 the ports' budgets count from
scan         598       674       chain ends at ports and synchronizers
functional   2,117     2,110     1,421 of them in ``u_cmd_input``, on the
                                 same beat registers' inputs
all          5,410     5,042     11.1% of 45,450 cells (taps and fill left out)
============ ========= ========= ==========================================

5. ECO round
============

The ECO round with an incremental route (``make eco-top`` at ``1a1d4f4``)
repaired 56 slew nets with 69 buffers, 9 setup endpoints by threshold
voltage (10 cells) and 30 hold endpoints with 41 buffers, padded the 120
new or resized cells by one site, and removed the wires of 1,157 nets: the
changed cells' nets and 884 nets of 570 neighbouring cells, leaving 355
clock and large nets of those neighbours alone. The first route stopped in
its third iteration on ``DRT-1231`` at the scan enable of
``u_cmd_input/g_beat[2].entry_value[27]``; the second, with the wires of
72 more nets removed, ran its 64 iterations and stayed at 1,864 violations
from the eighth on (861 metal spacing, 530 end-of-line keep-out, 304
shorts), all in the crossbar of ``u_return`` in the west block. The
variant's final report read setup +10.7 ps, hold -1.1 ps and no slew
violation, but the layout is not clean. The round now routes every signal
net afresh (``ECO_FULL_ROUTE`` in ``flow/vlsu/top.mk``).

The round was run again with that setting (``make eco-top`` at ``4a3663e``,
69 minutes with the final report and GDS): the same repair, then every
signal net routed afresh to 0 violations. The new route moved timing as
the top's fresh routes did before, and the variant's final report reads
setup -9.5 ps (TNS -10.2 ps), hold -5.8 ps and 22 pins over the slew
limit. Flat timing of this database (``CHECK_DIR=build/checks_s16eco``):

=============== ======== ==================== ====================
Check           Limit    SS                   FF
=============== ======== ==================== ====================
setup, func     0        -6.6 ps              +309.8 ps
hold, func      0        +19.4 ps             -15.4 ps
setup, shift    0        +470.9 ps            +728.4 ps
hold, shift     0        +19.4 ps             -15.4 ps
insertion       595 ps   596.7 ps (miss)      441.2 ps
skew            100 ps   99.6 ps              97.9 ps
=============== ======== ==================== ====================

The fresh route alone took the latest sink 23 ps earlier (596.7 ps at
``u_broadcast/req_data[321]``, earliest 497.1 ps at
``u_broadcast/req_lanes[38]``), which shows how much the trunk's timing
depends on where the router puts it. Hold buffers are 5,083 (11.2% of
45,560 cells: 2,283 port, 679 scan, 1 macro, 2,120 functional) and SLVT
cells 16.1% of 184,400 (``scripts/check_vt.py`` on ``eco`` and
``sq24_eco``). Neither ECO round closes the top: the incremental route
does not finish, and the fresh one leaves new misses. The top's sign-off
was not run on either.

The routing of ``eco`` is in runs/top_window_route.png, and the clock tree
of ``base`` in runs/top_window_clocks.png.
