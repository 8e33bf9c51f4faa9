# ============================================================================
# scan_order.tcl : chain order by clock arrival after the tree
# ============================================================================

# The chains keep the flip-flops that scan_stitch.tcl gave them by location,
# and are put in a new order on the built tree. Each flip-flop shifts into one
# whose clock arrives no later than its own, so a shift path never has to
# outrun the skew between two branches. Within one edge of the clock, the
# leaf nets of a chain are taken in falling order of arrival, and the flip-
# flops of one leaf by a nearest-neighbour walk. Every scan_out port is left
# behind a buffer.

set ::order_block [ord::get_db_block]
set ::order_sync_pattern {sync/stage(\\?\[[0-9]+\\?\])?\$}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc order_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock arrival at a flip-flop, midway between the early and late analysis
proc order_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "scan_order: [$inst getName] has no CLK pin in the timer"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "scan_order: [$inst getName] has no clock arrival"
  }
  expr {($early + $late) / 2.0}
}

# Nearest-neighbour walk from a point
proc order_walk {insts start} {
  set left $insts
  set walk {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach inst $left {
      set distance [order_distance $here [order_center $inst]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend walk $inst
    set here [order_center $inst]
    set left [lreplace $left $best $best]
  }
  return $walk
}

# The next flip-flop of a chain, past any buffers that the resizer put on
# the scan wire. Those buffers are collected, since the new order leaves
# them without loads.
set ::order_buffers {}
proc order_next {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend ::order_buffers $load
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Only the chains that scan_stitch.tcl made at this level (SCAN_CHAINS).
# The top's other chains run through the partitions.
set own_chains {}
foreach item $::env(SCAN_CHAINS) {
  if {![regexp {^\w+:([0-9]+)(?:-([0-9]+))?$} $item -> first last]} {
    error "scan_order: cannot read '$item' in SCAN_CHAINS"
  }
  if {$last eq ""} {
    set last $first
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend own_chains $chain
  }
}

set chains {}
foreach bterm [$::order_block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || $chain ni $own_chains} {
    continue
  }

  # Head: the net that feeds the first scan input, past any port buffers
  set head [$bterm getNet]
  if {$head eq "NULL"} {
    error "scan_order: scan_in\[$chain\] has no net"
  }
  set first NULL
  while {$first eq "NULL"} {
    set next NULL
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$first eq "NULL"} {
      if {$next eq "NULL"} {
        error "scan_order: scan_in\[$chain\] reaches no scan input"
      }
      set head $next
    }
  }

  # Tail: the pin that leads from the last flip-flop to scan_out. Buffers
  # between them move to the new last flip-flop only while they drive
  # nothing but the way to the port. The resizer can buffer the last
  # flip-flop's output for its functional loads and the port together, and
  # moving such a buffer would hand those loads to another flip-flop; the
  # port alone is moved then.
  set port [$::order_block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_order: scan_out\[$chain\] has no net"
  }
  set tail_port 1
  set tail $port
  set net [$port getNet]
  set shared 0
  while 1 {
    set driver [order_driver $net]
    if {$driver eq "NULL"} {
      error "scan_order: scan_out\[$chain\] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDF* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      error "scan_order: scan_out\[$chain\] is driven by [[$driver getInst] getName] ($master)"
    }
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    if {$sinks > 1} {
      set shared 1
    }
    set tail_port 0
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  set last [$driver getInst]
  if {$shared} {
    puts "scan_order: chain $chain shares its port's buffers with functional loads, the port alone moves"
    set tail_port 1
    set tail $port
    # The port's net stays with the functional loads and keeps the port's
    # name, which a netlist writer then prints for the port's new net as
    # well: the routed top's netlist at 48e9957 tied load_data[124] and
    # input_data[132] to the new chain end (runs/top_m6.rst). It takes a
    # name of its own.
    set old_net [$port getNet]
    set new_name "scan_out_functional_$chain"
    if {[$::order_block findNet $new_name] ne "NULL"} {
      error "scan_order: a net $new_name exists already"
    }
    $old_net rename $new_name
  }

  # The flip-flops from the first to the last
  set members {}
  set inst $first
  while 1 {
    lappend members $inst
    if {$inst eq $last} {
      break
    }
    set following [order_next $inst]
    if {$following eq "NULL" || [llength $members] > 5000} {
      error "scan_order: chain $chain breaks after [$inst getName]"
    }
    set inst $following
  }
  lappend chains [list $chain $head $tail $tail_port $members]
}
if {![llength $chains]} {
  error "scan_order: no scan_in port found"
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set moved 0

foreach record [lsort -integer -index 0 $chains] {
  lassign $record chain head tail tail_port members

  # Leaves by edge, then by arrival
  set leaves [dict create]
  set worst_before 0.0
  set previous ""
  foreach inst $members {
    set arrival [order_arrival $inst]
    if {$previous ne "" && $arrival - $previous > $worst_before} {
      set worst_before [expr {$arrival - $previous}]
    }
    set previous $arrival
    set falling [string match SDFL* [[$inst getMaster] getName]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set key [list $falling $leaf]
    if {![dict exists $leaves $key]} {
      dict set leaves $key [list $arrival 0 {}]
    }
    lassign [dict get $leaves $key] sum count insts
    if {$count == 0} {
      set sum 0.0
    }
    dict set leaves $key [list [expr {$sum + $arrival}] [expr {$count + 1}] [concat $insts [list $inst]]]
  }
  set ranked {}
  dict for {key value} $leaves {
    lassign $value sum count insts
    lappend ranked [list [lindex $key 0] [expr {$sum / $count}] $insts]
  }
  set ranked [lsort -real -index 1 -decreasing $ranked]
  set ranked [lsort -integer -index 0 -decreasing $ranked]

  set port_in [$::order_block findBTerm "scan_in\[$chain\]"]
  set box [$port_in getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sequence {}
  foreach leaf $ranked {
    set walk [order_walk [lindex $leaf 2] $start]
    set sequence [concat $sequence $walk]
    set start [order_center [lindex $walk end]]
  }

  # A synchronizer's first stage never ends a chain
  set index [expr {[llength $sequence] - 1}]
  while {$index >= 0 && [regexp $::order_sync_pattern [[lindex $sequence $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan_order: chain $chain holds only synchronizer first stages"
  }
  if {$index != [llength $sequence] - 1} {
    set sequence [concat [lreplace $sequence $index $index] [list [lindex $sequence $index]]]
  }

  # Stitch
  set previous $head
  set worst_after 0.0
  set last_arrival ""
  foreach inst $sequence {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
    set arrival [order_arrival $inst]
    if {$last_arrival ne "" && $arrival - $last_arrival > $worst_after} {
      set worst_after [expr {$arrival - $last_arrival}]
    }
    set last_arrival $arrival
  }
  set last [lindex $sequence end]
  $tail disconnect
  $tail connect $previous

  # Port buffer on scan_out
  if {$tail_port} {
    set name "scan_out_buffer_$chain"
    set buffer [odb::dbInst_create $::order_block $buffer_master $name]
    set net [odb::dbNet_create $::order_block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $tail disconnect
    $tail connect $net
    set box [$tail getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  set wire 0.0
  set here [order_center [lindex $sequence 0]]
  foreach inst [lrange $sequence 1 end] {
    set wire [expr {$wire + [order_distance $here [order_center $inst]]}]
    set here [order_center $inst]
  }
  puts [format "scan_order: chain %2d %4d flip-flops in %3d leaves, %6.0f um, worst step to a later clock %5.1f ps before, %5.1f ps after" \
    $chain [llength $sequence] [llength $ranked] [expr {$wire / [$::order_block getDbUnitsPerMicron]}] \
    $worst_before $worst_after]
}
# Buffers of the old order that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [lsort -unique $::order_buffers] {
    if {[catch {$inst getName}]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} {
      set ::order_buffers [lsearch -all -inline -not -exact $::order_buffers $inst]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "scan_order: $moved scan inputs connected anew, $removed buffers of the old order removed"

# No net may carry a port's name without that port: a netlist writer would
# print both nets by the one name.
foreach bterm [$::order_block getBTerms] {
  set named [$::order_block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    error "scan_order: net [$named getName] carries the name of port [$bterm getName] but not the port"
  }
}
