.. ============================================================================
.. release_1_0.rst : release 1.0, make signoff from an empty build folder
.. ============================================================================

====================================================
Release 1.0: both levels from an empty build folder
====================================================

1. Build
========

Release 1.0 was built by ``make signoff`` at commit ``f8ebb7b``, in a clone
of the repository whose ``build/`` was linked to an empty folder, with the
installed tools and ``signoff`` 1.6d. The partition's stages had been made
in the same clone, one make target at a time (``synth-bank`` to
``eco-bank``, then ``make -j3 bank-handoff``), while the clone stood at
``363279d``, and the top's synthesis (``make synth-top``) beside them.
Their inputs are the same at ``f8ebb7b``: the one commit between changes
``flow/vlsu/cts.mk`` and ``flow/vlsu/repeaters.tcl``, which only the top's
tree step hashes, and ``make signoff`` found the partition's stages and the
top's synthesis up to date. Everything else, from the top's floorplan on,
both sign-off runs, the own checks and ``make handoff``, ran inside the one
``make signoff`` at ``f8ebb7b``.

The change from the first build of release 1.0 (at ``869c215``, section 8)
is in two stages: the partition's ECO round keeps a 10 ps setup margin in
its hold repair (``flow/lib/eco.tcl``), and the top's repeater step after
the tree takes every wire whose far end the placement estimate puts over
150 ps, where it took 250 ps (runs/top_repeaters.rst).

The top's sign-off inside ``make signoff`` failed one item only:
electrical, on the pending row ``vlsu:electrical`` of the first build,
under which nothing failed any more (the command fails a stale row). The
row was removed at ``3fd4b78``, a commit that changes no input of any
stage, and the top's sign-off was run again on the same databases at that
commit (section 3).

2. Stage times
==============

The stages of each level, with their time and peak memory, come from the
stage time files beside the stamps (``scripts/stage_times.py``). The
partition's stages ran on eight threads on eight cores, beside trials of
the top in another folder on the other seven; the top's flow ran on
twelve threads beside the partition's sign-off (three threads) and,
during its placement and route, the CI run of ``.ci/run`` in a third
folder.

============================= ========= ========= ======================================
Stage                         Time      Peak      Result
============================= ========= ========= ======================================
partition synthesis           0.8 min   0.7 GB    15,966 cells
partition floorplan           1.3 min   0.8 GB
partition placement           3.5 min   1.1 GB
partition tree                1.3 min   1.0 GB
partition route               52.1 min  11.2 GB   0 router violations
partition final               1.8 min   1.4 GB
partition ECO round           50.7 min  12.6 GB   flow report setup +3.7 ps, hold
                                                  +3.3 ps, 0 slew pins
top synthesis                 1.4 min   0.5 GB
top floorplan                 3.2 min   0.9 GB
top placement                 8.8 min   1.9 GB
top tree                      4.0 min   2.0 GB    1,602 repeaters on 1,584 nets
top route                     53.5 min  28.0 GB   0 router violations
top final                     6.2 min   3.8 GB    setup -2.6 ps, hold -6.0 ps, 0 slew
                                                  pins, worst 292.9 ps (flow report)
top ECO round                 7.4 min   3.9 GB    40 swaps: setup +6.0 ps, hold +2.1 ps,
                                                  0 slew pins (flow report)
============================= ========= ========= ======================================

