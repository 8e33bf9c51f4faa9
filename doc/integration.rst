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

Every figure below names the run that made it, from the short names in the
table below. The layout figures are those of the routed top ``hold_eco``
and the routed bank ``sq24_eco2``, which are the databases of the hand-off
views.

=============== ==============================================================
Run             Command and database
=============== ==============================================================
top sign-off    ``signoff run signoff/vlsu.toml -j 10 --record`` on
                ``hold_eco`` at ``65c4675``
bank sign-off   ``signoff run signoff/vlsu_bank.toml --record`` on
                ``sq24_eco2`` at ``99abbbb``
flat timing     ``make flat-timing CHECK_DIR=build/checks_hold`` on the
                ``hold_eco`` netlist and SPEF and the ``sq24_eco2`` hand-off
                netlist and SPEF
clock query     an OpenSTA session at SS and one at FF that read the same
                netlists, libraries and ``constraints/vlsu_func.sdc`` as
                flat timing, with the ``hold_eco`` SPEF and the
                ``sq24_eco2`` SS SPEF on every partition (the kit has one
                RC model), and report the arrival of every ``clk`` and
                ``pclk`` sink midway between early and late, less that of
                the port
pin query       ``clk`` arrival at the partition pins, in an OpenSTA session
                with the ``hold_eco`` netlist and SPEF and the partitions'
                Liberty view of the corner
abstract        the abstracts and Liberty views of ``make top-handoff`` on
                ``hold_eco`` and ``make bank-handoff`` on ``sq24_eco2``,
                pins counted by edge and layer
database        the ``hold_eco`` database (``6_final.odb``), read with
                ``openroad -python``
IR of instances ``make ir`` on ``sq24_eco2`` (``scripts/ir_instances.tcl``)
scan shift      ``tests/scan_shift/run.sh --bank`` on ``sq24_eco2``
                ``--top`` on ``hold_eco``
BIST netlist    ``make bist-netlist`` on the ``hold_eco`` netlist and the
                ``sq24_eco2`` hand-off netlist
=============== ==============================================================

1.1 Outline
-----------

The outline and the placement of the partitions are given below.

========================== ======================================= =============
Item                       Value                                   Run
========================== ======================================= =============
width                      554.796 um                              abstract
height                     252.18 um                               abstract
area                       139,908.455 um2                         abstract
aspect ratio               2.2000:1                                abstract
core inset                 1.08 um on every side                   database
partition outline          113.401 um by 95.217 um                 abstract
south row (R0), origin y   2.793 um                                database
north row (MX), origin y   154.170 um                              database
partition column 0, x      81.744 um                               database
partition column 1, x      199.44 um                               database
partition column 2, x      317.184 um                              database
partition column 3, x      434.88 um                               database
top standard cells         54,172                                  top sign-off
top standard cell area     7,332.6 um2                             top sign-off
cells in one partition     20,869                                  bank sign-off
cell area of one partition 3,038.1 um2                             bank sign-off
========================== ======================================= =============

Signal routing is M1 to M7 at the top and M1 to M6 inside the partitions.
M8 and M9 carry the supply grid under the package bumps (section 7). Every
layer from M1 to M9 is therefore in use over the whole outline, and the
core must route nothing across the block.

1.2 Pin map
-----------

All 1,349 signal pins lie on the west, north and south edges, 744 inputs
and 605 outputs. The east edge has none. Pins on M4 and M5 are 0.024 um
wide and pins on M6 are 0.032 um wide, each 0.24 um deep. Positions are
the lower-left corner of the first and the last pin of a group, along the
edge and from the south-west corner. The map below was counted from the
abstract.

====== ===== ===== ========== ========== =================================
Edge   Layer Pins  First (um) Last (um)  Ports
====== ===== ===== ========== ========== =================================
west   M4    578   4.032      246.384    ``lane_data``, ``lane_valid``,
                                         ``lane_ready``
west   M6    514   4.032      246.848    ``load_data``, ``load_valid``,
                                         ``load_ready``
north  M5    66    4.032      19.632     ``cmd_valid``, ``cmd_ready``,
                                         ``cmd_data``
