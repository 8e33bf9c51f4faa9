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

# With the SPEF alone, nets that the repair makes or changes are timed with
# the library's wire load model, that is without their wire, and the slew
# repair of the final round left edges of up to 602 ps behind its new
# buffers. Estimates and the SPEF cannot be mixed (EST-0104), so with
# ECO_ESTIMATE set the repair times every net on a fresh global route, as
# the flow's own global route step does, and takes larger margins for the
# estimate's error.
set estimate [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE)}]
if {!$estimate} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Snapshot of cells and their places
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# With ECO_FULL_ROUTE set, every signal net is routed again from a fresh
# global route after the repair, as in the flow's own route step. An
# incremental route of about 2,000 changed cells stopped three times with
# DRT-1231 on pins of unchanged cells (runs/top_final_eco.rst).
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]

remove_fillers
if {$estimate} {
  global_route -congestion_iterations 30 -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} elseif {!$full_route} {
  global_route -start_incremental
}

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

if {[info exists ::env(ECO_RAIL_MOVES)] && $::env(ECO_RAIL_MOVES)} {
  source $::env(FLOW_LIB)/rail_moves.tcl
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins in percent of the slew and capacitance limits, and in ps of
# setup slack. A later round takes more, since new wires are estimated here
# and come out longer once routed.
set slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# Hold buffers keep a setup margin of their own. Without one, the hold
# repair of the partition's make signoff run put a BUFx2 on req_valid with
# the setup slack of the estimate at zero, and the new buffer's wire took
# the path to -6.6 ps once routed (runs/release_1_0.rst).
set hold_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 10}]

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
if {$estimate} {
  # Timing repair sees the repeaters where the legalizer put them
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
if {$estimate} {
  if {!$full_route} {
    global_route -start_incremental
  }
}

# New and resized cells keep one site clear on either side, so that they
# take no access point from an unchanged neighbour.
if {[info exists ::env(ECO_NEIGHBOUR_NETS)] && $::env(ECO_NEIGHBOUR_NETS)} {
  set fresh 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dpl::set_padding_inst $inst 1 1
      incr fresh
    }
  }
  puts "eco: $fresh new or resized cells padded by one site"
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Wires of changed cells
# ----------------------------------------------------------------------------

set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# A cell next to a new or moved one can lose the access point of a pin
# whose wire stays, and the router then stops (DRT-1231). With
# ECO_NEIGHBOUR_NETS set, the nets of every cell within half a micron in
# its own row or the rows above and below are routed again as well.
if {[info exists ::env(ECO_NEIGHBOUR_NETS)] && $::env(ECO_NEIGHBOUR_NETS)} {
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round(0.5 * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set cells  [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    for {set index [expr {[$box xMin] / $bucket}]} {$index <= [$box xMax] / $bucket} {incr index} {
      dict lappend cells $index $inst
    }
  }
  set neighbours [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low  [expr {[$box yMin] - [$box getDY]}]
    set y_high [expr {[$box yMax] + [$box getDY]}]
    for {set index [expr {$x_low / $bucket}]} {$index <= $x_high / $bucket} {incr index} {
      if {![dict exists $cells $index]} {
        continue
      }
      foreach other [dict get $cells $index] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high ||
            [$other_box yMax] <= $y_low || [$other_box yMin] >= $y_high} {
          continue
        }
        dict set neighbours [$other getName] $other
      }
    }
  }
  # Clock nets and nets of more than ECO_NEIGHBOUR_FANOUT pins (scan
  # enable, resets) stay: routed again, each would spread the route over
  # a large part of the die.
  set fanout_limit [expr {[info exists ::env(ECO_NEIGHBOUR_FANOUT)] ? $::env(ECO_NEIGHBOUR_FANOUT) : 1000000}]
  set count [dict size $touched]
  set kept [dict create]
  dict for {name other} $neighbours {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $fanout_limit} {
        dict set kept [$net getName] 1
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  puts "eco: [dict size $neighbours] neighbour cells add [expr {[dict size $touched] - $count}] nets, [dict size $kept] clock or large nets of theirs stay"
}

proc route_afresh {block} {
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires removed from all $count routed signal nets"
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
}

if {$full_route} {
  puts "eco: [dict size $touched] nets changed"
  route_afresh $block
} else {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires removed from [dict size $touched] nets"
  global_route -end_incremental
}

# The router can still stop on a pin of an unchanged net (DRT-1231). The
# pin is read from the log, the wires of its cell's nets and of its
# neighbours' nets are removed, and the route starts again, up to
# ECO_ROUTE_ATTEMPTS times. With ECO_ROUTE_FALLBACK set, a route that still
# stops is made afresh for every signal net, as ECO_FULL_ROUTE does.
set fallback [expr {[info exists ::env(ECO_ROUTE_FALLBACK)] && $::env(ECO_ROUTE_FALLBACK)}]
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set seen_pins {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} {
    puts "eco: route attempt $attempt finished"
    break
  }
  set pin {}
  if {!$full_route && $attempt < $attempts && [file exists $log_file]} {
    set channel [open $log_file r]
    foreach line [split [read $channel] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $channel
    if {$pin in $seen_pins} {
      set pin {}
    }
  }
  if {$pin eq {}} {
    if {$fallback && !$full_route} {
      puts "eco: route attempt $attempt stopped ($message), every signal net is routed afresh"
      set full_route 1
      route_afresh $block
      continue
    }
    error $message
  }
  lappend seen_pins $pin
  set cell_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set cell [$block findInst $cell_name]
  if {$cell eq "NULL"} {
    set cell [$block findInst [string map {\\ {}} $cell_name]]
  }
  if {$cell eq "NULL"} {
    error "eco: no cell for pin $pin"
  }
  set box [$cell getBBox]
  set across [expr {2 * [$block getDbUnitsPerMicron]}]
  set up [expr {2 * [$box getDY]}]
  set count 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $across || [$other_box xMin] > [$box xMax] + $across ||
        [$other_box yMax] < [$box yMin] - $up || [$other_box yMin] > [$box yMax] + $up} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  puts "eco: route attempt $attempt stopped at $pin, wires removed from $count more nets"
}

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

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
