# ============================================================================
# instance.tcl : one bank instance under the top grid, fed at its bumps
# ============================================================================

source $::env(IR_SETUP)
set index  $::env(IR_INSTANCE)
set folder $ir(out)/instances/bank$index
file mkdir $folder

# No Liberty is read. With it, the solver adds the timer's own power to
# every instance on top of the figures given below.
read_db $ir(bank_odb)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc um {value} {
  expr {round($value * $::dbu)}
}

# ----------------------------------------------------------------------------
# Placement of each bank in the top
# ----------------------------------------------------------------------------

set bank_die [$block getDieArea]
if {[$bank_die xMin] != 0 || [$bank_die yMin] != 0} {
  error "instance: the bank's die does not start at the origin"
}
set bank_width  [$bank_die xMax]
set bank_height [$bank_die yMax]

array set flipped {R0 MX MX R0 MY R180 R180 MY}

proc place_point {bank x y} {
  if {$bank eq "top"} {
    return [list $x $y]
  }
  lassign [dict get $::ir(placements) $bank] px py orient
  set px [um $px]
  set py [um $py]
  if {$orient eq "MX"} {
    return [list [expr {$px + $x}] [expr {$py + $::bank_height - $y}]]
  }
  return [list [expr {$px + $x}] [expr {$py + $y}]]
}

proc place_box {bank x1 y1 x2 y2} {
  lassign [place_point $bank $x1 $y1] a b
  lassign [place_point $bank $x2 $y2] c d
  list [expr {min($a, $c)}] [expr {min($b, $d)}] [expr {max($a, $c)}] [expr {max($b, $d)}]
}

proc place_orient {bank orient} {
  if {$bank ne "top" && [lindex [dict get $::ir(placements) $bank] 2] eq "MX"} {
    return $::flipped($orient)
  }
  return $orient
}

foreach bank [dict keys $ir(placements)] {
  set orient [lindex [dict get $ir(placements) $bank] 2]
  if {$orient ni {R0 MX}} {
    error "instance: bank $bank is placed $orient, only R0 and MX are handled"
  }
}

# Window: the instance and a margin around it, inside the die
lassign [place_box $index 0 0 $bank_width $bank_height] own_x1 own_y1 own_x2 own_y2
lassign $ir(die) die_x1 die_y1 die_x2 die_y2
set margin [um $ir(margin)]
set window [list \
  [expr {max([um $die_x1], $own_x1 - $margin)}] [expr {max([um $die_y1], $own_y1 - $margin)}] \
  [expr {min([um $die_x2], $own_x2 + $margin)}] [expr {min([um $die_y2], $own_y2 + $margin)}]]
lassign $window window_x1 window_y1 window_x2 window_y2

proc inside {x1 y1 x2 y2} {
  expr {$x1 >= $::window_x1 && $y1 >= $::window_y1 && $x2 <= $::window_x2 && $y2 <= $::window_y2}
}

proc widen {x1 y1 x2 y2} {
  lassign $::ir(die) die_x1 die_y1 die_x2 die_y2
  set ::window_x1 [expr {max([um $die_x1], min($::window_x1, $x1))}]
  set ::window_y1 [expr {max([um $die_y1], min($::window_y1, $y1))}]
  set ::window_x2 [expr {min([um $die_x2], max($::window_x2, $x2))}]
  set ::window_y2 [expr {min([um $die_y2], max($::window_y2, $y2))}]
}

# A neighbour's macro whose centre is inside the window is taken whole, as
# most of its current flows through this window's grid. Copies keep 0.1 um
# from the edge, so that the rails at their top and bottom are inside with
# their vias.
set guard [um 0.1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach bank [dict keys $ir(placements)] {
    lassign [place_box $bank [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$bank != $index && [inside $x $y $x $y]} {
      widen [expr {$x1 - 2 * $guard}] [expr {$y1 - 2 * $guard}] [expr {$x2 + 2 * $guard}] [expr {$y2 + 2 * $guard}]
    }
  }
}

# A bump inside the window brings its whole pad, so that both straps of its
# pair are drawn.
lassign $ir(bump) bump_pitch bump_first bump_pad
set half [um [expr {$bump_pad / 2.0}]]
for {set x [um $bump_first]} {$x < [um $die_x2]} {incr x [um $bump_pitch]} {
  for {set y [um $bump_first]} {$y < [um $die_y2]} {incr y [um $bump_pitch]} {
    if {[inside $x $y $x $y]} {
      widen [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
  }
}
set window [list $window_x1 $window_y1 $window_x2 $window_y2]

# ----------------------------------------------------------------------------
# Bank layout in bank coordinates
# ----------------------------------------------------------------------------

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}

set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend cells [list $inst [$inst getName] [$inst getMaster] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]]
}

