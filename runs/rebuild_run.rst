.. ============================================================================
.. rebuild_run.rst : make signoff from an empty build folder at 858113e
.. ============================================================================

==================================================
Release 1.1 rebuilt from an empty build folder
==================================================

1. Run
======

Release 1.1 (runs/skew_eco_run.rst) was built in one folder by three
calls of ``make signoff``, at ``bb9007d``, ``002abc0`` and ``5ba1031``,
and its top was judged by a fourth, separate call of the sign-off
command. To show that the committed files alone give it, one
``make signoff`` was made at ``858113e``, the release's commit with its
records, in a fresh clone whose ``build/`` was linked to an empty folder,
with ``signoff`` 1.6d. Nothing was made beforehand, and the call was not
interrupted. Every commit after ``858113e`` changes documents, records,
comments and ``signoff/pending`` only.

The call ran from 17:51 to 22:30 (4 h 39 min, exit 0, peak 28.5 GB in
the top's route). The stage times and peak memory come from the stage
time files beside the stamps (``scripts/stage_times.py``).

============================= ========= ========= ======================================
Stage                         Time      Peak      Result
============================= ========= ========= ======================================
partition synthesis           0.7 min   0.7 GB    15,966 cells
partition floorplan           1.1 min   0.8 GB
partition placement           3.1 min   1.1 GB
partition tree                1.2 min   1.0 GB
partition route               50.0 min  11.2 GB   0 router violations
partition final               1.7 min   1.4 GB
partition ECO round           44.4 min  12.5 GB   setup +3.7 ps, hold +3.3 ps (flow
                                                  report)
top synthesis                 1.4 min   0.5 GB    32,771 cells
top floorplan                 2.6 min   0.9 GB
top placement                 7.8 min   1.9 GB
top tree                      3.7 min   2.0 GB    feed balance lines as in release 1.1
top route                     63.7 min  28.5 GB   0 router violations
top final                     6.2 min   4.0 GB
top ECO round                 7.2 min   4.0 GB    36 swaps: setup +20.4 ps, TNS 0, hold
                                                  +4.6 ps, 0 slew pins (flow log)
============================= ========= ========= ======================================

The own checks took, from their time files: flat timing 7.0 min,
scan shift on the routed netlists 8.3 min, BIST on the routed netlists
16.9 min, the models' comparison 31.0 min and the two IR analyses
80.7 min, one after the other.

2. Comparison with release 1.1
==============================

The databases, netlists and views of this run were compared with those
of release 1.1 in its own build folder, by MD5 and, for GDS, by KLayout's
``LayoutDiff`` on the geometry and cells.

=================================== ==========================================
Files                               Against release 1.1
=================================== ==========================================
partition routed database           same bytes
partition ECO database and netlist  same bytes
partition views (netlist, LEF,      same bytes
SS Liberty)
top synthesis netlist               same bytes
top routed database                 same bytes
top ECO database, netlist and DEF   same bytes
partition, top and hand-off GDS     same geometry and cells, and the bytes
                                    differ in the library's time stamps
hand-off SPEF (six files)           differ only in the ``*DATE`` line
other hand-off files                same bytes (``MANIFEST.txt``)
=================================== ==========================================

3. Sign-off
===========

Both levels were judged by ``signoff run`` with ``--record`` inside this
one call, the top's run after the partition's had ended. Both give
SIGNOFF PASS: the partition with 27 items passed, the top with 28. Every
figure of both reports equals that of release 1.1 (88 at the partition,
96 at the top) except the RTL simulation's run time.

4. Own checks
=============

Every own check of ``make signoff`` passes, with the figures of release
1.1:

================================ ==================================================
Check                            Result
================================ ==================================================
flat timing, func                setup +6.0 ps SS, hold +4.6 ps FF; insertion
                                 572.0 ps SS, 408.1 ps FF; skew 90.1 ps SS (earliest
                                 macro 2 of bank 6, 482.0 ps), 86.7 ps FF
flat timing, shift               setup +503.1 ps SS, hold +4.6 ps FF
SLVT share                       15.8% of 188,656 cells
hold buffers (reported)          7,434, 14.99% of the top's cells
IR drop, eight instances         worst 10.96 mV VDD (1.57%), 9.78 mV VSS, instance 4
IR drop, whole die               6.98 mV VDD (1.00%), 7.56 mV VSS (1.08%)
scan shift, routed netlists      48 of 48 chains
BIST, routed netlists            PASS, self-test fails as it must
four-state reset                 139 passed, 0 failed at ``SQ_DEPTH`` 8, 16 and 24;
                                 self-test PASS
models against flat timing       PASS
own-check self-tests             0 wrong
================================ ==================================================

5. Top synthesis with the partition up to date
==============================================

At ``002abc0`` a ``make signoff`` whose partition was up to date ran the
top's synthesis twice at once (runs/bist_reset_run.rst), and at
``5ba1031`` the top's layout target was given the synthesis as a
prerequisite. That case was made here once the run had ended: in the
same clone and folder the top's synthesis stamp (``synth.done``) was
removed and ``make signoff`` started again, with every other stage up to
date. The log holds one synthesis call (one ``synth.time`` line), the
synthesized netlist has the same MD5 as before, and the top's floorplan
followed it, when the call was stopped (after 1 min 40 s). The floorplan
runs again because its stamp takes the synthesis stamp's date, so a
synthesis that gives the same netlist still costs the top's layout.

6. Not run
==========

``signoff run --release``, the GDS read-back's self-test and the
hand-off and integration tables were not made again on this build,
because its views equal those of release 1.1, which has them. The
``lock`` item is not applicable in the clone, and the CI run compares the
limits.
