# ============================================================================
# die.tcl : top and all eight banks under one grid
# ============================================================================

source $::env(IR_SETUP)
set folder $ir(out)
file mkdir $folder

# No Liberty is read, so the solver takes only the figures set below.
read_db $ir(top_odb)
read_lef $ir(macro_lef)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc um {value} {
  expr {round($value * $::dbu)}
}

# ----------------------------------------------------------------------------
# Bank layout in bank coordinates
# ----------------------------------------------------------------------------

set bank_db    [odb::dbDatabase_create]
odb::read_db $bank_db $ir(bank_odb)
set bank_block [[$bank_db getChip] getBlock]
set bank_die   [$bank_block getDieArea]
if {[$bank_die xMin] != 0 || [$bank_die yMin] != 0 || [$bank_block getDbUnitsPerMicron] != $dbu} {
  error "die: the bank's die must start at the origin, in the top's units"
}
set bank_height [$bank_die yMax]

set cells {}
foreach inst [$bank_block getInsts] {
  set box [$inst getBBox]
  lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]]
}

# Block vias are made again in the top with the top's layers
set vias [dict create]
foreach via [$bank_block getVias] {
  if {![$via hasParams]} {
    error "die: bank via [$via getName] is given by shapes, not by parameters"
  }
  set source [$via getViaParams]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer [[$source getBottomLayer] getName]]
  $params setCutLayer    [$tech findLayer [[$source getCutLayer] getName]]
  $params setTopLayer    [$tech findLayer [[$source getTopLayer] getName]]
  $params setXCutSize    [$source getXCutSize]
  $params setYCutSize    [$source getYCutSize]
  $params setXCutSpacing [$source getXCutSpacing]
  $params setYCutSpacing [$source getYCutSpacing]
  $params setXBottomEnclosure [$source getXBottomEnclosure]
  $params setYBottomEnclosure [$source getYBottomEnclosure]
  $params setXTopEnclosure    [$source getXTopEnclosure]
  $params setYTopEnclosure    [$source getYTopEnclosure]
  $params setNumCutRows  [$source getNumCutRows]
  $params setNumCutCols  [$source getNumCutCols]
  $params setXOrigin     [$source getXOrigin]
  $params setYOrigin     [$source getYOrigin]
  $params setXTopOffset  [$source getXTopOffset]
  $params setYTopOffset  [$source getYTopOffset]
  $params setXBottomOffset [$source getXBottomOffset]
  $params setYBottomOffset [$source getYBottomOffset]
  set copy [odb::dbVia_create $block bank_[$via getName]]
  $copy setViaParams $params
  dict set vias [$via getName] $copy
}

