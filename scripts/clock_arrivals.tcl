# ============================================================================
# clock_arrivals.tcl : clock arrival of every sink, for the integration notes
# ============================================================================

# One view and one corner a session:
#   ARRIVAL_VIEW=flat ARRIVAL_CORNER=ss ARRIVAL_TOP_NETLIST=... ARRIVAL_TOP_SPEF=... \
#   ARRIVAL_BANK_NETLIST=... ARRIVAL_BANK_SPEF=... ARRIVAL_REFERENCES=... \
#   ARRIVAL_OUTPUT=... sta -no_splash -threads 4 -exit scripts/clock_arrivals.tcl
# The pins view reads ARRIVAL_BANK_LIB in place of the bank netlist and SPEF.

set banks 8

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "clock_arrivals: [llength $::failures] failed"
    exit 1
  }
  puts "clock_arrivals: PASS"
  exit 0
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
  return $::env($name)
}

set view   [setting ARRIVAL_VIEW]
set corner [setting ARRIVAL_CORNER]
if {$view ni {flat pins} || $corner ni {ss tt ff}} {
  fail "view $view or corner $corner unknown, expected flat or pins and ss, tt or ff"
  finish
}
set root [file normalize [file dirname [info script]]/..]
set sdc  $root/constraints/vlsu_func.sdc
set inputs [list [setting ARRIVAL_TOP_NETLIST] [setting ARRIVAL_TOP_SPEF] $sdc]
if {$view eq "flat"} {
  lappend inputs [setting ARRIVAL_BANK_NETLIST] [setting ARRIVAL_BANK_SPEF]
} else {
  lappend inputs [setting ARRIVAL_BANK_LIB]
}
set output [setting ARRIVAL_OUTPUT]
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input '$path' is missing or empty"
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
if {$view eq "flat"} {
  lappend libraries [macro_library]
} else {
  lappend libraries $::env(ARRIVAL_BANK_LIB)
}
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

if {$view eq "flat"} {
  read_verilog $::env(ARRIVAL_BANK_NETLIST)
}
read_verilog $::env(ARRIVAL_TOP_NETLIST)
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

read_spef $::env(ARRIVAL_TOP_SPEF)
if {$view eq "flat"} {
  foreach name $copies {
    read_spef -path $name $::env(ARRIVAL_BANK_SPEF)
  }
}

# The mode's own case analysis holds scan_en and test_mode at 0.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
  finish
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Each line holds the early and the late rise arrival in ps, from the clock
# source. Midway values and statistics are left to the reader.
set handle [open $output w]
puts $handle "view $view"
puts $handle "corner $corner"

set unclocked {}
proc emit {kind label pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend ::unclocked "$kind [get_full_name $pin]"
    return
  }
  puts $::handle [format "%s %s %s %.3f %.3f" $kind $label [get_full_name $pin] $early $late]
}

foreach clock {clk pclk} {
  emit port $clock [sta::find_pin $clock]
}

if {$view eq "flat"} {
  # Macro clock pins are among the registers' where the macro's Liberty has
  # timing checks on them, and are added otherwise.
  set macro_pins [dict create]
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "name == clk"] {
      dict set macro_pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $macro_pins] != 4 * $banks} {
    fail "[dict size $macro_pins] macro clock pins found, [expr {4 * $banks}] expected"
  }
  foreach clock {clk pclk} {
    set listed [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      dict set listed $name 1
      if {[dict exists $macro_pins $name]} {
        set class macro
      } elseif {[string match "g_bank\\\[*" $name]} {
        set class partition
      } else {
        set class top
      }
      emit sink "$clock $class" $pin
    }
    if {$clock eq "clk"} {
      dict for {name pin} $macro_pins {
        if {![dict exists $listed $name]} {
          emit sink "clk macro" $pin
        }
      }
    }
  }

  # Reference registers of the port budgets, as the constraints name them
  foreach name [expr {[info exists ::env(ARRIVAL_REFERENCES)] ? $::env(ARRIVAL_REFERENCES) : {}}] {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      fail "reference pin $name matches [llength $pins] pins"
      continue
    }
    emit reference - [lindex $pins 0]
  }
} else {
  foreach name $copies {
    set pin [sta::find_pin $name/clk]
    if {$pin eq "NULL"} {
      fail "no clock pin on $name"
      continue
    }
    emit pin clk $pin
  }
}

puts $handle "end"
close $handle
if {[llength $unclocked]} {
  fail "[llength $unclocked] pins without a clock arrival, first [lindex $unclocked 0]"
}
finish
