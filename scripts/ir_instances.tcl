# ============================================================================
# ir_instances.tcl : static IR drop of the eight bank instances
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out       [file normalize [setting IR_OUT build/ir]]
set results   build/flow/vlsu_bank/results/asap7/vlsu_bank/sq24
set top_odb   [setting IR_TOP_ODB build/flow/vlsu/results/asap7/vlsu/base/3_place.odb]
set instances [setting IR_INSTANCES {0 1 2 3 4 5 6 7}]
set jobs      [setting IR_JOBS 2]
set limit_pct 3.0
file mkdir $out

# ----------------------------------------------------------------------------
# Bank database
# ----------------------------------------------------------------------------

if {[file exists $results/6_final.odb]} {
  set stage 6_final
} else {
  set stage 3_place
}
set bank_odb [setting IR_BANK_ODB $results/$stage.odb]
set stem     [file rootname $bank_odb]
if {![file exists $bank_odb]} {
  error "ir_instances: no bank database $bank_odb"
}
file copy -force $bank_odb $out/bank.odb

# ----------------------------------------------------------------------------
# Activity and power of one bank in the workload run
# ----------------------------------------------------------------------------

# The activity is taken again when the database, the bench or the RTL
# changes.
set activity [file normalize [setting IR_ACTIVITY $out/activity]]
set newest   0
foreach file [glob design.json rtl/*.sv tb/*.sv tb/*.v scripts/ir/bank_*] {
  set newest [expr {max($newest, [file mtime $file])}]
}
set source "[file normalize $bank_odb] [file mtime $bank_odb] [file size $bank_odb] $newest"
set known    ""
if {[file exists $activity/source.txt]} {
  set known [string trim [exec cat $activity/source.txt]]
}
if {$known ne $source || ![file exists $activity/instances.tsv]} {
  file delete $activity/source.txt
  set command [list python3 scripts/ir/bank_activity.py --odb $bank_odb --sdc $stem.sdc \
    --out $activity --threads $jobs]
  if {[file exists $stem.spef]} {
    lappend command --spef $stem.spef
  }
  puts "ir_instances: activity of the workload run on $bank_odb"
  exec {*}$command >@ stdout 2>@ stderr
  set stream [open $activity/source.txt w]
  puts $stream $source
  close $stream
}

# ----------------------------------------------------------------------------
# Flow settings of the top
# ----------------------------------------------------------------------------

set config [dict create]
set stream [open flow/vlsu/config.mk]
while {[gets $stream line] >= 0} {
  if {[regexp {^(?:export\s+)?(\w+)\s*=\s*([-0-9.]+)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
close $stream
foreach name {SPINE_HEIGHT EDGE_CHANNEL BANK_CHANNEL EAST_CHANNEL MACRO_ROWS_HALO_X
              BUMP_PITCH BUMP_OFFSET BUMP_PAD} {
  set ::env($name) [dict get $config $name]
}

# ----------------------------------------------------------------------------
# Die, core and bank placements
# ----------------------------------------------------------------------------

set placements [dict create]
if {[file exists $top_odb]} {
  set placed_from "the top's placed database $top_odb"
  read_db $top_odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$block getDieArea]
  set die   [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  set box   [$block getCoreArea]
  set core  [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vlsu_bank"} {
      regexp {(\d+)} [$inst getName] -> index
      set box [$inst getBBox]
      dict set placements $index [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    }
  }
} else {
  # The top's die follows the bank outline as in its flow settings, and the
  # floorplan script is run on a stand-in of the top that only records
  # where it places each bank.
  set placed_from "flow/vlsu/floorplan.tcl on the die of flow/vlsu/config.mk"
  read_db $out/bank.odb
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set box    [$block getDieArea]
  set bank_h [expr {[$box dy] / double($dbu)}]
  set height [expr {0.27 * int((2 * $bank_h + $::env(SPINE_HEIGHT) + 2 * $::env(EDGE_CHANNEL)) / 0.27 + 0.999)}]
  set height [format %.3f $height]
  set width  [format %.3f [expr {2.2 * $height}]]
  set inset  [dict get $config CORE_INSET]
  set die    [list 0.0 0.0 $width $height]
  set core   [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]

  interp create plan
  plan eval [list set stand_in_dbu $dbu]
  plan eval [list set stand_in_die [lmap value $die {expr {round($value * $dbu)}}]]
  plan eval [list set stand_in_size [list [$box dx] [$box dy]]]
  plan eval {
    namespace eval ord {
      proc get_db_block {} { return plan_block }
    }
    proc plan_block {method args} {
      switch $method {
        getDbUnitsPerMicron { return $::stand_in_dbu }
        getDieArea          { return plan_die }
        getInsts            { return [lmap index {0 1 2 3 4 5 6 7} { set _ plan_bank$index }] }
      }
    }
    proc plan_die {method} {
      lassign $::stand_in_die x1 y1 x2 y2
      switch $method {
        xMin { return $x1 }
        yMin { return $y1 }
        xMax { return $x2 }
        yMax { return $y2 }
        dx   { return [expr {$x2 - $x1}] }
        dy   { return [expr {$y2 - $y1}] }
      }
    }
    foreach index {0 1 2 3 4 5 6 7} {
      proc plan_bank$index {method args} [string map [list INDEX $index] {
        switch $method {
          getMaster          { return plan_master }
          getName            { return "g_bank\[INDEX\].u_bank" }
          setPlacementStatus { return }
        }
      }]
    }
    proc plan_master {method} {
      switch $method {
        getName   { return vlsu_bank }
        getWidth  { return [lindex $::stand_in_size 0] }
        getHeight { return [lindex $::stand_in_size 1] }
      }
    }
    set recorded_places {}
    proc place_macro {args} {
      regexp {(\d+)} [dict get $args -macro_name] -> index
      lassign [dict get $args -location] x y
      lappend ::recorded_places $index [list [format %.4f $x] [format %.4f $y] [dict get $args -orientation]]
    }
  }
  plan eval [list source flow/vlsu/floorplan.tcl]
  set placements [plan eval {set recorded_places}]
  interp delete plan
}
if {[dict size $placements] != 8} {
  error "ir_instances: expected 8 bank placements, found [dict size $placements]"
}

# ----------------------------------------------------------------------------
# Top cells
# ----------------------------------------------------------------------------

# With a placed top, its own cells in each window draw current too. Their
# power rests on an estimated activity.
set top_cells  ""
set top_shapes ""
if {[file exists $top_odb]} {
  file mkdir $out/top
  set top_cells  $out/top/cells.tsv
  set top_shapes $out/top/shapes.txt
  set source "[file normalize $top_odb] [file mtime $top_odb] [file size $top_odb] [file mtime $activity/rates.txt]"
  set known ""
  if {[file exists $out/top/source.txt]} {
    set known [string trim [exec cat $out/top/source.txt]]
  }
  if {$known ne $source || ![file exists $top_cells] || ![file exists $top_shapes]} {
    file delete $out/top/source.txt
    file copy -force $top_odb $out/top/top.odb
    file copy -force [file rootname $top_odb].sdc $out/top/top.sdc
    puts "ir_instances: power of the top's cells on $top_odb"
    exec env IR_LIBERTY=[glob $activity/liberty/*.lib] IR_TOP_ODB=$out/top/top.odb \
      IR_TOP_SDC=$out/top/top.sdc IR_RATES=$activity/rates.txt \
      IR_TOP_CELLS=$top_cells IR_TOP_SHAPES=$top_shapes PLATFORM_DIR=$::env(FLOW_HOME)/platforms/asap7 \
      openroad -exit -no_splash -threads 1 $root/scripts/ir/top_power.tcl > $out/top/power.log 2>@ stderr
    set stream [open $out/top/source.txt w]
    puts $stream $source
    close $stream
  }
}

# ----------------------------------------------------------------------------
# Top grid above M6
# ----------------------------------------------------------------------------

# The top's grid script is run on a stand-in that records its stripes and
# connections. Those from M7 up are drawn again over each window.
interp create grid
grid eval [list set stand_in_core [lmap value [lrange $core 0 1] {expr {round($value * $dbu)}}]]
grid eval [list set stand_in_dbu $dbu]
grid eval {
  namespace eval ord {
    proc get_db_block {} { return grid_block }
  }
  proc grid_block {method args} {
    switch $method {
      getDbUnitsPerMicron { return $::stand_in_dbu }
      getCoreArea         { return grid_core }
    }
  }
  proc grid_core {method} {
    switch $method {
      xMin { return [lindex $::stand_in_core 0] }
      yMin { return [lindex $::stand_in_core 1] }
    }
  }
  foreach command {add_global_connection global_connect set_voltage_domain define_pdn_grid} {
    proc $command {args} {}
  }
  set recorded_stripes {}
  set recorded_connects {}
  proc add_pdn_stripe {args} {
    lappend ::recorded_stripes $args
  }
  proc add_pdn_connect {args} {
    lappend ::recorded_connects $args
  }
}
grid eval [list source flow/vlsu/pdn.tcl]
set upper {M7 M8 M9}
set stripes {}
foreach stripe [grid eval {set recorded_stripes}] {
  set options [dict create]
  set offset 0.0
  for {set position 0} {$position < [llength $stripe]} {incr position} {
    set key [lindex $stripe $position]
    set value [lindex $stripe [expr {$position + 1}]]
    if {$value eq "" || [regexp {^-[a-z]} $value]} {
      continue
    }
    incr position
    switch -- $key {
      -grid   {}
      -layer  { set layer $value }
      -offset { set offset $value }
      default { dict set options $key $value }
    }
  }
  if {$layer in $upper} {
    lappend stripes [list $layer $options $offset]
  }
}
set connects [dict create]
foreach connect [grid eval {set recorded_connects}] {
  set options [dict remove $connect -grid]
  set layers [dict get $options -layers]
  if {[lindex $layers 1] in $upper && ![dict exists $connects $layers]} {
    dict set connects $layers $options
  }
}
interp delete grid
foreach layer $upper {
  if {[lsearch -index 0 $stripes $layer] < 0} {
    error "ir_instances: no $layer stripes in flow/vlsu/pdn.tcl"
  }
}

# ----------------------------------------------------------------------------
# Instance runs
# ----------------------------------------------------------------------------

# Peak power is the workload run's, taken 1.25 times. Macros count 3.0 mW
# while accessed and 0.3 mW otherwise.
set stream [open $out/setup.tcl w]
puts $stream [list array set ir [list \
  out        $out \
  bank_odb   $out/bank.odb \
  die        $die \
  core       $core \
  placements $placements \
  stripes    $stripes \
  connects   [dict values $connects] \
  bump       [list $::env(BUMP_PITCH) $::env(BUMP_OFFSET) $::env(BUMP_PAD)] \
  margin     [setting IR_MARGIN 100.0] \
  scale      [setting IR_SCALE 1.25] \
  supply     0.7 \
  macro_mw   {3.0 0.3} \
  keepout    {} \
  table      $activity/instances.tsv \
  top_cells  $top_cells \
  top_shapes $top_shapes \
  rates      $activity/rates.txt \
  layer_rc   $root/flow/vlsu/layer_rc.tcl]]
if {[setting IR_SPOIL ""] ne ""} {
  puts $stream [list source [file normalize $::env(IR_SPOIL)]]
}
close $stream

file mkdir $out/instances
set pending $instances
while {[llength $pending]} {
  set batch   [lrange $pending 0 [expr {$jobs - 1}]]
  set pending [lrange $pending $jobs end]
  set shell ""
  foreach index $batch {
    file delete -force $out/instances/bank$index
    file mkdir $out/instances/bank$index
    append shell "(IR_SETUP=$out/setup.tcl IR_INSTANCE=$index openroad -exit -no_splash -threads 1\
      $root/scripts/ir/instance.tcl > $out/instances/bank$index/run.log 2>&1 || echo bank$index failed) & "
  }
  puts "ir_instances: instances $batch"
  set failures [exec sh -c "${shell}wait"]
  if {$failures ne ""} {
    puts $failures
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failed 0
set rows {}
set scale ?
set margin ?
set worst_pct -1.0
set worst_index {}
foreach index $instances {
  set file $out/instances/bank$index/result.txt
  set drops [dict create]
  set power {}
  set bumps 0
  set skipped 0
  set removed 0
  set unlisted 0
  set top {0 0.0}
  set log $out/instances/bank$index/run.log

  # The solver replaces sources that cover none of its nodes by its own,
  # which would feed the grid where no bump is.
  if {[file exists $log] && ![catch {exec grep -E {PSM-007[123]\]} $log} found]} {
    puts "ir_instances: bank$index: the solver moved its sources: $found"
    set failed 1
  }
  if {[file exists $file]} {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      switch [lindex $line 0] {
        drop     { dict set drops [lindex $line 2] [lrange $line 3 end] }
        power    { set power [lindex $line 2] }
        bump     { incr bumps }
        skipped  { incr skipped }
        removed  { incr removed }
        unlisted { set unlisted [lindex $line 2] }
        scale    { lassign [lrange $line 2 3] scale margin }
        top      { set top [lrange $line 2 3] }
      }
    }
    close $stream
  }
  foreach net {VDD VSS} {
    if {![dict exists $drops $net]} {
      lappend rows [format "%-5s %-4s %-3s %9s %7s  %s" bank$index $net - - - \
        "no result, see $out/instances/bank$index/run.log"]
      set failed 1
      continue
    }
    lassign [dict get $drops $net] mv pct x y name
    set verdict [expr {$pct <= $limit_pct && !$skipped && !$unlisted ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    if {$pct > $worst_pct} {
      set worst_pct $pct
      set worst_index $index
    }
    lappend rows [format "%-5s %-4s %-4s %8.2f %6.2f%%  %6.2f mW, top %5.2f mW, %d bumps%s, worst at (%.1f, %.1f) %s" \
      bank$index $net $verdict $mv $pct $power [lindex $top 1] $bumps \
      [expr {$skipped ? " ($skipped without a strap)" : ""}][expr {$removed ? " ($removed removed)" : ""}] \
      $x $y $name[expr {$unlisted ? ", $unlisted cells without power" : ""}]]
  }
}

set report [open $out/ir_instances.rpt w]
foreach stream [list stdout $report] {
  puts $stream "Static IR drop of the bank instances at $scale times the workload's peak power"
  puts $stream "bank database:  $bank_odb"
  puts $stream "placements:     $placed_from"
  puts $stream "activity:       $activity/summary.txt"
  puts $stream "window:         outline and $margin um, with the bumps and neighbours' cells in it"
  if {$top_cells ne ""} {
    puts $stream "top cells:      in each window, power estimated (see $out/top/power.log)"
  } else {
    puts $stream "top cells:      left out, since the top has no placed database"
  }
  puts $stream "limit:          $limit_pct% of 0.7 V per rail and instance"
  puts $stream ""
  puts $stream [format "%-5s %-4s %-4s %8s %7s  %s" instance rail "" mV "%" "power of the instance and of the top's cells, bumps"]
  foreach row $rows {
    puts $stream $row
  }
}
close $report

# IR maps of the worst instance
file delete {*}[glob -nocomplain $out/ir_map_*.png]
if {$worst_index ne ""} {
  foreach net {VDD VSS} {
    exec klayout -zz -r $root/scripts/ir/ir_map.py \
      -rd voltages=$out/instances/bank$worst_index/$net.voltage.csv \
      -rd result=$out/instances/bank$worst_index/result.txt \
      -rd net=$net -rd supply=0.7 \
      -rd png=$out/ir_map_bank${worst_index}_$net.png >@ stdout 2>@ stderr
  }
}

if {$failed} {
  puts "IR FAIL"
  exit 1
}
puts "IR PASS"
