# ============================================================================
# compare_models.tcl : Liberty model of a level against its routed netlist
# ============================================================================

# One level and one corner a session:
#   MODEL_LEVEL=vlsu_bank MODEL_CORNER=ss MODEL_LIB=... MODEL_NETLIST=... \
#   MODEL_SPEF=... MODEL_REPORT=... [MODEL_BANK_LIB=...] \
#   sta -no_splash -threads 4 -exit scripts/compare_models.tcl

set bar_ps        5.0
set bar_fraction  0.02
set large_slew    2.0
set large_load_ff 20.0

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "compare_models: [llength $::failures] failed"
    exit 1
  }
  puts "compare_models: PASS"
  exit 0
}

foreach name {MODEL_LEVEL MODEL_CORNER MODEL_LIB MODEL_NETLIST MODEL_SPEF MODEL_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set level  $::env(MODEL_LEVEL)
set corner $::env(MODEL_CORNER)
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner] || $level ni {vlsu vlsu_bank}} {
  fail "level $level or corner $corner unknown, expected vlsu or vlsu_bank and ss, tt or ff"
  finish
}
set root [file normalize [file dirname [info script]]/..]
set sdc  $root/constraints/${level}_func.sdc
set bank_lib [expr {[info exists ::env(MODEL_BANK_LIB)] ? $::env(MODEL_BANK_LIB) : ""}]
if {$level eq "vlsu" && $bank_lib eq ""} {
  fail "MODEL_BANK_LIB is not set, and the top links vlsu_bank through it"
  finish
}

set inputs [list $::env(MODEL_LIB) $::env(MODEL_NETLIST) $::env(MODEL_SPEF) $sdc]
if {$bank_lib ne ""} {
  lappend inputs $bank_lib
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input '$path' is missing or empty"
  }
}
if {[llength $failures]} {
  finish
}
set report [open $::env(MODEL_REPORT) w]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The writer's layout is read line by line: one group header or attribute a
# line. A line inside a timing group that is not understood stops the run,
# since a table that is skipped would go uncompared.
proc read_model {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set model {}
  set stack {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set inside [lmap group $stack {lindex $group 0}]
    set in_timing [expr {"timing" in $inside}]

    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack [list $group $argument]
      if {$group eq "pin"} {
        set pin $argument
        dict set model $pin arcs {}
      } elseif {$group eq "timing"} {
        set arc [dict create related "" type "" tables {}]
      } elseif {$in_timing} {
        set table $group
        dict set arc tables $table [dict create template $argument index {} values {}]
      }
      continue
    }

    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "line $number: unbalanced brace"
      }
      set group [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        set arcs [dict get $model $pin arcs]
        lappend arcs $arc
        dict set model $pin arcs $arcs
      }
      continue
    }

    if {$in_timing} {
      if {[regexp {^(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
        if {$key eq "related_pin"} {
          dict set arc related $value
        } elseif {$key eq "timing_type"} {
          dict set arc type $value
        }
      } elseif {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> key value]} {
        set numbers [lmap item [split $value ","] {string trim $item}]
        foreach item $numbers {
          if {![string is double -strict $item]} {
            error "line $number: '$item' is not a number"
          }
        }
        dict set arc tables $table [expr {$key eq "index_1" ? "index" : "values"}] $numbers
      } else {
        error "line $number: not understood inside a timing group: $line"
      }
    }
  }
  if {[llength $stack]} {
    error "end of file inside [lindex $stack end 0] [lindex $stack end 1]"
  }
  return $model
}

