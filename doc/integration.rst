.. ============================================================================
.. integration.rst : placing the VLSU in a vector DSP core
.. ============================================================================

===================================
Aldhibah VLSU integration notes
===================================

1. The block
============

The VLSU (cell ``vlsu``) is the vector load-store unit of one vector DSP
core. It holds 64 KB of data memory in eight ``vlsu_bank`` partitions of
four ``fakeram_256x64`` macros each, placed in two rows of four around a
horizontal spine, and a west block of top logic that runs the full height
of the die beside the west edge. It runs at 800 MHz at the SS corner. The
ports and registers are those of the Aldhibah VLSU interface, and these
notes add what the core needs to place, clock, supply and test it.

The tables of figures are not typed in. ``make integration-figures`` writes
them from one build into a file of their own, which is included here, and
every table names the input it was read from. The inputs are listed below.

.. include:: integration_figures.rst
   :start-after: .. part: inputs
   :end-before: .. part: verdicts

1.1 Outline
-----------

.. include:: integration_figures.rst
   :start-after: .. part: outline
   :end-before: .. part: pins

Signal routing is M1 to M7 at the top and M1 to M6 inside the partitions.
M8 and M9 carry the supply grid under the package bumps (section 7). Every
layer from M1 to M9 is therefore in use over the whole outline, and the
core must route nothing across the block.

1.2 Pin map
-----------

Every signal pin lies on the west, north or south edge, and the east edge
has none. The pin places are written by ``flow/vlsu/pins.tcl``, which finds
every port by query and fails if one is left unplaced.

.. include:: integration_figures.rst
   :start-after: .. part: pins
   :end-before: .. part: clock

The west edge is split into 16 equal bands, one per lane from lane 0 at the
south. Each band holds the lane's 36 ``lane_data`` bits on every eighth M4
track and its 32 ``load_data`` bits on every seventh M6 track, so the
core's register file should present lane ``i`` at the same height. The two
handshake pins of each link follow lane 7. The north pins stand in one row
from the west corner, facing the sequencer, and the scan pins in one row
from the west corner of the south edge. ``rst_n`` and ``clk`` stand at the
east end of the south edge.

The inputs ``apb_paddr[1:0]``, ``apb_pwdata[31:1]`` and the reserved
``cmd_data[63:57]`` are not read by the logic. The core may tie them off.

2. Clock
========

``clk`` enters on the south edge at the south-east corner, so the core's
clock root should stand beside that corner. A buffered trunk on M6 and M7
carries it north in the east channel and west along the spine to a root at
the middle of the spine. From there a balanced tree feeds each partition's
clock pin, at the middle of its spine edge, and the registers of the west
block. The macro clock pins hang on the partitions' register trees. To the
core's tree the block is one clock pin, behind which lies the insertion
given below.

.. include:: integration_figures.rst
   :start-after: .. part: clock
   :end-before: .. part: clock-load

The skew over all sinks is what the block adds to the core's own, and the
specification limits it and the insertion over both levels, measured flat.
The port budgets of section 3 count from the mean arrival at the top's own
registers, which is the figure against which the core must balance its
sequencer and register file. The arrivals at the partition pins show how
the insertion is shared between the top's tree and the partitions' own.

The pin is driven, like every input, by a ``BUFx4_ASAP7_75t_R`` in the
constraints. Its load and the clock slew inside the block are given below.

.. include:: integration_figures.rst
   :start-after: .. part: clock-load
   :end-before: .. part: references

The top's clock slew at TT is a standing miss (section 9).

``pclk`` enters on the north edge beside the APB pins. It clocks only the
APB slave and its side of the BIST crossing. ``clk`` and ``pclk`` are
asynchronous. Every signal between them passes a two-register synchronizer
or is held stable by the BIST handshake, so the core may derive ``pclk``
from any source at 100 MHz. ``pclk`` may stop while both resets are high,
since the command, lane and load links do not need it.

3. Port timing
==============

