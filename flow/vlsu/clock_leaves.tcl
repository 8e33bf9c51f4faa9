# ============================================================================
# clock_leaves.tcl : a leaf buffer for every register on an upper tree level
# ============================================================================

# Run on the built tree, first of the top's edits (POST_CTS_EDIT_TCL). The
# tree builder hangs a register that lies far from every cluster of its
# clock straight on an upper-level net, beside that level's buffers. On run
# m6c of the top (runs/top_m6.rst) two registers of u_addr_gen sat so on a
# level-2 net of its gated clock that also fed eight leaf buffers over about
# 190 um, and the extraction gave their clock pins 93.3 ps of slew at TT
# against the 60 ps that the specification allows. Here each such register
# gets a buffer of the tree's own cell beside it, which drives that register
# alone: the long net then ends on buffer inputs only, the register's pin
# sees a few um of wire, and the register sits one buffer deeper, level
# with the leaf registers of its clock. The step stops if any register is
# still on a net that also feeds a clock buffer, and reports the worst
# register clock-pin slew of the placement estimate after the edit.

set block [ord::get_db_block]
set leaf_master_name BUFx16f_ASAP7_75t_SL
set leaf_master [[ord::get_db] findMaster $leaf_master_name]
if {$leaf_master eq "NULL"} {
  error "clock_leaves: no master $leaf_master_name"
}

# A register clock pin: pin CLK of a standard cell (flip-flops, latches and
# clock gates of the library all name it so). A clock cell: a buffer or an
# inverter of the standard cells whose output drives something.
proc clock_leaves_is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc clock_leaves_is_clock_cell {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  # The tree builder's dummy loads drive nothing.
  set output [[$inst findITerm Y] getNet]
  return [expr {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1}]
}

# Nets that feed both clock cells and register clock pins
proc clock_leaves_mixed {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set cells 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[clock_leaves_is_register_pin $iterm]} {
        lappend registers $iterm
      } elseif {[clock_leaves_is_clock_cell $iterm]} {
        incr cells
      }
    }
    if {$cells > 0 && $registers ne {}} {
      lappend found [list $net $registers]
    }
  }
  return $found
}

set count 0
foreach entry [clock_leaves_mixed] {
  lassign $entry net registers
  foreach iterm $registers {
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    set name clock_leaf_$count
    incr count
    set inst [odb::dbInst_create $block $leaf_master $name]
    $inst setOrient [$register getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_clk]
    $leaf_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "clock_leaves: %s on %s gets %s at %.2f %.2f" \
      [$register getName] [$net getName] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
global_connect
detailed_placement

set left [clock_leaves_mixed]
if {$left ne {}} {
  error "clock_leaves: [llength $left] nets still feed clock cells and registers"
}

# Worst register clock-pin slew of the placement estimate
estimate_parasitics -placement
set worst 0.0
set worst_pin none
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $worst} {
    set worst $slew
    set worst_pin [$inst getName]/CLK
  }
}
puts [format "clock_leaves: %d leaf buffers added; worst register clock-pin slew (placement estimate) %.1f ps at %s" \
  $count $worst $worst_pin]
