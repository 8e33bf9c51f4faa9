# ============================================================================
# report_timing.tcl : timing, size and Vt mix of a placed stage
# ============================================================================

# Reads the stage database named by REPORT_STAGE and writes a summary and
# the worst paths into REPORT_DIR. Setup is read at the slow corner and hold
# at the fast one, with placement parasitics. Fill cells are not counted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set out_dir $::env(REPORT_DIR)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

proc note {channel text} {
  puts $channel $text
  puts $text
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_ws  [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_ws   [worst_slack -corner fast -min]
note $summary [format "setup_wns_ps  %9.1f" [expr {min(0, $setup_ws)}]]
note $summary [format "setup_tns_ps  %9.1f" $setup_tns]
note $summary [format "hold_wns_ps   %9.1f" [expr {min(0, $hold_ws)}]]

# ----------------------------------------------------------------------------
# Size, utilization and Vt mix
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set cell_area  0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
note $summary [format "core_um2      %9.1f" $core_area]
note $summary [format "cells         %9d" $cells]
note $summary [format "cell_area_um2 %9.1f" $cell_area]
note $summary [format "utilization   %9.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
note $summary [format "slvt_pct      %9.1f" [expr {100.0 * $slvt / $cells}]]
close $summary

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# One line for each of the worst endpoints: slack, logic depth, the unit
# (first level of hierarchy) of start and end, and both pins.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# The path's pins run from the endpoint back to the clock source. The
# start is the first register or macro pin after the clock network, or the
# input port.
proc start_pin {pins} {
  foreach pin [lreverse $pins] {
    if {[$pin is_top_level_port]} {
      if {[sta::is_clock_src $pin]} {
        continue
      }
      return $pin
    }
    set cell [[$pin instance] cell]
    if {[regexp {^(SDF|DFF|fakeram)} [get_name $cell]]} {
      return $pin
    }
  }
  return [lindex $pins end]
}

proc write_paths {channel title args} {
  puts $channel $title
  puts $channel [format "%8s %5s  %-16s %-16s %s" slack_ps depth from to "start -> end"]
  foreach path_end [find_timing_paths -path_delay max -corner slow \
      -group_path_count 25 -endpoint_path_count 1 -slack_max 200 {*}$args] {
    set pins  [[$path_end path] pins]
    set start [start_pin $pins]
    set end   [lindex $pins 0]
    set data  [lrange $pins 0 [lsearch -exact $pins $start]]
    set instances {}
    foreach pin $data {
      if {![$pin is_top_level_port]} {
        lappend instances [get_full_name [$pin instance]]
      }
    }
    set depth [expr {max(0, [llength [lsort -unique $instances]] - 2)}]
    puts $channel [format "%8.1f %5d  %-16s %-16s %s -> %s" \
      [expr {[$path_end slack] * 1e12}] $depth [unit_of $start] [unit_of $end] \
      [get_full_name $start] [get_full_name $end]]
  }
  puts $channel ""
}

set paths [open $out_dir/worst_paths.txt w]
write_paths $paths "Register and macro starts" -from [all_registers -clock_pins]
write_paths $paths "Port starts" -from [all_inputs -no_clocks]
close $paths

report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $out_dir/hold_paths.txt
