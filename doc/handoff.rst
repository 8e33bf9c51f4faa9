.. ============================================================================
.. handoff.rst : hand-off views for chip integration
.. ============================================================================

==============================
Aldhibah VLSU hand-off views
==============================

1. Design
=========

The VLSU is handed to chip integration as one folder, ``build/handoff``.
It holds the top GDS with the eight ``vlsu_bank`` partitions in it, and
the abstract, timing models, netlist, parasitics and constraints of both
levels. ``make handoff`` collects the views that ``make bank-handoff`` and
``make top-handoff`` wrote from the routed databases, sets the Liberty area
of each block to its outline, writes one SDC for each mode of each level,
reads the GDS back against the top database and writes a manifest. It never
builds a view itself, so it can be pointed at the views of any later routed
database. The folder is assembled in ``build/handoff.partial`` and moved
into place only when every step has passed.

2. Views
========

The folder holds the files below. Corners are SS (0.63 V, 100 C), TT and
FF, as the platform's libraries name them.

========================= ================================================ ============================
File                      Content                                          Check
========================= ================================================ ============================
``vlsu.gds``              top layout, partitions and standard cells        ``check_gds.py`` (section 5)
``vlsu.lef``              top abstract, 554.796 um by 252.18 um            size read for the Liberty area
``vlsu_bank.lef``         partition abstract, 113.401 um by 95.217 um      size read for the Liberty area
``vlsu_ss.lib`` and so on top timing model at SS, TT and FF                one area line, set to outline
``vlsu_bank_ss.lib`` ...  partition timing model at SS, TT and FF          one area line, set to outline
``vlsu.v``                routed top netlist, partitions as instances      read by the SDC writer
``vlsu_bank.v``           routed partition netlist                         read by the SDC writer
``vlsu_ss.spef`` ...      top parasitics, one file per corner              read by the SDC writer (SS)
``vlsu_bank_ss.spef`` ... partition parasitics, one file per corner        read by the SDC writer (SS)
``vlsu_func.sdc``         top constraints, functional mode                 clocks and periods
``vlsu_shift.sdc``        top constraints, scan shift mode                 clocks and periods
``vlsu_bank_func.sdc``    partition constraints, functional mode           clocks and periods
``vlsu_bank_shift.sdc``   partition constraints, scan shift mode           clocks and periods
``MANIFEST.txt``          size in bytes and SHA-256 of every other file    written last
========================= ================================================ ============================

The kit's extraction rules hold a single model, so the three SPEF files of
a level carry the same RC. They differ at most in their ``*DATE`` line.
The partition's Liberty views carry the 250 ps pin slew limit that
``bank-views`` adds.

The platform has no layout of ``fakeram_256x64``, and the flow lets its
GDS cell stay empty. The 32 macro placements in ``vlsu.gds`` are therefore
references to an empty cell, which integration must fill with the macro
layout of the same name.

3. Make targets
===============

The targets and the variables they read are listed below. The view folders
and the database default to those of ``flow/vlsu/views.mk`` and
``flow/vlsu_bank/views.mk``.

====================== ======================================================
Target or variable     Use
====================== ======================================================
``handoff``            collect, set areas, write SDCs, check GDS, manifest
``check-gds``          read-back check of ``CHECK_GDS`` against ``CHECK_GDS_DB``
``check-gds-selftest`` the same check on the real GDS and three spoiled copies
``TOP_VIEW_DIR``       top views (``top-handoff``)
``BANK_VIEW_DIR``      partition views (``bank-handoff``)
``TOP_VIEW_RESULTS``   folder of the routed top database, ``6_final.odb``
``CHECK_GDS``          GDS for ``check-gds``, default ``TOP_VIEW_DIR/vlsu.gds``
``HANDOFF_DIR``        hand-off folder, default ``build/handoff``
``HANDOFF_WORK``       logs and placement files, default ``build/handoff_work``
====================== ======================================================

4. Liberty area
===============

OpenSTA's timing model gives a block the sum of its placed cells' areas,
partitions and macros included. Integration reads the area as the block's
footprint, so ``scripts/liberty_area.py`` sets it to the width times the
height of the ``SIZE`` statement of the block's LEF. The script fails
unless the LEF holds exactly one macro with one size and the Liberty file
holds exactly one cell of that name with exactly one ``area`` line.

The table gives the area before and after, from ``make handoff`` on the
views of the top's ``hold_eco`` database and the partition's ``sq24_eco2``
database.

============== ==================== ============================ ==================
Cell           Liberty before (um2) LEF outline (um)             Liberty after (um2)
============== ==================== ============================ ==================
``vlsu``       53,640.848           554.796 by 252.18            139,908.45528
``vlsu_bank``  5,788.625            113.401 by 95.217            10,797.703017
============== ==================== ============================ ==================

The area is set in the hand-off copies. The partition's own view folder
keeps the model's area, because the top's ECO stages from ``final_eco`` on
hash the partition's SS and FF views into their stamps, and a changed view
would run all of them again.

5. Constraints
==============

Each SDC of the folder is written by OpenSTA (``scripts/write_sdc.tcl``)
from the project's own file for that level and mode
(``constraints/vlsu_func.sdc`` and so on), on the collected netlist with
the SS parasitics and propagated clocks, and with ``SIGNOFF_MODE`` set to
the mode. The project's files are not handed over as they are, because
their port budgets source the sign-off command's helper to find the mean
clock arrival, and their functional mode needs ``SIGNOFF_MODE`` for its
case analysis. The flow's ``6_final.sdc`` is not used either. It exists
for the functional mode only and is written without ``SIGNOFF_MODE``,
so it leaves ``scan_en`` and ``test_mode`` free with the 10 ns bound that
the flow uses for hold repair.