The top's views (``make -j3 top-handoff``) and ``make handoff`` followed
the ECO round. The partition's stages took 114 min, from 15:34 to 17:28;
``make signoff`` at ``f8ebb7b`` ran from 17:29 to 20:11 (162 min, exit
status 2 for the top's electrical item), with the partition's sign-off
(about 25 min at ``-j 3``) beside the top's flow, and the top's sign-off
(42 min at ``-j 10``, the DRC deck the longest item) beside the own checks,
of which the two IR analyses took 75 min. The whole build took about 4 h
40 min. The peak memory of the whole run was that of the top's route,
28.0 GB (29.3 GB for the make process tree).

3. Sign-off
===========

Both levels were judged by ``signoff run`` with ``--record`` inside
``make signoff``, and with ``--release`` into folders of their own
(``build/signoff_release``). The top's runs were made again at
``3fd4b78`` on the same databases, without the stale pending row (section
1): ``--record`` at ``-j 8`` in 37 min beside the ``--release`` run at
``-j 4`` (75 min), the partition's ``--release`` at ``-j 3`` in 22 min.
The verdicts are given below.

================================ ================== ================================================
Run                              Verdict            Items that are not passed
================================ ================== ================================================
``vlsu_bank``, ``--record``,     SIGNOFF PASS       none
``make signoff`` at ``f8ebb7b``  (27 passed)
``vlsu_bank``, ``--release``,    SIGNOFF PASS       none
at ``f8ebb7b``                   (28 passed)
``vlsu``, ``--record``,          SIGNOFF FAIL       electrical: "nothing fails under the pending
``make signoff`` at ``f8ebb7b``  (27 passed)        row vlsu:electrical: remove the row"; every
                                                    slew, capacitance and port-buffer item passed
``vlsu``, ``--record``,          SIGNOFF PASS       none; every figure equals that of the run
at ``3fd4b78``                   (28 passed)        at ``f8ebb7b`` but the RTL simulation's time
``vlsu``, ``--release``,         SIGNOFF PASS       none
at ``3fd4b78``                   (29 passed)
================================ ================== ================================================

The items that the command marks not applicable are ``lock`` (the clone
has no copy of the locked limits beside it; the CI run compares them),
``frozen``, ``antenna``, ``rebuilt``, ``faults`` and, at the partition,
``levels``. The main figures of the ``--record`` runs are given below
(``runs/signoff.csv`` holds them all).

============================== ===================== =====================
Figure                         ``vlsu_bank``         ``vlsu``
============================== ===================== =====================
setup slack, SS                +3.7 ps               +6.0 ps
hold slack, FF                 +8.8 ps               +4.2 ps
worst slew, SS (limit 320 ps)  306.4 ps              292.9 ps
clock latency (mean, SS)       276.0 ps              496.2 ps
clock skew                     40.6 ps               58.7 ps
register clock-pin slew, TT    45.5 ps               50.5 ps
port skew                      22.6 ps               37.6 ps
die area                       11,358 um2            145,353 um2
utilization                    53.89%                (top core)
power, workload at TT          14.3 mW               135.6 mW
IR drop at peak                0.43% (2.98 mV)       1.32% (9.26 mV)
router violations              0                     0
DRC deck                       0 on 36 of 120        0 on 297 of 1,482
                               windows               windows
RTL line / branch coverage     100% / 100%           99.6% / 99.5%
mutants caught, all / control  96.7% / 95.0%         93.3% / 90.0%
============================== ===================== =====================

Against the first build, the top's worst slew went from 351.9 ps (25
pins over the limit) to 292.9 ps, setup from +9.4 to +6.0 ps and hold
from +4.3 to +4.2 ps; the register clock-pin slew rose from 32.8 to
50.5 ps (``u_broadcast/req_half[4]``, limit 60 ps). The partition's setup
went from -6.6 to +3.7 ps at the same hold (+8.8 ps), as in the trial of
its new ECO margin (section 8.5).

4. Own checks
=============

The own checks ran three at a time beside the top's sign-off. Their
results, times and peak memory are given below.

===================== ======== ======== =========================================================
Check                 Time     Peak     Result
===================== ======== ======== =========================================================
flat timing           6.5 min  3.5 GB   pass: setup +6.0 ps SS (func), +550.3 ps (shift); hold
                                        +4.2 ps FF, +22.3 ps SS, func and shift; insertion
                                        539.6 ps SS, 384.5 ps FF; skew 84.6 ps SS, 82.5 ps FF
area and channels     0.0 min  0.5 GB   pass: partition 53.89% (band 53 to 55%), outline
                                        2.2000:1, channels 2.70 to 6.48 um
SLVT share            0.0 min  0.4 GB   pass: 15.9% of 187,699 cells
hold buffers          0.1 min  0.4 GB   reported: 6,360 in the top (13.07% of 48,651 cells):
                                        3,149 port, 602 scan, 0 macro, 2,609 functional;
                                        partition 949 (5.46%)
