# ============================================================================
# eco.tcl : timing and port-buffer ECO on a routed database
# ============================================================================

# Reads 6_final of the routed run with the parasitics that a session of its
# own extracted from it (ECO_SPEF_SLOW, ECO_SPEF_FAST), and writes 6_1_fill
# of the ECO run, from which the flow's final report and GDS steps take
# over. Only new, resized and moved cells lose their wires. Extraction in
# this session would drop the router's patches from the saved database.

foreach name {ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![file exists $::env($name)]} {
    error "eco: no $::env($name)"
  }
}

# Constraints on the built tree. They are read in place of the saved SDC,
# since reading them over it crashed the timer on the top's reference
# pins (ORD-2018). load_design takes its SDC from the results folder.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(FLOW_SDC) $::env(RESULTS_DIR)/6_eco_input.sdc
load_design 6_final.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]

# Without this the resizer used the weak HB1xp67 delay cell as a repeater
# on the top's long broadcast wires, at 0.7 ns of slew.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Snapshot of cells and their places
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Output buffers on scan_out
# ----------------------------------------------------------------------------

# The chains end on a flip-flop's output at the port, and sign-off wants a
# buffer between every port and the logic.
set buffer_master BUFx4_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  regexp {\[(\d+)\]} [$bterm getName] -> bit
  insert_buffer -net [$net getName] -buffer_cell $buffer_master \
    -buffer_name scan_out_buffer_$bit -net_name scan_out_net_$bit
}

# ----------------------------------------------------------------------------
# Edits of the block
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}

# ----------------------------------------------------------------------------
# Clock cells at row ends
# ----------------------------------------------------------------------------

# A clock buffer past the last M5 strap of a short row draws its current
# along a few um of M1 and M2 rail alone. In the bank this gave the worst
# drop, beside a macro. With ECO_RAIL_MOVES set, a clock cell that sits
# more than half a strap pitch from a strap of either net moves onto the
# nearest strap pair of its row. Cells further out are only reported.
if {[info exists ::env(ECO_RAIL_MOVES)] && $::env(ECO_RAIL_MOVES)} {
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

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clkload* $name] &&
        ![string match macro_clock_buffer_* $name]} {
      continue
    }
    set box    [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set far    0
    set target {}
    foreach net {VDD VSS} {
      set best {}
      foreach strap $straps {
        lassign $strap strap_net x y_low y_high
        if {$strap_net ne $net || $y_low > [$box yMin] || $y_high < [$box yMax]} {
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
      puts "eco: $name is [expr {$far / double($dbu)}] um from a strap, left in place"
      continue
    }
    set x_old [$box xMin]
    set width [expr {[$box xMax] - $x_old}]
    set x [expr {($target - $width / 2) / $site * $site}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    puts "eco: $name moved [expr {($x - $x_old) / double($dbu)}] um onto a strap"
    incr moved
  }
  puts "eco: $moved clock cells moved onto straps"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Wires of changed cells
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires removed from [dict size $touched] nets"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
