# ============================================================================
# congestion.tcl : global route of a placed stage for its congestion
# ============================================================================

# The database is routed in memory only. The DEF feeds the layout picture,
# and the congestion report lists every overflowing gcell.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set out_dir $::env(REPORT_DIR)
file mkdir $out_dir
write_def $out_dir/$::env(REPORT_STAGE).def

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $out_dir/congestion.rpt

# The router writes the report only when a gcell overflows.
if {![file exists $out_dir/congestion.rpt]} {
  close [open $out_dir/congestion.rpt w]
}