IR checks             75.0 min 6.8 GB   pass, instance analysis: worst instance 4, 12.31 mV VDD
                                        (1.76%), 11.03 mV VSS, at 1.25 times peak; then the
                                        whole-die analysis: VDD 6.98 mV (1.00%), VSS 7.56 mV
                                        (1.08%) at 1.25 times peak, top cells 4.61 mV VDD,
                                        4.19 mV VSS; the netlist replay matches the RTL
own-check self-tests  0.2 min  0.6 GB   pass: every spoiled input refused
BIST netlist          11.4 min 2.4 GB   pass: 19,495 and 9,638 cycles; the self-test fails as
                                        it must
scan shift, routed    7.9 min  2.3 GB   pass: 48 of 48 chains
reset simulation      0.6 min  0.1 GB   pass: 123 of 123 at each depth, self-test caught
models' comparison    29.3 min 1.1 GB   pass at SS, TT and FF for both levels
===================== ======== ======== =========================================================

The two IR analyses ran one after the other (``ir-checks``), as the
check runner now orders them, in 75 min together. The whole-die figures
equal those of the first build to the hundredth of a millivolt at both
rails: the worst points lie in partitions 3 and 4, on the partition's
grid and activity, which the two builds share, while the top's cells
moved (4.61 mV, against 4.60 mV). The maps, with the bumps drawn, are
``runs/ir_die_release_vdd.png`` and ``runs/ir_die_release_vss.png``.

5. Views
========

``make handoff`` wrote the hand-off folder (``build/handoff``) inside
``make signoff``: 21 views and their manifest, 674,331,575 bytes in all.
The manifest lists each file with its size and SHA-256, as given below.

======================= =========== ================================================================
File                    Bytes       SHA-256
======================= =========== ================================================================
``vlsu.gds``            152,900,554 7186f62b8c027e4860376e06371e294667c7b156dec2813d4679a6514d03ae1d
``vlsu.lef``            240,073     ac08d02d1eca8809a51a57abbb1d3f54216bbcae452dd713c7ddab9668bc8218
``vlsu.v``              8,339,976   3776747a68e91e2f1a41e03b193005324d5c616ce817a20d497c0d13277d541e
``vlsu_bank.lef``       111,766     a04eafe99236bc0e573f17aa406015925de418509e6365a88893c70cb34af7f9
``vlsu_bank.v``         3,406,153   d76f875c0ca4988aecd84b0ac383535849ca97643df8f61dd602f6396176db6a
``vlsu_bank_ff.lib``    442,282     66429366314a52c0d985db9292067eb0dd8a8bf338cd8df812245a40aab478b6
``vlsu_bank_ff.spef``   44,862,149  7c5310966908d4e5d4e445f20f27f92365862dc5c9382e271cfc6f8017fd7699
``vlsu_bank_func.sdc``  335,306     837974b1dff1a9c47646266a2e7edd3acc695d63c7f1bd7218f22f1ad8521280
``vlsu_bank_shift.sdc`` 335,221     67f02eaf566b8f191be89db9da19b51cd778ca526a794339d3ee4800a642e2d6
``vlsu_bank_ss.lib``    442,564     8c39d7d3b7d7b3dfa45bb3d85c23e1a698b151383aa56106173499955bfe2723
``vlsu_bank_ss.spef``   44,862,149  33297d659e2104d3851cdc12a34afa2d60d562394852e6a7ec0d49d0860246e4
``vlsu_bank_tt.lib``    442,428     271315e63125e49fbc42794948d180f11916b13c97c9e5ecda69b759f50d89aa
``vlsu_bank_tt.spef``   44,862,149  4d690ed6ee6a97e50b1ed5211088440b2a0acedc701bb1fc44adc31d06c13aba
``vlsu_ff.lib``         1,062,851   1178dc2ebfe8307d8e084bc517b95c3f0266abecec10c3c5ebcb33200fb524df
``vlsu_ff.spef``        122,784,215 5156698c0dd3ecf6336b0dcb85bd3ea66d2392decbd6f0489f1c26d7b92e18e0
``vlsu_func.sdc``       599,525     590480a2a169cc03ce1d7621963d4c62d07e8997061cbced155243178535038e
``vlsu_shift.sdc``      604,249     624031493715a96c5650653cea39000f5319ad408181d32f70d58cba7973d629
``vlsu_ss.lib``         1,065,638   fce54bdf149419ccaab015a5330f0d1b02dcd5c61e0ab3da763140973fee6a2a
``vlsu_ss.spef``        122,784,215 5156698c0dd3ecf6336b0dcb85bd3ea66d2392decbd6f0489f1c26d7b92e18e0
``vlsu_tt.lib``         1,063,897   ac0eaee97890a6f69e6513f60d08c72d3168e3e50aa68a18353a04644b82a52e
``vlsu_tt.spef``        122,784,215 fb6bf6d2f04fffbd6eb45ca1af2da3ad64dcc7a8058114028b3ff1092c6f5bb6
======================= =========== ================================================================

