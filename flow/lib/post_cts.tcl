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

# The scan chains add a short hold path at every flip-flop, so hold repair
# needs more buffers than the resizer's default cap of a fifth of the cells.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement
