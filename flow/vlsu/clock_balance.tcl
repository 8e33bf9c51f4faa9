# ============================================================================
# clock_balance.tcl : feed stages of the top against the partitions' tree
# ============================================================================

# clock_trunk.tcl gives each west feed a first guess of delay stages. Once
# the tree is built, each feed is set so that its registers are clocked
# with the partitions' registers: the partition clock pins' arrival plus
# the mean latency of the routed partition's tree, from its timing view
# (BANK_CLOCK_FILE). Stages are added at the end of a feed or taken from
# its start. All figures are late arrivals at the slow corner, in ps.

set block [ord::get_db_block]
set clock_buffer BUFx16f_ASAP7_75t_SL

if {![info exists ::env(BANK_CLOCK_FILE)] || ![file exists $::env(BANK_CLOCK_FILE)]} {
  error "clock_balance: no partition clock latency file (BANK_CLOCK_FILE)"
}
set stream [open $::env(BANK_CLOCK_FILE)]
set bank_latency ""
while {[gets $stream line] >= 0} {
  if {[regexp {^late_mean\s+([-0-9.]+)} $line -> value]} {
    set bank_latency $value
  }
}
close $stream
if {$bank_latency eq ""} {
  error "clock_balance: no late_mean in $::env(BANK_CLOCK_FILE)"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc late_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_balance: no clock arrival at [[$iterm getInst] getName]"
  }
  return $value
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

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins [$inst findITerm clk]
  }
}
set target [expr {[mean_arrival $partition_pins] + $bank_latency}]
puts [format "clock_balance: partition pins at %.1f ps, partition registers at %.1f ps" \
  [mean_arrival $partition_pins] $target]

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
  set first_in  [late_arrival [[lindex $stages 0] findITerm A]]
  set last_in   [late_arrival [[lindex $stages end] findITerm A]]
  set step      [expr {($last_in - $first_in) / ([llength $stages] - 1)}]
  set mean      [mean_arrival $sinks]
  set change    [expr {round(($target - $mean) / $step)}]

  # Keep one stage, which drives the tap
  set change [expr {max($change, 1 - [llength $stages])}]
  puts [format "clock_balance: %-16s %4d registers at %.1f ps, %d stages of %.1f ps, %+d" \
    $group [llength $sinks] $mean [llength $stages] $step $change]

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
    puts [format "clock_balance: %-16s now at %.1f ps against %.1f ps" \
      $group [mean_arrival [register_sinks [[$last findITerm Y] getNet]]] $target]
  }
}
