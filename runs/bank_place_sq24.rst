.. ============================================================================
.. bank_place_sq24.rst : first placement of the bank on its floorplan
.. ============================================================================

=====================================
Bank placement at SQ_DEPTH 24
=====================================

1. Floorplan
============

The core is sized by the flow at 54% utilization (cells, taps and macros
over the core) from the scan netlist, at 1.2:1. The numbers below are those
of this run.

=========================== ==================================================
Item                        Value
=========================== ==================================================
die                         113.405 x 95.221 um
core                        109.080 x 90.720 um (9,896 um2), 2.16 um margin
macros                      four 16.72 x 42.0 um along the south edge, flush
                            with the core's sides, pairs MY/R0 back to back
pin channels                21.10 um each, between macros 0 and 1 and 2 and 3
macro keep-out              1.08 um (rows cut by tapcell)
pins                        705 on M5 at the north edge, 0.144 um apart,
                            ``clk`` at x = 56.7 um
power                       M1/M2 rails, M5 and M6 straps at 5.4 um, also over
                            the macros (their M5 straps 2.0 um in from the
                            macro's side), M6 straps are the supply pins
=========================== ==================================================

2. Results
==========

Timing is read after detailed placement with placement parasitics, setup
at the slow corner and hold at the fast one, with ideal clocks, 5% OCV, 10%
on the macro and 40 ps setup uncertainty. The flow's constraints leave
``scan_en`` and ``test_mode`` free.

=========================== ==================================================
Figure                      Value
=========================== ==================================================
setup WNS / TNS at SS       0 ps / 0 ps
worst register path         +128.2 ps (18 levels)
worst port path             +55.1 ps, ``scan_en`` to the SE pins
hold WNS at FF              -0.1 ps (before the tree)
cells                       15,883 and 1,348 taps, 16.0% SLVT
utilization                 54.5%
global route overflow       0 (M2 35%, M3 33%, M4 26%, M5 11%, M6 15% used)
wire length (global route)  193,393 um
=========================== ==================================================

The report lines below are from ``worst_paths.txt`` (slack in ps, logic
depth, start and end unit).

::

    Register and macro starts
    slack_ps depth  from             to
       128.2    18  u_drain          u_drain   g_slot[2].state[0] -> g_slot[0].data[5]
       128.7    18  u_drain          u_drain   g_slot[2].state[0] -> g_slot[0].data[38]
    Port starts
        55.1     3  (top)            u_store_queue scan_en -> g_entry[0].data[42]/SE

The worst register paths form a loop through two units. A drain slot's
state gives the slot-free flags, the store queue picks the next entry
round-robin over 24 entries (an OR chain of eight levels, 450 ps at SS),
and the picked entry's macro and data load the next state and data of
every slot. The first run of this floorplan met it by 121.0 ps over 19
levels, ending on ``g_slot[0].state[1]``. It shrinks with ``SQ_DEPTH``
(+131.9 ps at depth 16) and carries no margin for the clock tree. If it fails after routing, the RTL should register the
slot-free flags or search the queue by a priority tree, rather than the flow
taking it up.

3. Layout
=========

The picture shows the placed cells coloured by unit: request blue, store
queue orange, drain green, return pink, BIST yellow, macros grey.

.. image:: bank_place_sq24.png

The request capture registers sit under the pins, the store queue fills
the band along the spine, and the drain and return logic lies in the two
pin channels as planned. The band's east and west ends stay partly empty at
a placement density of 0.62, which leaves room for the tree and the hold
buffers. No soft blockage was put over the channels. The logic there is the
logic that belongs there, and the global route shows no overflow at their
mouths.

4. Macro grid vias
==================

The first run's grid step warned 165 times, in three columns, one at the
east side of each of macros 0, 2 and 3:

::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (18.7920, 2.5440) - (18.8320, 2.6400) on VDD

The macro grid started its M5 straps 0.3 um in, at the core's 5.4 um pitch,
so the last strap pair of each macro overhung its side by up to 0.09 um,
past the ends of the macro's M4 supply bars, and got no via. The macro
straps now start 2.0 um in, which keeps every pair inside the bars.

===================================== ========== =========
Figure                                Before     After
===================================== ========== =========
PDN-0110 warnings                     165        0
check_power_grid, VDD and VSS         pass       pass
worst register path (ps)              +121.0     +128.2
cells                                 15,890     15,883
===================================== ========== =========

The grid change moved placement slightly. The timing figures differ by the
placer's noise, not by the grid.

5. Run time
===========

``make ci-flow`` took about 7 min on 8 threads from a clean folder: 47 s of
synthesis, 1 min 5 s of floorplan, 3 min 28 s of placement, and the
reports, picture and checks. ``make test`` as a whole took 9 min 14 s.

6. Not checked
==============

No clock tree, routing or extraction was run, so hold, clock latency and
skew are not known. The macro's timing is its typical view, derated by 10%,
so every figure on macro paths is an estimate. The SI pins read their own
QN until the chains are stitched.
