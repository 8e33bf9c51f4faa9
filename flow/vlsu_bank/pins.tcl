# ============================================================================
# pins.tcl : signal pins of the bank on its spine edge
# ============================================================================

# Every signal pin is on the north edge, which faces the spine. The clock pin
# is at the middle of the edge, where the top's tree ends. The response and
# credit pins lie just east of it, above the read merge between the two
# macro pairs, and the request pins fan out to both sides in lane order.
# The pins are vertical M5 shapes, so the top's spine wires on M4 and M6
# drop onto them through one via.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west [concat \
  bist_start bist_done [bus bist_fail 4] \
  scan_en test_mode [bus scan_in 4] [bus scan_out 4] \
  req_valid req_store [bus req_word 10] [bus req_lanes 16] [bus req_half 16] \
  [bus req_data 288]]
set east [concat \
  rst_n rsp_valid [bus rsp_credit 2] [bus rsp_data 64] \
  [bus req_data 288 288]]
set order [concat $west clk $east]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $order [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no place in the pin order"
  }
}
if {[llength $order] != [llength [lsort -unique $order]]} {
  error "pins: the pin order names a port twice"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins sit on M5 tracks at a whole number of tracks apart, spread over the
# edge less 2 um at each end.
set track_pitch  0.048
set track_offset 0.012
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]
set middle    [expr {($die_left + $die_right) / 2.0}]

set usable [expr {$die_right - $die_left - 4.0}]
set tracks [expr {int(floor($usable / [llength $order] / $track_pitch))}]
if {$tracks < 2} {
  error "pins: [llength $order] pins do not fit on the north edge"
}
set pitch [expr {$tracks * $track_pitch}]

set centre [expr {$track_offset + round(($middle - $track_offset) / $track_pitch) * $track_pitch}]
set clock_index [lsearch -exact $order clk]

set index 0
foreach name $order {
  set x [expr {$centre + ($index - $clock_index) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] \
    -pin_size {0.024 0.384} -force_to_die_boundary
  incr index
}

puts [format "pins: %d pins on M5, %.3f um apart, clock at x = %.3f um" \
  [llength $order] $pitch $centre]
