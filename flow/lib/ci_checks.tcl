# ============================================================================
# ci_checks.tcl : placed bank must be constrained, legal and supplied
# ============================================================================

# The committed constraints are read afresh onto the placed database, so an
# object that they name and the netlist lacks shows as a warning in this
# session's log, which the Makefile turns into a failure.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CI_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} violations]} {
  lappend failures "check_placement: $violations"
} elseif {$violations ne "" && $violations != 0} {
  lappend failures "check_placement found $violations violations"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 4} {
  lappend failures "expected 4 macros, found [llength $macros]"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    lappend failures "$net fails check_power_grid: $connected"
  }
}

foreach failure $failures {
  puts "ci_checks: $failure"
}
if {[llength $failures]} {
  error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: constraints, placement, macros and supplies pass"
