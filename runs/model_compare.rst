.. ============================================================================
.. model_compare.rst : Liberty views of both levels against flat timing
.. ============================================================================

=============================================
Timing models against their routed netlists
=============================================

1. Design
=========

Each level of the VLSU is handed over with a Liberty view at SS, TT and FF,
which ``flow/lib/write_views.tcl`` writes with OpenSTA's
``write_timing_model`` from the routed database. The views compared here are
those of the top's ``hold_eco`` database (``build/flow/vlsu/views``) and of
the partition's ``sq24_eco2`` database (``build/flow/vlsu_bank/views``).
``scripts/compare_models.tcl`` reads a level's view and, in an ``sta``
session of its own, the level's routed netlist and SPEF of the same corner,
and compares every port:

* at each input, the setup and hold constraint of the view against the
  requirement that flat timing gives for data arriving at the port;
* at each output, the clock-to-output delay of the view against the flat
  delay from the clock pin through the launching register to the port.

The make targets are in ``flow/models.mk``: ``compare-models`` runs both
levels at SS, TT and FF, and ``compare-models-selftest`` runs the bank at SS
on a view with one arc removed. Each session writes its log and a listing of
every difference over the bar to ``build/checks/models``.

2. Flat side
============

The flat figure is formed as the view's writer forms it, so that the two
differ only by what the view cannot hold. The session reads the level's
functional SDC without ``SIGNOFF_MODE``, as the flow did when it wrote the
views, and leaves out its port delays. Every input then arrives from the
default input clock at 0 ps. A setup requirement is the data delay from the
port, less the capture clock's latency from its pin, plus the setup time of
the worst path to each capture clock. A hold requirement is the latency
less the data delay plus the hold time. Clock-to-output is the latest and
the earliest arrival at the output for each launching clock edge.

The constraints' ``BUFx4_ASAP7_75t_R`` is first timed at every input,
clocks included, and then replaced by an ideal source with its slew, so that
every figure counts from the port pin. The views were written without the
driver for the same reason. The view's delay arcs are taken with the
level's cell derate of 0.95 and 1.05, as a timer derates a cell. Its checks
are taken as they stand, because a ``-cell_delay`` derate does not reach a
check. Three conditions are timed in one session, as the next table shows.

=========== ================================================ ==============
Condition   Input slews                                      Output load
=========== ================================================ ==============
written     0 ps at every input, as the views were written   5 fF
nominal     the driver's slew at every input (clk 52.8 ps    5 fF
            on the bank at SS)
large       twice the driver's slew at the data inputs,      20 fF
            the clock as in nominal
=========== ================================================ ==============

The top netlist instantiates ``vlsu_bank``. The top's view was written with
the bank's view of the same corner in place, so the top's flat side times
the eight banks through ``vlsu_bank_CORNER.lib`` as well, and the two sides
differ only in the top's own modelling. The error of the bank's view inside
the top's arcs is the one that section 4 gives for the bank. Flat timing
over both netlists (``make flat-timing``) remains the check of the paths
that cross into a bank.

A difference is listed when it exceeds 5 ps or 2% of the flat figure,
whichever is larger. Each listed difference is split into four parts. The
derate part is what the check leaves out, estimated from the derated worst
path. The writer part is what remains under the written condition. The
slew part is what the nominal slews add, and the load part is what 20 fF
adds beyond the view's table. The largest part names the cause.

3. Results
==========

The figures are from the six targets that ``make compare-models`` runs,
with ``flow/models.mk`` given to make beside the Makefile and 4 threads. A bank session took about 3 minutes
and a top session 9 to 10 minutes. Every run passed, as the table shows.

========= ====== ===== ===== ======= ========= ======================== ========= =========================================
Level     Corner Ports Arcs  Figures Written   Nominal                  Nominal   Large
                                     over bar  worst (ps)               over bar  worst (ps), over bar