north  M5    8     19.872     21.552     ``cpl_valid``, ``cpl_tag``,
                                         ``cpl_error``
north  M5    1     21.792     21.792     ``presetn``
north  M5    1     22.032     22.032     ``pclk``
north  M5    81    22.272     41.472     ``apb_*``
south  M5    2     4.032      4.272      ``scan_en``, ``test_mode``
south  M5    96    4.512      27.312     ``scan_in``, ``scan_out``
south  M5    1     550.800    550.800    ``rst_n``
south  M5    1     552.720    552.720    ``clk``
====== ===== ===== ========== ========== =================================

The west edge is split into 16 bands of 15.26 um, one per lane from lane 0
at the south. Each band holds the lane's 36 ``lane_data`` bits on M4 at a
0.384 um pitch and its 32 ``load_data`` bits on M6 at a 0.448 um pitch, so
the core's register file should present lane ``i`` at the same height. The
two handshake pins of each link follow lane 7. The north pins stand in one
row at a 0.24 um pitch from the west corner, facing the sequencer. The pin
places are written by ``flow/vlsu/pins.tcl``, which finds every port by
query and fails if one is left unplaced.

Forty inputs are not read by the logic (``apb_paddr[1:0]``,
``apb_pwdata[31:1]`` and the reserved ``cmd_data[63:57]``). The core may
tie them off.

2. Clock
========

``clk`` enters on the south edge at the south-east corner (x 552.720 um),
so the core's clock root should stand beside that corner. A buffered trunk
carries it north in the east channel and west along the spine to a root at
the middle of the spine. From there a balanced tree
feeds each partition's clock pin, at the middle of its spine edge, and the
registers of the west block. To the core's tree the block is one clock
pin, behind which lies the flat insertion given below.

The arrivals of ``clk`` are given below, measured from the pin over every
register and macro clock pin of both levels, midway between the early and
the late analysis. The specification's limits are at most 595 ps of
insertion and at most 100 ps of skew.

=============================== ========= ========= ============
Figure                          SS (ps)   FF (ps)   Run
=============================== ========= ========= ============
earliest sink                   473.7     318.5     flat timing
mean of all sinks               528.0     364.0     clock query
latest sink (insertion)         562.9     396.4     flat timing
latest sink, 5% late derate     604.9     425.8     flat timing
skew                            89.2      77.9      flat timing
top registers, earliest         475.6     336.7     clock query
top registers, mean             504.4     366.3     clock query
top registers, latest           540.1     396.4     clock query
partition registers, earliest   508.8     340.8     clock query
partition registers, mean       534.8     363.4     clock query
partition registers, latest     562.9     384.7     clock query
macro clock pins, earliest      473.7     318.5     clock query
macro clock pins, latest        487.6     333.0     clock query
partition clock pins, earliest  283.3     202.3     pin query
partition clock pins, latest    293.0     215.5     pin query
=============================== ========= ========= ============

The sinks number 32,848: 7,344 top registers, 25,472 partition registers
and 32 macro clock pins. The earliest sinks are the macro clock pins and the
latest are partition registers at SS and top registers at FF. The skew is
what the block adds to the core's own. The port budgets of section 3 count
from the mean arrival at the top's own registers, which is the figure the
core must balance its sequencer and register file against.

The pin is driven, like every input, by a ``BUFx4_ASAP7_75t_R`` in the
constraints. Its load and the clock slew inside the block are given below.

============================== ========== ========== ============
Figure                         Value      Limit      Run
============================== ========== ========== ============
``clk`` pin capacitance, SS    10.93 fF              abstract
worst clock-pin slew, TT       47.9 ps    60 ps      top sign-off
============================== ========== ========== ============

``pclk`` enters on the north edge at x 22.032 um, beside the APB pins. It
clocks only the APB slave and its side of the BIST crossing, 77 registers
in all. Its arrival is given below.

========================= ========= ========= ============
Figure                    SS (ps)   FF (ps)   Run
========================= ========= ========= ============
earliest register         54.0      34.2      clock query
mean                      54.9      35.1      clock query
latest register           55.9      36.2      clock query
========================= ========= ========= ============

