# ============================================================================
# bank_clock_sinks.tcl : partition SRAM and register clock latency
# ============================================================================
#
# Record script of runs/skew_window.rst, not a project check. Reads the
# routed partition as the partition views are written (clock port without
# its driving cell, no source latency) and prints the midway clock
# latency of each SRAM clock pin and the range over the pins that
# all_registers returns.
#
#   CORNER=ss openroad -no_init -no_splash -exit runs/bank_clock_sinks.tcl

set corner_names {ss SS ff FF}
if {![info exists ::env(CORNER)] || ![dict exists $corner_names $::env(CORNER)]} {
  error "bank_clock_sinks: set CORNER to ss or ff"
}
set corner $::env(CORNER)
set tag    [dict get $corner_names $corner]
set views  build/flow/vlsu_bank/views
set db     build/flow/vlsu_bank/results/asap7/vlsu_bank/sq24_eco/6_final.odb
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries of the corner
set libraries [concat \
  [glob -nocomplain $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_${tag}_nldm_2{11120,20122}.lib.gz] \
  [glob -nocomplain $nldm/asap7sc7p5t_SEQ_{L,R,SL}VT_${tag}_nldm_220123.lib] \
  $nldm/fakeram_256x64.lib]
if {[llength $libraries] != 16} {
  error "bank_clock_sinks: [llength $libraries] libraries found at $tag, 16 expected"
}
foreach file [list $db $views/vlsu_bank_$corner.spef $views/vlsu_bank.sdc] {
  if {![file exists $file]} {
    error "bank_clock_sinks: $file not found"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $db
read_spef $views/vlsu_bank_$corner.spef

# Constraints as the views read them
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $views/vlsu_bank.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1

proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# SRAM clock pins
set macros [get_pins -hierarchical */u_ram/clk]
if {[llength $macros] != 4} {
  error "bank_clock_sinks: [llength $macros] SRAM clock pins found, 4 expected"
}
foreach pin $macros {
  puts [format "bank_clock_sinks: %s %-28s %6.1f ps" $corner [get_full_name $pin] [midway $pin]]
}

# Pins of all_registers
set latencies {}
set flops {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  lappend latencies [midway $pin]
  if {![string match */u_ram/clk [get_full_name $pin]]} {
    lappend flops [midway $pin]
  }
}
puts [format "bank_clock_sinks: %s all_registers %d clock pins, %d SRAM, %.1f to %.1f ps" \
  $corner [llength $latencies] [expr {[llength $latencies] - [llength $flops]}] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
puts [format "bank_clock_sinks: %s flip-flops %d clock pins, %.1f to %.1f ps" \
  $corner [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
