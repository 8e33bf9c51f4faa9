# ============================================================================
# top_sim_power.tcl : power of the top's cells from a netlist dump
# ============================================================================

foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_activity_annotation
report_power

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set table [open $::env(IR_TOP_CELLS) w]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set box [$inst getBBox]
  puts $table [join [list [$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] \
    [$box xMax] [$box yMax] [$inst getPlacementStatus] $power] \t]
  set total [expr {$total + $power}]
}
close $table
puts [format "TOP        %.3f mW in the top's own cells (typical corner, workload on the netlist)" [expr {$total * 1e3}]]
