# ============================================================================
# skew_trial.tcl : flat clock sinks by group, with trial cell swaps
# ============================================================================

# A record script of runs/skew_eco_run.rst, not a check. It reads both
# levels flat as scripts/flat_timing.tcl does (func constraints, propagated
# clocks, each sink midway between the early and the late arrival), swaps
# the cells given in SWAPS ("instance:cell ..."), and prints the earliest
# and latest sink of each group (each bank's SRAM clock pins and registers,
# the top's registers), the skew, and the worst setup and hold slack:
#
#   FLAT_CORNER=ss FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... \
#   FLAT_BANK_NETLIST=... FLAT_BANK_SPEF=... SWAPS="clock_column_0:BUFx16f_ASAP7_75t_R" \
#   sta -no_splash -exit runs/skew_trial.tcl

set root [file normalize [file dirname [info script]]/..]
foreach name {FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BANK_NETLIST FLAT_BANK_SPEF} {
  if {![info exists ::env($name)] || ![string length $::env($name)]} {
    puts "skew_trial: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
source $root/scripts/corner_libraries.tcl
set libraries [corner_libraries $corner]
lappend libraries [macro_library]
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes vlsu
read_spef $::env(FLAT_TOP_SPEF)
for {set bank 0} {$bank < 8} {incr bank} {
  read_spef -path "g_bank\[$bank\].u_bank" $::env(FLAT_BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc $root/constraints/vlsu_func.sdc
set_propagated_clock [all_clocks]

set swaps [expr {[info exists ::env(SWAPS)] ? $::env(SWAPS) : ""}]
foreach pair $swaps {
  lassign [split $pair :] name cell
  replace_cell [get_cells $name] [get_lib_cells */$cell]
  puts "swap $name -> $cell"
}

# The registers' clock pins hold the SRAM clock pins too, since the
# macro's Liberty has timing checks on them.
set sinks [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
set port [sta::find_pin clk]
set port_arrival [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2}]
set low 1e30
set high -1e30
foreach pin $sinks {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    continue
  }
  set arrival [expr {($early + $late) / 2 - $port_arrival}]
  set name [get_full_name $pin]
  if {[regexp {^g_bank\[(\d)\]} $name -> bank]} {
    set group "bank$bank[expr {[string match *u_sram* $name] ? {macro} : {reg}}]"
  } else {
    set group top
  }
  if {![info exists group_low($group)] || $arrival < $group_low($group)} {
    set group_low($group) $arrival
  }
  if {![info exists group_high($group)] || $arrival > $group_high($group)} {
    set group_high($group) $arrival
  }
  if {$arrival < $low} {
    set low $arrival
    set low_name $name
  }
  if {$arrival > $high} {
    set high $arrival
    set high_name $name
  }
}
foreach group [lsort [array names group_low]] {
  puts [format "group %-12s %.1f %.1f" $group $group_low($group) $group_high($group)]
}
puts [format "earliest %.1f %s" $low $low_name]
puts [format "latest %.1f %s" $high $high_name]
puts [format "skew %.1f" [expr {$high - $low}]]
puts [format "setup %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
exit 0