The budgets of the specification are given below. Each is the delay
outside the block, counted from the mean clock arrival at the block's
registers, with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on
every output. An input budget is the time after the mean arrival by which
the core must have brought its data to the pin. An output budget is the
time that the core's path from the pin to its own register may take, so
the block presents its data at the pin by the period less that budget and
the setup uncertainty.

============== ====== ===== ======== ===== ===============================
Link           Edge   Clock Max      Min   Ports
============== ====== ===== ======== ===== ===============================
command in     north  clk   625 ps   0 ps  ``cmd_valid``, ``cmd_data``
completion out north  clk   680 ps   0 ps  ``cmd_ready``, ``cpl_*``
lane in        west   clk   500 ps   0 ps  ``lane_valid``, ``lane_data``,
                                           ``load_ready``
load out       west   clk   560 ps   0 ps  ``lane_ready``, ``load_valid``,
                                           ``load_data``
APB in         north  pclk  4.0 ns   0 ps  ``apb_psel``, ``apb_penable``,
                                           ``apb_pwrite``, ``apb_paddr``,
                                           ``apb_pwdata``
APB out        north  pclk  4.0 ns   0 ps  ``apb_prdata``, ``apb_pready``,
                                           ``apb_pslverr``
============== ====== ===== ======== ===== ===============================

The ``cmd_ready`` output is held to the completion budget, and the
``load_ready`` input to the lane budget. Every output in the table is
driven directly by a register.

The hand-off constraints do not take the mean itself. Each names one
register of the top as the reference of its clock's budgets, the one whose
arrival lies nearest the mean of the top's registers at SS, so that they
need neither the sign-off command's helper nor an environment variable.

.. include:: integration_figures.rst
   :start-after: .. part: references
   :end-before: .. part: slack

The minimum side assumes that data from the core changes no earlier than
the mean clock arrival (an input delay of 0 ps) and that the core's
receiving register needs no hold time after that arrival (an output delay
of 0 ps). Hold is closed at FF with 8 ps of uncertainty and 5% early and
late derates, and setup at SS with 40 ps of uncertainty. The core's own
skew between its registers and this mean arrival therefore falls on the
core's side of both checks. Sign-off also holds the registers on port paths
near the mean arrival, and reports their spread as the port skew.

The raw resets have no hold check. Their delay to the synchronizer of
their domain is bounded to one period of that domain (1,250 ps for
``rst_n``, 10,000 ps for ``presetn``). The scan ports are timed as in
section 6.

The slack of the block against these budgets, all paths included, the port
skew and the worst slew and load in the block are given below.

.. include:: integration_figures.rst
   :start-after: .. part: slack
   :end-before: .. part: scan

4. Resets
=========

Each reset is active low and asynchronous to the clocks. It passes a
two-register synchronizer in its own domain, and all other registers have
a synchronous reset. The minimum lengths are given below, as the Aldhibah
VLSU specification derives them in section 6.2.

=========== ====== ========== ================ ==============================
Reset       Clock  Pin        Minimum low      Covers
=========== ====== ========== ================ ==============================
``rst_n``   clk    south, by  32 ``clk``       synchronizer, partition reset
                   ``clk``    cycles (40 ns)   registers and the core-in-reset
                                               flag seen by ``pclk``
``presetn`` pclk   north, by  4 ``pclk``       synchronizer and the APB
                   ``pclk``   cycles           registers
=========== ====== ========== ================ ==============================

The lengths are counted in cycles of running clocks, and the core-in-reset
flag must be sampled by ``pclk``, so both clocks must run while a reset is
low. The core is in reset from at most 3 ``clk`` edges after ``rst_n`` is
first sampled low, and then ``cmd_ready``, ``lane_ready``, ``load_valid``
and ``cpl_valid`` are 0. A core reset discards every transfer in flight and
every queued store, so words with stores accepted but not yet written are
undefined afterwards. While the APB logic is in reset, ``apb_pready`` is 0.

