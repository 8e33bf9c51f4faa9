# ============================================================================
# clock_balance.tcl : feed stages of the top against the partitions' tree
# ============================================================================

# clock_trunk.tcl gives each west feed a first guess of delay stages. Once
# the tree is built, each feed gets stages added or taken out so that all
# of its registers, from the earliest to the latest, lie inside the window
# that the flat clock limits leave at both corners, given the partitions'
# own sinks: the partition clock pins' arrival plus the routed partition's
# earliest and latest register and macro clock latency, from its timing
# views (BANK_CLOCK_FILE at SS, BANK_CLOCK_FILE_FAST at FF). The window is
#
#   latest partition sink - skew limit + margin
#     ... min(earliest partition sink + skew limit, insertion limit) - margin
#
# Within it, the feed's mean goes as near as it can to the partitions'
# mean register latency, which keeps the top-to-partition paths' hold.
#
# All figures are taken midway between the early and the late analysis of
# one corner, as the flat check measures them. The session holds both
# corners, so a pin's late arrival is the slow corner's with the 5% late
# derate, and its early arrival the fast corner's with the 5% early
# derate; the midway figure of a corner is that arrival divided by its
# derate. In ps.

set block [ord::get_db_block]
set clock_buffer BUFx16f_ASAP7_75t_SL
set insertion_limit 595.0
set skew_limit      100.0
set window_margin   {ss 10.0 ff 7.0}
# Shared with the procedures; the flow sources this file inside one.
set ::derate        {ss 1.05 ff 0.95}

proc read_clock_file {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "clock_balance: no partition clock latency file ($variable)"
  }
  set stream [open $::env($variable)]
  set figures [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(mean|late_mean|min|max)\s+([-0-9.]+)} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $stream
  foreach key {mean min max} {
    if {![dict exists $figures $key]} {
      error "clock_balance: no $key in $::env($variable)"
    }
  }
  return $figures
}
set bank [dict create ss [read_clock_file BANK_CLOCK_FILE] ff [read_clock_file BANK_CLOCK_FILE_FAST]]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Midway arrival of a pin at one corner (see above)
proc arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_balance: no clock arrival at [[$iterm getInst] getName]"
  }
  return [expr {$value / [dict get $::derate $corner]}]
}

# Earliest, mean and latest arrival of a set of pins at one corner
proc spread {iterms corner} {
  set low 1e30
  set high -1e30
  set sum 0.0
  foreach iterm $iterms {
    set value [arrival $iterm $corner]
    set low  [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    set sum  [expr {$sum + $value}]
  }
  list $low [expr {$sum / [llength $iterms]}] $high
}

# Register clock pins behind a net, through clock buffers, inverters and
# gates
proc register_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend sinks $iterm
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins [$inst findITerm clk]
  }
}
set ::window [dict create]
foreach corner {ss ff} {
  lassign [spread $partition_pins $corner] pin_low pin_mean pin_high
  set figures [dict get $bank $corner]
  set earliest [expr {$pin_low + [dict get $figures min]}]
  set latest   [expr {$pin_high + [dict get $figures max]}]
  set margin   [dict get $window_margin $corner]
  set low      [expr {$latest - $skew_limit + $margin}]
  set high     [expr {min($earliest + $skew_limit, $insertion_limit) - $margin}]
  set aim      [expr {$pin_mean + [dict get $figures mean]}]
  dict set ::window $corner [list $low $high $aim]
  puts [format "clock_balance: %s partition pins %.1f to %.1f ps, partition sinks %.1f to %.1f ps, mean register %.1f ps" \
    $corner $pin_low $pin_high $earliest $latest $aim]
  puts [format "clock_balance: %s window for the top's registers %.1f to %.1f ps" $corner $low $high]
}

