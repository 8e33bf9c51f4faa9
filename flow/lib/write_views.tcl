# ============================================================================
# write_views.tcl : abstract or one corner's timing view of a partition
# ============================================================================

# VIEW is lef, or the corner (ss, tt or ff) of the Liberty view. Each corner
# runs in a session of its own with only that corner's libraries loaded,
# because with several corners loaded the fast view was written with the
# slow clock-to-output and hid hold misses at the top.

set view     $::env(VIEW)
set database $::env(VIEW_DB)
set folder   $::env(VIEW_DIR)
set design   $::env(DESIGN_NAME)
file mkdir $folder

set stem [file rootname [file tail $database]]
if {![regexp {^(\d)_} $stem -> stage]} {
  error "write_views: $database is not a stage database of the flow"
}
set routed [expr {$stage >= 5}]
set tree   [expr {$stage >= 4}]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  puts "write_views: $folder/$design.lef from $stem"
  exit
}

# ----------------------------------------------------------------------------
# Libraries of this corner
# ----------------------------------------------------------------------------

set lists {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}
if {![dict exists $lists $view]} {
  error "write_views: VIEW is '$view', expected lef, ss, tt or ff"
}
source $::env(PLATFORM_TCL)
foreach library [concat $::env([dict get $lists $view]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $database

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold a single model, so every corner's SPEF has
# the same RC. Each corner still extracts its own, so that a SPEF and the
# Liberty written from it always come from one session.
set spef $folder/${design}_$view.spef
if {$routed} {
  set here [pwd]
  cd $folder
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $design.totCap
  cd $here
} else {
  source $::env(LAYER_PARASITICS_FILE)
  puts "write_views: $stem is not routed, wires are placement estimates"
}

# Wires are annotated before the constraints, which measure the mean clock
# arrival, and again after them, since a port load set after an annotation
# is timed wrongly until the next one.
proc annotate {} {
  if {$::routed} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
annotate

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A timing model counts the clock port's driving cell into every arc (about
# 25 ps), so the constraints are read with set_driving_cell left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "write_views: set_driving_cell left out of the view"
}
set ::clock_tree_built $tree
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
annotate

if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "write_views: $stem has no clock tree, clocks are ideal"
}

# The model must not carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
puts "write_views: $folder/${design}_$view.lib from $stem"

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# The top balances its own registers against the partitions' registers, so
# the latency from the clock port to the register clock pins goes with the
# view. Each figure is midway between the early and the late analysis.
if {$tree} {
  set latencies {}
  set late_sum 0.0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
      lappend latencies [expr {($early + $late) / 2.0}]
      set late_sum [expr {$late_sum + $late}]
    }
  }
  if {![llength $latencies]} {
    error "write_views: no register with a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set stream [open $folder/${design}_${view}_clock.txt w]
  puts $stream "# register clock latency of $design at $view from $stem, ps"
  puts $stream [format "registers %d" [llength $latencies]]
  puts $stream [format "mean %.1f" $mean]
  puts $stream [format "late_mean %.1f" [expr {$late_sum / [llength $latencies]}]]
  puts $stream [format "min %.1f" [tcl::mathfunc::min {*}$latencies]]
  puts $stream [format "max %.1f" [tcl::mathfunc::max {*}$latencies]]
  close $stream
  puts "write_views: $folder/${design}_${view}_clock.txt"
}
