# ============================================================================
# top_power.tcl : estimated power and supply shapes of the top's cells
# ============================================================================

foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_db $::env(IR_TOP_ODB)
read_sdc $::env(IR_TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# No simulation of the top's netlist is made. Its functional inputs toggle
# as often as in the workload run and the banks' outputs as often as bank
# 0's, and the timer carries that through the logic. The figures are
# therefore estimates.
set rates [dict create]
set stream [open $::env(IR_RATES)]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "activity"} {
    dict set rates [lindex $line 1] [lindex $line 2]
  }
}
close $stream

set_power_activity -input -activity [dict get $rates top_inputs] -duty 0.5
set_power_activity -input_ports [get_ports {rst_n presetn apb_* scan_* test_mode}] -activity 0.0 -duty 0.5
set banks [get_cells -filter "ref_name == vlsu_bank"]
set_power_activity -pins [get_pins -of_objects $banks -filter "direction == output"] \
  -activity [dict get $rates bank_outputs] -duty 0.5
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
puts [format "TOP        %.3f mW in the top's own cells (typical corner, estimated activity)" [expr {$total * 1e3}]]

# ----------------------------------------------------------------------------
# Supply shapes up to M6
# ----------------------------------------------------------------------------

# Straps from M7 up and their vias are drawn again over each window, so
# only the lower grid is written.
set tech  [ord::get_db_tech]
set upper [lmap name {M7 M8 M9 Pad} { $tech findLayer $name }]
set shapes [open $::env(IR_TOP_SHAPES) w]
set written [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set type [$box getWireShapeType]
      if {![$box isVia]} {
        if {[$box getTechLayer] ni $upper} {
          puts $shapes [list wire [$net getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type]
        }
        continue
      }
      lassign [$box getViaXY] x y
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
        if {[$via getTopLayer] ni $upper} {
          puts $shapes [list techvia [$net getName] [$via getName] $x $y $type]
        }
        continue
      }
      if {[$via getTopLayer] in $upper} {
        continue
      }
      if {![dict exists $written [$via getName]]} {
        if {![$via hasParams]} {
          error "top_power: via [$via getName] is given by shapes, not by parameters"
        }
        set params [$via getViaParams]
        puts $shapes [list via [$via getName] \
          [[$params getBottomLayer] getName] [[$params getCutLayer] getName] [[$params getTopLayer] getName] \
          [$params getXCutSize] [$params getYCutSize] [$params getXCutSpacing] [$params getYCutSpacing] \
          [$params getXBottomEnclosure] [$params getYBottomEnclosure] \
          [$params getXTopEnclosure] [$params getYTopEnclosure] \
          [$params getNumCutRows] [$params getNumCutCols] [$params getXOrigin] [$params getYOrigin] \
          [$params getXTopOffset] [$params getYTopOffset] [$params getXBottomOffset] [$params getYBottomOffset]]
        dict set written [$via getName] 1
      }
      puts $shapes [list blockvia [$net getName] [$via getName] $x $y $type]
    }
  }
}
close $shapes
