# ============================================================================
# pins.tcl : top-level pins by interface and edge
# ============================================================================

# ORFS sources this file inside a procedure, so what the procedures below
# share lives in the global namespace.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::die_w [expr {[[$block getDieArea] dx] / double($dbu)}]
set ::die_h [expr {[[$block getDieArea] dy] / double($dbu)}]

# Track offset and pitch of each pin layer, in the pin's running direction
set ::pin_tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}]
set ::pin_widths [dict create M4 0.024 M5 0.024 M6 0.032]
set ::pin_depth  0.24

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq {}} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Places pins one after another along an edge, from start in steps of
# step tracks, each on its layer's track grid
proc place_along {edge layer names start step} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  set width [dict get $::pin_widths $layer]
  set depth $::pin_depth
  set first [expr {$offset + ceil(($start - $offset) / $pitch) * $pitch}]
  set position $first
  foreach name $names {
    switch $edge {
      west  { set location [list 0.0 $position];   set size [list $depth $width] }
      north { set location [list $position $::die_h]; set size [list $width $depth] }
      south { set location [list $position 0.0];    set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step * $pitch}]
  }
  return $position
}

# ----------------------------------------------------------------------------
# West edge: lane and load links, one band per lane
# ----------------------------------------------------------------------------

# Lane i takes its 36 lane bits on M4 and its 32 load bits on M6 in the
# same band, so that each lane's port registers and crossbar output sit
# together at the edge facing the register file.
set bottom 4.0
set band   [expr {($::die_h - 2 * $bottom) / 16.0}]
set lane_bits [ports lane_data*]
set load_bits [ports load_data*]
for {set lane 0} {$lane < 16} {incr lane} {
  set y [expr {$bottom + $lane * $band}]
  set lane_end [place_along west M4 [lrange $lane_bits [expr {36 * $lane}] [expr {36 * $lane + 35}]] $y 8]
  set load_end [place_along west M6 [lrange $load_bits [expr {32 * $lane}] [expr {32 * $lane + 31}]] $y 7]
  if {$lane == 7} {
    place_along west M4 [concat [ports lane_valid] [ports lane_ready]] $lane_end 8
    place_along west M6 [concat [ports load_valid] [ports load_ready]] $load_end 7
  }
}

# ----------------------------------------------------------------------------
# North edge, west end: command, completion and APB
# ----------------------------------------------------------------------------

set north [concat [ports cmd_valid] [ports cmd_ready] [ports cmd_data*] [ports cpl_*] \
  [ports presetn] [ports pclk] [ports apb_*]]
place_along north M5 $north 4.0 5

# ----------------------------------------------------------------------------
# South edge: scan at the west end, clock and reset at the east corner
# ----------------------------------------------------------------------------

set scan [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]]
place_along south M5 $scan 4.0 5

place_along south M5 [concat [ports rst_n] [ports clk]] [expr {$::die_w - 4.0}] 40

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {$bpins eq {} || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