The written files need neither the helper nor an environment variable.
Every port budget names the register nearest the mean clock arrival at SS
as its reference pin, and the functional mode sets ``scan_en`` and
``test_mode`` to 0. The top's files time the partitions through
``vlsu_bank_ss.lib``, as the top's sign-off does. The table gives the
figures of the test run.

======================= ============ ======== ========= ============== =============
File                    Clocks (ps)  Inputs   Outputs   Case analysis  Max delays
======================= ============ ======== ========= ============== =============
``vlsu_func.sdc``       1250, 10000  1,480    1,210     2              4
``vlsu_shift.sdc``      10000, 10000 1,480    1,210     0              5
``vlsu_bank_func.sdc``  1250         1,256    152       2              0
``vlsu_bank_shift.sdc`` 10000        1,256    152       0              0
======================= ============ ======== ========= ============== =============

Inputs and outputs count ``set_input_delay`` and ``set_output_delay``
lines, one for each port and each of ``-min`` and ``-max``. In an OpenSTA
session of their own, with the SS libraries and the netlist but without the
helper or ``SIGNOFF_MODE``, ``vlsu_bank_func.sdc`` and ``vlsu_shift.sdc``
were read without an error. ``check_setup -verbose`` then listed the same
two reset inputs without an input delay (``rst_n`` and ``presetn``, which
have a maximum delay instead) as it does for the project's
``vlsu_shift.sdc``. The other two files were not read back.

6. GDS read-back check
======================

``scripts/check_gds.py`` reads the GDS with KLayout and compares it with
the placements that ``scripts/partition_places.py`` takes from the top
database. It checks the following, prints every figure, and fails on any
miss or on an input that cannot be read:

* ``vlsu`` is the only top cell.
* ``vlsu_bank`` is a cell with its own shapes, not an empty reference.
* ``vlsu_bank`` is placed exactly eight times, all in ``vlsu``.
* The database holds ``g_bank[0].u_bank`` to ``g_bank[7].u_bank``, and each
  has a GDS placement with its orientation and origin. R0 in the database
  is ``r0`` in the GDS and MX is ``m0``, offset by the partition height.
* ``vlsu_bank`` contains four ``fakeram_256x64`` placements, 32 in all.
* Every layer that carries shapes is in the platform's layer properties
  (``asap7.lyp``) or the LEF/DEF layer map of ``asap7.lyt``, and M1 to M9
  and V0 to V8 all carry shapes.

The check passed the ``vlsu.gds`` of ``hold_eco`` with 15 checks, as the
next table shows in part.

=================== ==============================================================
Check               Figure
=================== ==============================================================
top cell            ``vlsu`` alone, extent equal to the die, 554.796 um by 252.18 um
partition cell      279,660 own shapes on 11 layers
placements          8, south row R0 at y 2.793 um, north row MX at y 154.170 um,
                    x 81.744, 199.44, 317.184 and 434.88 um in both rows
macros              4 in ``vlsu_bank``, 32 under ``vlsu``, empty cell
layers              48 with shapes, none outside the platform's map
stack               M1 to M9 and V0 to V8, all 18 with shapes
=================== ==============================================================

``make check-gds-selftest`` runs the check on the real GDS and on three
copies that ``scripts/spoil_gds.py`` spoils. Each copy must fail with its
own finding. The results on ``hold_eco`` are listed below.

============ ========================================= ==========================================
Copy         Fault                                     Findings
============ ========================================= ==========================================
real         none                                      15 passed, 0 failed
``empty``    ``vlsu_bank`` emptied, placements kept    partition cell (0 shapes), macros (no cell)
``unplaced`` the eight placements removed              top cell, partition instances, 8 places,
                                                       macros
``mirrored`` ``g_bank[4]`` placed R0 over its own area ``g_bank[4]`` place, one GDS placement
                                                       without a database place
============ ========================================= ==========================================

7. Test run
===========

``make handoff`` was run with ``-j4`` on the views of the top's
``hold_eco`` database and the partition's ``sq24_eco2`` database, with
``TOP_VIEW_DIR``, ``BANK_VIEW_DIR`` and ``TOP_VIEW_RESULTS`` set to copies
of those folders, and ``flow/handoff.mk`` given to make beside the
Makefile. It took 40 s. The manifest it wrote is summarized below.

==================================== ===== ===============
Files                                Count Bytes
==================================== ===== ===============
GDS                                  1     152,309,490
LEF                                  2     352,283
Liberty                              6     4,514,936
netlists                             2     12,069,498
SPEF                                 6     506,781,717
SDC                                  4     1,893,133
all, without ``MANIFEST.txt``        21    677,921,057
==================================== ===== ===============

The SHA-256 of ``vlsu.gds`` was
``4799be32e7c6e1bf100f8c92e3c75e5f5d50a182ececec790d1c4c118d586b2d``, the
same as that of the ``hold_eco`` database's ``6_final.gds``. Two runs gave
the same SHA-256 for every file.

The run did not check the content of the netlists and parasitics beyond
reading them into the timer at SS, nor the LEF beyond its size. The
partitions' GDS and their macro layout are not separate files of the
folder, because the top GDS contains the first and the platform has no
second.
