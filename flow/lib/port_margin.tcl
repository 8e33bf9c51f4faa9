# ============================================================================
# port_margin.tcl : the top's port budgets against the whole design's mean
# ============================================================================

# The constraints count each port budget from the mean clock arrival of the
# registers that the session sees (at_mean_arrival of the sign-off
# command's SDC library). At the top the partitions are timing models, so
# that mean leaves out their registers, while the flat check counts every
# register of both levels. The partitions' registers sit earlier than the
# top's own, most of all at FF, so the flat check found the input hold
# paths of the top shorter than the flow did: hold -22.1 ps flat at FF
# against +2.7 ps in the flow on the same routed database (runs/top_m6.rst).
#
# Sourced in the top's flow sessions after the constraints are read, this
# script estimates the whole design's mean at each corner from the top's
# own registers and, for each partition instance, the arrival at its clock
# pin plus the register count and mean latency of the partition's clock
# views (BANK_CLOCK_FILE at SS, BANK_CLOCK_FILE_FAST at FF). Where the
# reference register of the clk port budgets arrives later than that mean,
# the earliest arrival of every clk input moves earlier by the largest
# difference over the corners (hold), and the latest required time of every
# clk output earlier by the difference at the slowest corner (setup), so
# that hold and setup repair work to the flat mean. The sign-off command
# reads the constraints without this script.
#
# Sessions without partition instances (the bank) are left as they are.

namespace eval port_margin {
  proc figures {file} {
    if {![file exists $file]} {
      error "port_margin: no partition clock view $file"
    }
    set channel [open $file r]
    set found {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(registers|mean)\s+([-0-9.]+)} $line -> key value]} {
        dict set found $key $value
      }
    }
    close $channel
    foreach key {registers mean} {
      if {![dict exists $found $key]} {
        error "port_margin: no '$key' line in $file"
      }
    }
    return $found
  }

  # Mid arrival of the rising clock at a pin, {corner ps}
  proc arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
      error "port_margin: no $clock arrival at [sta::get_full_name $pin]"
    }
    return [dict map {corner time} [dict get $found $clock] { sta::time_sta_ui $time }]
  }
}

proc port_margin_apply {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getName]
    }
  }
  if {![llength $partitions]} {
    puts "port_margin: no partition instances, budgets left as read"
    return
  }

  # Session corner name -> partition clock view
  set views [dict create slow $::env(BANK_CLOCK_FILE) fast $::env(BANK_CLOCK_FILE_FAST)]

  # The clk port budgets as the session holds them
  set sdc $::env(RESULTS_DIR)/port_margin_[pid].sdc
  write_sdc -no_timestamp $sdc
  set channel [open $sdc r]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $sdc
  set inputs  {}
  set outputs {}
  set reference ""
  set clk_lines 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{clk\}\] .*)$} $line -> kind value rest]} {
      continue
    }
    incr clk_lines
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> pin_name]} {
      error "port_margin: a clk port budget without a reference register: $line"
    }
    if {$reference eq ""} {
      set reference $pin_name
    } elseif {$reference ne $pin_name} {
      error "port_margin: clk port budgets on two reference registers, $reference and $pin_name"
    }
    set side [regexp -all -inline {(?:^| )-(?:min|max)(?= |$)} $rest]
    if {[llength $side] != 1} {
      error "port_margin: a clk port budget that is not for one side (-min or -max): $line"
    }
    if {$kind eq "input" && [regexp {(^| )-min( |$)} $rest]} {
      lappend inputs [list $value $rest]
    } elseif {$kind eq "output" && [regexp {(^| )-max( |$)} $rest]} {
      lappend outputs [list $value $rest]
    }
  }
  if {$reference eq "" || ![llength $inputs] || ![llength $outputs]} {
    error "port_margin: no clk port budgets with a reference register in the session"
  }

  # Whole design's mean at each corner
  lassign [::clock_arrival::measure clk] name pins means
  set top_count [dict size $pins]
  set reference_times [port_margin::arrival [sta::find_pin $reference] clk]
  set hold_margin  0.0
  set setup_margin 0.0
  set slowest ""
  foreach corner [dict keys $means] {
    if {![dict exists $views $corner]} {
      error "port_margin: no partition clock view for corner $corner"
    }
    set bank [port_margin::figures [dict get $views $corner]]
    set total [expr {$top_count * [sta::time_sta_ui [dict get $means $corner]]}]
    set count $top_count
    foreach name $partitions {
      set pin [sta::find_pin $name/clk]
      if {$pin eq "" || $pin eq "NULL"} {
        error "port_margin: no clock pin on partition $name"
      }
      set total [expr {$total + [dict get $bank registers] * ([dict get [port_margin::arrival $pin clk] $corner] + [dict get $bank mean])}]
      set count [expr {$count + [dict get $bank registers]}]
    }
    set whole [expr {$total / $count}]
    set offset [expr {[dict get $reference_times $corner] - $whole}]
    puts [format "port_margin: %s top mean %.1f ps over %d registers, whole design %.1f ps over %d, reference register %.1f ps (%+.1f)" \
      $corner [sta::time_sta_ui [dict get $means $corner]] $top_count $whole $count [dict get $reference_times $corner] $offset]
    set hold_margin [expr {max($hold_margin, $offset)}]
    if {$slowest eq "" || [dict get $means $corner] > [dict get $means $slowest]} {
      set slowest $corner
      set setup_margin [expr {max(0.0, $offset)}]
    }
  }
  # The tree step times the clock on its placement estimate, which put the
  # reference register nearer the whole design's mean than the extraction
  # of the routed tree did; the step adds its allowance for that here.
  if {[info exists ::port_margin_allowance]} {
    set hold_margin [expr {max(0.0, $hold_margin) + $::port_margin_allowance}]
    puts [format "port_margin: hold allowance of the placement estimate %.1f ps" $::port_margin_allowance]
  }
  set hold_margin  [expr {ceil($hold_margin * 10.0) / 10.0}]
  set setup_margin [expr {ceil($setup_margin * 10.0) / 10.0}]
  if {$hold_margin <= 0.0} {
    puts "port_margin: the reference register is not later than the whole design's mean, budgets left as read"
    return
  }
  foreach entry $inputs {
    lassign $entry value rest
    eval set_input_delay [expr {$value - $hold_margin}] $rest
  }
  foreach entry $outputs {
    lassign $entry value rest
    eval set_output_delay [expr {$value + $setup_margin}] $rest
  }
  # Read back: the same budgets, moved, and no new ones
  write_sdc -no_timestamp $sdc
  set channel [open $sdc r]
  set moved 0
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{clk\}\] .*)$} $line -> kind value rest]} {
      incr count
      if {($kind eq "input" && [regexp {(^| )-min( |$)} $rest] && [lsearch -exact $inputs [list [format %.4f [expr {$value + $hold_margin}]] $rest]] >= 0) ||
          ($kind eq "output" && [regexp {(^| )-max( |$)} $rest] && [lsearch -exact $outputs [list [format %.4f [expr {$value - $setup_margin}]] $rest]] >= 0)} {
        incr moved
      }
    }
  }
  close $channel
  file delete $sdc
  set expected [expr {[llength $inputs] + [llength $outputs]}]
  if {$moved != $expected || $count != $clk_lines} {
    error "port_margin: read back $moved of $expected budgets moved and $count clk budget lines against $clk_lines"
  }
  puts "port_margin: [llength $inputs] clk input budgets (hold) $hold_margin ps earlier, [llength $outputs] clk output budgets (setup) $setup_margin ps earlier, reference $reference"
}

port_margin_apply
