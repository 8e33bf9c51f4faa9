# ============================================================================
# eco_supply.tcl : supply pins of cells that an ECO round added
# ============================================================================

# global_connect leaves dont_touch cells alone, so the two clock stages that
# eco_clock.tcl adds ahead of partition columns 2 and 3 kept their VDD and
# VSS pins off the supply nets (the sign-off grid check found them on
# last_eco). Their rails abut the row's rails, so no shape changes: this
# ties every open supply pin and saves the database for the final report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

proc open_supply_pins {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

set before [open_supply_pins $block]
puts "eco_supply: [llength $before] supply pins open: [join $before {, }]"

set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set after [open_supply_pins $block]
puts "eco_supply: [llength $after] supply pins left open"
if {[llength $after]} {
  error "eco_supply: supply pins on no net: [join $after {, }]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
