# ============================================================================
# eco_vt.tcl : threshold-voltage swaps on the routed top, no wire changes
# ============================================================================

# The R, L and SL versions of each standard cell of the kit have the same
# size, pins and obstructions; only the implant layers differ. Each swap is
# checked for this (flow/lib/vt_footprint.tcl). A swap between them
# therefore keeps every wire, and the extraction of the routed database
# stays valid.
# Every incremental route of this top since the partition views gained
# their slew limit stopped on DRT-1231, and each fresh route moved timing
# by tens of ps (runs/top_final_eco.rst), so the last setup, hold and slew
# misses are taken here by swaps alone:
#
#   0. named clock stages take the threshold voltage given for them
#      (VT_CLOCK_SWAPS), where the reason is stated with the list;
#   1. setup: cells of the data paths that miss at SS by less than the
#      margin go one step faster (R to L, L to SL), worst paths first;
#   2. useful skew: where setup is still under the margin, the clock
#      buffer of the capture register goes one step slower if that helps;
#   3. slew: the driver of every net whose loads exceed the slew limit at
#      any corner goes one step faster;
#   4. hold: cells of the data paths under the hold margin at FF go one
#      step slower where their setup slack at SS allows (and, with the
#      guard, no other hold path loses);
#   5. hold by the launch clock: where hold is still under the margin, the
#      clock buffer of the launch register goes one step slower if that
#      helps;
#
# each pass re-timed on the SPEF of the routed database. Cells of the clock
# networks are left alone outside steps 0, 2 and 5.
#
# Inputs: ECO_SPEF (the extraction of the routed database, read for both
# corners), VT_SETUP_MARGIN (ps, default 5), VT_HOLD_MARGIN (ps, default
# 0), VT_HOLD_GUARD (default off), VT_PASSES (default 12), VT_CLOCK_SWAPS
# (optional), PORT_MARGIN (1: port budgets against the whole design's mean,
# flow/lib/port_margin.tcl).

if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
  error "eco_vt: no ECO_SPEF"
}
# Margins in the library's time unit, ps.
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(VT_HOLD_MARGIN)] ? $::env(VT_HOLD_MARGIN) : 0}]
set hold_guard   [expr {[info exists ::env(VT_HOLD_GUARD)] && $::env(VT_HOLD_GUARD)}]
set passes [expr {[info exists ::env(VT_PASSES)] ? $::env(VT_PASSES) : 12}]

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(FLOW_SDC) $::env(RESULTS_DIR)/6_eco_input.sdc
load_design 6_final.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Port budgets against the whole design's mean, as in the tree step
if {[info exists ::env(PORT_MARGIN)] && $::env(PORT_MARGIN)} {
  source $::env(FLOW_LIB)/port_margin.tcl
}

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Threshold-voltage steps
# ----------------------------------------------------------------------------

set faster {R L L SL}
set slower {SL L L R}

proc vt_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    return $vt
  }
  return ""
}

# The master one step away, or NULL at the end of the range.
proc stepped_master {inst steps} {
  set name [[$inst getMaster] getName]
  set vt [vt_of $name]
  if {$vt eq "" || ![dict exists $steps $vt]} {
    return NULL
  }
  set base [string range $name 0 end-[string length $vt]]
  return [$::db findMaster "$base[dict get $steps $vt]"]
}

# Cells of the clock networks, found by walking back from every register
# and partition clock pin through buffers, inverters and the clock inputs
# of clock gates. They are left alone, so that the tree keeps its balance.
set todo {}
foreach net [get_nets -of_objects [concat [all_registers -clock_pins] [get_pins -quiet {g_bank*/clk g_bank*/pclk}]]] {
  lappend todo [sta::sta_to_db_net $net]
}
set todo [lsort -unique $todo]
set seen_nets [dict create]
set clock_cells [dict create]
set clock_masters [dict create]
while {[llength $todo]} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  if {$net eq "NULL" || [dict exists $seen_nets $net]} {
    continue
  }
  dict set seen_nets $net 1
  set name [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    dict incr clock_masters [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
    if {[regexp {^ICG} $master]} {
      set inputs {CLK}
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set inputs {A}
    } else {
      # Registers and partitions end the walk (a divided or generated clock
      # would start there); any other cell is an error, so that no clock
      # cell goes unnoticed.
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] || [$inst isBlock]} {
        continue
      }
      error "eco_vt: clock net $name driven by [$inst getName] ($master)"
    }
    foreach input $inputs {
      set in [$inst findITerm $input]
      if {$in eq "NULL"} {
        error "eco_vt: clock cell [$inst getName] ($master) has no pin $input"
      }
      lappend todo [$in getNet]
    }
  }
}
puts "eco_vt: [dict size $clock_cells] cells on [dict size $seen_nets] clock nets left alone: $clock_masters"

