.. ============================================================================
.. top_floorplan.rst : floorplan and power grid of the top level
.. ============================================================================

==============================
Top floorplan and power grid
==============================

1. Outline
==========

The die is derived from the partition outline, so it follows the bank as
its size settles. Two rows of partitions, the spine between them and an
edge channel above and below set the height, which is rounded up to whole
rows (0.27 um). The width is 2.2 times the height. The core is inset by four
rows on every side so that the edge pins have room to escape. The
partition used here is the abstract of the bank's placed database at
``SQ_DEPTH`` 24, 113.405 by 95.221 um. Figures that depend on it are
estimates until the bank's own views exist.

The derivation is given below.

=========================== ================================================
Item                        Value
=========================== ================================================
partition                   113.405 x 95.221 um (abstract, estimate)
spine                       56.16 um (208 rows), from the congestion map
edge channel, north, south  2.79 um (2.7 um set, rounding to rows)
die height                  2 x 95.221 + 56.16 + 2 x 2.7 = 252.002, rounded
                            to 252.18 um
die width                   2.2 x 252.18 = 554.796 um
core                        1.08 um inset, 552.636 x 250.02 um
columns                     snapped west to the M5 track grid (0.048 um),
                            so every partition pin lies on a top track
east channel                6.51 um (6.48 um set)
channels between partitions 4.29 to 4.34 um (4.32 um set)
west block                  76.25 um wide at full height, 5.45 um from
                            column 0 (the row halo)
=========================== ================================================

All plain channels are below the specification's 12 um. Rows within 5.4 um
of a partition's side and 2.16 um of its top or bottom are cut, which leaves
no rows in the channels between partitions, in the east channel or in the
edge channels. Rows there would be too short to hold tap cells.

2. Partitions
=============

Banks 0 to 3 stand in the south row, west to east, placed R0 with their
pins on the north edge. Banks 4 to 7 stand in the north row in the same
columns, mirrored about the x axis (MX), so their pins face the spine from
above. Bank ``k`` and bank ``k+4`` share a column and their pins share x
positions. A bit common to all banks (594 of the roughly 800 request bits)
therefore crosses the spine on one vertical wire between the two rows, and
only the trunk along the spine is horizontal. No order of banks shortens
the wiring further, because every bank takes the same broadcast and its
own bits come from the west block. The floorplan script finds the
partitions by master, places them with ``place_macro`` and locks them.

The placed layout of run 4 in Top spine height and keep-out is shown below,
with the partitions in grey and the top's cells coloured by unit (return
crossbar pink, command and lane input blue, address generation cyan,
arbiter orange, broadcast green). The M8 and M9 straps are drawn faintly
and the bump pins as outlined boxes.

.. image:: top_place.png
   :width: 600

3. Pins
=======

Pins are placed by interface on the track grid of their layer, as listed
below.

================================================= ===== ===== ==========================
Ports                                             Edge  Layer Placement
================================================= ===== ===== ==========================
``lane_data`` (36 bits per lane)                  west  M4    16 bands of 15.26 um,
                                                              lane 0 at the south,
                                                              8 tracks apart
``load_data`` (32 bits per lane)                  west  M6    same bands, 7 tracks
                                                              apart
``lane_valid``, ``lane_ready``                    west  M4    after the lane 7 band
``load_valid``, ``load_ready``                    west  M6    after the lane 7 band
``cmd_*``, ``cpl_*``, ``presetn``, ``pclk``       north M5    from x = 4 um, 5 tracks
                                                              apart
``apb_*``                                         north M5    after ``pclk``, ends at
                                                              x = 41.5 um
``scan_en``, ``test_mode``                        south M5    from x = 4 um, 5 tracks
                                                              apart
``scan_in``, ``scan_out``                         south M5    after ``test_mode``
``rst_n``, ``clk``                                south M5    x = 550.8 and 552.7 um,
                                                              in the east channel
================================================= ===== ===== ==========================

Each lane's input bits and output bits share a band, so a lane's port
registers and its crossbar output sit together at the edge that faces the
register file.

4. Power grid
=============

Supply enters only at the package bumps: a 50 um grid whose first bump is
25 um from the lower-left corner, VDD and VSS in a checkerboard with VDD
first. The die holds 11 columns (x = 25 to 525 um) and 5 rows (y = 25 to
225 um) of bumps, 28 VDD and 27 VSS. Each bump is a pin of its own net on
the M9 strap of that net under it, 6 by 16 um, so that power analysis feeds
the grid at the bumps and nowhere else.

