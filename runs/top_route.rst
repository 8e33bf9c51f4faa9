.. ============================================================================
.. top_route.rst : top level from placement to GDS, and its sign-off
.. ============================================================================

==================================
Top level to GDS and sign-off
==================================

1. Run
======

The top was placed with its scan chains (``make floorplan-top place-top``
on the bank's placement views) and taken through its clock tree, routing
and final steps (``make cts-top route-top final-top``) on bank views from
the bank's tree database, then through ``make eco-top``, at commits
``5a616c2`` to ``321b723``. The flow's constraints of that run still gave
the scan ports the 625 ps command budget. The steps took these times.

=============================== ========= =====================================
Step                            Minutes   Result
=============================== ========= =====================================
floorplan                       2.9       die 554.796 x 252.180 um
global placement and stitching  6.1       15 chains of 489 or 490, one of 77
clock tree and repair           6.7       47 trunk buffers, 10,114 hold buffers
global route and repair         16.9      0 overflow, 21% of tracks, 1,410
                                          more hold buffers
detailed route (6 threads)      113.9     32,921 violations, 0 after 8 passes
final report, GDS               8
=============================== ========= =====================================

The routed top is shown below (the flow's own picture). The spine carries
the request wires east and the return wires west; the partitions are the
blocks of the bank's abstract.

.. image:: top_route.png
   :width: 600

Sign-off's netlist reader refused the first routed database, since the
trunk hook had named each buffer's output net as the buffer and left the
supply pins of its dont_touch buffers open (26 pins). ``make eco-top``
renamed the 47 nets and tied the pins without changing a shape, and the
hook itself was corrected for the next run.

2. Sign-off
===========

``signoff run signoff/vlsu.toml`` on the ECO variant, with the bank timed
by its routed Liberty views, gave the results below. Checks not listed
here passed (lock, size, placement, design, grid, equivalence, macros,
bench, parasitics, corners, coverage, RTL, LVS, constrained, sdc,
routing).

=============== ==============================================================
Check           Result
=============== ==============================================================
slack           setup -51.8 ps at SS (7 endpoints, address generator to
                broadcast), hold -14.0 ps at FF (21 endpoints, ``lane_data``
                ports into the command input)
electrical      slew over 320 ps on 252 pins at SS in the return crossbar,
                and 11 ``scan_out`` ports without a port buffer
clocks          port skew 65 to 74 ps against 62.5 ps at one broadcast
                register
structure       40 unread inputs not yet listed (since listed)
crossings       70 crossings not yet listed (since listed)
exceptions      two hold false paths without a reason beside them (since
                given)
ir              2.13% on VDD and 2.08% on VSS against the top's 1.8%
drc             22 markers of M9.W.5: the M9 bump straps are 6 um wide,
                and the deck allows 2 um
levels          the bank's own run says FAIL (its IR drop)
record          no row for the top in ``runs/signoff.csv`` yet
=============== ==============================================================

The run passed 20 checks and took about 45 minutes on 8 threads, most of it in
the DRC deck (on 292 of 1,456 windows) and mutants (pass). Power in the
workload is 137.5 mW at TT. A focused re-run after the configuration
fixes passed structure (7 of 7), crossings (9 of 9) and exceptions (3 of
3).

The remaining checks of that run are in ``signoff/pending`` with their
figures.

3. Flat timing
==============

``make flat-timing`` read both routed netlists, the top's SPEF and each
partition copy's SPEF, one mode and corner per session. The figures are
listed below.

========== ========= ========= ============ =========
Mode       Setup     Hold      Insertion    Skew
========== ========= ========= ============ =========
func, SS   -245.6    -39.6     618.1        162.5
func, FF   -42.9     -56.1     455.0        144.4
shift, SS  +501.0    -39.6     --           --
========== ========= ========= ============ =========

The worst setup paths run from the top's ``scan_in`` ports to the first
scan flip-flop of the far partitions' chains under the 125 ps budget,
and from partition outputs into the return crossbar. The worst hold paths
are ``lane_data`` ports into the command input, against a mean clock
arrival that the partitions' later registers move. Insertion reaches
618 ps at SS against 595 ps, and skew 162 ps against 100 ps, over the
registers and SRAM clock pins of both levels: the earliest pin is a bank
SRAM clock at 426 ps, the latest a broadcast register at 664 ps.

4. Next
=======

A timing ECO at the top (``flow/lib/eco.tcl`` as at the bank) for slew,
setup and hold; scan-in registers for the chains into the far partitions,
or a shift-only budget for those ports; a faster trunk and a bank tree
balanced to the top's registers; and hold buffers cut by ordering chains
by clock branch.
