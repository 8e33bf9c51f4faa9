.. ============================================================================
.. top_repeaters.rst : top repeaters at a 150 ps estimate, from the slew misses
.. ============================================================================

=================================================
Top level: repeater target from extracted slews
=================================================

1. Cause
========

The release build at ``869c215`` (runs/release_1_0.rst) missed the
320 ps slew limit at SS on the loads of three ``u_return`` nets, 343 to
352 ps. ``scripts/net_slews.tcl`` wrote the worst load slew of every
signal net of that build's routed top (the ECO round's ``6_final.odb``)
twice, once with the flow's extraction (``6_final.spef``) and once with
the placement estimate of the flow's layer values, and once more with the
estimate on the tree step's database (``4_cts.odb``), where the repeater
step runs. ``scripts/slew_correlation.py`` compared them (SS, 47,087
nets)::

    u_return/net25832  BUFx3   10 loads 128.1 um  extracted 351.9  estimate 220.4  ratio 1.60
    u_return/net26390  BUFx6f   7 loads 128.6 um  extracted 351.0  estimate 165.7  ratio 2.12
    u_return/net26812  BUFx5   16 loads 106.6 um  extracted 343.4  estimate 211.9  ratio 1.62
    u_return/net26856  BUFx5   16 loads  97.6 um  extracted 300.5  estimate 196.1  ratio 1.53
    u_return/net26680  BUFx5   16 loads  89.2 um  extracted 274.6  estimate 151.5  ratio 1.81
    nets estimated over 100 ps: 6334, ratio median 1.15, largest 2.23
    nets over the 320 ps limit: 3
    target 150 ps: 3 of 3 over the limit estimated above it; 1951 nets over it after the tree
    target 170 ps: 2 of 3 over the limit estimated above it (missed: u_return/net26390); 1187 nets over it after the tree
    target 250 ps: 0 of 3 over the limit estimated above it (missed: all three); 103 nets over it after the tree

The three drivers are buffers that the placement's repair put half-way
along wires from a partition's output pin to a cluster of loads 10 to
50 um across; each drives 7 to 16 loads, the farthest 107 to 129 um
away. The routes of the three nets are 165 to 182 um long, 27 to 65%
over their half-perimeter, with 52 to 70 um on M2 and M3, and the extraction reads
35 to 38 fF of wire and 5.9 to 6.8 kOhm on each; the placement estimate
has 24 to 27 fF. The tree step's repeater step took only far ends over
250 ps and split 12 nets; the three nets stood at 170 to 232 ps there
and were left to the route step's repair, whose estimate also judged
them within its 40% margin.

2. Change
=========

* ``REPEATER_TARGET`` 250 to 150 ps (``flow/vlsu/cts.mk``): 320 ps over
  the largest ratio, 2.2.
* ``flow/vlsu/repeaters.tcl``: with many more nets chained, one net
  (``net26930``) had every path from its driver to its loads cross a
  partition, and the step stopped. Such places now move to the nearest
  point off the partitions and their halos, searched along the axes in
  steps of 1 um; the step stops if none is found within 300 um.

3. Trials at the global route
=============================

Both trials started from the release build's placement (``3_place.odb``
at ``869c215``, whose inputs are those of this commit), in a folder of
their own, and ran the tree step and the global route step of the flow
with twelve threads on three cores each, beside the partition's route of
the next release build. The release build's own steps are given for
comparison (its logs).

======================================== ============= ============= ============
Figure                                   release       150 ps        170 ps
======================================== ============= ============= ============
repeaters of the tree step (nets)        16 (12)       1,582 (1,565) 895 (876)
route step's slew repair, buffers (nets) 1,852 (1,096) 850 (408)     993 (512)
route step's hold repair, buffers        298           158           475
setup WNS after the route step's repair  +20.2 ps      +23.5 ps      +21.3 ps
hold WNS after the route step's repair   +10.0 ps      +10.0 ps      +10.0 ps
global route overflow                    0             0             0
global route wire length                 1,161,819 um  1,181,584 um  1,179,621 um
cells after the route step               47,867        48,747        48,061
======================================== ============= ============= ============

The 150 ps target splits more nets before the route step, and that step
then has fewer slew repairs and fewer hold buffers to make; setup improves
by 3.3 ps. It was taken.

4. Trial to the ECO round
=========================

The 150 ps trial was then routed (69 min on twelve threads over seven
cores, 30.3 GB), given the flow's final report and extraction, and the
ECO round of the flow (threshold-voltage swaps, ``flow/vlsu/eco_vt.tcl``
with the settings of ``flow/vlsu/top.mk``), all in its own folder. The
release build at ``869c215`` is given for comparison.

====================================== ============== ==============
Figure (flow reports, SS and FF)       release        150 ps trial
====================================== ============== ==============
router violations                      0              0
cells (fill and macros excluded)       52,643         53,523
standard-cell area                     7,165 um2      7,190 um2
setup WNS / TNS after routing          -18.4 / -20.1  -34.8 / -55.6
hold WNS after routing                 -10.5 ps       -5.9 ps
slew pins over 320 ps after routing    26             0
worst slew after routing (SS)          367.0 ps       264.6 ps
ECO round: swaps                       25             23
ECO round: setup / hold                +9.4 / +4.3 ps +8.5 / +4.2 ps
ECO round: slew pins over 320 ps       25             0
====================================== ============== ==============

The worst setup path after routing runs from ``u_arbiter/pending[0]``
into the enable of ``u_addr_gen``'s data clock gate (-34.8 ps); the ECO
round's first setup pass took it to +8.5 ps with 19 swaps. The worst
slews of the trial's extraction (``scripts/net_slews.tcl``, SS) are now
on single-load wires of about 116 um between two repeaters, 257 to
265 ps, and the ``u_return`` nets' worst is 259.6 ps (16 loads)::

    net20697           BUFx3   1 load  115.9 um  extracted 264.6  estimate 137.2  ratio 1.93
    u_return/net26446  BUFx3  16 loads  63.4 um  extracted 259.6  estimate 141.9  ratio 1.83
    nets estimated over 100 ps: 5955, ratio median 1.14, largest 2.23
    nets over the 320 ps limit: 0

5. Release build
================

The second build of release 1.0, by ``make signoff`` from an empty
build folder at this change's commit ``f8ebb7b`` (runs/release_1_0.rst),
rebuilt the top on the partition with the ECO round's new hold margin.
Its tree step put 1,602 repeaters on 1,584 nets, and the route step's
repair 772 buffers on 363 nets and 276 hold buffers. Routed, the flow
report read setup -2.6 ps, hold -6.0 ps and a worst slew of 292.9 ps at
SS, no pin over the limit; after the ECO round's 40 swaps, setup +6.0 ps.
Sign-off's electrical item passes at every corner (worst 292.9 ps at SS,
place22790/A), and the top gives SIGNOFF PASS.
