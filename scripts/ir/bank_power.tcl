# ============================================================================
# bank_power.tcl : instance power of the bank from a netlist VCD
# ============================================================================

foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_liberty $::env(IR_MACRO_LIBERTY)
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)

# Parasitics
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Activity of the replay
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_activity_annotation
report_power

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open $::env(IR_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set count 0
foreach inst [get_cells *] {
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
  incr count
}
close $table
puts [format "POWER      %d instances, %.3f mW in all (typical corner, macros at their Liberty figures)" \
  $count [expr {$total * 1e3}]]
