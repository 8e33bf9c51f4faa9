# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

# ORFS sources this file inside a procedure, so the procedures below keep
# their shared state in :: variables.

set ::scan_block          [ord::get_db_block]
set ::scan_max_length     1000
set ::scan_sync_pattern   {sync/stage(\\?\[[0-9]+\\?\])?\$}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Driver of a net: {port NAME}, {inst ITERM} or {}
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list inst $iterm]
    }
  }
  return {}
}

proc scan_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Clock root of a net as {port inversions}, traced through clock gates,
# buffers and inverters
proc scan_clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_root($name)]} {
    return $::scan_root($name)
  }
  set driver [scan_driver $net]
  if {$driver eq {}} {
    error "scan_stitch: clock net $name has no driver"
  }
  lassign $driver kind object
  if {$kind eq "port"} {
    set root [list $object 0]
  } else {
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [scan_clock_root [scan_input_net $inst CLK]]
    } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
      set root [scan_clock_root [scan_input_net $inst A]]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lassign [scan_clock_root [scan_input_net $inst A]] port inversions
      set root [list $port [expr {$inversions + 1}]]
    } else {
      error "scan_stitch: clock net $name is driven by [$inst getName] ($master)"
    }
  }
  set ::scan_root($name) $root
  return $root
}

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Port of a chain, with a net created where it has none
proc scan_port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# Serpentine over strips across the depth. The strip height that gives the
# shortest path for uniformly spread cells is sqrt(3 / density).
proc scan_serpentine {records outward} {
  if {[llength $records] == 0} {
    return {}
  }
  set positions [lsort -real [lmap record $records {lindex $record 1}]]
  set depths    [lsort -real [lmap record $records {lindex $record 2}]]
  set width     [expr {max([lindex $positions end] - [lindex $positions 0], 1.0)}]
  set height    [expr {max([lindex $depths end] - [lindex $depths 0], 1.0)}]
  set strip     [expr {max($::scan_row_height, sqrt(3.0 * $width * $height / [llength $records]))}]

  set keyed {}
  foreach record $records {
    lassign $record inst position depth
    set index [expr {int(($depth - [lindex $depths 0]) / $strip)}]
    set sweep [expr {$index % 2 ? -$position : $position}]
    lappend keyed [list $inst [expr {$outward ? $index : -$index}] $sweep]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap record $keyed {lindex $record 0}]
}

# ----------------------------------------------------------------------------
# Chains from SCAN_CHAINS
# ----------------------------------------------------------------------------

if {![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) eq ""} {
  error "scan_stitch: SCAN_CHAINS is not set"
}
set chains_of [dict create]
foreach item $::env(SCAN_CHAINS) {
  if {![regexp {^(\w+):([0-9]+)(?:-([0-9]+))?$} $item -> domain first last]} {
    error "scan_stitch: cannot read '$item' in SCAN_CHAINS"
  }
  if {$last eq ""} {
    set last $first
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict lappend chains_of $domain $chain
  }
}

# ----------------------------------------------------------------------------
# Scan flip-flops by domain
# ----------------------------------------------------------------------------

set flops_of [dict create]
set edge_of  [dict create]
foreach inst [$::scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> level]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock_net [scan_input_net $inst CLK]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  lassign [scan_clock_root $clock_net] domain inversions
  set falling [expr {($level eq "L") != ($inversions % 2 == 1)}]
  lassign [scan_center [$inst getBBox]] x y
  dict lappend flops_of $domain [list $inst $x $y]
  dict set edge_of [$inst getName] $falling
}

