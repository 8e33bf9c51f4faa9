# ============================================================================
# eco.tcl : timing and port-buffer ECO on a routed database
# ============================================================================

# Reads 6_final of the routed run with the parasitics that a session of its
# own extracted from it (ECO_SPEF_SLOW, ECO_SPEF_FAST), and writes 6_1_fill
# of the ECO run, from which the flow's final report and GDS steps take
# over. Only new, resized and moved cells lose their wires. Extraction in
# this session would drop the router's patches from the saved database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
foreach name {ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![file exists $::env($name)]} {
    error "eco: no $::env($name)"
  }
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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
