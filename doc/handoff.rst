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

The tables of figures are not typed in. ``make handoff-figures`` writes them
from one hand-off folder and the logs beside it into a file of their own,
which is included here, and every table names the run it was read from.

2. Views
========

Corners are SS (0.63 V, 100 C), TT and FF, as the platform's libraries
name them. The netlists are read by the SDC writer, and the SPEF files at
SS.

.. include:: handoff_figures.rst
   :start-after: .. part: files
   :end-before: .. part: liberty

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

============================ ========================================================
Target or variable           Use
============================ ========================================================
``handoff``                  collect, set areas, write SDCs, check GDS, manifest
``check-gds``                read-back check of ``CHECK_GDS`` against ``CHECK_GDS_DB``
``check-gds-selftest``       the same check on the real GDS and three spoiled copies
``handoff-figures``          figure tables of these notes, ``doc/handoff_figures.rst``
``handoff-figures-selftest`` the figure tables on good and spoiled folders
``TOP_VIEW_DIR``             top views (``top-handoff``)
``BANK_VIEW_DIR``            partition views (``bank-handoff``)
``TOP_VIEW_RESULTS``         folder of the routed top database, ``6_final.odb``
``TOP_VIEW_DB``              routed top database, default in ``TOP_VIEW_RESULTS``
``CHECK_GDS``                GDS for ``check-gds``, default ``TOP_VIEW_DIR/vlsu.gds``
``CHECK_GDS_DB``             database for ``check-gds``, default ``TOP_VIEW_DB``
``HANDOFF_DIR``              hand-off folder, default ``build/handoff``
``HANDOFF_WORK``             logs and placement files, default ``build/handoff_work``
``HANDOFF_RUN``              name of the top's run, for the figure tables
``HANDOFF_BANK_RUN``         name of the partition's run, default its ECO variant
``HANDOFF_COMMIT``           commit that built the run
``HANDOFF_FIGURES``          output, default ``doc/handoff_figures.rst``
============================ ========================================================

4. Liberty area
===============

OpenSTA's timing model gives a block the sum of its placed cells' areas,
partitions and macros included. Integration reads the area as the block's
footprint, so ``scripts/liberty_area.py`` sets it to the width times the
height of the ``SIZE`` statement of the block's LEF. The script fails
unless the LEF holds exactly one macro with one size and the Liberty file
holds exactly one cell of that name with exactly one ``area`` line.

``top-views`` and ``bank-views`` run the script on every Liberty view they
write, so the views normally arrive with the outline area already set.
``make handoff`` runs it again on its own copies, which then report the
area as unchanged. This keeps the folder right for views that were written
elsewhere. Both passes are kept in ``HANDOFF_WORK``
(``liberty_area_vlsu.log`` and ``liberty_area_vlsu_bank.log``).

.. include:: handoff_figures.rst
   :start-after: .. part: liberty
   :end-before: .. part: sdc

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
``vlsu_bank_ss.lib``, as the top's sign-off does. Inputs and outputs count
``set_input_delay`` and ``set_output_delay`` lines, one for each port and
each of ``-min`` and ``-max``. The figures are those that the SDC writer
logs in ``HANDOFF_WORK`` (``sdc_vlsu-func.log`` and so on).

.. include:: handoff_figures.rst
   :start-after: .. part: sdc
   :end-before: .. part: gds

The four files of run ``m6c`` were each read back in an OpenSTA session of
their own, with the SS libraries and the hand-off netlist but without the
helper or ``SIGNOFF_MODE``, and none gave an error or a warning.
``check_setup -verbose`` then listed nothing for the partition. For the
top it listed ``rst_n`` and ``presetn`` without an input delay, because
they carry a maximum delay instead, and the D pins of the first stage of
the two reset synchronizers (``u_reset/u_core_sync`` and
``u_reset/u_apb_sync``) as unconstrained endpoints.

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

``make handoff`` runs the check on its own copy of ``vlsu.gds`` and keeps
the output in ``HANDOFF_WORK/handoff_check_gds.log``.

.. include:: handoff_figures.rst
   :start-after: .. part: gds
   :end-before: .. part: gds-selftest

``make check-gds-selftest`` runs the check on the real GDS and on three
copies that ``scripts/spoil_gds.py`` spoils. Each copy must fail with its
own finding (``partition cell``, ``partition instances`` and the place of
``g_bank[4].u_bank``). The self-test is not part of ``make handoff`` and
must be run beside it with the same ``HANDOFF_WORK``, which keeps its
findings in ``gds_selftest.log``.

.. include:: handoff_figures.rst
   :start-after: .. part: gds-selftest
   :end-before: .. part: manifest

7. Manifest and figure tables
=============================

``scripts/manifest.py`` writes ``MANIFEST.txt`` last, with the size in
bytes and the SHA-256 of every other file of the folder. The folder
depends only on the views and the database, and two runs of ``make
handoff`` on the views of run ``m6c`` wrote identical manifests.

.. include:: handoff_figures.rst
   :start-after: .. part: manifest
   :end-before: .. part: end

The figure tables of these notes are written from a hand-off folder by the
following commands, with the top's run name and the commit that built it::

   make handoff check-gds-selftest
   make handoff-figures HANDOFF_RUN=NAME HANDOFF_COMMIT=HASH

``make handoff-figures`` reads the folder and the logs in ``HANDOFF_WORK``,
checks every size and SHA-256 of the manifest against the files, and
holds the LEF outlines and Liberty areas of the folder to the logs. It
fails, and leaves the file as it was, on a missing file, a missing figure
or a line that it cannot read. ``make handoff-figures-selftest`` runs it on
the folder, then on a copy without the partition's Liberty area log and on
a copy with a spoiled manifest line, and expects a pass and two failures.

The folder is not checked for the content of the netlists and parasitics
beyond reading them into the timer at SS, nor the LEF beyond its size. The
partitions' GDS and their macro layout are not separate files of the
folder, because the top GDS contains the first and the platform has no
second.