set shapes {}
foreach net $supplies {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend shapes [list $net via $via {*}[$box getViaXY] $type]
      } else {
        lappend shapes [list $net wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type]
      }
    }
    odb::dbSWire_destroy $wire
  }
}

# The bank's own pins are no supply here: only the bumps are.
foreach net $supplies {
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# ----------------------------------------------------------------------------
# Own layout and neighbours' layout in die coordinates
# ----------------------------------------------------------------------------

# A via array that the window cuts, such as the M1 to M2 array along a
# whole rail, is replaced by the part of it inside. Without it the rail's
# cells in the window have no path to the grid.
proc clip_via {via x y} {
  set box [$via getBBox]
  set x1 [expr {max($x + [$box xMin], $::window_x1)}]
  set y1 [expr {max($y + [$box yMin], $::window_y1)}]
  set x2 [expr {min($x + [$box xMax], $::window_x2)}]
  set y2 [expr {min($y + [$box yMax], $::window_y2)}]
  if {$x2 <= $x1 || $y2 <= $y1 || [$::block findVia [$via getName]] eq "NULL" || ![$via hasParams]} {
    return {}
  }
  set params [$via getViaParams]
  set columns [expr {min([$params getNumCutCols], int(($x2 - $x1 + [$params getXCutSpacing]) \
    / ([$params getXCutSize] + [$params getXCutSpacing])))}]
  set rows [expr {min([$params getNumCutRows], int(($y2 - $y1 + [$params getYCutSpacing]) \
    / ([$params getYCutSize] + [$params getYCutSpacing])))}]
  if {$columns < 1 || $rows < 1} {
    return {}
  }
  set name "[$via getName]_part_${columns}_$rows"
  set part [$::block findVia $name]
  if {$part eq "NULL"} {
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set part [odb::dbVia_create $::block $name]
    $part setViaParams $params
  }
  list $part [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# Draws supply shapes of one bank or of the top, clipped to the window
proc draw_shapes {bank shapes} {
  set wires [dict create]
  foreach net $::supplies {
    dict set wires $net [odb::dbSWire_create $net ROUTED]
  }
  foreach shape $shapes {
    lassign $shape net kind
    if {$kind eq "via"} {
      lassign $shape net kind via x y type
      lassign [place_point $bank $x $y] x y
      set box [$via getBBox]
      if {[inside [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
        odb::dbSBox_create [dict get $wires $net] $via $x $y $type
      } elseif {[llength [set part [clip_via $via $x $y]]]} {
        odb::dbSBox_create [dict get $wires $net] {*}$part $type
      }
    } else {
      lassign $shape net kind layer x1 y1 x2 y2 type
      lassign [place_box $bank $x1 $y1 $x2 $y2] x1 y1 x2 y2
      set x1 [expr {max($x1, $::window_x1)}]
      set y1 [expr {max($y1, $::window_y1)}]
      set x2 [expr {min($x2, $::window_x2)}]
      set y2 [expr {min($y2, $::window_y2)}]
      if {$x2 > $x1 && $y2 > $y1} {
        odb::dbSBox_create [dict get $wires $net] $layer $x1 $y1 $x2 $y2 $type
      }
    }
  }
}

# Own cells are moved. Neighbours' cells inside the window are copied, so
# that bumps near an edge also carry the neighbour's share.
set owner [dict create]
foreach cell $cells {
  lassign $cell inst name master orient x1 y1 x2 y2 status
  lassign [place_box $index $x1 $y1 $x2 $y2] x1 y1
  $inst setPlacementStatus PLACED
  $inst setOrient [place_orient $index $orient]
  $inst setLocation $x1 $y1
  $inst setPlacementStatus $status
  dict set owner $inst [list $index $name]
}
draw_shapes $index $shapes

set neighbours {}
foreach bank [dict keys $ir(placements)] {
  if {$bank == $index} {
    continue
  }
  lassign [place_box $bank 0 0 $bank_width $bank_height] x1 y1 x2 y2
  if {$x2 <= $window_x1 || $x1 >= $window_x2 || $y2 <= $window_y1 || $y1 >= $window_y2} {
    continue
  }
  lappend neighbours $bank
  foreach cell $cells {
    lassign $cell inst name master orient x1 y1 x2 y2 status
    lassign [place_box $bank $x1 $y1 $x2 $y2] x1 y1 x2 y2
    if {![inside [expr {$x1 - $guard}] [expr {$y1 - $guard}] [expr {$x2 + $guard}] [expr {$y2 + $guard}]]} {
      continue
    }
    set copy [odb::dbInst_create $block $master "neighbour${bank}_$name"]
    $copy setOrient [place_orient $bank $orient]
    $copy setLocation $x1 $y1
    $copy setPlacementStatus $status
    dict set owner $copy [list $bank $name]
  }
  draw_shapes $bank $shapes
}

# The top's own cells in the window, with their rails and lower straps
set top_power [dict create]
if {$ir(top_cells) ne ""} {
  set stream [open $ir(top_cells)]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 9 || ![string is double -strict [lindex $fields 8]]} {
      error "instance: unparsed line in $ir(top_cells): $line"
    }
    lassign $fields name master orient x1 y1 x2 y2 status power
    if {![inside [expr {$x1 - $guard}] [expr {$y1 - $guard}] [expr {$x2 + $guard}] [expr {$y2 + $guard}]]} {
      continue
    }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] "top_$name"]
    $copy setOrient $orient
    $copy setLocation $x1 $y1
    $copy setPlacementStatus $status
    dict set owner $copy [list top $name]
    dict set top_power $name $power
  }
  close $stream

  set top_shapes {}
  set stream [open $ir(top_shapes)]
  while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
      via {
        lassign $line kind name bottom cut top x_cut y_cut x_space y_space x_bottom y_bottom x_top y_top \
          rows columns x_origin y_origin x_top_offset y_top_offset x_bottom_offset y_bottom_offset
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer $bottom]
        $params setCutLayer [$tech findLayer $cut]
        $params setTopLayer [$tech findLayer $top]
        $params setXCutSize $x_cut
        $params setYCutSize $y_cut
        $params setXCutSpacing $x_space
        $params setYCutSpacing $y_space
        $params setXBottomEnclosure $x_bottom
        $params setYBottomEnclosure $y_bottom
        $params setXTopEnclosure $x_top
        $params setYTopEnclosure $y_top
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $params setXOrigin $x_origin
        $params setYOrigin $y_origin
        $params setXTopOffset $x_top_offset
        $params setYTopOffset $y_top_offset
        $params setXBottomOffset $x_bottom_offset
        $params setYBottomOffset $y_bottom_offset
        [odb::dbVia_create $block top_$name] setViaParams $params
      }
      wire {
        lassign $line kind net layer x1 y1 x2 y2 type
        if {$x2 > $window_x1 && $x1 < $window_x2 && $y2 > $window_y1 && $y1 < $window_y2} {
          lappend top_shapes [list [$block findNet $net] wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 $type]
        }
      }
      blockvia - techvia {
        lassign $line kind net name x y type
        if {$kind eq "blockvia"} {
          set via [$block findVia top_$name]
        } else {
          set via [$tech findVia $name]
        }
        set box [$via getBBox]
        if {$x + [$box xMax] > $window_x1 && $x + [$box xMin] < $window_x2 \
            && $y + [$box yMax] > $window_y1 && $y + [$box yMin] < $window_y2} {
          lappend top_shapes [list [$block findNet $net] via $via $x $y $type]
        }
      }
      default {
        error "instance: unparsed line in $ir(top_shapes): [string range $line 0 80]"
      }
    }
  }
  close $stream
  draw_shapes top $top_shapes
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set area [odb::new_Rect {*}$window]
$block setDieArea $area
$block setCoreArea $area