# Stage change that puts a feed's sinks inside the window at both corners,
# or as little outside it as can be, and its mean nearest the partitions'
# mean register at SS
proc best_change {figures steps smallest} {
  set best {}
  for {set change $smallest} {$change <= 6} {incr change} {
    set outside 0.0
    foreach corner {ss ff} {
      lassign [dict get $figures $corner] low mean high
      lassign [dict get $::window $corner] window_low window_high aim
      set shift [expr {$change * [dict get $steps $corner]}]
      set outside [expr {$outside + max(0.0, $window_low - $low - $shift) + max(0.0, $high + $shift - $window_high)}]
    }
    lassign [dict get $figures ss] low mean high
    set distance [expr {abs($mean + $change * [dict get $steps ss] - [lindex [dict get $::window ss] 2])}]
    set cost [list $outside $distance]
    if {$best eq {} || [lindex $cost 0] < [lindex $best 1] - 1e-6 ||
        (abs([lindex $cost 0] - [lindex $best 1]) < 1e-6 && $distance < [lindex $best 2])} {
      set best [list $change $outside $distance]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Feeds
# ----------------------------------------------------------------------------

foreach group {registers small_gates large_gates remote_registers} {
  set stages {}
  for {set stage 1} {[set inst [$block findInst clock_${group}_feed_$stage]] ne "NULL"} {incr stage} {
    lappend stages $inst
  }
  if {[llength $stages] < 2} {
    puts "clock_balance: the $group feed has [llength $stages] stages, left alone"
    continue
  }
  set last_net [[[lindex $stages end] findITerm Y] getNet]
  set sinks [register_sinks $last_net]
  if {![llength $sinks]} {
    error "clock_balance: no register behind the $group feed"
  }
  set figures [dict create]
  set steps   [dict create]
  foreach corner {ss ff} {
    dict set figures $corner [spread $sinks $corner]
    set first_in [arrival [[lindex $stages 0] findITerm A] $corner]
    set last_in  [arrival [[lindex $stages end] findITerm A] $corner]
    dict set steps $corner [expr {($last_in - $first_in) / ([llength $stages] - 1)}]
  }
  # Keep one stage, which drives the tap
  lassign [best_change $figures $steps [expr {1 - [llength $stages]}]] change outside
  foreach corner {ss ff} {
    lassign [dict get $figures $corner] low mean high
    puts [format "clock_balance: %-16s %s %4d registers %.1f / %.1f / %.1f ps, %d stages of %.1f ps, %+d, %.1f ps outside" \
      $group $corner [llength $sinks] $low $mean $high [llength $stages] [dict get $steps $corner] $change $outside]
  }

  if {$change < 0} {
    set source [[[lindex $stages 0] findITerm A] getNet]
    set held [$source isDoNotTouch]
    $source setDoNotTouch 0
    set input [[lindex $stages [expr {-$change}]] findITerm A]
    $input disconnect
    $input connect $source
    foreach inst [lrange $stages 0 [expr {-$change - 1}]] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    $source setDoNotTouch $held
    set stages [lrange $stages [expr {-$change}] end]
    set index 0
    foreach inst $stages {
      $inst rename clock_${group}_feed_[incr index]
      [[$inst findITerm Y] getNet] rename clock_${group}_feed_${index}_clk
    }
  }

  # New stages beside the last one, ahead of the tap. The estimate is made
  # again first, since the resizer refuses to work on parasitics that the
  # removals above left stale (EST-0104).
  if {$change > 0} {
    estimate_parasitics -placement
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [[lindex $stages end] getLocation] x y
  for {set k 1} {$k <= $change} {incr k} {
    set net [[[lindex $stages end] findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set name clock_${group}_feed_[expr {[llength $stages] + 1}]
    set made [insert_buffer -buffer_cell $clock_buffer -load_pins $loads \
      -location [list [expr {$x / double($dbu) + 1.5 * $k}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_clk]
    set inst [sta::sta_to_db_inst $made]
    if {[$inst getName] ne $name} {
      $inst rename $name
    }
    lappend stages $inst
  }
}

estimate_parasitics -placement
foreach group {registers small_gates large_gates remote_registers} {
  set last NULL
  for {set stage 1} {[set inst [$block findInst clock_${group}_feed_$stage]] ne "NULL"} {incr stage} {
    set last $inst
  }
  if {$last ne "NULL"} {
    set sinks [register_sinks [[$last findITerm Y] getNet]]
    foreach corner {ss ff} {
      lassign [spread $sinks $corner] low mean high
      lassign [dict get $::window $corner] window_low window_high
      puts [format "clock_balance: %-16s %s now %.1f / %.1f / %.1f ps in %.1f to %.1f ps" \
        $group $corner $low $mean $high $window_low $window_high]
    }
  }
}