``clk`` and ``pclk`` are asynchronous. Every signal between them passes a
two-register synchronizer or is held stable by the BIST handshake, so the
core may derive ``pclk`` from any source at 100 MHz.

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

The reference of each budget is the register nearest the mean arrival at
SS, as the hand-off constraints name it. Its arrival is given below.

===== ======== ======== ============ ===================================================
Clock SS (ps)  FF (ps)  Run          Reference register
===== ======== ======== ============ ===================================================
clk   504.2    363.2    clock query  ``u_return/g_slot[3].g_lane[10].lane_value[19]``
pclk  54.9     35.2     clock query  ``u_apb/bist_fail_map[10]``
===== ======== ======== ============ ===================================================

The minimum side assumes that data from the core changes no earlier than
the mean clock arrival (an input delay of 0 ps) and that the core's
receiving register needs no hold time after that arrival (an output delay
of 0 ps). Hold is closed at FF with 8 ps of uncertainty and 5% early and
late derates, and setup at SS with 40 ps of uncertainty. The core's own
skew between its registers and this mean arrival therefore falls on the
core's side of both checks. Sign-off also holds the registers on port paths
near the mean arrival, and reports their spread as a port skew figure.

The raw resets have no hold check. Their delay to the synchronizer of
their domain is bounded to one period of that domain (1,250 ps for
``rst_n``, 10,000 ps for ``presetn``). The scan ports are timed as in
section 6.

The slack of the block against these budgets, all paths included, is given
below.

========================= ============ ============ ============
Check                     Setup, SS    Hold, FF     Run
========================= ============ ============ ============
functional mode           +12.73 ps    +2.37 ps     top sign-off
shift mode                +517.5 ps    +2.37 ps     top sign-off
functional mode, flat     +12.2 ps     +2.4 ps      flat timing
shift mode, flat          +517.5 ps    +2.4 ps      flat timing
========================= ============ ============ ============

The port skew and the worst slew in the block are given below.

========================= ============ ============ ============
Figure                    Value        Limit        Run
========================= ============ ============ ============
port skew                 35.7 ps      62.5 ps      top sign-off
worst slew, SS            297.7 ps     320 ps       top sign-off
========================= ============ ============ ============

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
undefined afterwards. While ``presetn`` is low, ``apb_pready`` is 0.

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
are closed. BIST leaves the memory contents undefined. The durations are
given below.

=============================== ======== ===================================
Figure                          Cycles   Run
=============================== ======== ===================================
idle bank, start to done        2,563    derived in the Aldhibah VLSU bank
                                         document, section 7
START to reopened ports         2,577    top sign-off, bench run ``resets``
                                         (seed 11) on the RTL, idle block
least the bench accepts         2,563    ``tb/vlsu_tb.sv``
most the bench accepts          2,595    ``tb/vlsu_tb.sv``
``bist`` run, whole             19,495   BIST netlist
``bist_fail`` run, whole        9,638    BIST netlist
=============================== ======== ===================================

Both netlist runs passed, with the same cycle counts as on the RTL. The
``bist_fail`` run reads the BIST_FAIL map that the bench expects for its
injected faults, and the self-test, which injects a fault that the bench
does not expect, fails as it must.

6. Scan
=======

Every flip-flop is a scan flip-flop, and the chains are stitched after
placement. They never mix clock domains and hold no lockup latches. The 48
chains are given below.

======== =========== ===== ======== ======= ========== ====================
Chains   Place       Clock Shortest Longest Run        Ports
======== =========== ===== ======== ======= ========== ====================
0 to 31  bank ``b``  clk   796      796     scan shift ``scan_in[4b+c]``,
         chain ``c``                                   ``scan_out[4b+c]``
32 to 46 top         clk   489      490     scan shift ``scan_in[46:32]``,
                                                       ``scan_out[46:32]``
47       top         pclk  77       77      scan shift ``scan_in[47]``,
                                                       ``scan_out[47]``