dict for {domain flops} $flops_of {
  if {![dict exists $chains_of $domain]} {
    error "scan_stitch: [llength $flops] flip-flops on $domain, which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Order and cut
# ----------------------------------------------------------------------------

# The domain is cut into one stripe a chain, across the edge that holds its
# scan ports, with equal flip-flop counts. Each chain runs away from the
# ports along one half of its stripe and back along the other. Falling-edge
# flip-flops go ahead of rising-edge ones, so a chain changes edge at most
# once, from falling to rising, which needs no lockup latch.
set die [$::scan_block getDieArea]
set ::scan_row_height [[[lindex [$::scan_block getRows] 0] getSite] getHeight]
set order_of [dict create]

dict for {domain chains} $chains_of {
  if {![dict exists $flops_of $domain]} {
    error "scan_stitch: chains [join $chains ,] on $domain, which has no flip-flop"
  }
  set flops  [dict get $flops_of $domain]
  set count  [llength $flops]
  set number [llength $chains]

  set port_x {}
  set port_y {}
  set place_of [dict create]
  foreach chain $chains {
    set ends {}
    foreach side {scan_in scan_out} {
      set bterm [$::scan_block findBTerm "${side}\[$chain\]"]
      if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port ${side}\[$chain\]"
      }
      if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "scan_stitch: port ${side}\[$chain\] is not placed"
      }
      lassign [scan_center [$bterm getBBox]] x y
      lappend port_x $x
      lappend port_y $y
      lappend ends [list $x $y]
    }
    dict set place_of $chain $ends
  }

  # Edge of the scan ports
  set mean_x [expr {[tcl::mathop::+ {*}$port_x] / [llength $port_x]}]
  set mean_y [expr {[tcl::mathop::+ {*}$port_y] / [llength $port_y]}]
  set distances [list \
    [list south [expr {$mean_y - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $mean_y}]] \
    [list west  [expr {$mean_x - [$die xMin]}]] \
    [list east  [expr {[$die xMax] - $mean_x}]]]
  switch [lindex [lsort -real -index 1 $distances] 0 0] {
    south { set along 0 ; set sign  1 ; set origin [expr {-[$die yMin]}] }
    north { set along 0 ; set sign -1 ; set origin [$die yMax] }
    west  { set along 1 ; set sign  1 ; set origin [expr {-[$die xMin]}] }
    east  { set along 1 ; set sign -1 ; set origin [$die xMax] }
  }

  # Stripes
  set records {}
  foreach flop $flops {
    lassign $flop inst x y
    set coordinates [list $x $y]
    set position [lindex $coordinates $along]
    set depth [expr {$origin + $sign * [lindex $coordinates [expr {1 - $along}]]}]
    lappend records [list $inst $position $depth]
  }
  set records [lsort -real -index 1 $records]

  set chain_order {}
  foreach chain $chains {
    lassign [dict get $place_of $chain] scan_in scan_out
    set in_position  [lindex $scan_in $along]
    set out_position [lindex $scan_out $along]
    lappend chain_order [list $chain [expr {($in_position + $out_position) / 2.0}] \
                           [expr {$in_position <= $out_position}]]
  }
  set chain_order [lsort -real -index 1 $chain_order]

  set start 0
  for {set index 0} {$index < $number} {incr index} {
    lassign [lindex $chain_order $index] chain _ outward_low
    set length [expr {$count / $number + ($index < $count % $number ? 1 : 0)}]
    if {$length > $::scan_max_length} {
      error "scan_stitch: chain $chain on $domain would hold $length flip-flops"
    }
    set stripe [lrange $records $start [expr {$start + $length - 1}]]
    incr start $length

    # Out along one half, back along the other
    set half [expr {($length + 1) / 2}]
    set low  [lrange $stripe 0 [expr {$half - 1}]]
    set high [lrange $stripe $half end]
    if {$outward_low} {
      set sequence [concat [scan_serpentine $low 1] [scan_serpentine $high 0]]
    } else {
      set sequence [concat [scan_serpentine $high 1] [scan_serpentine $low 0]]
    }
    set falling_first {}
    foreach inst $sequence {
      lappend falling_first [list $inst [dict get $edge_of [$inst getName]]]
    }
    set sequence [lmap record [lsort -integer -index 1 -decreasing $falling_first] {lindex $record 0}]

    # A synchronizer's first stage never ends a chain
    set last [expr {[llength $sequence] - 1}]
    set inner $last
    while {$inner >= 0 && [regexp $::scan_sync_pattern [[lindex $sequence $inner] getName]]} {
      incr inner -1
    }
    if {$inner < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    if {$inner != $last} {
      set moved [lindex $sequence $inner]
      lset sequence $inner [lindex $sequence $last]
      lset sequence $last $moved
    }

    dict set order_of $chain [list $domain $sequence]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

foreach chain [lsort -integer [dict keys $order_of]] {
  lassign [dict get $order_of $chain] domain sequence

  set previous [scan_port_net "scan_in\[$chain\]"]
  set here [scan_center [[$::scan_block findBTerm "scan_in\[$chain\]"] getBBox]]
  set wire 0.0
  foreach inst $sequence {
    set next [scan_center [$inst getBBox]]
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
    set here $next
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_input_net $inst QN]
    if {$previous eq "NULL"} {
      error "scan_stitch: [$inst getName] has no QN net"
    }
  }

  # The last QN replaces the constant at scan_out. Port buffers are kept
  # up to the first net that also feeds another load.
  set port [$::scan_block findBTerm "scan_out\[$chain\]"]
  set sinks [list $port]
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      break
    }
    lassign $driver kind iterm
    if {$kind eq "port"} {
      error "scan_stitch: scan_out\[$chain\] is driven by port $iterm"
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName] ($master)"
    }
    lappend sinks [$inst findITerm A]
    set net [[lindex $sinks end] getNet]
  }
  set cut [lindex $sinks end]
  foreach sink $sinks {
    set net [$sink getNet]
    if {$net ne "NULL" && [scan_loads $net] > 1} {
      set cut $sink
      break
    }
  }
  set net [$cut getNet]
  $cut disconnect
  $cut connect $previous
  if {$net ne "NULL" && [scan_loads $net] == 0} {
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
  }

  set next [scan_center [$port getBBox]]
  set wire [expr {$wire + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
  set microns [expr {$wire / [$::scan_block getDbUnitsPerMicron]}]

  puts [format "scan_stitch: chain %2d %-5s %4d flip-flops, %6.0f um, first %s, last %s" \
          $chain $domain [llength $sequence] $microns \
          [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
}