set shapes {}
foreach net [$bank_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[$block findNet $name] eq "NULL"} {
    error "die: the top has no supply net $name"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set via [dict get $vias [$via getName]]
        } else {
          set via [$tech findVia [[$box getTechVia] getName]]
        }
        lappend shapes [list $name via $via {*}[$box getViaXY] $type]
      } else {
        lappend shapes [list $name wire [$tech findLayer [[$box getTechLayer] getName]] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Banks at their instances' places
# ----------------------------------------------------------------------------

array set flipped {R0 MX MX R0 MY R180 R180 MY}

proc place_point {x y} {
  if {$::orient eq "MX"} {
    return [list [expr {$::origin_x + $x}] [expr {$::origin_y + $::bank_height - $y}]]
  }
  list [expr {$::origin_x + $x}] [expr {$::origin_y + $y}]
}

proc place_box {x1 y1 x2 y2} {
  lassign [place_point $x1 $y1] a b
  lassign [place_point $x2 $y2] c d
  list [expr {min($a, $c)}] [expr {min($b, $d)}] [expr {max($a, $c)}] [expr {max($b, $d)}]
}

foreach inst [$block getInsts] {
  if {[string match die_bank* [$inst getName]]} {
    error "die: top instance [$inst getName] clashes with the copies' prefix"
  }
}

set owner [dict create]
set outlines [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vlsu_bank"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> index]} {
    error "die: bank instance [$inst getName] has no index"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "die: bank $index is placed $orient, only R0 and MX are handled"
  }
  set box [$inst getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  dict set outlines $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient]

  foreach cell $cells {
    lassign $cell name master cell_orient x1 y1 x2 y2 status
    lassign [place_box $x1 $y1 $x2 $y2] x1 y1
    set copy [odb::dbInst_create $block [$db findMaster $master] die_bank${index}_$name]
    if {$orient eq "MX"} {
      set cell_orient $flipped($cell_orient)
    }
    $copy setOrient $cell_orient
    $copy setLocation $x1 $y1
    $copy setPlacementStatus $status
    dict set owner $copy [list $index $name]
  }

  set wires [dict create]
  foreach name {VDD VSS} {
    dict set wires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
  }
  foreach shape $shapes {
    lassign $shape name kind
    if {$kind eq "via"} {
      lassign $shape name kind via x y type
      odb::dbSBox_create [dict get $wires $name] $via {*}[place_point $x $y] $type
    } else {
      lassign $shape name kind layer x1 y1 x2 y2 type
      odb::dbSBox_create [dict get $wires $name] $layer {*}[place_box $x1 $y1 $x2 $y2] $type
    }
  }
  # The clock nets into the banks are dont_touch, which blocks removal
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}
if {[dict size $outlines] != 8} {
  error "die: expected 8 bank instances in the top, found [dict size $outlines]"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# The routed top's own pins are removed, pdngen's slivers at the die edge
# among them, so that the bumps are the only sources. Each bump feeds every
# M9 strap of its own net under its pad, as long as the pad.
foreach name {VDD VSS} {
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

set m9  [$tech findLayer M9]
set die [$block getDieArea]
lassign $ir(bump) bump_pitch bump_first bump_pad
set half [um [expr {$bump_pad / 2.0}]]
set strap_spans [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend strap_spans $name [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set bumps {}
set missing {}
set column 0
for {set x [um $bump_first]} {$x < [$die xMax]} {incr x [um $bump_pitch]} {
  set row 0
  for {set y [um $bump_first]} {$y < [$die yMax]} {incr y [um $bump_pitch]} {
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set place [list $column $row]
    incr row
    if {$place in $ir(thinned)} {
      continue
    }
    set straps [lsort -unique [lmap span [dict get $strap_spans $name] {
      lassign $span x1 x2
      if {$x1 < $x - $half || $x2 > $x + $half} continue
      set span
    }]]
    if {$straps eq {}} {
      lappend missing [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      continue
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create [$block findNet $name] $name]
    }
    foreach strap $straps {
      lassign $strap x1 x2
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m9 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
      $pin setPlacementStatus FIRM
    }
    lappend bumps [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $straps]]
  }
  incr column
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

proc read_table {file} {
  set table [dict create]
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "die: unparsed line in $file: $line"
    }
    dict set table [string map {\\ {}} [lindex $fields 0]] [lindex $fields 5]
  }
  close $stream
  return $table
}

proc read_rates {file bank} {
  set rates [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
      window - activity {}
      macro {
        if {[lindex $line 1] == $bank} {
          dict set rates [lindex $line 2] [lindex $line 3]
        }
      }
      default { error "die: unparsed line in $file: $line" }
    }
  }
  close $stream
  if {[dict size $rates] != 4} {
    error "die: $file holds [dict size $rates] macro rates of bank $bank"
  }
  return $rates
}

set tables [dict create]
set rates  [dict create]
dict for {index activity} $ir(activity) {
  dict set tables $index [read_table $activity/instances.tsv]
  dict set rates  $index [read_rates $activity/rates.txt $index]
}

set top_table [dict create]
set stream [open $ir(top_cells)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 9 || ![string is double -strict [lindex $fields 8]]} {
    error "die: unparsed line in $ir(top_cells): $line"
  }
  dict set top_table [lindex $fields 0] [lindex $fields 8]
}
close $stream

lassign $ir(macro_mw) accessed idle
set power    [dict create top 0.0]
set unlisted [dict create top 0]
foreach index [dict keys $outlines] {
  dict set power $index 0.0
  dict set unlisted $index 0
}
foreach inst [$block getInsts] {
  if {[dict exists $owner $inst]} {
    lassign [dict get $owner $inst] group name
    set plain [string map {\\ {}} $name]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      regexp {g_macro\[(\d)\]} $plain -> macro
      set rate  [dict get $rates $group $macro]
      set watts [expr {($rate * $accessed + (1.0 - $rate) * $idle) * 1e-3}]
    } elseif {[dict exists $tables $group $plain]} {
      set watts [dict get $tables $group $plain]
    } else {
      set watts 0.0
      dict incr unlisted $group
    }
  } else {
    set group top
    if {[dict exists $top_table [$inst getName]]} {
      set watts [dict get $top_table [$inst getName]]
    } else {
      set watts 0.0
      dict incr unlisted top
    }
  }
  set watts [expr {$watts * $ir(scale)}]
  psm::set_inst_power $inst $scene $watts
  dict set power $group [expr {[dict get $power $group] + $watts}]
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $ir(supply)
set_pdnsim_net_voltage -net VSS -voltage 0.0

set result [open $folder/result.txt w]
puts $result "die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]"
dict for {index outline} $outlines {
  puts $result "outline $index [lmap value [lrange $outline 0 3] {expr {$value / double($dbu)}}] [lindex $outline 4]"
}
puts $result "scale $ir(scale)"
dict for {group watts} $power {
  puts $result "power $group [format %.4f [expr {$watts * 1e3}]] [dict get $unlisted $group]"
}
foreach bump $bumps {
  puts $result "bump $bump"
}
foreach bump $missing {
  puts $result "missing $bump"
}
flush $result

foreach net $ir(nets) {
  set reference [expr {$net eq "VDD" ? $ir(supply) : 0.0}]
  analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv -error_file $folder/$net.error.rpt

  set worst [dict create]
  set stream [open $folder/$net.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "die: unparsed line in $net.voltage.csv: $line"
    }
    lassign $fields name terminal layer x y voltage
    if {[regexp {^die_bank(\d)_(.*)$} $name -> group name]} {
    } else {
      set group top
    }
    set drop [expr {abs($voltage - $reference)}]
    if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop $x $y [string map {\\ {}} $name]]
    }
  }
  close $stream
  foreach group [dict keys $power] {
    if {![dict exists $worst $group]} {
      error "die: no voltage of $group on $net"
    }
    lassign [dict get $worst $group] drop x y name
    puts $result "drop $net $group [format %.3f [expr {$drop * 1e3}]] [format %.3f [expr {100.0 * $drop / $ir(supply)}]] $x $y $name"
  }
  flush $result
}

# Peak resident memory of this session
set stream [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $stream] -> peak_kb
close $stream
puts $result "memory [format %.2f [expr {$peak_kb / 1048576.0}]]"
close $result
