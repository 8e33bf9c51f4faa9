# ============================================================================
# write_sdc.tcl : one mode's constraints written out for hand-off
# ============================================================================

# One level and one mode a session, at SS on the routed netlist:
#   SIGNOFF_MODE=func SDC_DESIGN=vlsu SDC_NETLIST=... SDC_SPEF=... \
#   SDC_LIBERTY=vlsu_bank_ss.lib SDC_OUTPUT=... sta -no_splash -exit scripts/write_sdc.tcl

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL  $text"
}
proc finish {} {
  if {$::failures} {
    puts "write_sdc: $::failures failed"
    exit 1
  }
  puts "write_sdc: PASS"
  exit 0
}

foreach name {SIGNOFF_MODE SDC_DESIGN SDC_NETLIST SDC_SPEF SDC_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set mode   $::env(SIGNOFF_MODE)
set design $::env(SDC_DESIGN)
set root   [file normalize [file dirname [info script]]/..]
set source $root/constraints/${design}_$mode.sdc
set blocks [expr {[info exists ::env(SDC_LIBERTY)] ? $::env(SDC_LIBERTY) : ""}]

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------

# SDC_LIBERTY holds the macro and partition views that the level
# instantiates, so that a derate on a library cell is written only where
# the level holds that cell.
source $root/scripts/corner_libraries.tcl
set libraries [corner_libraries ss]
foreach path [concat $libraries $blocks [list $::env(SDC_NETLIST) $::env(SDC_SPEF) $source]] {
  if {![file isfile $path]} {
    fail "input '$path' is missing"
  }
}
if {$failures} {
  finish
}
suppress_msg 1212
foreach library [concat $libraries $blocks] {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(SDC_NETLIST)
if {[catch {link_design -no_black_boxes $design} message]} {
  fail "link_design: $message"
  finish
}
read_spef $::env(SDC_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# SIGNOFF_MODE selects the mode's own case analysis, and the routed tree
# lets the port budgets name the register at the mean clock arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $source} message]} {
  fail "read_sdc $source: $message"
  finish
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUTPUT)

# ----------------------------------------------------------------------------
# Written file
# ----------------------------------------------------------------------------

set file [open $::env(SDC_OUTPUT)]
set text [read $file]
close $file
foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [get_property $clock period]
  if {[regexp "create_clock -name $name -period (\[0-9.\]+)" $text -> written] && $written == $period} {
    puts [format "clock         %-5s %.1f ps" $name $period]
  } else {
    fail "clock $name of $period ps is not written"
  }
}
foreach command {set_input_delay set_output_delay set_case_analysis set_max_delay set_false_path set_timing_derate set_driving_cell set_load} {
  puts [format "%-24s %6d lines" $command [regexp -all -line "^$command\\M" $text]]
}
puts [format "%-24s %6d" "reference pins" [regexp -all -- {-reference_pin} $text]]
puts "written       $::env(SDC_OUTPUT) from $source, mode $mode"
finish
