.. ============================================================================
.. top_eco.rst : timing ECO and supply grid of the routed top
.. ============================================================================

===========================================
Top timing ECO and supply grid at the bumps
===========================================

1. Starting point
=================

The routed top (``base_eco``, runs/top_route.rst) failed sign-off on
setup (-51.8 ps at SS, ``u_addr_gen`` to ``u_broadcast/req_lanes[37]``),
hold (-14.0 ps at FF, ``lane_data`` into ``u_cmd_input``), slew (252 pins
up to 399 ps in the return crossbar), 11 ``scan_out`` ports without a
buffer, the skew of one port register (``u_broadcast/req_lanes[37]``, 65
to 74 ps ahead of the mean against 62.5 ps), IR drop (2.13% and 2.08%
against the top's 1.8%) and DRC (22 markers of M9.W.5 on the 6 um M9
straps, against 2 um).

2. Timing ECO
=============

``make eco-top`` runs ``flow/lib/eco.tcl`` on ``base_eco`` in the variant
``timing_eco``, with the final report's SPEF for both corners. The edit
hook ``flow/vlsu/eco_edits.tcl`` puts a BUFx2 on the clock pin of the early
port register. The script then buffers the ``scan_out`` ports and runs
``repair_design`` (80 slew misses, 61 buffers in 77 nets), setup repair
(11 endpoints, 10 cells resized) and hold repair (177 buffers). Wires of
662 nets were removed, and the detailed router went from 6,610 violations
to 0 in eight passes, 50.5 minutes on 8 threads at a peak of 29.5 GB.

Three earlier attempts failed and were not kept:

- Reading the flow SDC over the saved one stopped the timer with
  ``ORD-2018 Pin is not ITerm or BTerm or modITerm``. The script now loads
  the flow SDC in its place.
- One attempt was stopped by the kernel's out-of-memory killer at 27 GB in
  detailed routing, while other jobs ran beside it.
- One completed, but the resizer had no dont-use list in the ECO session and
  used the HB1xp67 delay cell as a repeater on the broadcast wires. Sign-off
  found slew up to 728 ps and setup at -72 ps. The script now applies
  ``DONT_USE_CELLS``.

3. Supply grid
==============

The grid stage (``flow/vlsu/eco_grid.tcl``, variant ``grid_eco``) rips up
the supply nets and draws them again from ``flow/vlsu/pdn.tcl``. No signal
uses M8 or M9, so no wire changes. On M1 to M7 the new grid has the same
number of shapes as before. The bump straps are now two 2 um VDD/VSS pairs
under every bump row (M8) and column (M9), within the 16 um pad, and one
pair midway between rows and between columns. Each bump is a pin on both
straps of its net under the pad, and the sign-off sources are three points
on each, 168 for VDD and 162 for VSS (``scripts/bump_sources.py``).

pdngen drops a strap that comes within about 2 um of a strap from another
``add_pdn_stripe`` call, without a warning, so the pairs stand 2.5 um apart.
It also trimmed the M9 straps under the old bump pins until those were
removed first.

4. Results
==========

The figures below are sign-off's (``signoff run signoff/vlsu.toml
--record`` on ``grid_eco``) against the run of runs/top_route.rst.

===================== ======================= ==============================
Figure                Before (``base_eco``)   After (``grid_eco``)
===================== ======================= ==============================
setup, SS             -51.8 ps, 7 endpoints   -2.2 ps, 1 endpoint
hold, FF              -14.0 ps, 21 endpoints  passes at every corner
slew over 320 ps, SS  252 pins, worst 399 ps  36 pins, worst 401 ps
scan_out port buffers 11 missing              pass
port skew             65 to 74 ps             pass
IR drop VDD, VSS      2.13%, 2.08%            1.45%, 1.33% (limit 1.8%)
DRC                   22 markers, M9.W.5      pass
power, workload TT    137.5 mW                137.5 mW
===================== ======================= ==============================

The full run's verdict was SIGNOFF FAIL with 25 checks passed. ``clocks``
and ``record`` failed only on pending rows that no longer matched a miss
(port skew, and the missing top row of ``runs/signoff.csv``), and these
rows were removed. ``levels`` stayed open because the bank's own run was
still in progress when the top's run started; a run of ``levels`` alone
afterwards passed on the bank's SIGNOFF PASS, and that row was removed too.
For the same reason the full run counted no power for the eight banks
(20.7 mW in all, IR drop 0.61%), so its power and IR figures in
``runs/signoff.csv`` leave the banks out. The IR figures in the table come
from a run of ``power`` and ``ir`` alone on ``grid_eco`` afterwards, with
the banks' own power (14.61 mW each) counted: 137.5 mW, 10.1 mV on VDD and
9.3 mV on VSS.

The remaining setup miss is ``u_cmd_input/command_read`` to
``u_addr_gen/same_word[78]``. The slew misses are placement buffers in the
return crossbar: ``repair_design`` worked to 320 ps with no margin, and
sign-off reads slightly more.

Flat timing of both levels (``make flat-timing``, grid_eco with sq24_eco2
and each copy's SPEF) is listed below.

=============== ========= ========= ==========================================
Mode, corner    Setup     Hold      Worst
=============== ========= ========= ==========================================
func, SS        -245.5 ps +21.2 ps  setup: ``scan_in`` into bank 3's chain
func, FF        -42.3 ps  -32.5 ps  hold: ``lane_data`` into ``u_cmd_input``
shift, SS       +447.4 ps +21.2 ps
shift, FF       +706.8 ps -32.5 ps  hold: as in func
=============== ========= ========= ==========================================

Clock insertion is 619.2 ps at SS (limit 595) and 455.6 ps at FF, and skew
162.1 and 144.0 ps (limit 100). Before the ECO they were 618.1 and 162.5 ps
at SS.

5. Not checked
==============

The DRC deck ran on a sample of the die's windows, as sign-off draws them.
The three misses above stay listed in ``signoff/pending``. A second ECO
round with a slew margin and setup repair of the last endpoint was not run.