The interface sets no order of release, and either reset may be applied
alone. The core need not count cycles after a release, because the command
and lane links accept nothing until ``cmd_ready`` and ``lane_ready`` rise.
The completion link has no ready, so the sequencer must accept a
completion in every cycle once ``rst_n`` is high. After an APB reset alone
the core side runs on, and a BIST in progress finishes without its result
being reported. Software must read STATUS.CORE_RESET as 0 before it
accesses a ``clk`` register, since such an access ends with
``apb_pslverr`` while the core is in reset. A BIST start written during a
core reset is dropped.

5. APB registers and BIST
=========================

The APB slave has no wait states and ignores ``apb_paddr[1:0]``. Its
registers are given below.

======= ============ ====== ===== ============================================
Offset  Name         Access Clock Fields
======= ============ ====== ===== ============================================
0x000   ID           R      pclk  reads 0x564C5355
0x004   STATUS       R      pclk  [0] CORE_RESET, the core is in reset
0x008   BIST_CTRL    W      clk   [0] START, write 1 to start the BIST
0x00C   BIST_STATUS  R      clk   [0] BUSY, [1] DONE, [2] FAIL
0x010   BIST_FAIL    R      clk   bit ``4b+m`` is set when macro ``m`` of
                                  bank ``b`` failed the last BIST
======= ============ ====== ===== ============================================

Any other offset, a write to a read-only register and a read of BIST_CTRL
end with ``apb_pslverr``, read 0 and change nothing.

A BIST runs March C- on all 32 macros at once. The steps are these:

1. Read STATUS until CORE_RESET is 0.
2. Write 1 to BIST_CTRL. This clears DONE, FAIL and BIST_FAIL and sets
   BUSY. A write while BUSY is 1 is ignored.
3. The block closes ``cmd_ready``, takes the lane beats that accepted
   commands still need, closes ``lane_ready``, and waits until every
   accepted command has completed, every load beat has been taken and every
   store has been written.
4. The banks run March C-. Poll BIST_STATUS until DONE is 1.
5. BUSY falls, DONE rises, FAIL is the OR of BIST_FAIL, and both ports
   reopen.

The sequencer must go on taking load beats and completions while the ports
are closed. BIST leaves the memory contents undefined. An idle bank raises
its done flag 2,563 cycles after its start, as the Aldhibah VLSU bank
document derives in section 7. The testbench accepts from 2,563 to 2,595
cycles from the START write to the reopened ports of an idle block, which
allows the top 16 cycles on each side for its synchronizers and sequencing.
The testbench's BIST runs on the routed netlists are given below.

.. include:: integration_figures.rst
   :start-after: .. part: bist
   :end-before: .. part: bumps

The ``bist_fail`` run injects macro faults and reads the BIST_FAIL map that
the testbench expects for them. ``make bist-netlist`` also runs a
self-test, in which a fault that the testbench does not expect must fail
the run.

The same run then starts 41 more BISTs and drives ``rst_n`` low once in
each, 0 to 40 ns after ``cmd_ready`` rises at its end, in steps of 1 ns.
This spans the crossings of the acknowledge and of the core-in-reset flag
into ``pclk``. After each core reset BIST_STATUS must read DONE 0, or DONE 1
with FAIL 1 and the BIST_FAIL map of the faults still present (section 9 of
the Aldhibah VLSU interface). Because the START write is timed by ``pclk``
and the BIST length is fixed in ``clk`` cycles, the ports reopen at nearly
the same ``pclk`` phase in every BIST (4.18 to 5.35 ns after a rising edge).
Only the reset time is swept.

The sweep gives the results below on the RTL (``tests/run_bench.sh`` at
``bb9007d``, whose ``vlsu_bist_ctrl.sv`` is that of the delivered design).
The same run passes on the routed netlists, as the table above gives.

====== ========== ===============
Points DONE after Wrong results
       the reset
====== ========== ===============
41     38         0
====== ========== ===============

6. Scan
=======

Every flip-flop is a scan flip-flop, and the chains are stitched after
placement. They never mix clock domains and hold no lockup latches. Chain
``4b+c`` runs through chain ``c`` of bank ``b``, chains 32 to 46 through
the top's ``clk`` registers and chain 47 through its ``pclk`` registers,
each from ``scan_in`` to ``scan_out`` of its own number.

