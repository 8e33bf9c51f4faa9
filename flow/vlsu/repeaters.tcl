# ============================================================================
# eco_repeaters.tcl : repeaters along long routed wires, sourced by eco.tcl
# ============================================================================

# The slew repair of eco.tcl times the nets that it makes without their
# wire, since they are absent from the extraction that the session reads;
# on the top it left single repeaters (BUFx2) at the start of wires of
# 180 um, whose far ends then saw up to 532 ps. A stronger driver does not
# help there: on the extraction of close_eco a BUFx24 in place of the
# BUFx2 still leaves 443 ps at the far end, since the wire's own resistance
# and capacitance make the edge. This edit instead splits each such wire.
#
# Every input pin whose slew, on the extraction that eco.tcl read, exceeds
# ECO_REPEATER_TARGET (ps) is a far load. The far loads of one net are
# taken off it by a chain of repeaters laid out on the straight line from
# the driver pin to the loads' centre, one every ECO_REPEATER_SPAN um at
# most, on a Manhattan path from the driver to the loads that keeps its
# places off the macros and their halos (the vertical leg first, else the
# horizontal leg first, else the straight line). The legalizer of eco.tcl
# then moves each repeater to the nearest free site.
#
# A repeater shortens the path that it sits on, so a far load whose setup
# or hold slack is under ECO_REPEATER_MIN_SLACK (ps) is left alone and
# listed; so are loads on clock nets, which belong to the clock tree.
#
# Inputs (environment): ECO_REPEATER_TARGET, ECO_REPEATER_SPAN,
# ECO_REPEATER_CELL, ECO_REPEATER_MIN_SLACK. The edit stops the stage if a setting is missing, if
# no pin is over the target (nothing to do means a wrong input), or if a
# far load's net has no driver.

foreach name {ECO_REPEATER_TARGET ECO_REPEATER_SPAN ECO_REPEATER_CELL ECO_REPEATER_MIN_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_repeaters: $name is not set"
  }
}
set repeater_target [expr {double($::env(ECO_REPEATER_TARGET))}]
set repeater_span   [expr {double($::env(ECO_REPEATER_SPAN))}]
set repeater_cell   $::env(ECO_REPEATER_CELL)
set min_slack       [expr {double($::env(ECO_REPEATER_MIN_SLACK))}]
if {[get_lib_cells */$repeater_cell] eq ""} {
  error "eco_repeaters: no library cell $repeater_cell"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Slew figures are in the user time unit of the session (ps here)
set time_unit [sta::unit_scale time]
set target    [expr {$repeater_target * 1e-12 / $time_unit}]
set slack_floor [expr {$min_slack * 1e-12 / $time_unit}]

# ----------------------------------------------------------------------------
# Far loads
# ----------------------------------------------------------------------------

set far [dict create]
set pin_count 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $target} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set ps [expr {$slew * $time_unit * 1e12}]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts [format "eco_repeaters: %s at %.1f ps left alone, clock net %s" \
      [get_full_name $pin] $ps [get_full_name $net]]
    continue
  }
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || $setup < $slack_floor || $hold < $slack_floor} {
    puts [format "eco_repeaters: %s at %.1f ps left alone, slack setup %s hold %s" \
      [get_full_name $pin] $ps $setup $hold]
    continue
  }
  dict lappend far [get_full_name $net] $pin
  incr pin_count
  puts [format "eco_repeaters: %s at %.1f ps on net %s, slack setup %.1f hold %.1f" \
    [get_full_name $pin] $ps [get_full_name $net] \
    [expr {$setup * $time_unit * 1e12}] [expr {$hold * $time_unit * 1e12}]]
}
if {$pin_count == 0} {
  error "eco_repeaters: no input pin over [format %.0f $repeater_target] ps"
}

# ----------------------------------------------------------------------------
# Macro outlines
# ----------------------------------------------------------------------------

# Each outline grows by the halo in which the floorplan has no rows
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc inside_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The point at fraction f of the length of a path from (x0, y0) to (x1, y1)
proc path_point {shape x0 y0 x1 y1 f} {
  if {$shape eq "straight"} {
    return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
  }
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set d  [expr {($dx + $dy) * $f}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$shape eq "vertical"} {
    if {$d <= $dy} {
      return [list $x0 [expr {$y0 + $sy * $d}]]
    }
    return [list [expr {$x0 + $sx * ($d - $dy)}] $y1]
  }
  if {$d <= $dx} {
    return [list [expr {$x0 + $sx * $d}] $y0]
  }
  return [list $x1 [expr {$y0 + $sy * ($d - $dx)}]]
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco_repeaters: no database pin for [get_full_name $pin]"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set serial 0
set added  0
dict for {net_name loads} $far {
  set net    [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco_repeaters: net $net_name has [llength $driver] drivers"
  }
  lassign [pin_xy [lindex $driver 0]] x0 y0
  set sx 0.0
  set sy 0.0
  foreach pin $loads {
    lassign [pin_xy $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x1 [expr {$sx / [llength $loads]}]
  set y1 [expr {$sy / [llength $loads]}]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set segments [expr {max(2, int(ceil($length / $repeater_span)))}]

  # Places on a Manhattan path from the driver to the loads: the vertical
  # leg first, else the horizontal leg first, else the straight line, the
  # first of these on which no place falls on a macro or its halo.
  set places {}
  foreach shape {vertical horizontal straight} {
    set places {}
    for {set k 1} {$k < $segments} {incr k} {
      set f [expr {double($k) / $segments}]
      lappend places [path_point $shape $x0 $y0 $x1 $y1 $f]
    }
    set free 1
    foreach place $places {
      if {[inside_macro {*}$place $macro_boxes]} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  if {!$free} {
    error "eco_repeaters: every path of net $net_name crosses a macro"
  }

  # From the far end back to the driver: each repeater drives the one
  # after it, the last drives the far loads.
  set drives $loads
  for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
    lassign [lindex $places [expr {$k - 1}]] x y
    incr serial
    set made [insert_buffer -buffer_cell $repeater_cell -load_pins $drives \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_repeater_$serial -net_name slew_repeater_net_$serial]
    # The command makes the name unique by a suffix of its own
    if {$made eq "" || [catch {sta::sta_to_db_inst $made} inst] || $inst eq "NULL"} {
      error "eco_repeaters: insert_buffer made no repeater on $net_name"
    }
    set name [$inst getName]
    puts [format "eco_repeaters: %s on %s at (%.2f, %.2f) um, %d of %d, %.1f um from driver to loads" \
      $name $net_name [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
      [expr {[lindex [$inst getLocation] 1] / double($dbu)}] $k $segments $length]
    puts "eco_repeaters: $name placed on the $shape path"
    set drives [get_pins -of_objects $made -filter "direction == input"]
    incr added
  }
}
puts "eco_repeaters: $added repeaters on [dict size $far] nets for $pin_count pins over [format %.0f $repeater_target] ps"