The three SPEF files of each level differ only in the date of their
header, since the kit's extraction rules hold a single RC model. The GDS
read-back (``make handoff``) and its self-test (``make
check-gds-selftest``, run after ``make signoff`` in the same folder, 4
passed: each spoiled copy refused) pass. The generated tables of the
hand-off notes come from this folder (``make handoff-figures
HANDOFF_RUN=release HANDOFF_COMMIT=f8ebb7b``), and those of the
integration notes from this build (``make integration-figures
INTEGRATION_RUN=release INTEGRATION_COMMIT=3fd4b78``, with the top's
sign-off report of section 3), with the figure script of the landing
commit: the script still read the two IR analyses' logs of the first
build's check runner, refused this build's single ``ir-checks`` log, and
now splits that log at its two make calls (its self-test, 7 passed,
refuses a log without the second call).

6. Not run, and open
====================

What stands open or was not run, with its figure:

* The top's hold buffers, 6,360 or 13.07% of its cells (3,149 port, 602
  scan, 2,609 functional), against an aim of a few percent. The port
  class follows from the command-input beat registers, which the tree
  clocks later than the whole design's mean (runs/top_m6.rst). Not
  reworked in this build.
* The top's register clock-pin slew is 50.5 ps at TT against 60 ps (32.8
  ps in the first build). The clock pins of the clock gates in
  ``u_return``, which sign-off's clock-slew item does not count, read up
  to 65.4 ps at TT on this build's routed top (an OpenSTA session with
  the flow's SPEF, not a project check; 73.6 ps on the first build).
* The worst data slews are within 10% of the 320 ps limit: 306.4 ps at
  the partition (``scan_out_buffer_1/A``) and 292.9 ps at the top.
* The store-rate misses of ``signoff/pending`` (``sq_one_macro``,
  ``sq8_stores``, ``sq8_sq_full``) are unchanged.
* The ``lock`` item of sign-off is not applicable in the clone, which has
  no copy of the locked limits beside it; CI compares them.

What was not run: the DRC deck of sign-off judged 297 of the top's 1,482
windows and 36 of the partition's 120, as the command draws them, and no
other draw was made.

7. Closure against the first build
==================================

