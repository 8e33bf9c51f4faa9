.. ============================================================================
.. bank_checks.rst : flow checks seen to fail, and the early sign-off
.. ============================================================================

=========================================
Flow checks and early sign-off
=========================================

1. Floorplan check
==================

``scripts/check_floorplan.py`` holds the placed bank and the flow's settings
to the floorplan and scan targets. It checks the settings of the flow
(utilization 54, aspect ratio 0.8333, routing layers M2 to M6, macro
keep-out 1.08 um), the core aspect (1.2 within 0.02), the utilization (54%
within 3 points, cells, taps and macros over the core), the four macros
(orientation, fixed, on the core's south edge, flush with its sides, back to
back, each pair facing its pins into a channel of at least 16 um, no cell
within the keep-out), the pins (every signal pin on the north edge on M5,
the clock within 1 um of the middle, supply pins on M6, no shape above M6),
and scan (every register a scan flip-flop, every SE driven from
``scan_en``, no open SI, and each chain from ``scan_in`` to ``scan_out``
with at most 1,000 flip-flops once chains are stitched).

On the placed database of ``bank_place_sq24`` it passes with the note that
the chains are not stitched yet. To see it fail, a copy of that database was
written by an odb script with ``g_macro[1]`` turned to MX and the
``rsp_valid`` pin moved to the west edge. The check then exits with status 1:

::

    MISS  g_macro[1] orientation MX, expected R0
    MISS  g_macro[1] stands on the core's south edge
    MISS  g_macro[0] and g_macro[1] face their pins into a 21.10 um channel (at least 16.0)
    MISS  every signal pin on the north (spine) edge, 1 elsewhere, first rsp_valid
    check_floorplan: 4 misses

2. CI checks
============

``make ci-checks`` reads the committed constraints afresh onto the placed
database and fails on ``check_setup`` (unconstrained endpoints, unclocked
registers, loops), ``check_placement``, a macro that is not fixed, leaves
the core or overlaps another, ``check_power_grid`` on VDD or VSS, and any
constraint that names an object the netlist lacks. A copy of the bank
constraints with ``rsp_data[*]`` misspelt as ``rsp_dat`` failed twice over:

::

    [WARNING STA-0366] port 'rsp_dat' not found.
    Warning: There are 64 unconstrained endpoints.
    ci_checks: check_setup found unconstrained endpoints, unclocked registers or loops

The same name written as ``rsp_dat[*]`` stops the read of the constraints
with an error, which fails the step as well.

The first ``make ci-flow`` failed after every check had passed, because the
search for unmatched names also caught the Liberty readers' STA-1111
warnings ("timing group ... not found in cell"). The search now matches
only a quoted object name that is not found, and passes on the clean
database.

3. Early sign-off
=================

``make early`` runs ``signoff run --early`` on the placed bank and on the
top's netlist, synthesized with the banks as black boxes. The table lists
the runs in order.

========== ======== =========================================================
Level      Verdict  Cause and fix
========== ======== =========================================================
vlsu_bank  PARTIAL  lock, placement (taps), exceptions, constrained and sdc
                    pass, 16,747 endpoints timed
vlsu       FAIL     the timer could not read the black box's parameters
                    kept by Yosys; they are now dropped from the netlist
vlsu       FAIL     no model for ``vlsu_bank``; it is now a macro of the top
                    with its RTL as model
vlsu       FAIL     scan ports and every port in shift mode had no budget in
                    the configuration; entries added, with the command
                    port's budgets for scan and the functional ones in shift
vlsu       PARTIAL  lock, exceptions, constrained and sdc pass
========== ======== =========================================================

The top's run notes that the bank has no Liberty yet, so paths into and
out of it and its unconstrained endpoints are not judged there, and that
the 32 bank scan outputs have no driver until the chains are stitched.

4. Quick sign-off in ``make test``
==================================

``make test`` also runs ``signoff run --only lock,design,bench`` on the
top and ``--only lock,design`` on the bank. On the top the bench passed
16 of 16 items (``unit_stride_per_kcycle`` 1000, ``load_latency_cycles``
7, ``gather_excess_cycles`` 0), and the design check failed one item,
because the top's design description does not list ``vlsu_bank`` among its
macros, which a hardened block must be. On the bank the design check fails
too, because the top instantiates ``vlsu_bank`` with a parameter override
(``rtl/vlsu.sv``, line 239), which the bench of a hardened block may not
have. ``make test`` therefore fails until both are amended. Every other
step of it passed, in 9 min 14 s.