# Cells that may be swapped: standard cells of the kit that are neither
# dont_touch nor on a clock network.
proc swappable {inst} {
  return [expr {![$inst isDoNotTouch] && [vt_of [[$inst getMaster] getName]] ne "" &&
                ![dict exists $::clock_cells [$inst getName]]}]
}

set swaps [dict create]

# Every swap is checked against the kit: a master that differs in size,
# pins or routing-layer shapes stops the stage.
source [file join [file dirname [info script]] .. lib vt_footprint.tcl]

proc swap {inst master} {
  set difference [vt_footprint_difference [$inst getMaster] $master]
  if {$difference ne ""} {
    error "eco_vt: [[$inst getMaster] getName] and [$master getName] differ: $difference"
  }
  if {![dict exists $::swaps $inst]} {
    dict set ::swaps $inst [[$inst getMaster] getName]
  }
  $inst swapMaster $master
}

proc summary {label} {
  puts "eco_vt: $label: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    slew pins [llength [slew_violators]], swaps [dict size $::swaps]"
}

# Pins over their slew limit, read from the timer's own check report (all
# corners). A line of the report that is not understood stops the stage.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_vt: slew report line not understood: $line"
    }
  }
  return [lsort -unique $pins]
}

proc data_cells {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set dbinst [sta::sta_to_db_inst $inst]
      if {$dbinst eq "NULL" || ![swappable $dbinst]} {
        continue
      }
      dict set cells [$dbinst getName] $dbinst
    }
  }
  return [dict values $cells]
}

summary "start"

# ----------------------------------------------------------------------------
# 0. Named clock stages
# ----------------------------------------------------------------------------

# VT_CLOCK_SWAPS lists clock cells and the threshold voltage each takes,
# as instance:vt pairs; the reason for each stands where the list is set.
if {[info exists ::env(VT_CLOCK_SWAPS)]} {
  foreach pair $::env(VT_CLOCK_SWAPS) {
    if {![regexp {^(.+):(R|L|SL)$} $pair -> name vt]} {
      error "eco_vt: clock swap $pair is not instance:vt"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $clock_cells $name]} {
      error "eco_vt: clock swap $pair names no clock cell"
    }
    set old [[$inst getMaster] getName]
    set master [$db findMaster "[regsub {(R|L|SL)$} $old {}]$vt"]
    if {$master eq "NULL"} {
      error "eco_vt: no master for $pair"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    swap $inst $master
    $inst setDoNotTouch $held
    puts "eco_vt: clock stage $name from $old to [$master getName]"
  }
  summary "named clock stages"
}

# ----------------------------------------------------------------------------
# 1. Setup
# ----------------------------------------------------------------------------

for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
              -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach inst [data_cells $ends] {
    set master [stepped_master $inst $faster]
    if {$master ne "NULL"} {
      swap $inst $master
      incr count
    }
  }
  summary "setup pass $pass, [llength $ends] endpoints, $count cells one step faster"
  if {!$count} {
    break
  }
}

# ----------------------------------------------------------------------------
# 2. Useful skew at the leaves
# ----------------------------------------------------------------------------

# Where a setup slack under the margin is left, the leaf buffer that clocks
# its capture register goes one step slower, and so clocks every register
# on that leaf later; a leaf already at the slowest step passes the turn to
# the buffer that drives it, up to three levels. The swap stays only if the
# worst setup slack at SS rises, or the total negative slack improves while
# the worst slack holds, and hold at FF gains no miss and does not fall.
proc clock_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch] && [dict exists $::clock_cells [$inst getName]] &&
          [regexp {^BUF} [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return NULL
}

proc skew_candidate {pin} {
  set inst [clock_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
  for {set level 0} {$level < 3 && $inst ne "NULL"} {incr level} {
    if {[stepped_master $inst $::slower] ne "NULL"} {
      return $inst
    }
    set inst [clock_driver [[$inst findITerm A] getNet]]
  }
  return NULL
}

for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
              -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set leaves [dict create]
  foreach path_end $ends {
    set capture [[$path_end pin] instance]
    set clock_pin [lindex [get_pins -quiet -of_objects $capture -filter "is_clock == 1"] 0]
    if {$clock_pin eq ""} {
      continue
    }
    set leaf [skew_candidate $clock_pin]
    if {$leaf ne "NULL"} {
      dict set leaves $leaf 1
    }
  }
  set count 0
  foreach leaf [dict keys $leaves] {
    set master [stepped_master $leaf $slower]
    if {$master eq "NULL"} {
      continue
    }
    set old [$leaf getMaster]
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set hold_misses [sta::endpoint_violation_count min]
    swap $leaf $master
    set better [expr {[sta::worst_slack_cmd max] > $wns ||
                      ([sta::total_negative_slack_cmd max] > $tns && [sta::worst_slack_cmd max] >= $wns)}]
    if {$better && [sta::worst_slack_cmd min] >= min($hold, 0.0) &&
        [sta::endpoint_violation_count min] <= $hold_misses} {
      incr count
      puts "eco_vt: clock buffer [$leaf getName] one step slower"
    } else {
      $leaf swapMaster $old
    }
  }
  summary "useful skew pass $pass, [dict size $leaves] leaves, $count one step slower"
  if {!$count} {
    break
  }
}

# ----------------------------------------------------------------------------
# 3. Slew
# ----------------------------------------------------------------------------

for {set pass 1} {$pass <= $passes} {incr pass} {
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins $name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set dbinst [sta::sta_to_db_inst [$driver instance]]
      if {$dbinst ne "NULL" && [swappable $dbinst]} {
        dict set drivers [$dbinst getName] $dbinst
      }
    }
  }
  set count 0
  foreach inst [dict values $drivers] {
    set master [stepped_master $inst $faster]
    if {$master ne "NULL"} {
      swap $inst $master
      incr count
    }
  }
  summary "slew pass $pass, $count drivers one step faster"
  if {!$count} {
    break
  }
}

