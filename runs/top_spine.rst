.. ============================================================================
.. top_spine.rst : spine height and keep-out from the congestion map
.. ============================================================================

==================================
Top spine height and keep-out
==================================

1. Setup
========

Four placements of the top decided the spine's height and whether the
top's logic may stand in it. Runs 1 to 4 placed the same top netlist: the
RTL of that afternoon, synthesized with LVT, RVT and SLVT, scan flip-flops
swapped in, and the banks as black boxes. The banks were the abstract and
slow-corner timing model of the bank's placed database at ``SQ_DEPTH`` 24,
so every figure here is an estimate. Runs 2 to 4 used the project's
functional constraints. Run 1 used a simpler set with the same clocks,
uncertainty, derates and port budgets but no ``at_mean_arrival``.

Timing is read after detailed placement with placement parasitics, at the
slow corner, with ideal clocks, 5% OCV and 40 ps setup uncertainty. The
functional figure holds ``scan_en`` and ``test_mode`` at 0, as sign-off's
``func`` mode does. The flow's own figure leaves them free, as the flow's
constraints do.

Congestion was judged on a global route of the placed database. The
spine's load is given as the number of routed wires that cross a vertical
line through the spine on the horizontal layers (M2, M4, M6), against the
tracks that the spine height holds. Fastroute reserves about a quarter of
each layer, so a raw figure above about 75% overflows.

2. Runs
=======

The runs and their outcome are listed below.

=== ====== ========== ======== =========== ========== ========= ===========
Run Spine  Keep-out   Cells    WNS func    WNS flow   Overflow  Wires at
                                                                x = 150 um
=== ====== ========== ======== =========== ========== ========= ===========
1   56.16  none       37,250   +17.6 (a)   +17.6 (a)  0         1,268 (36%)
2   48.60  soft, all  39,551   -530.7      -1,016.5   yes (b)   2,091 (69%)
               spine
3   48.60  none       36,761   +78.5       -565.4     8,795     1,325 (44%)
4   56.16  none       37,384   +43.3       -555.0     0         1,264 (36%)
5   56.16  none       37,372   -689.6 (c)  -689.6     0 (d)     not read
6   56.16  none       37,554   -727.6 (c)  -753.0     0 (e)     not read
=== ====== ========== ======== =========== ========== ========= ===========

(a) with the simpler constraints. (b) the full global route was stopped
after nine extra iterations; the capacity table was not printed. (c) worst
register path, the functional figure was not read separately. (d) after
26 extra iterations of the router. (e) after 28.

2.1 Run 1
---------

The first placement left the address generator and the arbiter at the
spine's west mouth, in the first 60 um of the spine, and a thin line of
repeaters along it. Global route ended with no overflow. The mouth was the
busiest cut of the spine, at 58% of the raw tracks, and east of it the
spine used 36% or less. The worst register path ran from the command input
to the address generator's same-word matrix, 20 levels, at +65.8 ps.

2.2 Run 2
---------

Two changes went in together: the spine was cut to 48.6 um, because run 1
used at most 36% of it east of the mouth, and a soft blockage over the
whole spine was to keep the top's logic in the west block and leave the
spine to wires and repeaters. The blockage did keep the logic out, but the
broadcast registers then sat deep in the west block, and the resizer's
trees for their eight-bank nets ran several branches side by side along
the spine. The spine carried 2,091 wires at x = 150 um against 1,268 in run
1, global route overflowed, and one branch was left as a 450 um wire
without a repeater::

    4  114.0  107.6  106.6  517.3 ^ place18711/Y (BUFx5_ASAP7_75t_L)
             2610.0  866.0 1383.3 ^ g_bank[7].u_bank/req_data[575] (vlsu_bank)
                           -530.7   slack (VIOLATED)

The buffer ``place18711`` stood at x = 9.6 um, at the far side of the west
block. The blockage was taken out.

2.3 Run 3
---------

Without the blockage and with the 48.6 um spine, timing came back (+78.5 ps
functional), but global route overflowed by 8,795 (M2 4,981, M4 2,549, M6
909). The overflow map put 5,457 of it inside the spine between x = 50 and
100 um and most of the rest on the partition edges next to it, where the
spine meets the west block and the address generator and arbiter stand.
The cut at x = 90 um carried 2,505 wires on 3,017 tracks (83%), while at x =
260 um and beyond the spine used 34% or less. The spine is therefore sized
by its mouth, where the request and return wires meet the top's densest
logic, and not by its length.

.. image:: top_spine_overflow.png
   :width: 600

2.4 Run 4
---------

