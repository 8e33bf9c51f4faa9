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

4. Run
======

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

5. Sign-off with the new views
==============================

A run of ``signoff --only parasitics,slack,electrical,clocks`` on
``grid_eco`` with the views' new slew limit gave the same figures as the
full run before it: setup -2.2 ps on one endpoint, 36 pins over the slew
limit at SS (worst 401 ps), clocks pass. The partition pins, with edges up
to 2,263 ps, are not among the slew misses. The router's repair in the
same views found them (1,063 violations), so the sign-off command does not
hold a hardened partition's input pins to its view's limit. Flat timing
(``make flat-timing``) is the check that shows them.

6. Not done
===========

No ``final_eco`` database exists, so its timing, skew and sign-off
figures are not known. The flat clock figures of section 3 after the edit
are estimates with placement parasitics only. The top stays at
``grid_eco``.