# Linear in the load, and extended past the ends as the timer extends a
# table.
proc table_value {table load} {
  set index  [dict get $table index]
  set values [dict get $table values]
  if {[llength $index] == 0 && [llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    error "table of [llength $index] indices and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

if {[catch {read_model $::env(MODEL_LIB)} model]} {
  fail "model $::env(MODEL_LIB) cannot be read: $model"
  finish
}

# Model arcs by key. Inputs: {port clock edge setup|hold rise|fall}, a
# scalar. Outputs: {port clock edge delay rise|fall}, a table over the
# load. Anything else cannot be compared and fails the run.
set model_arcs {}
set edges {rising rise falling fall}
dict for {pin data} $model {
  foreach arc [dict get $data arcs] {
    set type    [dict get $arc type]
    set related [dict get $arc related]
    set tables  [dict get $arc tables]
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
      foreach {transition name} {rise rise_constraint fall fall_constraint} {
        if {[dict exists $tables $name]} {
          dict set model_arcs [list $pin $related [dict get $edges $edge] $check $transition] \
            [dict get $tables $name]
        }
      }
    } elseif {[regexp {^(rising|falling)_edge$} $type -> edge]} {
      foreach {transition name} {rise cell_rise fall cell_fall} {
        if {[dict exists $tables $name]} {
          dict set model_arcs [list $pin $related [dict get $edges $edge] delay $transition] \
            [dict get $tables $name]
        }
      }
    } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
      fail "model arc '$type' from '$related' to $pin is of a kind this script does not compare"
    }
  }
}
puts "model         $::env(MODEL_LIB), [dict size $model_arcs] arcs on [dict size $model] pins"

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

source $root/scripts/corner_libraries.tcl
set libraries [corner_libraries $corner]
if {$level eq "vlsu_bank"} {
  lappend libraries [macro_library]
} else {
  lappend libraries $bank_lib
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
# Netlist and constraints
# ----------------------------------------------------------------------------

read_verilog $::env(MODEL_NETLIST)
if {[catch {link_design -no_black_boxes $level} message]} {
  fail "link_design: $message"
  finish
}
set partitions {}
foreach bank [get_cells -quiet -hierarchical -filter "ref_name == vlsu_bank" *] {
  dict set partitions [get_full_name $bank] 1
}
if {$level eq "vlsu"} {
  if {![dict size $partitions]} {
    fail "no vlsu_bank instance in $::env(MODEL_NETLIST)"
    finish
  }
  puts "partitions    [dict size $partitions] instances of vlsu_bank timed through $bank_lib"
}

# The views were written by the flow, which reads the constraints without
# SIGNOFF_MODE, so the test controls stay free here as well.
unset -nocomplain ::env(SIGNOFF_MODE)

# The model writer sets its own arrivals at the ports, so the port delays
# of the constraints are left out. Drivers, loads and derates are kept, and
# the global cell derate is noted for the model's delay arcs.
set derate {early 1.0 late 1.0}
foreach command {set_input_delay set_output_delay set_timing_derate} {
  rename $command sdc_$command
}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_timing_derate {args} {
  sdc_set_timing_derate {*}$args
  set objects [lsearch -all -inline -not -regexp $args {^-|^[0-9.]+$}]
  if {[llength $objects] || ("-cell_delay" ni $args && ("-net_delay" in $args || "-cell_check" in $args))} {
    return
  }
  set factor [lsearch -inline -regexp $args {^[0-9.]+$}]
  foreach side {early late} {
    if {"-$side" in $args} {
      dict set ::derate $side $factor
    }
  }
}
set ::clock_tree_built 1
set sdc_error [catch {read_sdc $sdc} message]
foreach command {set_input_delay set_output_delay set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}
if {$sdc_error} {
  fail "read_sdc $sdc: $message"
  finish
}
set_propagated_clock [all_clocks]
sta::set_use_default_arrival_clock 1
puts [format "derates       cell delay early %.3f late %.3f, applied to the model's delay arcs" \
  [dict get $derate early] [dict get $derate late]]

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [sta::get_name $clock]
}
set clock_ports {}
set data_inputs {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    lappend clock_ports $port
  } else {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set loads {}
foreach port $outputs {
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
set load_range [lsort -real -unique [dict values $loads]]
set lightest [format %.1f [lindex $load_range 0]]
set heaviest [format %.1f [lindex $load_range end]]
set load_text [expr {$lightest eq $heaviest ? $lightest : "$lightest to $heaviest"}]
puts "ports         [llength $data_inputs] data inputs, [llength $clock_ports] clock inputs, [llength $outputs] outputs, output load $load_text fF"

read_spef $::env(MODEL_SPEF)
puts "parasitics    $::env(MODEL_SPEF)"

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

# Setup and hold requirement at an input, as the model writer forms it from
# the worst path to each capture clock edge: data delay from the port, less
# or plus the capture clock's latency from its pin, plus the check.
proc input_figures {port} {
  set figures {}
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach {min_max check} {max setup min hold} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $min_max \
                  -group_path_count 10 -endpoint_path_count 1]
      foreach end $ends {
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
          continue
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set points [get_property $end points]
        set start [get_property [lindex $points 0] arrival]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$check eq "setup"} {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency - $data + $margin}]
        }
        set key [list $name [sta::get_name $clock] $edge $check $transition]
        if {![dict exists $figures $key] || $value > [dict get $figures $key value]} {
          dict set figures $key [dict create value $value data $data latency $latency \
            end [get_full_name [$end pin]]]
        }
      }
    }
  }
  return $figures
}

