.. ============================================================================
.. top_final_eco.rst : partition pin slews and clock rebalance of the top
.. ============================================================================

=================================================
Top final ECO: partition pin slews and clock feeds
=================================================

1. Starting point
=================

The top after its timing ECO and grid stage (``grid_eco``, runs/top_eco.rst)
missed sign-off by 2.2 ps of setup on one endpoint and by up to 81 ps of
slew on 36 pins. Flat timing of both levels failed setup by 245.5 ps at SS
on ``scan_in[15]`` into bank 3, and the flat clock tree reached 619.2 ps of
insertion and 162.1 ps of skew against 595 and 100 ps.

2. Slew at the partition pins
=============================

The flat setup miss is a wire, not a budget. ``scan_in[15]`` runs from its
buffer at the south edge through the channel beside bank 3 on a low layer,
with two segments of 12.4 and 3.0 kOhm and 88 fF, and arrives at the
partition pin with a 2,263 ps edge::

      88.2   16.1   25.8  730.8 ^ wire6769/Y (BUFx24_ASAP7_75t_SL)
           2263.0  749.9 1480.7 ^ g_bank[3].u_bank/hold7174/A (BUFx2_ASAP7_75t_R)

The top's sign-off timed the same path with +55 ps, because the bank's
timing view has scalar checks taken at a zero input slew and no slew
limit. In flat timing at SS 773 pins were over 320 ps, 736 of them inside
the partitions, mostly first cells behind a partition pin (190 pins at FF). The view now carries a
``default_max_transition`` of 250 ps (``flow/vlsu_bank/views.mk``), so the
top's repair and its sign-off both see these edges.

3. Clock feeds
==============

The west feeds of the top's trunk hold delay stages that were set from the
bank's tree on its placed database (runs/top_clock.rst). The routed bank
clocks its registers about 50 ps earlier than that estimate, so the top's
gated registers came last and the SRAMs of banks 2, 3, 6 and 7 first. The
flat arrivals of ``grid_eco`` by branch are listed below (SS, mean of early
and late).

========================= ======= ============== ==============
Sinks                     Count   SS (ps)        FF (ps)
========================= ======= ============== ==============
bank 0, 1, 4, 5 registers 12,736  510.9 to 556.7 350.9 to 385.3
bank 2, 3, 6, 7 registers 12,736  492.2 to 538.3 333.9 to 368.7
bank 0, 1, 4, 5 SRAMs     16      475.8 to 481.4 328.5 to 333.3
bank 2, 3, 6, 7 SRAMs     16      457.1 to 463.0 311.6 to 316.8
top, plain registers      470     541.8 to 574.3 397.1 to 425.1
top, small clock gates    3,514   554.8 to 595.3 404.5 to 440.1
top, large clock gates    3,352   550.6 to 619.2 399.6 to 455.6
top, spine registers      8       505.2 to 526.7 343.1 to 359.2
========================= ======= ============== ==============

The edit script ``flow/vlsu/eco_clock.tcl`` takes one stage out of the
plain registers' feed, two out of the small gates' and all three out of
the large gates', and adds one BUFx16f stage ahead of partition columns 2
and 3. With placement parasitics the large gates' latest register moved by
-51 ps, the small gates' by -31 ps, the plain registers' by -14 ps and the
two columns' pins by +17 ps.

4. Incremental routes
=====================

``make eco-top-final`` runs ``flow/lib/eco.tcl`` on ``grid_eco`` in the
variant ``final_eco`` with the clock edit, a slew and capacitance margin of 20%,
a setup margin of 15 ps, and ``ECO_NEIGHBOUR_NETS``.

With the partition pins' new limit and the 20% margin, the repair found
1,063 slew violations and put 1,790 buffers on 1,059 nets. Setup repair
then worked on 55 endpoints (113 cells resized, 104 of them to a faster
Vt), and hold repair added 217 buffers. The round before it (without the
clock edit) had 9 setup endpoints and 15 hold buffers.

Four attempts stopped and none was kept:

- Without the clock edit, the detailed router stopped at the start of its
  third pass with ``DRT-1231`` (``u_cmd_input/g_beat[0].entry_value[332]``,
  pin ``SI`` has no access point), after 45 minutes. The pin's net had not
  been changed; the router had ripped it up near a new cell.