# ----------------------------------------------------------------------------
# Top grid over the window
# ----------------------------------------------------------------------------

# The straps keep the top's positions in die coordinates, so each offset is
# moved from the top's core corner to the window's, modulo the pitch.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
lassign $ir(core) core_x1 core_y1
foreach stripe $ir(stripes) {
  lassign $stripe layer options offset
  set pitch [dict get $options -pitch]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set shift [expr {$core_x1 - $window_x1 / double($dbu)}]
  } else {
    set shift [expr {$core_y1 - $window_y1 / double($dbu)}]
  }
  set offset [expr {fmod($offset + $shift, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  add_pdn_stripe -grid top -layer $layer {*}$options -offset [format %.4f $offset] -extend_to_boundary
}
foreach connect $ir(connects) {
  add_pdn_connect -grid top {*}$connect
}
pdngen

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Checkerboard from VDD at the lower-left bump, as the top's own pins. Each
# bump inside the window feeds its net's M9 straps under its pad, as long as
# the pad.
set m9 [$tech findLayer M9]

set bumps {}
set skipped {}
set kept_out {}
set column 0
for {set x [um $bump_first]} {$x < [um $die_x2]} {incr x [um $bump_pitch]} {
  set row 0
  for {set y [um $bump_first]} {$y < [um $die_y2]} {incr y [um $bump_pitch]} {
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    incr row
    if {![inside $x $y $x $y]} {
      continue
    }
    set removed 0
    foreach box $ir(keepout) {
      lassign $box x1 y1 x2 y2
      if {$x >= [um $x1] && $x <= [um $x2] && $y >= [um $y1] && $y <= [um $y2]} {
        set removed 1
      }
    }
    if {$removed} {
      lappend kept_out [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      continue
    }
    set net [$block findNet $name]
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9 &&
            [$box xMin] >= $x - $half && [$box xMax] <= $x + $half} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
    if {$straps eq {}} {
      lappend skipped [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      continue
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create $net $name]
    }
    foreach strap $straps {
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m9 [lindex $strap 0] [expr {max($y - $half, $window_y1)}] \
        [lindex $strap 1] [expr {min($y + $half, $window_y2)}]
      $pin setPlacementStatus FIRM
    }
    lappend bumps [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 0}]] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 1}]] / double($dbu)}]]
  }
  incr column
}