======== =========== ===== ======== ======= ========== ====================

The lengths add up to 32,816 flip-flops on ``clk`` and 77 on ``pclk``. A
chain of L flip-flops gives at ``scan_out`` the bit that entered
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
because the tester holds them there. This budget is the sign-off
configuration's own. The shift simulation through all 48 chains of the
routed netlists passed (scan shift), and the shift mode's slack is in
section 3.

7. Power
========

7.1 Supply and bumps
--------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at
SS. Supply enters only from the package bumps above the block, on a 50 um
grid whose first bump is 25 um from the lower-left corner and is VDD, with
VDD and VSS in a checkerboard. The block must therefore be placed R0, with
its lower-left corner 25 um below and to the left of a VDD bump of the
package grid. The bumps are given below.

=================== =========== ===========
Item                Value       Run
=================== =========== ===========
bumps               55          database
bump columns        11          database
bump rows           5           database
VDD bumps           28          database
VSS bumps           27          database
first VDD bump      (25, 25) um database
first VSS bump      (25, 75) um database
pad                 16 um       flow setting
=================== =========== ===========

Each bump is a pin on both M9 straps of its own net that pass under its
pad.

7.2 Grid
--------

The grid layers are given below. The M8 and M9 straps stand in two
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
M8, M9  straps under the bumps       2 um     50 um     top
======= ============================ ======== ========= =====================

7.3 IR drop and power
---------------------

The specification allows 3% of 0.7 V (21 mV) per rail at 1.25 times the
peak power of the workload run. At the peak itself this is shared as 1.8%
for the top and 0.6% for a partition. The drop is given below.

============== ======= ======== ======= ======== ====== ===============
Analysis       Power   VDD (mV) VDD     VSS (mV) VSS    Limit
============== ======= ======== ======= ======== ====== ===============
top            peak    10.12    1.45%   9.34     1.33%  1.8%
partition      peak    2.53     0.362%  2.56     0.366% 0.6%
instance 4     1.25x   11.09    1.58%   10.21    1.46%  3%
============== ======= ======== ======= ======== ====== ===============

The top's figure is the drop from the bumps to the partition pins and the
top's cells (top sign-off), the partition's from its pins to its cells
(bank sign-off), and instance 4's the worst of the eight instances under
the top grid, from the bumps to the partition's cells (IR of instances).

The instance analysis moves the routed bank to each of the eight places
under the top's M7 to M9 straps, with the bumps in a window around it as
the only sources, and passes in all eight. The top's cells in that window
are given power from an activity estimate, not a simulation, and every
instance uses bank 0's activity.

The power of the workload (the testbench's 2,000 cycles of sustained
aligned loads interleaved with partial-mask stores on random data) at TT is
given below. Each macro counts 3.0 mW while accessed and 0.3 mW otherwise.
The top's own cells are the sum of sign-off's internal, switching and
leakage power.

=============================== ============ ==============
Part                            Power        Run
=============================== ============ ==============
whole block                     138.05 mW    top sign-off
eight partitions                116.84 mW    top sign-off
top's own cells                 21.20 mW     top sign-off
top clock network               5.03 mW      top sign-off
one partition                   14.61 mW     bank sign-off
four macros of one partition    9.21 mW      bank sign-off
=============================== ============ ==============

8. Views
========

``make handoff`` collects the views into ``build/handoff`` and checks the
GDS against the top database. The views hold the following.

========================= ====================================================
File                      Content
========================= ====================================================
``vlsu.gds``              top layout with the eight partitions
``vlsu.lef``              top abstract, signal pins and VDD and VSS pins on
                          M7 to M9
``vlsu_bank.lef``         partition abstract
``vlsu_ss.lib`` and so on top timing models at SS (0.63 V, 100 C), TT and FF,
                          area set to the outline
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

Each SDC names the register nearest the mean clock arrival at SS as the
reference of its port budgets, so it needs neither the sign-off command's
helper nor an environment variable.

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
* Output delays are tables of load only, over 1.44 to 92.16 fF for most
  outputs and 11.52 to 737.28 fF for most ``scan_out`` pins.
