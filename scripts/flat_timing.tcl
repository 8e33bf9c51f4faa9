# ============================================================================
# flat_timing.tcl : flat timing and clock tree over both levels
# ============================================================================

# One mode and one corner a session:
#   SIGNOFF_MODE=func FLAT_CORNER=ss FLAT_TOP_NETLIST=... FLAT_BANK_NETLIST=... \
#   FLAT_TOP_SPEF=... FLAT_BANK_SPEF=... FLAT_REPORT_DIR=... \
#   sta -no_splash -exit scripts/flat_timing.tcl

set insertion_limit 595.0
set skew_limit      100.0
set banks           8

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "flat_timing: [llength $::failures] failed"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

foreach name {SIGNOFF_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set mode   $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner] || $mode ni {func shift}} {
  fail "mode $mode or corner $corner unknown, expected func or shift and ss, tt or ff"
  finish
}
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set root [file normalize [file dirname [info script]]/..]

set top_spef  [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set bank_spef [expr {[info exists ::env(FLAT_BANK_SPEF)] ? $::env(FLAT_BANK_SPEF) : ""}]
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) $root/constraints/vlsu_$mode.sdc]
foreach spef [list $top_spef $bank_spef] {
  if {$spef ne ""} {
    lappend inputs $spef
  }
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "input '$path' is missing"
  }
}
if {[llength $failures]} {
  finish
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

source $root/scripts/corner_libraries.tcl
set libraries [corner_libraries $corner]
lappend libraries [macro_library]
foreach library $libraries {
  if {![file isfile $library]} {
    fail "library $library is missing"
    finish
  }
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -no_black_boxes vlsu} message]} {
  fail "link_design: $message"
  finish
}

set copies {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set name "g_bank\[$bank\].u_bank"
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || [get_property $instance ref_name] ne "vlsu_bank"} {
    fail "instance $name of vlsu_bank not found"
    finish
  }
  lappend copies $name
}

if {$top_spef ne ""} {
  read_spef $top_spef
  puts "parasitics    top $top_spef"
}
if {$bank_spef ne ""} {
  foreach name $copies {
    read_spef -path $name $bank_spef
  }
  puts "parasitics    bank $bank_spef on each of $banks copies"
}
set bare {}
if {$top_spef eq ""} {
  lappend bare top
}
if {$bank_spef eq ""} {
  lappend bare bank
}
if {[llength $bare]} {
  puts "parasitics    none for [join $bare { and }]: those wires are not annotated, so the slacks below are not sign-off figures"
}
puts "netlists      $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST)"
puts "mode          $mode"
puts "corner        $corner"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $root/constraints/vlsu_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
foreach {label value} [list setup $setup hold $hold] {
  if {$value > 1e29 || $value < -1e29} {
    fail "$label: no constrained path"
    continue
  }
  set slack [sta::time_sta_ui $value]
  set line [format "%-5s %-5s %-3s slack %8.1f ps" $label $mode $corner $slack]
  if {$slack < 0} {
    fail $line
  } else {
    puts "PASS  $line"
  }
}

report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/hold_${mode}_$corner.txt

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Measured in the functional mode only. With scan_en held at 1 in shift
# mode, OpenSTA passes no rising edge through the clock gates, so their
# registers have no clock there.
if {$mode ne "func"} {
  puts "clock tree    measured in func only"
  finish
}

set sinks [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]

# Macro clock pins are among the registers' when the macro's Liberty has
# timing checks on them. Any that is not is added here.
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *]
set macro_clocks [get_pins -quiet -of_objects $macros -filter "name == clk"]
set listed [dict create]
foreach pin $sinks {
  dict set listed [get_full_name $pin] 1
}
foreach pin $macro_clocks {
  if {![dict exists $listed [get_full_name $pin]]} {
    lappend sinks $pin
  }
}

# Each sink's arrival is taken midway between the early and the late
# analysis, which cancels the 5% derates, so that insertion and skew
# describe the tree itself.
set port [sta::find_pin clk]
set port_arrival [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2}]
set latest_time   -1e30
set earliest_time  1e30
set late_max      -1e30
set unclocked {}
foreach pin $sinks {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {($early + $late) / 2 - $port_arrival}]
  if {$arrival > $latest_time} {
    set latest_time $arrival
    set latest [get_full_name $pin]
  }
  if {$arrival < $earliest_time} {
    set earliest_time $arrival
    set earliest [get_full_name $pin]
  }
  set late_max [expr {max($late_max, $late - $port_arrival)}]
}

puts [format "clock sinks   %d registers and macro pins of clk, %d of them on %d macros" \
  [llength $sinks] [llength $macro_clocks] [llength $macros]]
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks of clk without a clock arrival, first [lindex $unclocked 0]"
}
if {[llength $sinks] == [llength $unclocked]} {
  fail "no clock sink with an arrival"
  finish
}

set skew [expr {$latest_time - $earliest_time}]
puts [format "latest        %7.1f ps  %s" $latest_time $latest]
puts [format "earliest      %7.1f ps  %s" $earliest_time $earliest]
puts [format "latest        %7.1f ps  with the late derate" $late_max]
set line [format "clock insertion %s %7.1f ps (limit %.0f)" $corner $latest_time $insertion_limit]
if {$latest_time > $insertion_limit} {
  fail $line
} else {
  puts "PASS  $line"
}
set line [format "clock skew %s %7.1f ps (limit %.0f)" $corner $skew $skew_limit]
if {$skew > $skew_limit} {
  fail $line
} else {
  puts "PASS  $line"
}
report_clock_latency -clocks clk -digits 1 > $report_dir/clock_latency_$corner.txt

finish