.. include:: integration_figures.rst
   :start-after: .. part: scan
   :end-before: .. part: bist

A chain of L flip-flops gives at ``scan_out`` the bit that entered
``scan_in`` L cycles earlier, inverted when L is odd, because every ASAP7
scan flip-flop has an inverting output.

``scan_en`` high makes every flip-flop shift. ``test_mode`` high holds
every clock gate open. Both are held at 0 in the functional mode. In shift
both clocks run at 10 ns (100 MHz) and both controls are high. The shift
mode is constrained as follows:

* ``clk`` and ``pclk`` at 10 ns each, with the same uncertainties and
  derates as in the functional mode.
* ``scan_en``, ``test_mode`` and ``scan_in`` inputs take 625 ps and
  ``scan_out`` outputs 680 ps, counted from the mean arrival of their
  chain's clock (``pclk`` for chain 47).
* The other ports keep their functional budgets.
* ``scan_en`` into the scan enables of the ``pclk`` registers is bounded to
  the shift period, and the crossing between the clocks keeps its 1,250 ps
  bound.

In the functional mode the scan ports take 125 ps, a tenth of the period,
because the tester holds them there. This budget is the constraints' own.
The shift mode's slack is in section 3.

7. Power
========

7.1 Supply and bumps
--------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at
SS. Supply enters only from the package bumps above the block, on the
package's grid with VDD and VSS in a checkerboard. The block must therefore
be placed R0, with each of its bumps under a package bump of the same net.
The bumps are given below.

.. include:: integration_figures.rst
   :start-after: .. part: bumps
   :end-before: .. part: ir

Each bump is a pin on the M9 straps of its own net that pass under its
pad.

7.2 Grid
--------

The grid layers are given below, as ``flow/vlsu/pdn.tcl`` and
``flow/vlsu_bank/pdn.tcl`` draw them. The M8 and M9 straps stand in two
VDD/VSS pairs centred under every bump row and column, 2.5 um apart, with
one more pair midway between rows and between columns.

======= ============================ ======== ========= =====================
Layer   Use                          Width    Pitch     Where
======= ============================ ======== ========= =====================
M1, M2  rails                        0.018 um 0.54 um   both levels
M5      straps                       0.12 um  2.7 um    top
M5      straps                       0.12 um  5.4 um    partitions, over the
                                                        macros too
M6      straps                       0.288 um 5.4 um    both levels
M7      straps over the whole die    0.544 um 5.4 um    top, landing on the
                                                        partitions' M6
M8, M9  straps under the bumps       2 um     as bumps  top
======= ============================ ======== ========= =====================

7.3 IR drop and power
---------------------

The specification allows 3% of 0.7 V (21 mV) per rail at 1.25 times the
peak power of the workload run. Static drop is linear in current, so at
the peak itself this is shared as 1.8% for the top and 0.6% for a
partition, which sign-off judges. The drop at peak power is given below,
then the drop at 1.25 times peak power.

.. include:: integration_figures.rst
   :start-after: .. part: ir
   :end-before: .. part: power

The whole-die analysis (``make ir-die``) takes the routed partition at each
instance's place and orientation with that instance's own activity in the
workload run, and the top's cells with the activity of the workload
replayed on the top's routed netlist, and feeds the die at its bumps
alone. The instance analysis (``make ir``) moves the routed partition to
each of the eight places under the top's M7 to M9 straps, with the bumps
in a window around it as the only sources and one bank's activity for
every instance. The top's cells in that window draw power from an
estimated activity.

The power of the workload (the testbench's sustained aligned loads
interleaved with partial-mask stores on random data) at TT is given below.
Each macro counts 3.0 mW while accessed and 0.3 mW otherwise.

.. include:: integration_figures.rst
   :start-after: .. part: power
   :end-before: .. part: views

8. Views
========

``make handoff`` collects the views into ``build/handoff`` and checks the
GDS against the top database. The views hold the following. Corners are SS
(0.63 V, 100 C), TT and FF, as the platform's libraries name them.