The spine went back to 56.16 um with no keep-out. Global route ended with
no overflow, and the busiest cut (x = 110 um) carried 2,115 wires on 3,485
tracks (61%). The same run centred the M8 and M9 straps on their bumps
(run 3's pairs stood 3 um off). Since run 2 the pins are drawn inside the
die edge, where run 1's stood half outside it. The spine's load along its
length is listed below.

======== ====== ====== ====== ========================
x (um)   M2     M4     M6     All horizontal tracks
======== ====== ====== ====== ========================
70       48%    40%    38%    1,483 of 3,485 (43%)
110      63%    62%    56%    2,115 of 3,485 (61%)
150      31%    39%    40%    1,264 of 3,485 (36%)
260      50%    29%    6%     1,103 of 3,485 (32%)
380      34%    28%    10%    890 of 3,485 (26%)
500      3%     11%    17%    315 of 3,485 (9%)
======== ====== ====== ====== ========================

2.5 Run 5
---------

Run 5 is the flow as committed, from the root Makefile (``make synth-top``
then ``make place-top``), with the same bank abstract. The project's top
synthesis maps with RVT only, flattens the hierarchy, keeps the stock adder
map and ABC, and the flip-flops stay DFFHQN because no scan swap runs before
the top's floorplan. The address generator's cycle-1 paths then take 35 to
42 levels, and the worst is -689.6 ps::

    -689.6    42  u_cmd_input.command_read -> u_addr_gen.lane_word[131]

Global route needed 26 extra iterations before it ended clean, against 4
in run 4. The floorplan check passed all 16 items. The gap to run 4 is the
synthesis: run 4 mapped with LVT, RVT and SLVT (20.8% SLVT), an empty adder
map, ``-noabc`` and the hierarchy kept, which is the bank's recipe.

Run 6 repeats run 5 with the scan swap now run before the top's floorplan,
which replaced 7,421 flip-flops. The worst register path is the same one at
-727.6 ps (39 levels), the scan enables add the port paths at -602.9 ps,
and the floorplan check again passed all 16 items.

Run 7 is the committed flow after two changes: the top now synthesizes
with the bank's recipe (LVT, RVT and SLVT, no adder map, ``-noabc``, the
hierarchy kept), and the flow's constraints bound ``scan_en`` and
``test_mode`` by the 10 ns shift period. The bank abstract was rebuilt from
the bank's placed database after its reset register went in. The flow's
own WNS is 0 with no negative TNS, the worst register path is +70.7 ps,
and global route ended clean after 3 extra iterations::

    slack_ps depth  from             to               start -> end
        70.7    17  u_cmd_input      u_addr_gen       u_cmd_input/beat_read[0] -> u_addr_gen/same_word[23]

======================= =========== ===========
Figure                  Run 5       Run 7
======================= =========== ===========
cells                   37,372      37,312
worst register path     -689.6 ps   +70.7 ps
flow WNS                -689.6 ps   0 ps
SLVT share              0%          20.9%
global route overflow   0 (26 it.)  0 (3 it.)
======================= =========== ===========

The floorplan check passed all 16 items. The floorplan stage's setup repair
read -5.9 ns on ``test_mode`` into the clock gates, from wire-load
estimates of the unbuffered net, and made no progress before it stopped.
Placement buffers the net and the figure is gone there.

3. Timing of run 4
==================

Functional timing closes with +43.3 ps and no negative TNS. The worst
paths are the RTL's own, from the command input's beat and command
registers to the address generator's same-word matrix, for example::

    slack_ps depth  from             to               start -> end
        43.3    23  u_cmd_input      u_addr_gen       u_cmd_input/beat_read[0] -> u_addr_gen/same_word[53]
        49.5    20  u_cmd_input      u_addr_gen       u_cmd_input/command_read -> u_addr_gen/same_word[1]

This is cycle 1 of the pipeline: the lane address adder and the 16 by 16
same-word compare behind it, 20 to 23 levels in one cycle.

The flow's own figure of -555 ps comes from ``scan_en``, which the flow's
constraints time as a command-port input (625 ps) into all 7,421 scan
enables, and through the 1,250 ps crossing bound into the ``pclk``
registers::

    -512.5     9  (top)            u_apb            scan_en -> u_apb/apb_prdata[0]/SE

No functional path is involved. Hold (-232 ps) is read before the clock
tree and is not a result yet.

4. Not done
===========

No clock tree, routing or extraction was run on these placements. The
top's scan chains were not stitched. Every figure rests on a bank abstract
made from the bank's placed database and is an estimate.
