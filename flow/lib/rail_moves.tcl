# ============================================================================
# rail_moves.tcl : clock cells onto supply straps
# ============================================================================

# A clock buffer past the last M5 strap of a short row draws its current
# along a few um of M1 and M2 rail alone. In the bank this gave the worst
# drop, beside a macro. A clock cell that sits more than half a strap pitch
# from a strap of either net moves onto the nearest strap pair of its row.
# Cells further out are only reported.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {round(2.7 * $dbu)}]
set limit  [expr {round(6.0 * $dbu)}]
set site   [expr {round(0.054 * $dbu)}]
set m5     [[ord::get_db_tech] findLayer M5]

set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin]]
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match clkload* $name] &&
      ![string match macro_clock_buffer_* $name]} {
    continue
  }
  set box    [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set width  [expr {[$box xMax] - [$box xMin]}]

  # Straps over the cell's own row only. A strap of the macro grid spans
  # the row's height beside the macro, but a cell moved under it lands in
  # the halo, and the legalizer put it back at the row's end.
  set row_low  {}
  set row_high {}
  foreach row $rows {
    lassign $row x_low x_high y_row
    if {$y_row == [$box yMin] && $x_low <= [$box xMin] && [$box xMax] <= $x_high} {
      set row_low  [expr {$x_low + $width / 2}]
      set row_high [expr {$x_high - $width / 2}]
    }
  }
  if {$row_low eq {}} {
    puts "rail_moves: $name is in no row, left in place"
    continue
  }

  set far    0
  set target {}
  foreach net {VDD VSS} {
    set best {}
    foreach strap $straps {
      lassign $strap strap_net x y_low y_high
      if {$strap_net ne $net || $y_low > [$box yMin] || $y_high < [$box yMax] ||
          $x < $row_low || $x > $row_high} {
        continue
      }
      if {$best eq {} || abs($x - $centre) < abs($best - $centre)} {
        set best $x
      }
    }
    if {$best eq {}} {
      set far [expr {$limit + 1}]
      break
    }
    if {abs($best - $centre) > $far} {
      set far    [expr {abs($best - $centre)}]
      set target $best
    }
  }
  if {$far <= $reach} {
    continue
  }
  if {$far > $limit} {
    puts "rail_moves: $name is [expr {$far / double($dbu)}] um from a strap, left in place"
    continue
  }
  set x_old [$box xMin]
  set x [expr {($target - $width / 2) / $site * $site}]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  puts "rail_moves: $name moved [expr {($x - $x_old) / double($dbu)}] um onto a strap"
  incr moved
}
puts "rail_moves: $moved clock cells moved onto straps"
