.. ============================================================================
.. top_m6.rst : top with its clock trunk on M6 and M7, threshold-voltage ECO
.. ============================================================================

==========================================================
Top level: trunk on M6 and M7, port margin, swap-only ECO
==========================================================

1. Changes
==========

The previous run (runs/top_window.rst) left three misses with a known
cause each. Every fix below sits in the stage of its cause.

* Clock layers (``flow/vlsu/route_layers.tcl``, run before the global
  route). The plan puts the trunk, the root and the branches on M6 and
  M7; the flow had given them the platform's M4 to M7, and the router had
  put the root-to-west branch on M4 and M2, 31 ps slower than the tree
  step's estimate. The global router gives its clock layer range to every
  clock net that drives no register clock pin. With the range at M6-M7
  for all such nets, the tree builder's inner levels in the crossbar went
  up too, and the first global route ran 45 extra congestion iterations
  (5 before) and was stopped. Now only the nets of the ``clk`` and
  ``pclk`` ports and the nets driven by the trunk, root, branch, feed and
  tap cells (named ``clock_*``, 43 nets) keep the clock type and the
  M6-M7 range; the tree builder's nets take the signal type and the
  signal range, as their leaf nets had.
* Port budgets against the whole design's mean (``flow/lib/port_margin.tcl``,
  in the tree step and the ECO round). At the top the partitions are
  timing models, so the constraints' mean clock arrival counts only the
  top's 7,344 registers; the flat check counts all 32,848. On the routed
  database of the previous run, after threshold-voltage swaps, the flow
  read hold +2.7 ps and the flat check -22.1 ps at FF on the same
  ``lane_data`` paths: the reference register of the port budgets came
  31.4 ps after the whole design's mean at FF (16.4 ps at SS). The script
  estimates that mean from the top's registers and, per partition, its
  clock pin's arrival plus the register count and mean latency of the
  partition's clock views, and moves the clk inputs' earliest arrival and
  the clk outputs' latest required time earlier by the difference (hold:
  the largest over the corners; setup: the slowest corner's).
* ECO round (``flow/vlsu/eco_vt.tcl`` in ``make eco-top``). The round with
  buffers and a fresh route of every net took 69 min and moved setup and
  hold by as much as it repaired (setup -10.4 to -9.5 ps). Threshold-voltage
  swaps keep every wire. On the previous run's routed database
  (``base`` at ``1a1d4f4``, trial in a scratch folder, 3 threads) they gave
  setup -10.4 to +10.6 ps, hold -5.1 to +2.7 ps and 31 to 4 slew pins
  (323.2 to 324.0 ps against 320 ps, loads of ``u_return`` nets) in about
  ten minutes, with 71 swaps.

2. First run (``m6``)
=====================

The stages ran on the partition's final views (``sq24_eco``, built at
``974bfab``), in the main build folder at the working tree of this
record's commit, without the tree step's hold allowance and the route
step's slew margin of section 3. The top was synthesised, floorplanned and
placed again first, as ``flow/vlsu/config.mk`` had changed; the tree step
then gave the feed balance of runs/top_window.rst to the tenth of a ps.
Times and peak memory are the stage's, from ``/usr/bin/time``; the tree
and routing stages had twelve threads on twelve cores.

============ ======= =========== ===============================================
Stage        Time    Peak memory Result
============ ======= =========== ===============================================
tree         3 min   2.0 GB      port margin 2.4 ps at FF on the placement
                                 estimate; 4,464 hold buffers
global route 12 min  --          14 nets on M6-M7; 7 extra congestion
                                 iterations, no overflow; setup +21.8 ps, hold
                                 +10.0 ps after repair; 391 slew buffers in
                                 275 nets, 304 hold buffers
routing      36 min  29.0 GB     0 violations, 0 antenna violations
final        6 min   4.0 GB      setup -39.3 ps (TNS -73.3 ps, 4 endpoints),
                                 34 hold endpoints, 29 slew pins (flow report)
ECO round    15 min  4.2 GB      543 swaps: setup +8.4 ps, hold -19.3 ps
                                 against the port margin, 11 slew pins (flow
                                 report, with the ECO's report and GDS)
============ ======= =========== ===============================================

The trunk is now on M6 and M7 (lengths by layer from the routed DEF, um)::

    clk                M7 102.3
    clock_trunk_1_clk  M6 58.3, M7 25.6
    clock_trunk_2_clk  M6 94.5, M7 10.2
    clock_trunk_3_clk  M6 93.0
    clock_root_clk     M6 240.6, M7 1.7
    clock_west_1_clk   M6 85.0
    clock_west_2_clk   M4 46.4, M6 13.0, M5 10.2, M7 10.2, M2 8.1
    clock_half_0_clk   M6 119.7
    clock_column_0_clk M5 56.3

The router still took M4 and M2 for part of ``clock_west_2_clk``, against
its global route. The column nets drive partition clock pins, which the
global router counts as register clock pins, so they keep the signal
range.

The ECO round's port margin on the routed tree was 23.5 ps at FF (inputs,
hold) and 10.5 ps at SS (outputs, setup): the extraction put the reference
register later against the whole design's mean than the tree step's
estimate had (2.4 ps), so the tree step's hold repair had too little.
Flat timing of the ECO round's database (``make flat-timing
CHECK_DIR=build/checks_m6``):

=============== ======== =====================================
Check           Limit    Measured
=============== ======== =====================================
setup, SS       0        +8.4 ps (func)
hold, FF        0        -13.3 ps, func and shift (miss)
hold, SS        0        +17.1 ps
insertion       595 ps   536.6 ps SS, 380.4 ps FF
skew            100 ps   82.6 ps SS, 78.9 ps FF
=============== ======== =====================================

The clock limits pass with 58 ps and 17 ps to spare: the trunk on M6 and
M7 brought the top's mean arrival at SS from 579.6 ps to 504.1 ps. The
hold misses are the ``lane_data`` and ``cmd_data`` input paths of the
earlier runs. The remaining slew pins are loads of one net,
``u_return/net26981`` (a BUFx5 with 16 loads over 79 by 35 um), at up to
377.6 ps, which the route step's repair had judged within its 20% margin.

On the ECO round's database (``scripts/hold_buffers.py``,
``scripts/check_vt.py`` with ``sq24_eco``): 45,201 cells, 4,768 hold buffers
(10.55%: port 2,134, scan 622, macro 0, functional 2,012); SLVT 16.1% of
184,041 cells.
