# ============================================================================
# eco_trunk.tcl : net names and supply ties of the routed clock trunk
# ============================================================================

# The trunk hook of the routed top named each buffer's output net as the
# buffer itself, which a Verilog netlist cannot hold, and left the buffers'
# supply pins off their nets. This renames the nets and ties the pins, and
# changes no shape, so the routing stands as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net eq "NULL"} {
    continue
  }
  $net rename "[$inst getName]_clk"
  incr renamed
}

# Trunk buffers are dont_touch, which global_connect leaves alone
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

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "eco_trunk: $renamed nets renamed, $open supply pins left open"
if {$open} {
  error "eco_trunk: $open supply pins are on no net"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