# ----------------------------------------------------------------------------
# Resistance and power
# ----------------------------------------------------------------------------

# The database keeps the flow's resistance of M1 to M7 and of the cuts. M8
# and M9 get the project's figures, which are per micron of minimum-width
# wire in kilohms, as set_layer_rc takes them. That command needs Liberty
# units, so the figures are written to the layers directly.
rename set_layer_rc flow_set_layer_rc
proc set_layer_rc {args} {
  set layer [$::tech findLayer [dict get $args -layer]]
  $layer setResistance [expr {[dict get $args -resistance] * 1000.0 * [$layer getWidth] / $::dbu}]
}
source $ir(layer_rc)

set table [dict create]
set stream [open $ir(table)]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "instance: unparsed line in $ir(table): $line"
  }
  dict set table [string map {\\ {}} [lindex $fields 0]] [lindex $fields 5]
}
close $stream

set rates [dict create]
set stream [open $ir(rates)]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    window - activity {}
    macro             { dict set rates [lindex $line 1],[lindex $line 2] [lindex $line 3] }
    default           { error "instance: unparsed line in $ir(rates): $line" }
  }
}
close $stream

lassign $ir(macro_mw) accessed idle
set own_power 0.0
set window_power 0.0
set top_total 0.0
set unlisted 0
dict for {inst entry} $owner {
  lassign $entry bank name
  set plain [string map {\\ {}} $name]
  if {$bank eq "top"} {
    set watts [dict get $top_power $name]
  } elseif {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {g_macro\[(\d)\]} $plain -> macro
    set rate [dict get $rates $bank,$macro]
    set watts [expr {($rate * $accessed + (1.0 - $rate) * $idle) * 1e-3}]
  } elseif {[dict exists $table $plain]} {
    set watts [dict get $table $plain]
  } else {
    set watts 0.0
    incr unlisted [expr {$bank eq $index}]
  }
  set watts [expr {$watts * $ir(scale)}]
  psm::set_inst_power $inst $scene $watts
  set window_power [expr {$window_power + $watts}]
  if {$bank eq "top"} {
    set top_total [expr {$top_total + $watts}]
  } elseif {$bank == $index} {
    set own_power [expr {$own_power + $watts}]
  }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $ir(supply)
set_pdnsim_net_voltage -net VSS -voltage 0.0

set result [open $folder/result.txt w]
puts $result "window $index [lmap value $window {expr {$value / double($dbu)}}]"
puts $result "outline $index [lmap value [list $own_x1 $own_y1 $own_x2 $own_y2] {expr {$value / double($dbu)}}]"
puts $result "placement $index [dict get $ir(placements) $index]"
puts $result "neighbours $index $neighbours"
puts $result "power $index [format %.4f [expr {$own_power * 1e3}]] [format %.4f [expr {$window_power * 1e3}]]"
puts $result "scale $index $ir(scale) $ir(margin)"
puts $result "top $index [dict size $top_power] [format %.4f [expr {$top_total * 1e3}]]"
puts $result "unlisted $index $unlisted"
foreach bump $bumps {
  puts $result "bump $index $bump"
}
foreach bump $skipped {
  puts $result "skipped $index $bump"
}
foreach bump $kept_out {
  puts $result "removed $index $bump"
}

foreach net {VDD VSS} {
  set reference [expr {$net eq "VDD" ? $ir(supply) : 0.0}]
  analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv -error_file $folder/$net.error.rpt

  # Worst over the instance's own cells, the copied neighbours and top
  # cells left out
  set worst -1.0
  set place {}
  set stream [open $folder/$net.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "instance: unparsed line in $net.voltage.csv: $line"
    }
    lassign $fields name terminal layer x y voltage
    if {[string match neighbour* $name] || [string match top_* $name]} {
      continue
    }
    set drop [expr {abs($voltage - $reference)}]
    if {$drop > $worst} {
      set worst $drop
      set place [list $x $y [string map {\\ {}} $name]]
    }
  }
  close $stream
  if {$worst < 0} {
    error "instance: no voltage of bank $index on $net"
  }
  puts $result "drop $index $net [format %.3f [expr {$worst * 1e3}]] [format %.3f [expr {100.0 * $worst / $ir(supply)}]] $place"
}
close $result

write_db $folder/bank$index.odb
