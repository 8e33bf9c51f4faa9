.. ============================================================================
.. bank_straight.rst : bank rebuilt by the straight flow
.. ============================================================================

=====================================
Bank partition by the straight flow
=====================================

1. Causes
=========

The bank that signed off before (``sq24_eco2``) was reached through two
ECO rounds. It held 4,447 hold buffers for 3,184 flip-flops, and its
standard cells covered 3,077 um2 of a core sized for 2,535 um2, so it was
routed at 59.48% against 54%. ``scripts/hold_buffers.py`` sorts the hold
buffers by the path they delay:

============ ========= =====================================================
Class        Buffers   Cause
============ ========= =====================================================
port         1,690     inputs set to change at the mean clock arrival
                       (0 ps), held against capture registers clocked up
                       to 26 ps after the reference register, with 5% OCV
                       on both clock paths and a 10 ps margin
scan         2,140     chains ordered by place alone, so that chain
                       neighbours sat on branches up to 28 ps apart
functional   617       mostly request capture registers feeding the
                       macro select, on the same skew
============ ========= =====================================================

2. Fixes
========

Scan order.
  ``flow/lib/scan_order.tcl`` runs on the built tree, before the first
  timing repair. Each chain keeps the flip-flops that the stitch gave it,
  and is ordered again by leaf net in falling order of clock arrival, the
  flip-flops of one leaf by a nearest-neighbour walk. The worst step of a
  chain into a later clock went from 28 ps to 5 ps (within one leaf), and
  each chain grew from about 1,300 um to 4,300 to 6,000 um of wire, which
  the 10 ns shift period takes without difficulty.

Input budget.
  Flat timing of the routed top (``hold_eco``) at FF put the earliest
  change at a partition input 24 ps or more after the partition's mean
  clock arrival, except ``req_lanes`` into the third partition column
  (-14 ps). The partition's minimum input delay is now 30 ps
  (``constraints/vlsu_bank_func.sdc``, ``vlsu_bank_shift.sdc`` and the
  sign-off configuration's ``input_ns``). The top sees the partition's hold
  requirement in its timing view and delays the few early nets itself;
  flat timing over both netlists checks the result.

Core.
  The core is sized from a clock-tree trial of the same netlist (trial 2
  below): 2,820 um2 of cells after global route, taken as 2,835 um2
  routed, with 2,809 um2 of macros, gives 10,452 um2 at 54%, set as
  111.888 by 93.42 um (1.198:1) in ``flow/vlsu_bank/config.mk``. The die
  is 116.208 by 97.74 um, 11,358 um2, under the 11,550 um2 goal.
  ``scripts/check_area.py`` now accepts 53% to 55%.

One ECO round.
  The clock cells at row ends move onto strap pairs after the tree
  (``flow/lib/rail_moves.tcl``, run in ``post_cts.tcl``), and the
  ``scan_out`` port buffers are placed by the chain order, so the bank
  needs a single ECO round (``flow/lib/eco.tcl``) on the extraction of its
  routed database. Every stage runs on eight threads.

3. Trials
=========

Two trials ran to the tree and global route in a scratch folder. Trial 1
had the old core and the 0 ps input budget, trial 2 the 30 ps budget. The
routed run is the new bank (``sq24``, before its ECO round).

=============================== ========== ========== ========== ========== ==========
Figure                          sq24_eco2  Trial 1    Trial 2    Routed     ECO round
=============================== ========== ========== ========== ========== ==========
stage                           ECO 2      tree       global rt. routed     routed
hold buffers, port              1,690      1,685      736        713        754
hold buffers, scan              2,140      115        135        151        151
hold buffers, functional        617        609        38         17         18
hold buffers, all               4,447      2,409      909        881        923
share of the cells              21.3%      12.8%      5.2%       5.1%       5.3%
standard cells (um2)            3,077      2,929      2,820      2,819      2,822
utilization                     59.48%     57.98%     56.88%     53.84%     53.87%
=============================== ========== ========== ========== ========== ==========

Trial 2's utilization is on the old core. The remaining port class is one
buffer on most inputs: the reference register and the capture register
sit on different leaves, OpenSTA credits no common clock path between an
input delay's reference pin and the capture clock, and 5% OCV on about
170 ps of FF latency, the 8 ps uncertainty and the 10 ps repair margin
leave most inputs a few ps short.

4. Routing and the ECO round
============================

Detailed routing of ``sq24`` took 66 minutes on eight threads and ended
with 0 violations. The flow's final report gave setup -43.7 ps (TNS
-542 ps) on drain-slot paths through the store queue's ``room`` nets and
hold +7.4 ps. The ECO round on the extraction repaired setup to +8.8 ps
with seven resized cells and two pin swaps and added 42 hold buffers. Its
incremental route stopped once on ``DRT-1231`` at the ``SE`` pin of a
store-queue flip-flop, took the wires of that cell's neighbours and ended
with 0 violations.