The figures of the two builds of release 1.0 are given below (sign-off
and the own checks; the first build's are in section 8).

=================================== ============== ==============
Figure                              ``869c215``    ``f8ebb7b``
=================================== ============== ==============
partition setup / hold              -6.6 / +8.8 ps +3.7 / +8.8 ps
top setup / hold                    +9.4 / +4.3 ps +6.0 / +4.2 ps
top slew pins over 320 ps, SS       25             0
top worst slew, SS                  351.9 ps       292.9 ps
top repeaters of the tree step      16             1,602
top cells (own, routed)             47,867         48,651
top hold buffers                    6,121 (12.8%)  6,360 (13.07%)
register clock-pin slew, top, TT    32.8 ps        50.5 ps
flat setup / hold                   +5.8 / +4.3 ps +6.0 / +4.2 ps
flat insertion / skew, SS           559.2 / 86.4   539.6 / 84.6
instance IR, worst, VDD              11.29 mV       12.31 mV
whole-die IR, VDD / VSS             6.98 / 7.56 mV 6.98 / 7.56 mV
top route                           73.4 min       53.5 min
=================================== ============== ==============

8. First build at 869c215
=========================

The first build of release 1.0 is recorded below as it was written after
its run. Neither level was signed off; the build of sections 1 to 7
replaces it. Its figures, pictures and views are no longer those of the
repository, which now hold the second build's.

8.1 Build
---------

The release was built by ``make signoff`` at commit ``869c215``, in a clone
of the repository whose ``build/`` was linked to an empty folder, with the
installed tools and ``signoff`` 1.6d. The partition's stages had been made
in the same clone, one make target at a time (``synth-bank`` to
``eco-bank``, then ``make -j3 bank-handoff``), while the clone stood at
``77b57d7``. Their inputs are the same at ``869c215``: the commits between
change no file that a partition stamp hashes, and ``make signoff`` found
every partition stage up to date. The top's synthesis was made at
``898982b`` with the same inputs. Everything else, from the top's floorplan
on, and both sign-off runs, ran inside the one ``make signoff`` at
``869c215``.

Two earlier calls of ``make signoff`` in the same folder stopped on faults
of the Makefile under its ``-j4``, which a run of the top alone had not
shown, and the commit was moved after each fix:

* At ``898982b`` the top's floorplan step read ``1_synth.odb`` before the
  synthesis step of the same flow call had written it, because the flow's
  make took the parent's job slots. Every flow call now runs its steps in
  order (``-j1``).
* At ``acda872`` the top's placement picture read the DEF that the
  placement report was still writing. ``picture-top`` now waits for
  ``report-top``.

The partition's sign-off ran in each of the three calls with the same
databases and gave the same figures.

8.2 Stage times
---------------

The stages of each level, with their time and peak memory, are given
below. The partition's come from the log of the one-target-at-a-time run
(``/usr/bin/time`` around each make call), the top's from the stage time
files beside the stamps (``scripts/stage_times.py``). The partition's
route ran on eight threads on seven cores, beside a run of the top in
another folder; the top's flow ran on twelve threads beside the
partition's sign-off (three).

============================= ========= ========= ======================================
Stage                         Time      Peak      Result
============================= ========= ========= ======================================
partition synthesis           0.7 min   0.7 GB    15,966 cells
partition floorplan and place 5.2 min   1.1 GB
partition tree                1.5 min   1.0 GB
partition route               63.2 min  12.0 GB   0 router violations
partition final               1.9 min   1.5 GB
partition ECO round           56 min    13.1 GB   two route attempts; flow report setup
                                                  +3.2 ps, hold +3.3 ps, 0 slew pins
partition views               under 1   0.8 GB    three corners at a time
                              min
top synthesis                 1.4 min   0.5 GB
top floorplan                 3.4 min   0.9 GB
top placement                 10.4 min  2.0 GB
top tree                      5.3 min   2.1 GB    3 leaf buffers
top route                     73.4 min  29.5 GB   0 router violations
top final                     6.8 min   4.0 GB    setup -18.4 ps, hold -10.5 ps, 26 slew
                                                  pins (flow report)
top ECO round                 8.0 min   4.1 GB    25 swaps: setup +9.4 ps, hold +4.3 ps,
                                                  25 slew pins (flow report)
============================= ========= ========= ======================================

The top's views (``make -j3 top-handoff``), ``make handoff`` and its GDS
read-back followed in about 6 min. The partition's stages took 130 min from
08:13 to 10:23; ``make signoff`` at ``869c215`` ran from 11:14 to 13:34
(139 min), its top flow beside the partition's sign-off (25 min at
``-j 3``) and the top's sign-off (38 min at ``-j 10``) beside the own
checks below. Run in one go, the whole build would take about four and a
half hours. The peak memory of the whole run was that of the top's route,
29.5 GB.

8.3 Sign-off
------------

Both levels were judged by ``signoff run`` with ``--record`` inside
``make signoff``, and again with ``--release`` into folders of their own
(``build/signoff_release``). The verdicts are given below.

================================ ================== ================================================
Run                              Verdict            Items that are not passed
================================ ================== ================================================
``vlsu_bank``, ``--record``      SIGNOFF OPEN       slack (pending): setup -6.6 ps at SS, 1 of 6,696
                                 (26 passed)        endpoints
``vlsu_bank``, ``--release``     SIGNOFF FAIL       slack, as above; an open item fails under
                                 (27 passed)        ``--release``
``vlsu``, ``--record``           SIGNOFF FAIL       electrical: slew over 320 ps on 25 pins at SS,
                                 (26 passed)        20 at TT, 13 at FF (worst 351.9 ps); levels
                                                    (open): the partition's report says OPEN