The straps are listed below from the top down.

===== ========== ============================================================
Layer Direction  Straps
===== ========== ============================================================
M9    vertical   VSS and VDD pair under every bump column, 6 um each, 2 um
                 apart, centred on the column (VSS at x-7 to x-1, VDD at x+1
                 to x+7)
M8    horizontal VSS and VDD pair under every bump row, 2 um each (the
                 technology's widest), 2 um apart, centred on the row
M7    vertical   0.544 um VDD and VSS straps, 2.156 um apart, a pair every
                 5.4 um over the whole die, partitions included
M6    horizontal top's own 0.288 um straps every 5.4 um outside the
                 partitions. The partitions' own M6 straps are their supply
                 pins and take vias from M7.
M5    vertical   top's own 0.12 um straps every 2.7 um outside the partitions
M1/M2 rails      followpins in the top's rows
===== ========== ============================================================

The M6-M7 vias use ``-cut_pitch {0.34 0.08}``, in the partitions' grid too,
and the M8-M9 vias ``-cut_pitch 0.114``, as the ASAP7 spacing rules need.
M8 and M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3 per um of
minimum-width wire) by ``set_layer_rc`` before any power analysis. pdngen
takes a stripe offset to the centre line of the first strap, so the offsets
are the bump position less half a strap and half a space.

5. Static drop estimate
=======================

A first estimate was made on the placed run 4 of the spine record (see Top
spine height and keep-out, section 2), with OpenROAD's ``analyze_power_grid``
fed at the bump pins. Each bank counted 30 mW, read from the bank's placed
database at 20% input activity (27 mW, with 9 mW in the macros), and the top's
cells 63 mW at 20% activity on the slow libraries. The results are listed
below. They are an estimate on an abstract and an assumed activity, and
they are not the sign-off figure, which comes from the workload's activity
and all eight instances at 1.25 times peak.

=============================== ============= ============= ===============
Grid                            Worst VDD     Average VDD   Worst place
=============================== ============= ============= ===============
own M5 and M6 at 5.4 and 10.8   49.0 mV       5.3 mV        address
                                                            generator at
                                                            the spine mouth
own M5 and M6 at 2.7 and 5.4    38.5 mV       6.2 mV        same
=============================== ============= ============= ===============

The denser own grid was kept. Both are well above the top's 12.6 mV share,
so the estimate is an open item rather than a result. Two things in it are
doubtful: the analysis reported one node for each bank, at its centre (its drop
read 17 to 29 mV and moved the wrong way when the top's grid was made
denser), and 20% activity on every net of the address generator is likely
high. The address generator sits where the spine meets the west block,
between straps that the spine's wires need, so that corner is where the
grid must grow first if the workload's figure confirms the drop.

6. Check
========

``scripts/check_top_floorplan.py`` (``make check-top-floorplan``) reads the
placed database and ``flow/vlsu/config.mk`` and checks the following:

* the outline is 2.2:1 within 1%
* eight partitions in two level rows of four, bank ``k`` above bank
  ``k+4``, west to east in index order, south R0 and north MX
* every partition signal pin within 1 um of the edge that faces the spine
* the spine height equals ``SPINE_HEIGHT``
* every plain channel (edges, between partitions, to the west block's rows)
  between 0 and 12 um
* every port placed, on its interface's edge and end
* ``MAX_ROUTING_LAYER`` is M7, no signal pin above M7, no special wire on a
  signal net
* a VDD and a VSS strap on M9 under every bump column and on M8 under every
  bump row, each within the pad and across the whole die
* a pin of the right net at every bump, VDD first
* full-height M7 straps of each net at most 10.8 um apart

It prints one line per item and a closing count, and exits 1 on any failure
or a missing input. It caught a real fault once: before the offsets were
corrected the M8 and M9 pairs stood 3 um off their bumps, and it reported
``FAIL straps under bumps ... 11 straps missing, first M9 VSS at x=25``. On
a copy of a floorplan with bank 5 turned R0 and the ``clk`` pin removed it
reported, among others::

    FAIL  orientation                  south R0, north MX: 0:R0 1:R0 2:R0 3:R0 4:MX 5:R0 6:MX 7:MX
    FAIL  pins face the spine          705 signal pins away from the spine edge, first g_bank\[5\].u_bank/bist_done
    FAIL  ports placed                 1 without a pin, first clk
    10 passed, 6 failed

On the placed run 4 it passes all 16 items. Scan chains are not checked,
since they are not stitched yet.