The first sign-off of ``sq24_eco`` failed on IR drop alone::

    FAIL  ir  drop/VDD: 0.61457 % (at most 0.6), 4.3 mV at clkbuf_3_3_0_u_drain/g_slot[2].slot_clk (39.366, 41.31)
              drop/VSS: 0.82043 % (at most 0.6), 5.74 mV at clkbuf_3_3_0_u_drain/g_slot[2].slot_clk (39.366, 41.58)

The clock-cell moves after the tree had aimed that buffer at an M5 strap
of the macro grid, which spans the row's height beside macro 1 but lies
over the macro's halo. The legalizer put the buffer back at the row's end,
5 um past the last strap of the core grid. ``rail_moves.tcl`` now takes
only straps over the cell's own row, and the ECO round also runs it, for
any clock cell that the route stage's legalizers moved. The ECO round was
run again with that setting: four clock cells moved by 4.5 to 5.1 um onto
the strap pair at x = 35 um, and the round again added 42 hold buffers.

5. Sign-off
===========

``signoff run signoff/vlsu_bank.toml -j 4 --record`` on ``sq24_eco``
(built at ``974bfab``, run at ``6c59b4e``, 18 minutes)::

    PASS  ir       drop/VDD: 0.34729 % (at most 0.6), 2.43 mV at clkbuf_leaf_6_clk (58.104, 45.63)
                   drop/VSS: 0.35914 % (at most 0.6), 2.51 mV at u_drain/g_slot[1].data[61]$_DFF_P_ (39.501, 40.5)
    PASS  slack    setup/func/SS: 0.009644 ns (at least 0), req_valid to u_request/u_lane_gate/u_icg/ENA
    SIGNOFF PASS vlsu_bank: 28 passed

================================= ================ ================
Figure                            sq24_eco2        sq24_eco
================================= ================ ================
die area (um2)                    10,798           11,358
core area (um2)                   9,896            10,453
cells, standard-cell area (um2)   20,869, 3,038    17,355, 2,782
setup slack (ps)                  +10.7            +9.6
hold slack (ps)                   +6.0             +5.8
IR drop, VDD and VSS              0.362%, 0.366%   0.347%, 0.359%
power, workload at TT (mW)        14.61            14.32
coverage, lines and branches      100%, 100%       100%, 100%
mutants, all and control          96.7%, 95.0%     96.7%, 95.0%
================================= ================ ================

Sign-off's cell area leaves the tap cells out, ``check_area.py`` counts
them. The routed partition's own checks: utilization 53.87%
(``scripts/check_area.py``), SLVT 15.0% (``scripts/check_vt.py``), and a
scan shift through its four chains on ``sq24`` before the ECO round
(``tests/scan_shift/run.sh``, 4 passed). The scan shift was not run again
on ``sq24_eco``, whose chains the ECO round does not touch.

6. Not checked
==============

The bank was built with ``scan_order.tcl`` before two changes for the top
(chains limited to ``SCAN_CHAINS``, buffers of the old order removed),
which leave the bank's four chains as they were; its stamps were not
brought forward, so the next ``make`` rebuilds the bank from its tree.
The DRC deck ran on 36 of the die's 120 windows. Flat timing with the new
partition waits for the top's rebuild.