``vlsu``, ``--release``          SIGNOFF FAIL       electrical, as above; levels
                                 (27 passed)
================================ ================== ================================================

The electrical miss was not on the pending list at ``869c215``, so the
top's verdict is FAIL; the row ``vlsu:electrical`` was added after the
run. The main figures of the two ``--record`` runs are given below
(``runs/signoff.csv`` holds them all).

============================== ===================== =====================
Figure                         ``vlsu_bank``         ``vlsu``
============================== ===================== =====================
setup slack, SS                -6.6 ps               +9.4 ps
hold slack, FF                 +8.8 ps               +4.3 ps
clock latency (mean, SS)       276.0 ps              515.1 ps
clock skew                     40.5 ps               55.3 ps
register clock-pin slew, TT    45.5 ps               32.8 ps
port skew                      22.6 ps               37.5 ps
die area                       11,358 um2            145,353 um2
utilization                    53.89%                (top core)
power, workload at TT          14.3 mW               135.6 mW
IR drop at peak                0.43% (2.98 mV)       1.32% (9.26 mV)
router violations              0                     0
DRC deck                       0 on 36 of 120        0 on 297 of 1,482
                               windows               windows
RTL line / branch coverage     100% / 100%           99.6% / 99.5%
mutants caught, all / control  96.7% / 95.0%         93.3% / 90.0%
============================== ===================== =====================

The top's clock-slew item, open on run ``m6c`` at 93.3 ps, passes: the
tree step gave three registers that the tree builder had left on upper
levels a leaf buffer each (``flow/vlsu/clock_leaves.tcl``). The surviving
mutants of the top are those listed in the README.

The 25 slew pins are the loads of three nets in ``u_return``::

    u_return/net25832  BUFx3  (place25833)  10 loads, 83.5 by 46.4 um
    u_return/net26390  BUFx6f (place26391)   7 loads, 119.2 by 9.4 um
    u_return/net26812  BUFx5  (place26813)  16 loads, 66.5 by 40.2 um

Each driver is a buffer that the placement's repair inserted near the
original driver, at one end of its loads, and no later step moved it. The
route step's repair, now with a 40% margin on the global route's
estimate, judged the nets within the limit; the extraction reads up to
1.7 times the estimate on such nets (runs/top_m6.rst, section 8). The ECO
round changes no wire, so it could only make the drivers faster. A fix
belongs in the placement or route step: repeaters by wire length, or
buffers moved toward the centre of their loads.

8.4 Own checks
--------------

The own checks ran three at a time beside the top's sign-off. Their
results, times and peak memory are given below.

===================== ======== ======== =========================================================
Check                 Time     Peak     Result
===================== ======== ======== =========================================================
flat timing           7.1 min  3.5 GB   pass: setup +5.8 ps SS (func), +554.2 ps (shift); hold
                                        +4.3 ps FF, +30.2 ps SS, func and shift; insertion
                                        559.2 ps SS, 395.8 ps FF; skew 86.4 ps SS, 78.5 ps FF
area and channels     0.1 min  0.5 GB   pass: partition 53.89% (band 53 to 55%), outline
                                        2.2000:1, channels 2.70 to 6.48 um
SLVT share            0.0 min  0.4 GB   pass: 16.0% of 186,915 cells
hold buffers          0.1 min  0.4 GB   reported: 6,121 in the top (12.8% of 47,867 cells):
                                        3,036 port, 563 scan, 0 macro, 2,522 functional
instance IR           32.0 min 4.2 GB   pass: worst instance 4, 11.29 mV VDD (1.61%), 10.18 mV
                                        VSS, at 1.25 times peak
whole-die IR          41.1 min 6.8 GB   pass (run again, below): VDD 6.98 mV (1.00%), VSS
                                        7.56 mV (1.08%) at 1.25 times peak; top cells 4.60 mV;
                                        the netlist replay of 2,000 cycles matches the RTL
own-check self-tests  0.3 min  0.6 GB   pass: every spoiled input refused
BIST netlist          11.2 min 2.4 GB   pass: 19,495 and 9,638 cycles; the self-test fails as
                                        it must
scan shift, routed    7.4 min  2.3 GB   pass: 48 of 48 chains
reset simulation      0.5 min  0.1 GB   pass: 123 of 123 at each depth, self-test caught
models' comparison    27.7 min 1.1 GB   pass at SS, TT and FF for both levels
===================== ======== ======== =========================================================