# The partition instance that a path passes through, if any
proc path_partition {path} {
  if {![dict size $::partitions]} {
    return ""
  }
  foreach pin [$path pins] {
    set instance [get_full_name [sta::Pin_instance $pin]]
    if {[dict exists $::partitions $instance]} {
      return $instance
    }
  }
  return ""
}

# Clock to output from the arrivals at the port, latest and earliest for
# each launching clock edge. An arrival from the default input clock is a
# path from an input, which the model would hold as a combinational arc.
proc output_figures {port} {
  set figures {}
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach transition {rise fall} {
    foreach min_max {max min} {
      set paths [$vertex path_iterator $transition $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (.+?) ([v^]) } $tag -> clock mark]} {
          $paths finish
          error "arrival tag not understood at $name: $tag"
        }
        if {$clock ni $::clocks} {
          dict set figures [list $name input - combinational $transition] [dict create]
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {[sta::time_sta_ui [$path arrival]] \
                           - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
        set key [list $name $clock $edge delay $transition]
        if {![dict exists $figures $key $min_max] \
            || ($min_max eq "max" && $arrival > [dict get $figures $key $min_max]) \
            || ($min_max eq "min" && $arrival < [dict get $figures $key $min_max])} {
          dict set figures $key $min_max $arrival
          if {$min_max eq "max"} {
            dict set figures $key start [path_partition $path]
          }
        }
      }
      $paths finish
    }
  }
  return $figures
}

proc flat_pass {} {
  set start [clock seconds]
  sta::worst_slack_cmd max
  set figures {}
  foreach port $::data_inputs {
    dict for {key value} [input_figures $port] {
      dict set figures $key $value
    }
  }
  foreach port $::outputs {
    dict for {key value} [output_figures $port] {
      dict set figures $key $value
    }
  }
  puts "flat pass     [dict size $figures] figures in [expr {[clock seconds] - $start}] s"
  return $figures
}

# Port slews that the constraints' driver gives, then the drivers are
# replaced by their slews. Arrivals then count from the port pins, and the
# same mechanism sets the larger slew.
sta::worst_slack_cmd max
set driver_slew {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin_error port $port]
  foreach transition {rise fall} {
    foreach min_max {max min} {
      dict set driver_slew [get_full_name $port] $transition $min_max \
        [get_property $pin slew_${min_max}_$transition]
    }
  }
}
# OpenSTA has no command that removes a driving cell. A null cell leaves the
# port to its input transition.
proc set_port_slews {ports factor} {
  foreach port $ports {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    dict for {transition sides} [dict get $::driver_slew [get_full_name $port]] {
      dict for {min_max slew} $sides {
        set_input_transition -$transition -$min_max [expr {$slew * $factor}] $port
      }
    }
  }
}
set clock_slews {}
foreach port $clock_ports {
  lappend clock_slews [format "%s %.1f ps" [get_full_name $port] \
    [dict get $driver_slew [get_full_name $port] rise max]]
}
puts "clock slew    [join $clock_slews {, }] from the driver"

# Written: ideal edges at every input and the constraints' load, as the
# views were written. It shows what the writer itself adds.
set_port_slews [all_inputs] 0.0
set figures_written [flat_pass]

# Nominal: the constraints' driver and load
set_port_slews [all_inputs] 1.0
set figures_nominal [flat_pass]

# The partitions' own clock pins, for the clock pin slew that their model
# leaves out
set slews {}
foreach instance [dict keys $partitions] {
  set pin [sta::find_pin $instance/clk]
  if {$pin ne "NULL"} {
    lappend slews [get_property $pin slew_max_rise]
  }
}
if {[llength $slews]} {
  set slews [lsort -real $slews]
  puts [format "partitions    clock pin slew %.1f to %.1f ps at %d of the %d vlsu_bank clk pins" \
    [lindex $slews 0] [lindex $slews end] [llength $slews] [dict size $partitions]]
}

