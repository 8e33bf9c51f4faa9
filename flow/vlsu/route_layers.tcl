# ============================================================================
# route_layers.tcl : the top's clock trunk and branches on M6 and M7
# ============================================================================

# Run before the global route (PRE_GLOBAL_ROUTE_TCL). The plan puts the
# clock trunk, the root and the branches to the partitions and to the west
# block on M6 and M7. The global router gives its clock layer range to every
# clock net of the clock type that drives no register clock pin, and the
# tree builder's levels below the taps are such nets too: with all of them
# held to M6 and M7, the first global route of the top ran 45 extra
# congestion iterations where it had run 5, and was stopped
# (runs/top_m6.rst). So only the net of the clk port and the nets driven by
# the trunk, root and branch cells of flow/vlsu/clock_trunk.tcl keep the
# clock type and get the range. The other clock nets that drive no register
# (the feeds and taps of flow/vlsu/clock_balance.tcl, the tree builder's
# upper levels) take the signal type and the signal range, as the leaf nets
# have, and lose the tree builder's non-default rule: a net of the signal
# type that kept it was counted with a usage of about 200 tracks in single
# global-route cells (runs/top_m6.rst). Nets that reach a register or
# partition clock pin are leaf nets to the router, which routes them on the
# signal range whatever their type; they keep their type and rule as in
# the runs before. Timing does not read the net type. The range is stored
# in the database, so the ECO round's routes keep it.
if {![info exists ::env(CLOCK_TRUNK_LAYERS)] || ![regexp {^M\d-M\d$} $::env(CLOCK_TRUNK_LAYERS)]} {
  error "route_layers: CLOCK_TRUNK_LAYERS is not a range like M6-M7"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set kept {}
set changed 0
set rules 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  set name [$net getName]
  if {(![llength $drivers] && $name eq "clk") ||
      ([llength $drivers] && [regexp {^clock_(trunk_\d+|root|west|west_\d+|half_\d+|column_\d+)$} [lindex $drivers 0]])} {
    if {[$net getNonDefaultRule] ne "NULL"} {
      error "route_layers: trunk net $name has a non-default rule"
    }
    lappend kept $name
    continue
  }
  # Leaf nets keep their type and non-default rule
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(SDF|DFF|fakeram)} [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaves
    continue
  }
  $net setSigType SIGNAL
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
  incr changed
}
if {[lsearch -exact $kept clk] < 0 || [llength [lsearch -all -glob $kept clock_root*]] == 0} {
  error "route_layers: the clk port net or the root's net is not among the clock nets kept: $kept"
}

set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set low  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set high [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
if {"$low-$high" ne $::env(CLOCK_TRUNK_LAYERS)} {
  error "route_layers: the clock range is $low-$high after set_routing_layers, not $::env(CLOCK_TRUNK_LAYERS)"
}
puts "route_layers: [llength $kept] nets of the clk port, trunk, root and branches on $low-$high; $leaves leaf clock nets as they were; $changed other clock nets routed as signals, $rules of them without their non-default rule"