========================= ====================================================
File                      Content
========================= ====================================================
``vlsu.gds``              top layout with the eight partitions
``vlsu.lef``              top abstract, signal pins and VDD and VSS pins on
                          M7 to M9
``vlsu_bank.lef``         partition abstract
``vlsu_ss.lib`` and so on top timing models at SS, TT and FF, functional
                          mode, area set to the outline
``vlsu_bank_ss.lib`` ...  partition timing models at SS, TT and FF
``vlsu.v``                routed top netlist, partitions as instances
``vlsu_bank.v``           routed partition netlist
``vlsu_ss.spef`` ...      top parasitics at SS, TT and FF
``vlsu_bank_ss.spef`` ... partition parasitics at SS, TT and FF
``vlsu_func.sdc``         top constraints, functional mode
``vlsu_shift.sdc``        top constraints, shift mode
``vlsu_bank_func.sdc``    partition constraints, functional mode
``vlsu_bank_shift.sdc``   partition constraints, shift mode
``MANIFEST.txt``          size and SHA-256 of every other file
========================= ====================================================

Each SDC names its reference registers (section 3), so it needs neither the
sign-off command's helper nor an environment variable.

The views leave out the following, which integration must allow for:

* The GDS holds 32 references to an empty ``fakeram_256x64`` cell, since
  the platform has no layout of the macro. Integration must fill it.
* The macro has a typical timing view only. The constraints derate it by
  10% at every corner, and figures that rest on it are estimates.
* The Liberty views model the functional mode only, written from
  ``constraints/vlsu_func.sdc`` with ``scan_en`` and ``test_mode`` free.
  The shift mode is timed only by its SDC on the netlist.
* Every setup and hold check of an input pin is a scalar taken at a zero
  input slew, so an edge slower than the assumed ``BUFx4_ASAP7_75t_R`` drive
  is not seen. The top views carry no slew limit. The partition views carry
  a 250 ps limit, which the flow's repair reads but sign-off does not hold
  at the partition pins.
* Output delays are tables of load only.
* The top views and the top's sign-off time each partition through its own
  Liberty view, not its netlist. Flat timing over both netlists is the
  check for paths that cross the partition pins.
* The views carry no power. The figures of section 7 are sign-off's.
* The three SPEF files of a level carry the same RC, because the kit's
  extraction rules hold a single model.
* The clock-tree path figures of the top views, given below, do not give
  the flat insertion. The core's tree must be balanced on the figures of
  section 2.

.. include:: integration_figures.rst
   :start-after: .. part: views
   :end-before: .. part: end

9. Misses that stand
====================

The figures in these notes are those of release 1.1 (run ``release_1_1``
of the top), signed off at commit ``5ba1031``. Its layout up to the routed
top was built in one build folder, from empty, by ``make signoff`` at
``bb9007d`` (the partition) and ``002abc0`` (the top), whose stage inputs
up to that point are those of ``5ba1031`` (runs/bist_reset_run.rst,
runs/skew_eco_run.rst). One ``make signoff`` from an empty build folder
at ``858113e`` gives the same databases and views (runs/rebuild_run.rst). The sign-off verdicts
are given below.

.. include:: integration_figures.rst
   :start-after: .. part: verdicts
   :end-before: .. part: outline

No sign-off item misses. The rows of the pending list
(``signoff/pending``) are the project's own, from runs of the testbench;
rates are vectors per 1,000 cycles.

==================== ======== ======== ====================== ==================================
Pending row          Target   Measured Run                    Miss
==================== ======== ======== ====================== ==================================
``sq_one_macro``     1000     500      ``sq_full`` run of the unit-stride rate of a stream whose
                                       testbench              words in every bank fall on one
                                                              macro and need more than one
                                                              access of it per vector
``sq8_stores``       1000     983 on   ``stores`` run of      unit-stride rate at ``SQ_DEPTH``
                              average, ``tests/run_sq8.sh``,  8, random-word partial stores,
                              976 to   seeds 1 to 500,        3,000 a stream
                              989      runs/sq8_seeds.rst
