# ============================================================================
# floorplan.tcl : bank partitions placed around the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vlsu_bank"} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> index
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  error "expected 8 vlsu_bank instances, found [dict size $banks]"
}

set master [[dict get $banks 0] getMaster]
set bank_w [expr {[$master getWidth] / double($dbu)}]
set bank_h [expr {[$master getHeight] / double($dbu)}]

# Rows of four above and below the spine, centred on the die
set spine        $::env(SPINE_HEIGHT)
set spine_bottom [expr {($die_h - $spine) / 2.0}]
set south_y      [expr {$spine_bottom - $bank_h}]
set north_y      [expr {$spine_bottom + $spine}]

# Columns counted back from the east channel, snapped west onto the M5
# track grid so that every partition pin lands on a top-level track
set channel   $::env(BANK_CHANNEL)
set east      $::env(EAST_CHANNEL)
set track     0.048
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$die_w - $east - (4 - $column) * $bank_w - (3 - $column) * $channel}]
  lappend columns [expr {floor($x / $track) * $track}]
}

# Banks 0 to 3 in the south row, 4 to 7 mirrored in the north row
dict for {index inst} $banks {
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y $south_y
    set orient R0
  } else {
    set y $north_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] \
    -orientation $orient
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Channel limits
# ----------------------------------------------------------------------------

set west_edge [expr {[lindex $columns 0] - $::env(MACRO_ROWS_HALO_X)}]
set east_gap  [expr {$die_w - [lindex $columns 3] - $bank_w}]
set inner_gap [expr {[lindex $columns 1] - [lindex $columns 0] - $bank_w}]
puts [format "Floorplan: die %.3f x %.3f um, partition %.3f x %.3f um" $die_w $die_h $bank_w $bank_h]
puts [format "Floorplan: spine %.3f um, edge channel %.3f um, inner channel %.3f um, east channel %.3f um" \
  $spine $south_y $inner_gap $east_gap]
puts [format "Floorplan: west block %.3f um wide up to the row halo" $west_edge]

foreach {name gap} [list edge $south_y inner $inner_gap east $east_gap] {
  if {$gap < 0.0 || $gap > 12.0} {
    error "floorplan: $name channel of $gap um is outside 0 to 12 um"
  }
}
