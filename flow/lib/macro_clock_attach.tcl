# ============================================================================
# macro_clock_attach.tcl : hang SRAM clock pins on the register tree
# ============================================================================

# Each macro gets a clock buffer beside its clock pin, fed from the tree net
# that clocks the nearest clock gate. The macro is then clocked about one
# gate delay ahead of the gated registers that drive its inputs, which keeps
# the hold check at its pins (about 50 ps) without delay cells. A macro on a
# leaf net of the registers' own tree was clocked late by the leaf's wire and
# missed hold by 174 ps.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Clock gates and the nets that clock them
set gates {}
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    lappend gates [list $inst $net]
  }
}
if {![llength $gates]} {
  error "macro_clock: the design has no clock gate to take the clock from"
}

# Attach
set attached 0
foreach entry $::macro_clock_pins {
  lassign $entry macro_name root
  set macro [$block findInst $macro_name]
  set iterm [$macro findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "macro_clock: $macro_name has no clock pin shape"
  }

  set best_net  NULL
  set best_dist 0
  foreach gate $gates {
    lassign $gate inst net
    lassign [$inst getLocation] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "NULL" || $dist < $best_dist} {
      set best_net  $net
      set best_dist $dist
    }
  }

  # Buffer just outside the macro's pin edge, legalized by the caller
  set name     "macro_clock_buffer_$attached"
  set inst     [odb::dbInst_create $block $buffer $name]
  set net      [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  set box      [$macro getBBox]
  set west_pin [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  set x [expr {$west_pin ? [$box xMin] - 2 * $dbu : [$box xMax] + $dbu}]
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $best_net
  [$inst findITerm Y] connect $net
  $iterm connect $net

  puts "macro_clock: $macro_name clk from [$best_net getName] through $name,\
    [format %.1f [expr {$best_dist / double($dbu)}]] um from the gate"
  incr attached
}

if {$attached != [llength $::macro_clock_pins]} {
  error "macro_clock: $attached of [llength $::macro_clock_pins] macro clock pins attached"
}