# Large: twice the driver's slew at the data inputs, the clock as before,
# and 20 fF. The parasitics are read again because a load set after them is
# not seen by the reduced nets.
set_port_slews $data_inputs $large_slew
set_load $large_load_ff $outputs
read_spef $::env(MODEL_SPEF)
set figures_large [flat_pass]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Arcs the netlist times that the model lacks, and the reverse
set flat_keys [dict keys [dict merge $figures_written $figures_nominal $figures_large]]
set missing {}
foreach key $flat_keys {
  if {![dict exists $model_arcs $key]} {
    lappend missing $key
  }
}
set unmatched {}
dict for {key table} $model_arcs {
  if {![dict exists $figures_nominal $key]} {
    lappend unmatched $key
  }
}
foreach key $missing {
  fail "model lacks the [lindex $key 3] [lindex $key 4] arc of [lindex $key 0] on [lindex $key 1], which the netlist times"
}
foreach key $unmatched {
  fail "model arc [lindex $key 3] [lindex $key 4] of [lindex $key 0] on [lindex $key 1] has no flat path to compare with"
}

# Ports without any model arc. A port that the netlist connects to nothing
# has nothing to time and is listed only.
set with_arcs {}
dict for {key table} $model_arcs {
  dict set with_arcs [lindex $key 0] 1
}
set unconnected {}
foreach port [concat $data_inputs $outputs] {
  set name [get_full_name $port]
  if {[dict exists $with_arcs $name]} {
    continue
  }
  set net [sta::Pin_net [sta::get_port_pin_error port $port]]
  set connected 0
  if {$net ne "NULL"} {
    set connected [expr {[llength [get_pins -quiet -of_objects $net -leaf]] > 0}]
  }
  if {$connected} {
    fail "port $name has no model arc"
  } else {
    lappend unconnected $name
  }
}
if {[llength $unconnected]} {
  puts "unconnected   [llength $unconnected] ports drive or are driven by no cell and have no arc: [join $unconnected { }]"
}

# One comparison: the model's value as the timer takes it, the flat value,
# and the difference in four parts. Derate is what the model's checks leave
# out, writer what remains at the writing conditions, slew what the ports'
# slews add and load what the larger load adds beyond the table.
proc check_derate {kind figure} {
  set early   [dict get $::derate early]
  set late    [dict get $::derate late]
  set data    [dict get $figure data]
  set latency [dict get $figure latency]
  if {$kind eq "setup"} {
    return [expr {$data * (1 - 1 / $late) - $latency * (1 - 1 / $early)}]
  }
  return [expr {$latency * (1 - 1 / $late) - $data * (1 - 1 / $early)}]
}

proc compare {label key figures load} {
  lassign $key port clock edge kind transition
  set table [dict get $::model_arcs $key]
  set written [dict get $::figures_written $key]
  set results {}
  if {$kind ne "delay"} {
    set model [table_value $table 0]
    set flat [dict get $figures $key value]
    set derate [check_derate $kind [dict get $figures $key]]
    set writer [expr {[dict get $written value] - $model - [check_derate $kind $written]}]
    set slew [expr {$flat - $model - $derate - $writer}]
    return [list [list $kind $model $flat $derate $writer $slew 0.0 [dict get $figures $key end]]]
  }
  set range [format "table %.1f to %.1f fF" \
    [lindex [dict get $table index] 0] [lindex [dict get $table index] end]]
  foreach {min_max side} {max late min early} {
    if {![dict exists $figures $key $min_max]} {
      continue
    }
    set factor [dict get $::derate $side]
    set own [dict get $::loads $port]
    set model [expr {[table_value $table [expr {$load eq "" ? $own : $load}]] * $factor}]
    set at_load [expr {[table_value $table $own] * $factor}]
    set flat [dict get $figures $key $min_max]
    set writer [expr {[dict get $written $min_max] - $at_load}]
    set slew 0.0
    if {$label ne "written"} {
      set slew [expr {[dict get $::figures_nominal $key $min_max] - $at_load - $writer}]
    }
    set rest [expr {$flat - $model - $writer - $slew}]
    lappend results [list "clock-to-output $min_max" $model $flat 0.0 $writer $slew $rest $range]
  }
  return $results
}

