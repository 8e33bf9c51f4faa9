.. ============================================================================
.. index.rst : table of flow runs
.. ============================================================================

==========
Flow runs
==========

Every flow run is listed below, in order. Timing is at the stage reached:
setup WNS and TNS at the slow corner and hold WNS at the fast one, in ps,
with ideal clocks before the tree. Overflow is the global router's total on
the placed database. Area is standard cell area (taps included, macros
excluded) and, after a slash, the core. A dash marks a figure that the
stage does not give.

=== ============== ========= ========== ===== ===== ===== ========= ===== ================ ====================
#   Level, run     Stage     Cells      WNS   TNS   Hold  Overflow  DRC   Area (um2)       Record
=== ============== ========= ========== ===== ===== ===== ========= ===== ================ ====================
1   bank, sq8      synthesis 9,311      --    --    --    --        --    1,281            bank_sq_depth
2   bank, sq16     synthesis 13,207     --    --    --    --        --    1,851            bank_sq_depth
3   bank, sq24     synthesis 15,968     --    --    --    --        --    2,319            bank_sq_depth
4   bank, sq16     placement 13,303     0     0     -0.1  not run   --    2,082 / 8,958    bank_sq_depth
5   bank, sq24     placement 15,890     0     0     -0.1  0         --    2,585 / 9,896    bank_place_sq24
6   bank, ci-flow  placement 15,890     0     0     -0.1  0         --    2,585 / 9,896    bank_checks
7   top, early     synthesis 30,980     --    --    --    --        --    4,609            bank_checks
8   bank, ci-flow  placement 15,883     0     0     -0.1  0         --    2,585 / 9,896    bank_place_sq24
9   bank, sq24     tree      19,652     -8.5  -9.5  0     not run   --    3,000 / 9,896    bank_cts_trial
=== ============== ========= ========== ===== ===== ===== ========= ===== ================ ====================

Run 6 placed as run 5 but failed in its last step, where the search for
unmatched constraint names also caught Liberty warnings. Run 8 is the
bank part of ``make test``, after the macro grid's straps were moved off
the macro sides, and passed every check. The top's synthesis (row 7) maps
with RVT only and keeps the banks as black boxes. Its 30,980 cells are well
above the 19,000 of the plan.