========= ====== ===== ===== ======= ========= ======================== ========= =========================================
vlsu_bank SS     704   2,664 2,816   2,799     44.4 scan_en setup rise  2,665     49.5 scan_en setup rise, 2,668
vlsu_bank TT     704   2,664 2,816   2,794     34.3 scan_en setup fall  2,664     38.1 scan_en setup fall, 2,668
vlsu_bank FF     704   2,664 2,816   2,785     29.5 scan_en setup fall  2,660     31.8 scan_en setup fall, 2,670
vlsu      SS     1,307 4,018 5,228   4,230     51.1 scan_en setup rise  4,046     80.2 scan_out[46] clock-to-output, 4,030
vlsu      TT     1,307 4,018 5,228   4,017     37.7 scan_en setup fall  3,989     74.9 scan_out[46] clock-to-output, 3,968
vlsu      FF     1,307 4,018 5,228   4,018     31.2 scan_en setup fall  3,933     72.4 scan_out[46] clock-to-output, 3,966
========= ====== ===== ===== ======= ========= ======================== ========= =========================================

Ports are the data inputs and outputs with a compared arc. Arcs are the
view's setup, hold and clock-to-output values (rise and fall apart), and
figures count each clock-to-output arc twice, against the latest and the
earliest flat arrival. No arc of either view was missing, every view arc
had a flat path, and no port with a connection lacked an arc. The top has
40 inputs that connect to no cell (``apb_paddr[1:0]``,
``apb_pwdata[31:1]``, ``cmd_data[63:57]``). They have no arc in the view
and are listed by the script.

Under the written condition the listed checks of both views agree with
flat timing within 0.05 ps once the derate part is taken out. Four arcs are
the exception, where the underated worst path ends at another register and
part of the derate moves into the writer part: ``cmd_valid`` setup rise on
the top at SS (9.0 ps), ``req_word[2]`` hold fall on the bank at TT
(1.9 ps) and two top arcs at FF (0.2 ps). This shows that the flat side is
formed as the writer forms it.

4. Differences by cause
=======================

Every listed difference has one of the causes below, named by its largest
part. The ranges are those of the differences so named under the nominal
condition at SS unless the row says otherwise. A positive difference means
that flat timing needs more, or arrives later, than the view says.

===================================== ====================== ====================== =================================
Cause                                 Arcs                   Bank                   Top
===================================== ====================== ====================== =================================
check without the OCV derate          every setup and hold   setup +7.9 to +44.4,   setup +5.3 to +51.1,
                                                             hold +21.4 to +35.7    hold +5.6 to +44.7
one table, of the latest path         clock-to-output min    -21.4 to -7.8          -37.8 to +19.6
clock pin slew, ideal in the view     clock-to-output        slew part +11.9 to     slew part +4.9 to +7.3
                                                             +14.8
table of the model writer             clock-to-output max    -15.3 to +19.9         -14.9 to +24.5
                                                             (written)              (written)
load slope of the table               clock-to-output at     FF only, 10 figures,   57 (SS) to 104 (FF) figures,
                                      20 fF                  load part up to +9.4   up to +80.2 (``scan_out``,
                                                                                    ``load_data``)
scalar check, data and clock slew     setup at 20 fF         none                   2 figures at SS (``presetn``,
                                                                                    ``scan_in[47]``), +7.6 and +13.4
===================================== ====================== ====================== =================================

**Checks without the derate.** OpenSTA writes a view with the derates taken
out, so that the timer of the next level applies its own. That timer derates
the view's delay arcs but not its checks, so the 5% on the partition's own
data and clock paths is lost at every input. The view's setup and hold
requirements are both optimistic by this part, 12.5 to 26.0 ps of hold and
16.0 to 51.9 ps of setup on the bank at SS, and 7.7 to 14.4 ps of hold on
the bank at FF. Two lines of the bank's SS listing show it, with the
clock pin slew adding the rest::

    port      clock arc  edge  model  flat  diff derate writer slew load
    bist_start clk  hold rise   34.5  68.0  33.6   25.1    0.0  8.5  0.0
    bist_start clk  hold fall   14.7  50.4  35.7   26.0    0.0  9.8  0.0

The top's own sign-off times the banks through these views, so its
hold and setup into a bank carry this optimism. Flat timing over both
netlists does not, which is why it is one of the project's checks.

**One table of the latest path.** A view holds one clock-to-output table for
each output transition, from the latest path. The next level takes the
earliest arrival from the same table with its early derate, which is later
than the flat earliest arrival by 20.4 to 33.3 ps on the bank at SS (writer
part). The view is optimistic for hold at the receiving side.