set cause_names {
  check {
    derate "check without the OCV derate"
    writer "model writer"
    slew   "scalar check, data and clock slew"
    load   "load"
  }
  "clock-to-output max" {
    derate "derate"
    writer "table of the model writer"
    slew   "clock pin slew, ideal in the model"
    load   "load slope of the table, port wire left out"
  }
  "clock-to-output min" {
    derate "derate"
    writer "one table, of the latest path"
    slew   "clock pin slew, ideal in the model"
    load   "load slope of the table, port wire left out"
  }
}

proc compare_pass {label figures load} {
  set ports {}
  set arcs {}
  set count 0
  set over 0
  set worst 0.0
  set worst_text ""
  set causes {}
  puts $::report "\n$label"
  puts $::report [format "%-24s %-5s %-20s %-5s %8s %8s %7s %7s %7s %7s %7s  %s" \
    port clock arc edge model flat diff derate writer slew load cause]
  foreach key [lsort -dictionary -index 0 [dict keys $::model_arcs]] {
    if {![dict exists $figures $key] || ![dict exists $::figures_written $key]} {
      continue
    }
    lassign $key port clock edge kind transition
    dict set arcs $key 1
    foreach result [compare $label $key $figures $load] {
      lassign $result arc model flat derate writer slew rest detail
      incr count
      dict set ports $port 1
      set difference [expr {$flat - $model}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_text "$port $arc $transition"
      }
      set bar [expr {max($::bar_ps, $::bar_fraction * abs($flat))}]
      if {abs($difference) <= $bar} {
        continue
      }
      incr over
      set cause derate
      set largest [expr {abs($derate)}]
      foreach {name value} [list writer $writer slew $slew load $rest] {
        if {abs($value) > $largest} {
          set cause $name
          set largest [expr {abs($value)}]
        }
      }
      set cause [dict get $::cause_names [expr {$kind eq "delay" ? $arc : "check"}] $cause]
      dict incr causes "$arc, $cause"
      puts $::report [format "%-24s %-5s %-20s %-5s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s (%s)" \
        $port $clock $arc $transition $model $flat $difference $derate $writer $slew $rest $cause $detail]
    }
  }
  puts [format "%-8s ports %4d  arcs %4d  figures %4d  worst %6.1f ps (%s)  over the bar %d" \
    $label [dict size $ports] [dict size $arcs] $count $worst $worst_text $over]
  foreach cause [lsort [dict keys $causes]] {
    puts [format "         %5d %s" [dict get $causes $cause] $cause]
  }
  return $count
}

# Arcs whose worst nominal path ends or starts in a partition rest on the
# partition's own model on both sides of the comparison.
if {[dict size $partitions]} {
  set through {}
  dict for {key figure} $figures_nominal {
    set kind [lindex $key 3]
    if {$kind eq "delay"} {
      set instance [dict get $figure start]
    } elseif {$kind in {setup hold}} {
      set instance [lindex [split [dict get $figure end] /] 0]
    } else {
      continue
    }
    if {[dict exists $partitions $instance]} {
      dict lappend through $kind [lindex $key 0]
    }
  }
  foreach kind {setup hold delay} {
    set names [expr {[dict exists $through $kind] ? [lsort -unique [dict get $through $kind]] : {}}]
    puts [format "partitions    %-5s %4d arcs on %3d ports through a vlsu_bank instance%s" $kind \
      [expr {[dict exists $through $kind] ? [llength [dict get $through $kind]] : 0}] [llength $names] \
      [expr {[llength $names] ? ", first [lindex $names 0]" : ""}]]
  }
}

puts ""
puts "bar           [format %.0f $bar_ps] ps or [format %.0f [expr {100 * $bar_fraction}]]% of the flat figure"
puts "conditions    written: ideal edges, $load_text fF; nominal: the driver's slew, $load_text fF; large: [format %.0f $large_slew]x that slew at data inputs, $large_load_ff fF"
set compared 0
foreach {label figures load} [list written $figures_written "" \
                                   nominal $figures_nominal "" \
                                   large $figures_large $large_load_ff] {
  incr compared [compare_pass $label $figures $load]
}
close $report
puts "listing       $::env(MODEL_REPORT)"
if {$compared == 0} {
  fail "no arc compared"
}
finish
