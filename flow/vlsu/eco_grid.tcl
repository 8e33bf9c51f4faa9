# ============================================================================
# eco_grid.tcl : supply grid of the routed top drawn again
# ============================================================================

# The grid is ripped up and drawn again from PDN_TCL, with the bump pins of
# POST_PDN_TCL, for changes on M8 and M9, which carry no signal. On the
# routed top the layers below came out with the same number of shapes as
# before.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
