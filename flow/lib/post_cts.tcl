# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# Macro clocks
if {[info exists ::macro_clock_pins]} {
  source $::env(FLOW_LIB)/macro_clock_attach.tcl
  global_connect
}

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Edits of the block on the built tree (the top's feed balance)
if {[info exists ::env(POST_CTS_EDIT_TCL)] && $::env(POST_CTS_EDIT_TCL) ne ""} {
  foreach script $::env(POST_CTS_EDIT_TCL) {
    source $script
  }
}

# Chains in order of clock arrival
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER)} {
  source $::env(FLOW_LIB)/scan_order.tcl
}

# Planned repeaters on long wires (the top)
if {[info exists ::env(REPEATER_TCL)] && $::env(REPEATER_TCL) ne ""} {
  estimate_parasitics -placement
  source $::env(REPEATER_TCL)
  detailed_placement
}

# Port budgets against the whole design's mean (the top)
if {[info exists ::env(PORT_MARGIN)] && $::env(PORT_MARGIN)} {
  estimate_parasitics -placement
  if {[info exists ::env(PORT_HOLD_ALLOWANCE)]} {
    set ::port_margin_allowance $::env(PORT_HOLD_ALLOWANCE)
  }
  source $::env(FLOW_LIB)/port_margin.tcl
}

# The scan chains add a short hold path at every flip-flop, so hold repair
# needs more buffers than the resizer's default cap of a fifth of the cells.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40

# Clock cells onto supply straps
if {[info exists ::env(RAIL_MOVES)] && $::env(RAIL_MOVES)} {
  source $::env(FLOW_LIB)/rail_moves.tcl
}
detailed_placement
check_placement