The whole-die IR analysis failed in the run: it and the instance analysis
compiled the bench that traces bank 0's workload into the same folder at
the same time, and its compiler found the other's files. It was run again
alone in the same build, at the same commit, once the instance analysis
had finished (41 min, since it traced the workload of banks 1 to 7 and of
the top afresh), and took the figures above. Its maps, with the bumps
drawn, are ``runs/ir_die_release_vdd.png`` and ``runs/ir_die_release_vss.png``. The check runner now runs the
two one after the other (``ir-checks``).

8.5 The partition
-----------------

The partition of this run is identical, byte for byte in its ECO round's
database, to the one that was rebuilt from an empty work folder in
runs/top_m6.rst (section 4). Its global route step's database also matches
the main build's ``sq24`` (the same SHA-1 prefix in the step's log). The
difference that that record put in the global route step's repair lies
elsewhere: the main build's ``sq24`` route log ends in a stopped run, so
its routed database, and the ``sq24_eco`` signed off before, came from an
older route of that folder. The flow itself repeats.

The partition misses setup by 6.6 ps at SS on one endpoint::

    FAIL  slack   setup/func/SS: -0.006649 ns (at least 0), req_valid to
                  u_request/u_lane_gate/u_icg/ENA; 1 of 6696 endpoints miss

The path runs from the ``req_valid`` input through ``hold4368``, a BUFx2
that the ECO round's hold repair added after its setup repair, into the
enable of a clock gate. The hold repair ran with no setup margin of its
own and timed the new buffer's nets without their wire, so the routed
path came out 6.6 ps short. The row ``vlsu_bank:slack`` of
``signoff/pending`` held it for this run.

