# ============================================================================
# net_slews.tcl : worst load slew of every signal net of the top, one corner
# ============================================================================

# Writes one line a net: name, driver cell, load count, the worst slew at
# its input pins (ps, the corner's maximum) and the Manhattan distance from
# the driver to its farthest load (um). The wires are the SPEF's when
# SLEWS_SPEF is set, else the placement estimate of the flow's layer
# values (flow/lib/set_rc.tcl), so that two runs on one database compare
# the estimate with the extraction (scripts/slew_correlation.py):
#
#   SLEWS_DB=6_final.odb SLEWS_SDC=6_final.sdc SLEWS_BANK_LIB=vlsu_bank_ss.lib \
#   [SLEWS_SPEF=6_final.spef] SLEWS_OUTPUT=slews.txt SLEWS_CORNER=ss \
#   openroad -threads 4 -exit scripts/net_slews.tcl

set root [file normalize [file dirname [info script]]/..]
source $root/scripts/corner_libraries.tcl

foreach name {SLEWS_DB SLEWS_SDC SLEWS_BANK_LIB SLEWS_OUTPUT SLEWS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "net_slews: $name is not set"
  }
}
foreach name {SLEWS_DB SLEWS_SDC SLEWS_BANK_LIB} {
  if {![file exists $::env($name)]} {
    error "net_slews: no file $::env($name)"
  }
}

foreach library [corner_libraries $::env(SLEWS_CORNER)] {
  read_liberty $library
}
read_liberty [macro_library]
read_liberty $::env(SLEWS_BANK_LIB)
read_db $::env(SLEWS_DB)
if {[info exists ::env(SLEWS_SPEF)] && $::env(SLEWS_SPEF) ne ""} {
  if {![file exists $::env(SLEWS_SPEF)]} {
    error "net_slews: no file $::env(SLEWS_SPEF)"
  }
  read_spef $::env(SLEWS_SPEF)
  set wires "extraction $::env(SLEWS_SPEF)"
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $root/flow/lib/set_rc.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}
read_sdc $::env(SLEWS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ps    [expr {1e-12 / [sta::unit_scale time]}]
set out   [open $::env(SLEWS_OUTPUT) w]
puts $out "# net_slews: $::env(SLEWS_DB), corner $::env(SLEWS_CORNER), $wires"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set worst 0.0
  set farthest 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
  }
  puts $out [format "%s %s %d %.1f %.1f" [$net getName] [[[$driver getInst] getMaster] getName] \
    $loads [expr {$worst / $ps}] $farthest]
  incr count
}
close $out
puts "net_slews: $count nets written to $::env(SLEWS_OUTPUT)"