**Clock pin slew.** The views were written with an ideal clock edge at the
clock pin. With the driver's 52.8 ps edge the bank's clock latency grows by
about 12 to 15 ps at SS. This raises its clock-to-output and its hold
requirement, and the slew part of its setup requirements is -8.8 to
-4.0 ps. The top's tree gives the bank clock pins 38.1 to 57.8 ps at SS,
32.9 to 48.9 ps at TT and 31.2 to 45.7 ps at FF, so the nominal condition
is close to the bank's use at the top.

**Table of the model writer.** Under the written condition the bank's
latest clock-to-output differs from flat timing by -15.3 to +19.9 ps at SS
and the top's by -14.9 to +24.5 ps. The cause is in the writer's table and
was not isolated. In a trial at SS, ``write_timing_model`` in ``sta`` on the
bank netlist, SPEF and constraints gave every check and output slew of the
view exactly, but clock-to-output values 8.1 to 15.7 ps lower than the
view, which OpenROAD wrote from the database. OpenROAD itself, rerunning
``write_views.tcl`` on the ``sq24_eco2`` database, gave the view's arcs again.

**Load slope.** An output table is the driving cell's own delay over the
load, plus a fixed part. The resistance of the port net between that cell
and the pin is not in it, so a larger load adds less in the view than in
flat timing. The top's ``scan_out`` ports are driven across the die. The
``scan_out[29]`` net, driven by a ``BUFx16f_ASAP7_75t_SL``, has about
4.1 kOhm of wire resistance in its SPEF. From 5 fF to 20 fF its latest
arrival grows by 47 ps in flat timing and by 6 ps in the view. The worst
case at SS::

    scan_out[46] clk clock-to-output max rise 863.9 944.1 80.2 0.0 8.9 7.3 64.0

**Scalar checks.** The checks are single values taken at a zero input slew.
Twice the driver's slew (37.4 ps at the bank's ``req_valid`` at SS) moves
them by less than the bar, except for the two top inputs in the table.

5. What the views do not hold
=============================

The comparison shows the following limits of the views, which chip
integration must allow for.

* Setup and hold checks are scalars at a zero data and clock slew, and
  without the OCV derate.
* One clock-to-output table of the latest path serves the earliest arrival.
* The clock latency of the level is inside every arc, from an ideal edge at
  the clock pin.
* An output table leaves out the resistance of the port net.
* At the top, the arcs that end or start in a bank rest on the bank's view
  on both sides of the comparison: 68 setup, 64 hold and 64 clock-to-output
  arcs at SS, on 34, 32 and 32 ports (``scan_en``, ``scan_in`` and
  ``scan_out`` among them).

6. Self-test
============

``make compare-models-selftest`` copies the bank's SS view without the
``setup_rising`` group of ``req_valid``, checks that the copy has exactly one
timing group less, and runs the comparison on it. The run exits with status
1 and the target passes::

    FAIL  model lacks the setup rise arc of req_valid on clk, which the netlist times
    FAIL  model lacks the setup fall arc of req_valid on clk, which the netlist times
    nominal  ports  704  arcs 2662  figures 2814  worst   44.4 ps (scan_en setup rise)  over the bar 2665
    compare_models: 2 failed
    compare-models-selftest: PASS, the model without one arc fails

The script also fails when an input file is missing or empty, when a line
inside a timing group of the view is not understood, when an arc is of a
kind it does not compare, when an arrival cannot be parsed, and when a
connected port has no arc. These cases were not run.

7. Not covered
==============

Differences over the bar are listed with their cause and do not fail the
run. They come from what an OpenSTA timing view can hold, not from a fault
of one view, and they touch nearly every input, so a failing bar would fail
every run until the view format changes. The sign-off of paths that cross
levels is flat timing over both netlists.

The following were not compared: the shift mode, the pin capacitances, the
views' ``min_clock_tree_path`` and ``max_clock_tree_path`` values, the
bank's 250 ps slew limit, and the output slew tables. The cause of the
writer part of the output tables is open. No fix was made to the views.