The ECO round's hold repair now keeps a setup margin of its own, 10 ps by
default (``ECO_HOLD_SETUP_MARGIN`` in ``flow/lib/eco.tcl``). The round was
run again with it on this run's routed partition, in a folder of its own
(``make eco-bank``, 124 min on eight threads over three to eight cores,
13.3 GB, one OOM stop of a first attempt beside the top's route). Its hold
repair again inserted 21 buffers, none on ``req_valid``, and the flow
report reads setup +3.7 ps and hold +3.3 ps. ``signoff run
signoff/vlsu_bank.toml --only slack,electrical,clocks`` on that database
passes all three: setup +3.7 ps at SS, hold +8.8 ps, and the pending row
of the miss was then reported as stale, so it was removed after this run.
A full ``signoff run signoff/vlsu_bank.toml -j 12`` of that database, in
its own output folder with the pending rows of this commit, gave SIGNOFF
PASS, 28 checks passed, in 8 min (setup +3.7 ps, hold +8.8 ps, 14.3 mW).

8.6 Views
---------

``make handoff`` wrote the hand-off folder (``build/handoff``) inside
``make signoff``: 21 views and their manifest, 661,481,842 bytes in all. The
manifest lists each file with its size and SHA-256, as given below.

======================= ============ ================================================================
File                    Bytes        SHA-256
======================= ============ ================================================================
``vlsu.gds``            149,666,252  9c0dabdfd66dda70fa2d0a44c09c454ff04f6a3574b01cd925662c191a790b9b
``vlsu.lef``            240,073      ac08d02d1eca8809a51a57abbb1d3f54216bbcae452dd713c7ddab9668bc8218
``vlsu.v``              7,925,418    0cb86c252f99482a36ad4992a37fbb3e54c42ce1dc0543bce286b7d97f2929d1
``vlsu_bank.lef``       111,766      a04eafe99236bc0e573f17aa406015925de418509e6365a88893c70cb34af7f9
``vlsu_bank.v``         3,406,105    3238667405c51d95768e9ab8b713b89f4e2f352b66c969390229e31beaf06e50
``vlsu_bank_ff.lib``    442,282      b5dd767f521240ee8104cdb0d66d0f4ab2948a647d1b4ec2625589433c12d1e3
``vlsu_bank_ff.spef``   44,868,119   1004f816638203dd2d97e4bfeb2a6f8e6ab94b19475c12eb8a99ae477d2a2f61
``vlsu_bank_func.sdc``  333,898      db18b2370caecb9327e6020d6083ad7481c43e00c588a2f765f8e30701129b90
``vlsu_bank_shift.sdc`` 333,813      cf27e884ca0abc6dcb3645645fba41da4ea8b6670d22657af62c958ce98d5b33
``vlsu_bank_ss.lib``    442,566      38ee404db91c0098b740e3714000fdf7f93287bb466f26736c5fa26e6e866f07
``vlsu_bank_ss.spef``   44,868,119   1004f816638203dd2d97e4bfeb2a6f8e6ab94b19475c12eb8a99ae477d2a2f61
``vlsu_bank_tt.lib``    442,428      007141a9a17e48652fd1ee8c430ccc357afd917f90dcd39dbfd769b62383c617
``vlsu_bank_tt.spef``   44,868,119   1004f816638203dd2d97e4bfeb2a6f8e6ab94b19475c12eb8a99ae477d2a2f61
``vlsu_ff.lib``         1,062,934    13d489b453e3ea0ba1f8061313486c9e9213a01909bf53aa0566c8742d1194c9
``vlsu_ff.spef``        119,727,854  b3adf7e942aa872200a40db7049cd3e0d13e730c702295cad98ce61f21148e66
``vlsu_func.sdc``       575,979      31f263895b5999134e6122c456f104d52e80415bd47e33d1b53ad8e2abc4622e
``vlsu_shift.sdc``      580,703      279ee7dbe0f16372beed2f1ae100451515f7ebefef99b8d2fee311d24d20cbbb
``vlsu_ss.lib``         1,065,695    42241d1e12f77f174137a6cc12e87f83e69cf99187c4f1ec3739b7ffd6da46ed
``vlsu_ss.spef``        119,727,854  0f99e62bf0fd283279f7c4420d7c5c97d8ac34769dd1dfcd0c2f91505df5c95f
``vlsu_tt.lib``         1,064,011    67b8a55ce8aa3e49596165a694ce96b57d10064f1283d85930e80d94faf0b237
``vlsu_tt.spef``        119,727,854  c56bcfcd00defa469045bd7d81582ddeeb748857d260fd035ef2190852b33cbf
======================= ============ ================================================================

The three SPEF files of the partition are one file, since the kit's
extraction rules hold a single RC model; those of the top differ only in
their header. The generated tables of the hand-off notes
were generated from these views after the run, with ``make handoff
check-gds-selftest handoff-figures`` at a later commit into a folder of
their own, since the GDS self-test and the logs that those tables read
were added to ``flow/handoff.mk`` after ``869c215``. That folder's
manifest is identical to the one above, and the GDS check and its
self-test pass (15 checks; each of the three spoiled copies refused). The
generated tables of the integration notes come from this build too
(``make integration-figures INTEGRATION_RUN=release
INTEGRATION_COMMIT=869c215`` in the release folder, 5 min), with the
figure script of the landing commit, whose parser was widened to read a
failing slew item that names more than one pin.

8.7 Not run, and open
---------------------

Neither level is signed off. What stands open, with its figure:

* ``vlsu_bank:slack``: setup -6.6 ps at SS on ``req_valid`` into a clock
  gate's enable in this run (section 8.5); the fix is in ``flow/lib/eco.tcl``
  and its row was removed after the run.
* ``vlsu:electrical``: slew up to 351.9 ps on 25 pins of three ``u_return``
  nets (section 8.3).
* ``vlsu`` levels: open while the partition is.
* The top's hold buffers, 12.8% of its cells against an aim of a few
  percent. The port class (3,036) follows from the command-input beat
  registers, which the tree clocks later than the whole design's mean
  (runs/top_m6.rst).
* The clock pins of the clock gates in ``u_return``, which sign-off's
  clock-slew item does not count, reached 73.4 ps at TT on run ``m6d``;
  they were not read on this run.
* The store-rate misses of ``signoff/pending`` (``sq_one_macro``,
  ``sq8_stores``, ``sq8_sq_full``) are unchanged.

What was not run: the DRC deck of sign-off judged 297 of the top's 1,482
windows and 36 of the partition's 120, as the command draws them, and no
other draw was made. The partition with the ECO round's new hold margin has
not been through ``make signoff``; the top was not built on it.
