# ============================================================================
# floorplan.tcl : macro pairs of the bank along its south edge
# ============================================================================

# The four macros stand along the south edge, away from the spine, in two
# mirrored pairs. A fakeram_256x64 has all its pins on its west side, so the
# western macro of each pair is flipped (MY) to face its pins east, into a
# channel shared with the unflipped macro beside it. The channels hold the
# macro select logic and the hold buffers. The two pairs stand back to back
# in the middle, and the outer macros are flush with the core's sides, so no
# short rows are left beside a macro.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {g_macro\\?\[(\d)\\?\]} [$inst getName] -> index]} {
    error "floorplan: macro [$inst getName] is not one of g_macro\[0..3\]"
  }
  dict set macros $index $inst
}
if {[dict size $macros] != 4} {
  error "floorplan: expected 4 macros, found [dict size $macros]"
}

set master [[dict get $macros 0] getMaster]
set macro_w [expr {[$master getWidth] / double($dbu)}]
set macro_h [expr {[$master getHeight] / double($dbu)}]

set channel [expr {($core_right - $core_left - 4 * $macro_w) / 2.0}]
if {$channel < 16.0} {
  error [format "floorplan: pin channels of %.2f um are too narrow" $channel]
}

# West to east: macro 0 flipped, channel, macro 1, macro 2 flipped,
# channel, macro 3.
set columns [list \
  $core_left \
  [expr {$core_left + $macro_w + $channel}] \
  [expr {$core_left + 2 * $macro_w + $channel}] \
  [expr {$core_right - $macro_w}]]
set orients {MY R0 MY R0}

dict for {index inst} $macros {
  set x [expr {round([lindex $columns $index] * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] \
    -orientation [lindex $orients $index]
  $inst setPlacementStatus LOCKED
}

puts [format "floorplan: core %.3f x %.3f um, macros %.2f um high, pin channels %.2f um" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $macro_h $channel]