- One attempt stopped on a Tcl error in the new neighbour code.
- With the clock edit and the nets of 6,859 neighbour cells routed again
  (10,977 nets in all), the router stopped at the same point on
  ``u_cmd_input/g_beat[2].entry_value[360]``, pin ``SI``, with 5,049
  violations left after its second pass.

- The fourth pads every new or resized cell by one site on either side
  before legalization, and, when the router stops with ``DRT-1231``, reads
  the pin from the log, removes the wires of every cell within 2 um and two
  rows of it and starts the route again. The first route stopped on the
  pin of the first attempt. The second began with pin access over all
  57,699 cells (no pin without an access point), left 10,599 violations
  after its second pass and stopped at the start of its third pass on the
  pin of the third attempt. A third route was stopped by hand in its
  first pass, as it could not have ended in the time left.

Both pins belong to flip-flops of one column (x = 52.434 um) under an M5
strap pair, and in each attempt the stop came as the third pass began,
never during pin access. The cause was not found.

5. Fresh route (``final_eco``)
==============================

The fifth attempt (``ECO_FULL_ROUTE``, 12 threads) made the same edit and
repair, then removed the wires of all 51,352 signal nets and routed them
again from a fresh global route, as the flow's own route step does. The
global route had no overflow, and the detailed route ended after 66
minutes with no violation and no antenna violation. The flow's final
report, on its own extraction (SS for setup, FF for hold):

=========================== ===================================
setup                       -31.9 ps, TNS -225.6 ps, 33 endpoints
hold                        -17.3 ps, 104 endpoints
slew over 320 ps            55 pins, worst 602 ps
cells (taps excluded), area 52,601, 7,167 um2
=========================== ===================================

Flat timing of both levels (``scripts/flat_timing.tcl``, func mode):

=========== ============ =========== ========= ======
Corner      Setup        Hold        Insertion Skew
=========== ============ =========== ========= ======
SS          -30.7 ps     +1.9 ps     578.7 ps  90.2 ps
FF          +330.2 ps    -22.8 ps    435.7 ps  98.0 ps
=========== ============ =========== ========= ======

The clock edit did what the estimate said: flat insertion fell from 619.2
to 578.7 ps and skew from 162.1 to 90.2 ps at SS. The worst setup path
runs from bank 3's ``rsp_valid`` into the return crossbar, whose column
now clocks 22 ps later. The worst slews sit on the inputs of new
repeaters of the scan-in nets in the spine, up to 214 um from their
drivers (legalization moved cells by up to 56 um). The repair
timed every net it made with the library's wire load model, that is
without wire, because the session held only the SPEF.

6. Last round (``last_eco``)
============================

``make eco-top-last`` repairs ``final_eco`` again with every net timed on a
fresh global route (``ECO_ESTIMATE``), since estimates and the SPEF cannot
be mixed in one session (EST-0104 on the first try), with margins of 20%
on slew, 30 ps on setup and 10 ps on hold. The global route's estimate had
been 27 ps kinder than the extraction on ``final_eco``'s worst setup path.
The repair put 215 buffers on 146 nets for slew, resized 22 cells and
added 15 buffers for setup on 62 endpoints, and added 325 hold buffers.

The incremental route stopped at once, in its first pass, with
``DRT-1231`` on ``u_apb/apb_prdata[29]``, pin ``SE``; the round's fallback
(``ECO_ROUTE_FALLBACK``) then routed every signal net afresh: no overflow,
no violation after 70 minutes, no antenna violation. The flow's final
report:

=========================== ======================================
setup                       -52.0 ps, TNS -1,688 ps, 120 endpoints
hold                        -3.1 ps, 1 endpoint
slew over 320 ps            60 pins, worst 474 ps
cells (taps excluded), area 53,156, 7,250 um2
=========================== ======================================

Flat timing (``make flat-timing``) on ``last_eco``:

=========== ============ =========== ========= ========
Corner      Setup        Hold        Insertion Skew
=========== ============ =========== ========= ========
SS          -50.3 ps     +15.9 ps    575.1 ps  106.1 ps
FF          +304.0 ps    -4.0 ps     416.3 ps  93.2 ps
=========== ============ =========== ========= ========

