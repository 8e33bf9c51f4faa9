.. ============================================================================
.. top_vt_eco.rst : threshold-voltage round on the routed top (vt_eco)
.. ============================================================================

=====================================
Top threshold-voltage round (vt_eco)
=====================================

``supply_eco`` missed setup by 52.0 ps on 120 endpoints and hold by 4.0 ps
on 4, and each routing round since final_eco had moved timing by tens of
ps (runs/top_final_eco.rst). ``make eco-top`` now ends with a round that
changes no wire: ``flow/vlsu/eco_vt.tcl`` swaps cells between the kit's
R, L and SL versions, which have the same size, pins and obstructions and
differ only in their implant layers. ``flow/lib/vt_footprint.tcl`` checks
each swap for this and stops the stage on any difference; its test on the
kit's LEFs (``make vt-footprint``, in ``make test``) matches all 424
threshold-voltage pairs and refuses the two wrong pairs it is given
(another size; the same size with other pin shapes). Since no wire moves,
the extraction of ``supply_eco`` times every swap.

1. The stage
============

The stage reads ``supply_eco`` with its SPEF for both corners, the
functional constraints and propagated clocks, 4 threads, and runs:

0. the two named clock stages of ``VT_CLOCK_SWAPS``: ``clock_column_0``
   and ``clock_column_1`` from SL to R. Flat timing of ``supply_eco``
   (a session script outside the repository, SS, with the late derate) put
   the SRAM clock pins of the partitions in columns 0 and 1 first (500.2
   to 505.2 ps) and the registers of the partitions in columns 2 and 3
   last (up to 617.3 ps); the column buffers of columns 0 and 1 clock only
   those four partitions;
1. setup: every cell of the data paths under 5 ps of setup slack at SS one
   step faster (R to L, L to SL), cells of the clock networks excepted,
   until no path changes;
2. useful skew: where a setup slack under 5 ps is left, the clock buffer of
   the capture register one step slower, or the buffer that drives it if
   the leaf is already R, kept only if the worst setup slack rises (or the
   TNS improves with the worst slack held) and hold at FF gains no miss;
3. slew: the driver of every net with a load over the slew limit one step
   faster;
4. hold: cells of the paths that miss hold at FF one step slower where the
   setup slack through them stays over the margin and no slew miss is
   added.

The stage's log (``build/flow/vlsu/logs/asap7/vlsu/vt_eco/6_eco.log``):

====================== ======== ========= ======== ========= =====
Step                   Setup    TNS       Hold     Slew pins Swaps
====================== ======== ========= ======== ========= =====
start (supply_eco)     -52.0 ps -1,688 ps -4.0 ps  60        0
column buffers          -52.0    -1,688   -4.0     60        2
setup, 3 passes        -11.6    -11.6     -4.0     60        231
useful skew, 4 passes  +0.4     0         -4.0     60        234
slew, 3 passes         +0.4     0         -4.0     49        251
hold, 1 pass           +0.4     0         +0.8     49        259
====================== ======== ========= ======== ========= =====

The 259 swaps (``reports/asap7/vlsu/vt_eco/6_eco_vt_swaps.txt`` in the
build) are 215 L to SL, 27 R to L, 4 R to SL, 8 L to R, 3 SL to R and one
SL to L. The useful-skew step took the leaf buffer of
``u_return/g_output[10]``'s lane clock two steps to R and the buffer
above it one step, which clocks that output register bank later; the
worst path, bank 7's ``rsp_valid`` into ``g_output[10].lane_value[23]``,
was by then SL from the partition pin to the register.

2. Results
==========

The flow's final report on ``vt_eco`` (its own extraction): setup +0.36 ps
at SS, TNS 0, hold +0.18 ps at FF, 49 pins over the slew limit; 53,156
cells, 7,250.9 um2, the same as ``supply_eco``.

Flat timing of both levels (``make flat-timing CHECK_DIR=build/checks_vt``
on ``vt_eco`` and the bank views, each copy with its SPEF):

========== ========== ========= ========= ========
Mode, corner Setup    Hold      Insertion Skew
========== ========== ========= ========= ========
func SS    +2.1 ps    +5.8 ps   575.1 ps  87.8 ps
func FF    +301.0 ps  +0.8 ps   416.3 ps  86.1 ps
shift SS   +491.9 ps  +5.8 ps   --        --
shift FF   +756.8 ps  +0.8 ps   --        --
========== ========== ========= ========= ========

Every flat check passes, the skew at SS among them (106.1 ps on
``last_eco``).

``make check-vt``: 13.8% SLVT (30,273 of 220,108 cells of both levels)
against 28%. ``make check-area``: outline 2.2000:1 and channels pass; the
bank's utilization still fails at 59.48%.

3. Open
=======

The slew misses that are left cannot be taken by swaps: they are the loads
of three 16-fanout nets of the return crossbar driven by ``BUFx5`` SL
over 105 to 134 um, and single wires of 157 to 220 um driven by SL buffers
(worst ``place16510/A``, 463 ps at SS). They need repeaters, and with them
a route. The setup and hold margins are thin (+0.36 and +0.18 ps in the
flow's report): the round closes timing on this route and no other.