* The top views and the top's sign-off time each partition through its own
  Liberty view, not its netlist. Flat timing over both netlists is the
  check for paths that cross the partition pins.
* The views carry no power. The figures of section 7 are sign-off's.
* The three SPEF files of a level carry the same RC, because the kit's
  extraction rules hold a single model.
* The clock-tree path figures of the top views do not give the flat
  insertion, as the table below shows. The core's tree must be balanced
  on the figures of section 2.

=========== ========================= ========================= ============
View        Min clock-tree path (ps)  Max clock-tree path (ps)  Run
=========== ========================= ========================= ============
SS          253.9                     272.9                     abstract
TT          211.2                     440.6                     abstract
FF          189.2                     396.4                     abstract
=========== ========================= ========================= ============

At SS both figures lie below every register and partition pin arrival of
section 2. At FF the maximum equals the latest flat sink. The cause was
not analysed.

9. Misses that stand
====================

The design is not signed off. Both levels give SIGNOFF PASS on the
databases above, and the flat checks pass, but the figures come from
stages built one after another in one build folder, and no single
``make signoff`` run from a clean checkout has been made. The misses below
stay listed.

==================== ====== ======== ========================== ==================================
Pending row          Target Measured Run                        Miss
==================== ====== ======== ========================== ==================================
``bank_utilization`` 54%    59.5%    ``scripts/check_area.py``  routed partition utilization
                                     on ``sq24_eco2``
``sq_one_macro``     1000   500      ``sq_full`` run of the     unit-stride rate of partial-word
                                     bench                      stores whose words in every bank
                                                                fall on one macro
``sq8_stores``       1000   982      ``tests/run_sq8.sh``,      unit-stride rate at ``SQ_DEPTH``
                                     seed 21                    8, random-word partial stores
``sq8_sq_full``      1000   994      ``tests/run_sq8.sh``,      the same stream in the store-queue
                                     seed 23                    full run at ``SQ_DEPTH`` 8
==================== ====== ======== ========================== ==================================

Rates are vectors per 1,000 cycles.

The utilization miss comes from the clock tree and the hold buffers added
after the core was sized, and does not change the outline. The rate on one
macro is a limit of the macros, which have no write mask, so each such word
needs a read and a write of the same macro. Integration sees it only for
that access pattern. The ``SQ_DEPTH`` 8 misses do not apply to the
delivered design, which is built at ``SQ_DEPTH`` 24 and gives 1000.

The DRC deck of sign-off samples windows, and three draws of 292 of the
top's 1,456 windows passed, which do not cover the die.

10. Rebuilding the views
========================

Every view is built from the repository by make with the installed tools,
as listed below in order. Each step reads what the one before it wrote
into ``build/``.

=============================================== ==============================
Target                                          Builds
=============================================== ==============================
``make eco-bank bank-handoff``                  partition through routing and
                                                both ECO rounds
                                                (``sq24_eco2``), then its
                                                views in
                                                ``build/flow/vlsu_bank/views``
``make synth-top``                              top synthesis, partitions as
                                                black boxes
``make floorplan-top place-top``                top floorplan, pins, grid,
                                                bumps and placement
``make cts-top route-top final-top eco-top``    top clock tree, routing, GDS
                                                and the ECO stages to
                                                ``hold_eco``
``make top-handoff``                            top views in
                                                ``build/flow/vlsu/views``
``make handoff``                                ``build/handoff`` with both
                                                levels' views, the SDC of
                                                each mode, the GDS check and
                                                the manifest
=============================================== ==============================

``make layouts`` runs the first five rows, and ``make signoff`` runs
``layouts``, sign-off on both levels and the project's own checks (flat
timing, utilization, SLVT share, the eight-instance IR drop, BIST netlist,
scan shift and the four-state reset simulation). ``make handoff`` is run
after it. The targets are meant to run from a clean checkout, but no such
complete run has been made (section 9). ``SQ_DEPTH`` must stay at its
default of 24. The top's routing stages run on the thread counts pinned in
``flow/vlsu/top.mk``, because the router's result depends on them.