Hold is nearly clean, but the setup and slew repair did not hold up: the
worst setup path is again a partition output into the return crossbar
(bank 7 to ``g_output[10]``), and all but a few of the slew misses are
gate inputs in the return crossbar, where the global route's estimate
and the extraction differ by far more than the margins. Each fresh route
also moves the clock: the skew at SS went from 90.2 to 106.1 ps with no
change to the tree.

7. Supply pins (``supply_eco``)
===============================

Sign-off's grid check on ``last_eco`` found the VDD and VSS pins of the
two new column stages on no net: ``global_connect`` leaves dont_touch cells
alone. ``flow/vlsu/eco_supply.tcl`` ties them (4 pins, no shape changes)
in a stage of its own, from which the final report and GDS are written.

8. Sign-off
===========

``signoff run signoff/vlsu.toml -j 12 --record`` on ``last_eco`` (35
minutes) gave SIGNOFF FAIL with 25 checks passed, among them LVS, DRC,
routing, equivalence, gate simulation, clocks and mutants:

- slack (open): setup -52.0 ps at SS on 120 of 19,958 endpoints, worst
  ``g_bank[7].u_bank/rsp_valid`` to ``u_return/g_output[10].lane_value[23]``;
  hold -4.0 ps at FF on 4 endpoints, worst the shift path
  ``u_cmd_input/g_beat[1].entry_value[242]`` to ``g_beat[0]`` (SI).
- electrical (open): 60 pins over the 320 ps slew limit at SS, 41 at TT,
  37 at FF, worst ``place16510/A`` at 474 ps.
- grid (fail): the supply pins of ``clock_column_delay_233386`` and
  ``clock_column_delay_333387`` on no net, and with them ir (error), which
  cannot count those cells' current.

Figures: cell area 7,250.9 um2, wire length 1.023e6 um, power 137.94 mW,
die 139,910 um2.

The same run on ``supply_eco`` (31 minutes, figures recorded in
runs/signoff.csv) gave SIGNOFF OPEN: 27 checks passed, among them grid,
IR (1.45% on VDD and 1.33% on VSS against the top's 1.8% share, fed at
the bumps), DRC, LVS, routing and mutants; slack and electrical stay open
with the figures above, which the supply pins do not change.

The routed top of ``supply_eco`` (the flow's own picture, scaled):

.. image:: top_final_route.png

and its clock nets:

.. image:: top_final_clocks.png

9. Sign-off with the new views
==============================

A run of ``signoff --only parasitics,slack,electrical,clocks`` on
``grid_eco`` with the views' new slew limit gave the same figures as the
full run before it: setup -2.2 ps on one endpoint, 36 pins over the slew
limit at SS (worst 401 ps), clocks pass. The partition pins, with edges up
to 2,263 ps, are not among the slew misses. The router's repair in the
same views found them (1,063 violations), so the sign-off command does not
hold a hardened partition's input pins to its view's limit. Flat timing
(``make flat-timing``) is the check that shows them.


10. Open
========

A probe on ``supply_eco`` (a session script outside the repository) that
removed only the wires of ``u_apb/apb_prdata[29]``'s 5 nets and ran two
passes of the incremental route met no ``DRT-1231``; the router still
reworked the whole top in its first pass (672 violations after it, 632
after the second). The stop therefore comes with the larger change sets.

An incremental route of this top no longer finishes: every attempt since
the partition views gained their slew limit stopped on ``DRT-1231`` at a
pin of an unchanged cell, and a fresh route moves timing and skew by tens
of ps. The ECO repair's estimate (wire load model with the SPEF, or the
global route without it) is not close enough to the extraction in the
return crossbar to close setup and slew in one round. On the worst path of
``last_eco`` (bank 7 to ``g_output[10]``, nine repeaters from the
partition pin into the crossbar) the global route's estimate, made in a
session of its own on ``supply_eco``, put the data path 54 ps shorter than
the extraction did (1,372 against 1,426 ps from the partition clock pin),
while the clock skew and pessimism removal together differed by 6 ps in
the other direction (slack -3.8 against -52.0 ps).

The rounds after ``supply_eco`` (threshold-voltage swaps, a slew round
routed afresh, and swaps on that route) are recorded in
runs/top_vt_eco.rst.