set slew_count [llength [slew_violators]]

# Worst setup slack at SS, in ps, of the paths through the cell's outputs.
proc setup_slack_through {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach path_end [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1] {
      set worst [expr {min($worst, [sta::format_time [$path_end slack] 3])}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# 4. Hold
# ----------------------------------------------------------------------------

# A slower register also needs more hold time at its own data and scan
# inputs. With VT_HOLD_GUARD set, a swap therefore stays only if the worst
# hold slack at FF does not fall below its value before the swap (or the
# margin) and the summed shortfall under the margin does not grow. vt_eco
# and close_eco ran without the guard. With no margin the shortfall is the
# hold TNS.
proc hold_shortfall {margin} {
  set sum 0.0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 2000 -endpoint_path_count 1] {
    set sum [expr {$sum + $margin - [sta::format_time [$path_end slack] 3]}]
  }
  return $sum
}

for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
              -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach inst [data_cells $ends] {
    set master [stepped_master $inst $slower]
    if {$master eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    if {$hold_guard} {
      set hold [sta::worst_slack_cmd min]
      set shortfall [hold_shortfall $hold_margin]
    }
    swap $inst $master
    if {[setup_slack_through $inst] < $setup_margin || [llength [slew_violators]] > $slew_count ||
        ($hold_guard && ([sta::worst_slack_cmd min] < min($hold, $hold_margin) ||
                         [hold_shortfall $hold_margin] > $shortfall))} {
      $inst swapMaster $old
    } else {
      incr count
    }
  }
  summary "hold pass $pass, [llength $ends] endpoints, $count cells one step slower"
  if {!$count} {
    break
  }
}

# ----------------------------------------------------------------------------
# 5. Hold by the launch clock
# ----------------------------------------------------------------------------

# Where hold is still under the margin, the clock buffer of the launch
# register goes one step slower (or the buffer above it, as in step 2). The
# swap stays only if the worst hold slack at FF rises, or the summed
# shortfall under the margin falls while the worst slack holds, and setup
# at SS gains no miss and does not fall below its worst before the swap or
# zero.
for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
              -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set launches [dict create]
  foreach path_end $ends {
    # The path's pins run from its end back through the launch clock's
    # network to the clock port; from the port on, the launch register's
    # clock pin is the first pin on a cell outside the clock networks.
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [$pin instance]
      set dbinst [expr {$inst eq "NULL" ? "NULL" : [sta::sta_to_db_inst $inst]}]
      if {$dbinst eq "NULL" || [dict exists $clock_cells [$dbinst getName]]} {
        continue
      }
      set buffer [skew_candidate $pin]
      if {$buffer ne "NULL"} {
        dict set launches $buffer 1
      }
      break
    }
  }
  set count 0
  foreach buffer [dict keys $launches] {
    set master [stepped_master $buffer $slower]
    if {$master eq "NULL"} {
      continue
    }
    set old [$buffer getMaster]
    set hold [sta::worst_slack_cmd min]
    set shortfall [hold_shortfall $hold_margin]
    set setup [sta::worst_slack_cmd max]
    set setup_misses [sta::endpoint_violation_count max]
    swap $buffer $master
    set better [expr {[sta::worst_slack_cmd min] > $hold ||
                      ([hold_shortfall $hold_margin] < $shortfall && [sta::worst_slack_cmd min] >= $hold)}]
    if {$better && [sta::worst_slack_cmd max] >= min($setup, 0.0) &&
        [sta::endpoint_violation_count max] <= $setup_misses} {
      incr count
      puts "eco_vt: launch clock buffer [$buffer getName] one step slower"
    } else {
      $buffer swapMaster $old
    }
  }
  summary "hold by launch clock pass $pass, [dict size $launches] buffers, $count one step slower"
  if {!$count} {
    break
  }
}

summary "end"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/6_eco_vt_swaps.txt w]
puts $report "# instance from to"
dict for {inst from} $swaps {
  set to [[$inst getMaster] getName]
  if {$to ne $from} {
    puts $report "[$inst getName] $from $to"
  }
}
close $report

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
