# ============================================================================
# clock_gate_slew.tcl : slew at the clock pins of the top's clock gates
# ============================================================================

# A record script of runs/skew_eco_run.rst, not a check. Sign-off's
# clock-slew item counts register clock pins only; this reads the clock
# pins of the top's clock gates at one corner, on the routed top with its
# SPEF and the partitions' Liberty view, with propagated clocks:
#
#   GATE_CORNER=tt GATE_TOP_NETLIST=... GATE_TOP_SPEF=... GATE_BANK_LIB=... \
#   sta -no_splash -exit runs/clock_gate_slew.tcl

set root [file normalize [file dirname [info script]]/..]
foreach name {GATE_CORNER GATE_TOP_NETLIST GATE_TOP_SPEF GATE_BANK_LIB} {
  if {![info exists ::env($name)] || ![string length $::env($name)]} {
    puts "clock_gate_slew: $name is not set"
    exit 1
  }
}
source $root/scripts/corner_libraries.tcl
set libraries [corner_libraries $::env(GATE_CORNER)]
lappend libraries [macro_library] $::env(GATE_BANK_LIB)
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(GATE_TOP_NETLIST)
link_design vlsu
read_spef $::env(GATE_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/vlsu_func.sdc
set_propagated_clock [all_clocks]

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
  puts "clock_gate_slew: no clock gate found"
  exit 1
}
set worst 0.0
set worst_pin ""
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "name == CLK"]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock gates %d, worst clock-pin slew %.1f ps at %s" [llength $gates] $worst $worst_pin]
exit 0
