# ============================================================================
# repeaters.tcl : repeater chains on long wires of the top
# ============================================================================

# The resizer buffers a long net at its driver and times the new nets
# without wire, which on the top left single BUFx2 repeaters at the start of
# wires of 180 um whose far ends saw up to 532 ps. A stronger driver does
# not help there: a BUFx24 still left 443 ps at the far end of such a wire,
# since the wire's own resistance and capacitance make the edge. Such wires
# are split instead, after the clock tree and before routing.
#
# An input pin is a far load when its slew exceeds REPEATER_TARGET (ps) or
# its driver lies more than REPEATER_LENGTH um away. The far loads of one
# net are taken off it by a chain of repeaters, one every REPEATER_SPAN um
# at most, on a Manhattan path from the driver to the loads' centre that
# keeps its places off the partitions and their halos (the vertical leg
# first, else the horizontal leg first, else the straight line with each
# place that falls on an outline moved to the nearest point off it). The
# legalizer then moves each repeater to the nearest free site. Loads on
# clock nets belong to the tree and are left alone.

foreach name {REPEATER_TARGET REPEATER_LENGTH REPEATER_SPAN REPEATER_CELL REPEATER_HALO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "repeaters: $name is not set"
  }
}
set repeater_target [expr {double($::env(REPEATER_TARGET))}]
set repeater_span   [expr {double($::env(REPEATER_SPAN))}]
set repeater_cell   $::env(REPEATER_CELL)
set repeater_length [expr {double($::env(REPEATER_LENGTH))}]
if {[get_lib_cells */$repeater_cell] eq ""} {
  error "repeaters: no library cell $repeater_cell"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Slew figures are in the user time unit of the session (ps here)
set time_unit [sta::unit_scale time]
set target    [expr {$repeater_target * 1e-12 / $time_unit}]

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "repeaters: no database pin for [get_full_name $pin]"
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
# Far loads
# ----------------------------------------------------------------------------

set far [dict create]
set pin_count 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    set slew 0.0
  }
  lassign [pin_xy [lindex $driver 0]] x0 y0
  lassign [pin_xy $pin] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$slew <= $target && $distance <= $repeater_length} {
    continue
  }
  dict lappend far [get_full_name $net] $pin
  incr pin_count
  puts [format "repeaters: %s at %.1f ps, %.1f um from its driver, on net %s" \
    [get_full_name $pin] [expr {$slew * $time_unit * 1e12}] $distance [get_full_name $net]]
}

# ----------------------------------------------------------------------------
# Macro outlines
# ----------------------------------------------------------------------------

# Each outline grows by the halo in which the floorplan has no rows
lassign $::env(REPEATER_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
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

# A point on a macro or its halo moves to the nearest point off every
# outline, searched along the two axes in steps of one micron, up to 300 um
proc outside_macro {x y boxes dbu} {
  if {![inside_macro $x $y $boxes]} {
    return [list $x $y]
  }
  for {set r 1} {$r <= 300} {incr r} {
    set d [expr {$r * $dbu}]
    foreach {dx dy} [list $d 0 -$d 0 0 $d 0 -$d] {
      if {![inside_macro [expr {$x + $dx}] [expr {$y + $dy}] $boxes]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return [list $x $y]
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

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set serial 0
set added  0
dict for {net_name loads} $far {
  set net    [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "repeaters: net $net_name has [llength $driver] drivers"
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
  # Where every path crosses one, the places of the straight line that
  # fall on a macro or its halo move to the nearest point off the outlines.
  if {!$free} {
    set moved {}
    foreach place $places {
      set place [outside_macro {*}$place $macro_boxes $dbu]
      if {[inside_macro {*}$place $macro_boxes]} {
        error "repeaters: no place off the macros for a repeater of net $net_name"
      }
      lappend moved $place
    }
    set places $moved
    puts "repeaters: $net_name: every path crosses a macro, places moved off the outlines"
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
      error "repeaters: insert_buffer made no repeater on $net_name"
    }
    set name [$inst getName]
    puts [format "repeaters: %s on %s at (%.2f, %.2f) um, %d of %d, %.1f um from driver to loads" \
      $name $net_name [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
      [expr {[lindex [$inst getLocation] 1] / double($dbu)}] $k $segments $length]
    puts "repeaters: $name placed on the $shape path"
    set drives [get_pins -of_objects $made -filter "direction == input"]
    incr added
  }
}
puts "repeaters: $added repeaters on [dict size $far] nets for $pin_count far loads"