``sq8_sq_full``      1000     983 on   ``sq_full`` run at     the same stream in the store-queue
                              average, ``SQ_DEPTH`` 8, seeds  full run, 1,200 stores a stream
                              973 to   1 to 500,
                              995      runs/sq8_seeds.rst
==================== ======== ======== ====================== ==================================

A stream on one macro is limited by the macros, which have no write mask.
A load word takes one access of its macro and a partial-store word two, a
read and a write, so such a stream runs at 1000 divided by its accesses
per vector, or faster where stores to one word combine in the store queue.
That is 500 for partial-word stores alone, as measured, and 667 for loads
alternating with them. Integration sees it only for these access patterns.
The ``SQ_DEPTH`` 8 misses do not apply to the delivered design, which is
built at ``SQ_DEPTH`` 24 and gives 1000.

Margins that integration should know: the worst data slews are 287.5 ps
at the top and 306.4 ps in the partition against the 320 ps limit; the
register clock-pin slew at the top is 25.8 ps at TT against 60 ps; the
clock pins of the clock gates, which sign-off's clock-slew item does not
count, read up to 59.7 ps at TT, in ``u_return`` (an OpenSTA session on
the routed top with its SPEF and the partitions' TT view, not a project
check); the flat clock skew is 90.1 ps at SS against 100 ps; and the
top's hold buffers are 14.99% of its cells, against an aim of a few
percent.

10. Rebuilding the views
========================

Every view is built from the repository by make with the installed tools.
``make signoff`` runs the steps below in order, each reading what the one
before it wrote into ``build/``, and then sign-off on both levels and the
project's own checks. Each level runs synthesis, floorplan, placement,
clock tree, routing and one scripted ECO stage.

=============================================== ==============================
Target                                          Builds
=============================================== ==============================
``make eco-bank``                               partition synthesis,
                                                floorplan, placement, clock
                                                tree and routing (variant
                                                ``sq24``), then its ECO stage
                                                (variant ``sq24_eco``)
``make bank-handoff``                           partition views in
                                                ``build/flow/vlsu_bank/views``
``make synth-top``                              top synthesis, partitions as
                                                black boxes
``make floorplan-top place-top``                top floorplan, pins, grid,
                                                bumps and placement
``make cts-top route-top final-top eco-top``    top clock tree, routing, GDS
                                                and the ECO stage of
                                                threshold-voltage swaps
                                                (variant ``eco``)
``make top-handoff``                            top views in
                                                ``build/flow/vlsu/views``
``make handoff``                                ``build/handoff`` with both
                                                levels' views, the SDC of
                                                each mode, the GDS check and
                                                the manifest
=============================================== ==============================

``make layouts`` runs these rows. ``make signoff`` runs ``layouts``, the
sign-off command on both levels (``signoff run signoff/vlsu_bank.toml
--record`` and ``signoff run signoff/vlsu.toml --record``, into
``build/signoff``) and the project's own checks into ``build/checks``
(flat timing, utilization, SLVT share, hold buffers, the eight-instance and
whole-die IR drop, BIST and scan shift on the routed netlists, the
four-state reset simulation and the timing models' comparison). ``make
handoff`` may be run again after it. The figure tables of these notes are
then written from that build by the following command, with the top's run
name and the commit that built it::

   make integration-figures INTEGRATION_RUN=NAME INTEGRATION_COMMIT=HASH

It reads the views, the routed top database, both sign-off reports, the
hand-off SDC and the own checks' logs where ``make signoff`` leaves them,
and checks the databases and views against the input hashes of the
sign-off reports. It fails, and leaves the file as it was, on a missing
input, a missing report section or a line that it cannot read.
``SQ_DEPTH`` is set in ``rtl/vlsu_pkg.sv`` alone, and make stops when it is
given another value. The bank's stages run on eight
threads and the top's on twelve, pinned in the ``Makefile`` and in
``flow/vlsu/top.mk``, because the results of placement, clock tree and
routing depend on the thread count.
