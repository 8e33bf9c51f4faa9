.. ============================================================================
.. top_straight.rst : first top run of the straight flow
.. ============================================================================

=====================================
Top level by the straight flow
=====================================

1. Flow
=======

The top now runs synthesis, floorplan, placement, clock tree, routing and
one ECO round (``make floorplan-top place-top cts-top route-top final-top
eco-top``), each stage stamped by the content of its inputs and every
stage on twelve threads. The fixes of the previous chain of eleven ECO
stages sit in the stages of their causes:

=============================== ================================================
Previous ECO stage              Now
=============================== ================================================
``base_eco`` (trunk net names,  ``clock_trunk.tcl`` names each buffer's net and
supply ties)                    ties its supply pins before the tree builder
``timing_eco`` (clock delay on  no instance is named; the feed balance and the
one port register by name)      repair margins take the port registers
``grid_eco`` (M9 strap width)   ``pdn.tcl`` at the floorplan
``final_eco`` (feed stages set  ``clock_balance.tcl`` after the tree: each west
from the placed bank)           feed gets stages added or taken out until its
                                registers meet the partitions' registers, from
                                the routed partition's clock latency in its view
``slew_eco``, ``repeater_eco``  ``repeaters.tcl`` after the tree splits wires
(long wires)                    whose far end the placement estimate puts over
                                250 ps, and the global route's repair takes a
                                20% slew margin
``vt_eco``, ``close_eco``,      repair margins of 20 ps setup and 10 ps hold in
``hold_eco`` (margins)          the tree and global-route repair, and the one
                                ECO round on the extraction
``supply_eco``                  the final report ties every cell's supply
=============================== ================================================

The chains are ordered by clock arrival on the built tree, as in the bank
(runs/bank_straight.rst).

2. Run
======

This first run used the partition's views written from its routed
database before its ECO round (``build/flow/vlsu_bank/views_route``),
which have the same abstract as the final views and a register clock
latency within 0.6 ps of theirs, so that the top could start while the
partition's ECO round was routed. A rebuild with the final views is part
of the ``make signoff`` run that is still open.

Each stage's time and peak memory are from the flow's logs.

============ ============ ============ ==========================================
Stage        Time         Peak memory  Result
============ ============ ============ ==========================================
floorplan    3 min        0.9 GB       565.488 x 257.04 um, 145,353 um2; every
                                       floorplan check passes (16 of 16)
placement    12 min       2.0 GB       setup and hold 0 ps with estimated wires
tree         4 min        2.1 GB       feeds within 7 ps of the partitions'
                                       registers at SS; 4,976 hold buffers
global route 10 min       3.4 GB       no overflow; setup +21.6 ps, hold +10.0 ps
                                       after repair; 313 slew buffers, 434 more
                                       hold buffers
routing      72 min       29.8 GB      0 violations (detailed route)
final        7 min        4.1 GB       setup -36.6 ps (one endpoint), hold
                                       -10.4 ps, 23 pins over the slew limit
                                       (flow report on its own extraction)
============ ============ ============ ==========================================

The feed balance read the partition clock pins at 331.1 ps and the
partitions' registers at 596.0 ps (late, SS), and took one stage out of
the small-gate and large-gate feeds and added one to the spine registers::

    clock_balance: registers        now at 592.7 ps against 596.0 ps
    clock_balance: small_gates      now at 589.2 ps against 596.0 ps
    clock_balance: large_gates      now at 601.8 ps against 596.0 ps
    clock_balance: remote_registers now at 600.5 ps against 596.0 ps

3. Hold buffers
===============

The routed top (before its ECO round) holds 5,410 hold buffers among
45,725 cells (11.8%), against 12,489 among 54,172 (23.1%) in ``hold_eco``.
``scripts/hold_buffers.py`` sorts them as below.

============ ========= ========= ================================================
Class        hold_eco  This run  Cause of what remains
============ ========= ========= ================================================
port         2,555     2,695     inputs may change at the mean clock arrival
                                 (0 ps, the specification's budget); the port
                                 registers sit up to about 70 ps after the
                                 reference register at FF, on leaves of the
                                 register tap, and OpenSTA credits no common
                                 clock path to an input delay's reference pin
scan         7,498     598       steps within a leaf and the chain ends moved
                                 for synchronizers and ports
functional   2,436     2,117     skew between the west block's gated subtrees at
                                 FF: feeds are balanced at SS, and leaf buffers
                                 of 45 to 62 ps drive registers of one unit
============ ========= ========= ================================================

The port and functional classes keep the top above a few percent. Port
registers on a tap of their own at the mean arrival, and a balance of the
feeds at FF as well as SS, are the next changes.

4. ECO round
============

The ECO round on the extraction of the final report inserted 39 slew
buffers on 37 nets, resized 23 cells for setup (21 of them to a faster
threshold voltage), to +12.6 ps at its estimate, and added 122 hold
buffers. New and resized cells were padded by one site, and the nets of
669 neighbouring cells were to be routed again with theirs, 1,523 nets in
all. The incremental route stopped on ``DRT-1231``, as the top's earlier
incremental routes did, and the round fell back to routing every signal
net afresh. That route was stopped by hand to leave time for the checks
below, so the round has no result.

5. Own checks on the routed top before its ECO round
====================================================

``make flat-timing`` (both netlists, the top's SPEF of ``base`` and the
partition's SPEF on all eight copies, ``CHECK_DIR=build/checks_base``),
``scripts/check_area.py`` and ``scripts/check_vt.py`` ran on the routed
top before its ECO round with the final partition views. The flat figures
are below.

================== ================ ================ ================
Check              Limit            SS               FF
================== ================ ================ ================
setup, func        0                -36.6 ps         +335.1 ps
hold, func         0                -6.9 ps          -31.4 ps
setup, shift       0                +543.0 ps        +780.9 ps
hold, shift        0                -6.9 ps          -31.4 ps
clock insertion    595 ps           617.7 ps (miss)  456.4 ps
clock skew         100 ps           111.2 ps (miss)  104.2 ps (miss)
================== ================ ================ ================

The setup and hold misses are the ones that the ECO round repairs (the
worst hold path is ``lane_data[48]`` into a ``u_cmd_input`` beat register,
a port path). The clock misses are not. The latest sink is a broadcast
register (``u_broadcast/req_data[553]``, 617.7 ps at SS), the earliest a
macro clock pin of bank 6 (506.5 ps). The feed balance sets each feed's
mean to the partitions' mean, but the large-gate subtree's leaves reach
up to 62 ps past their mean, and the partition clock pins now come 19 ps
later than on the previous die (331 ps against 312 ps late at SS), which
is 11 um wider. The next run must balance the feeds on their latest and
earliest sinks, not their means, and take the partition branch's delay
down.

The outline, channels and partition utilization pass
(``check_area.py``: 2.2000:1, channels 2.70 to 6.48 um, 53.87%), and
SLVT cells are 16.1% of 184,565 (``check_vt.py``).
