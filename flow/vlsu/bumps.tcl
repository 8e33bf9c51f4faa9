# ============================================================================
# bumps.tcl : supply pins at the package bumps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m9    [[ord::get_db_tech] findLayer M9]

set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set first [expr {round($::env(BUMP_OFFSET) * $dbu)}]
set half  [expr {round($::env(BUMP_PAD) * $dbu / 2.0)}]

# M9 straps of each net
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9} {
        dict lappend straps $net [list [$box xMin] [$box xMax]]
      }
    }
  }
}

foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $bterm setIoType INOUT
  $bterm setSpecial
}

# Checkerboard from VDD at the lower-left bump. Each bump becomes a pin on
# every M9 strap of its own net that passes under its pad, as long as the
# pad.
set count 0
set column 0
for {set x $first} {$x < [$die xMax]} {incr x $pitch} {
  set row 0
  for {set y $first} {$y < [$die yMax]} {incr y $pitch} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set found 0
    foreach span [dict get $straps $net] {
      lassign $span x1 x2
      if {$x1 < $x - $half || $x2 > $x + $half} {
        continue
      }
      set bpin [odb::dbBPin_create [$block findBTerm $net]]
      odb::dbBox_create $bpin $m9 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
      $bpin setPlacementStatus FIRM
      incr found
    }
    if {$found == 0} {
      error "bumps: no $net strap on M9 under the bump at [expr {$x / double($dbu)}] um"
    }
    incr count
    incr row
  }
  incr column
}
puts "Bumps: $count pins, $column columns, VDD at the lower-left"
