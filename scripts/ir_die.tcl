# ============================================================================
# ir_die.tcl : static IR drop of the whole die at the bumps
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out       [file normalize [setting IR_DIE_OUT build/ir_die]]
set top_odb   [file normalize [setting IR_TOP_ODB build/flow/vlsu/results/asap7/vlsu/eco/6_final.odb]]
set bank_odb  [file normalize [setting IR_BANK_ODB build/flow/vlsu_bank/results/asap7/vlsu_bank/sq24_eco/6_final.odb]]
set threads   [setting IR_THREADS 4]
set supply    0.7
set limit_pct 3.0
file mkdir $out

foreach file [list $top_odb $bank_odb] {
  if {![file exists $file]} {
    puts "ir_die: no database $file"
    puts "IR DIE FAIL"
    exit 1
  }
}
if {$threads > 4} {
  error "ir_die: at most 4 threads"
}

# ----------------------------------------------------------------------------
# Activity of each bank in the workload run
# ----------------------------------------------------------------------------

# Bank 0 shares the folder of make ir. Each activity is taken again when
# the database, the bench or the RTL changes.
set newest 0
foreach file [glob design.json rtl/*.sv tb/*.sv tb/*.v scripts/ir/bank_*] {
  set newest [expr {max($newest, [file mtime $file])}]
}
set stem   [file rootname $bank_odb]
set source "$bank_odb [file mtime $bank_odb] [file size $bank_odb] $newest"
set activity [dict create]
set borrowed {}

proc activity_folder {index} {
  set base [file normalize [setting IR_ACTIVITY build/ir/activity]]
  expr {$index == 0 ? $base : "${base}_bank$index"}
}

proc activity_known {folder} {
  set known ""
  if {[file exists $folder/source.txt]} {
    set known [string trim [exec cat $folder/source.txt]]
  }
  expr {$known eq $::source && [file exists $folder/instances.tsv]}
}

proc activity_command {index folder} {
  set command [list python3 scripts/ir/bank_activity.py --odb $::bank_odb --sdc $::stem.sdc \
    --out $folder --bank $index --threads [expr {min($::threads, 2)}]]
  if {[file exists $::stem.spef]} {
    lappend command --spef $::stem.spef
  }
  return $command
}

proc activity_done {index folder} {
  set stream [open $folder/source.txt w]
  puts $stream $::source
  close $stream
  dict set ::activity $index $folder
}

# Bank 0 first, since a bank whose replay fails takes bank 0's activity
set folder [activity_folder 0]
if {![activity_known $folder]} {
  file delete $folder/source.txt
  puts "ir_die: activity of bank 0 in the workload run"
  if {[catch {exec {*}[activity_command 0 $folder] >@ stdout 2>@ stderr} message]} {
    puts "ir_die: no activity of bank 0: $message"
    puts "IR DIE FAIL"
    exit 1
  }
  activity_done 0 $folder
}
dict set activity 0 $folder

# Banks 1 to 7, IR_DIE_JOBS replays at a time, each with its own log
set jobs [setting IR_DIE_JOBS 4]
set waiting {}
foreach index {1 2 3 4 5 6 7} {
  set folder [activity_folder $index]
  if {[activity_known $folder]} {
    dict set activity $index $folder
  } else {
    file delete $folder/source.txt
    lappend waiting $index
  }
}
while {[llength $waiting]} {
  set batch [lrange $waiting 0 [expr {$jobs - 1}]]
  set waiting [lrange $waiting $jobs end]
  set running {}
  foreach index $batch {
    set folder [activity_folder $index]
    file mkdir $folder
    puts "ir_die: activity of bank $index in the workload run ($folder/activity.log)"
    lappend running $index [open "|[activity_command $index $folder] >& $folder/activity.log" w]
  }
  foreach {index channel} $running {
    set folder [activity_folder $index]
    if {[catch {close $channel} message]} {
      puts "ir_die: bank $index takes bank 0's activity: $message (see $folder/activity.log)"
      lappend borrowed $index
      dict set activity $index [dict get $activity 0]
    } else {
      activity_done $index $folder
    }
  }
}

# ----------------------------------------------------------------------------
# Power of the top's own cells
# ----------------------------------------------------------------------------

# By default the workload runs on the top's netlist with the banks' RTL and
# its dump gives each cell's power. IR_TOP_POWER=estimate takes instead
# the toggle-rate estimate of make ir, and IR_TOP_CELLS a table of its own
# (name, cell, place and watts).
set top_mode  [setting IR_TOP_POWER netlist]
set top_cells [setting IR_TOP_CELLS ""]
set top_stem  [file rootname $top_odb]
set rates     [dict get $activity 0]/rates.txt
set window    [exec grep ^window $rates]
if {$top_cells ne ""} {
  set top_cells  [file normalize $top_cells]
  set top_source $top_cells
} elseif {$top_mode eq "netlist"} {
  set folder [file normalize [setting IR_ACTIVITY build/ir/activity]_top]
  set top_cells $folder/cells.tsv
  set top_newest $newest
  foreach file [glob scripts/ir/top_*] {
    set top_newest [expr {max($top_newest, [file mtime $file])}]
  }
  set source "$top_odb [file mtime $top_odb] [file size $top_odb] $top_newest $window"
  set known ""
  if {[file exists $folder/source.txt]} {
    set known [string trim [exec cat $folder/source.txt]]
  }
  if {$known ne $source || ![file exists $top_cells]} {
    file delete $folder/source.txt
    puts "ir_die: activity of the top's netlist in the workload run"
    if {[catch {exec python3 scripts/ir/top_activity.py --odb $top_odb --netlist $top_stem.v \
        --sdc $top_stem.sdc --spef $top_stem.spef --rates $rates --out $folder \
        --threads [expr {min($threads, 2)}] >@ stdout 2>@ stderr} message]} {
      puts "ir_die: no activity of the top: $message"
      puts "IR DIE FAIL"
      exit 1
    }
    set stream [open $folder/source.txt w]
    puts $stream $source
    close $stream
  }
  set top_source "workload on the netlist (see $folder/summary.txt)"
} elseif {$top_mode eq "estimate"} {
  set top_cells $out/top/cells.tsv
  set source    "$top_odb [file mtime $top_odb] [file size $top_odb] $window"
  set known     ""
  if {[file exists $out/top/source.txt]} {
    set known [string trim [exec cat $out/top/source.txt]]
  }
  if {$known ne $source || ![file exists $top_cells]} {
    file mkdir $out/top
    file delete $out/top/source.txt
    puts "ir_die: estimated power of the top's cells on $top_odb"
    exec env IR_LIBERTY=[glob [dict get $activity 0]/liberty/*.lib] IR_TOP_ODB=$top_odb \
      IR_TOP_SDC=$top_stem.sdc IR_RATES=$rates \
      IR_TOP_CELLS=$top_cells IR_TOP_SHAPES=$out/top/shapes.txt \
      PLATFORM_DIR=$::env(FLOW_HOME)/platforms/asap7 \
      openroad -exit -no_splash -threads 1 $root/scripts/ir/top_power.tcl > $out/top/power.log 2>@ stderr
    set stream [open $out/top/source.txt w]
    puts $stream $source
    close $stream
  }
  set top_source "estimated activity (see $out/top/power.log)"
} else {
  error "ir_die: IR_TOP_POWER is netlist or estimate, not $top_mode"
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

# ----------------------------------------------------------------------------
# Die run
# ----------------------------------------------------------------------------

# Peak power is the workload run's, taken 1.25 times. Macros count 3.0 mW
# while accessed and 0.3 mW otherwise.
set stream [open $out/setup.tcl w]
puts $stream [list array set ir [list \
  out       $out \
  top_odb   $top_odb \
  bank_odb  $bank_odb \
  macro_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  bump      [list [dict get $config BUMP_PITCH] [dict get $config BUMP_OFFSET] [dict get $config BUMP_PAD]] \
  thinned   {} \
  scale     [setting IR_SCALE 1.25] \
  supply    $supply \
  macro_mw  {3.0 0.3} \
  activity  $activity \
  top_cells $top_cells \
  nets      {VDD VSS}]]
if {[setting IR_SPOIL ""] ne ""} {
  puts $stream [list source [file normalize $::env(IR_SPOIL)]]
}
close $stream

file delete $out/result.txt {*}[glob -nocomplain $out/*.voltage.csv $out/ir_die_*.png]
puts "ir_die: whole die on $threads threads"
set start [clock seconds]
set status [catch {exec env IR_SETUP=$out/setup.tcl openroad -exit -no_splash -threads $threads \
  $root/scripts/ir/die.tcl > $out/run.log 2>@1} message]
set minutes [expr {([clock seconds] - $start) / 60.0}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failed 0
set drops [dict create]
set power [dict create]
set bumps {VDD 0 VSS 0}
set missing {}
set scale ?
set memory ?
if {[file exists $out/result.txt]} {
  set stream [open $out/result.txt]
  while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
      drop    { dict set drops [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
      power   { dict set power [lindex $line 1] [lrange $line 2 3] }
      bump    { dict incr bumps [lindex $line 1] }
      missing { lappend missing [lrange $line 1 3] }
      scale   { set scale [lindex $line 1] }
      memory  { set memory [lindex $line 1] }
    }
  }
  close $stream
}

# The solver replaces sources that cover none of its nodes by its own,
# which would feed the grid where no bump is.
if {![catch {exec grep -E {PSM-007[123]\]} $out/run.log} found]} {
  puts "ir_die: the solver moved its sources: $found"
  set failed 1
}
if {$status} {
  puts "ir_die: the die run stopped: [lindex [split $message \n] 0] (see $out/run.log)"
  set failed 1
}
if {[llength $missing]} {
  puts "ir_die: bumps without a strap of their net: $missing"
  set failed 1
}

set groups [list top 0 1 2 3 4 5 6 7]
set rows {}
set worst [dict create]
foreach net {VDD VSS} {
  set rail -1.0
  foreach group $groups {
    set label [expr {$group eq "top" ? "top cells" : "bank$group"}]
    if {![dict exists $drops $net $group]} {
      lappend rows [format "%-4s %-10s %8s %7s  %s" $net $label - - "no result"]
      set failed 1
      continue
    }
    lassign [dict get $drops $net $group] mv pct x y name
    lassign [dict get $power $group] mw unlisted
    if {$unlisted} {
      set failed 1
    }
    set rail [expr {max($rail, $mv)}]
    lappend rows [format "%-4s %-10s %8.2f %6.2f%%  %7.2f mW, worst at (%.1f, %.1f) %s%s" \
      $net $label $mv $pct $mw $x $y $name [expr {$unlisted ? ", $unlisted cells without power" : ""}]]
  }
  if {$rail >= 0} {
    dict set worst $net $rail
  }
}

set report [open $out/ir_die.rpt w]
foreach stream [list stdout $report] {
  puts $stream "Static IR drop of the whole die at $scale times the workload's peak power"
  puts $stream "top database:   $top_odb"
  puts $stream "bank database:  $bank_odb, at each instance's place and orientation"
  puts $stream "bank activity:  [join [lmap index {0 1 2 3 4 5 6 7} { expr {$index in $borrowed ? "bank$index from bank 0" : "bank$index own"} }] {, }]"
  puts $stream "top cells:      $top_source"
  puts $stream "sources:        [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, no other"
  puts $stream "limit:          $limit_pct% of $supply V per rail"
  puts $stream [format "run:            %.1f min, peak memory %s GB, %d threads" $minutes $memory $threads]
  puts $stream ""
  puts $stream [format "%-4s %-10s %8s %7s  %s" rail group mV "%" "power at this scale, worst place"]
  foreach row $rows {
    puts $stream $row
  }
  puts $stream ""
  foreach net {VDD VSS} {
    if {[dict exists $worst $net]} {
      set mv [dict get $worst $net]
      set pct [expr {100.0 * $mv / 1e3 / $supply}]
      set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        set failed 1
      }
      puts $stream [format "%-4s worst %6.2f mV  %5.2f%%  %s" $net $mv $pct $verdict]
    } else {
      puts $stream "$net  no result"
      set failed 1
    }
  }
}
close $report

# Maps of both rails
foreach net {VDD VSS} {
  if {[file exists $out/$net.voltage.csv] && [file exists $out/result.txt]} {
    if {[catch {exec klayout -zz -r $root/scripts/ir/die_map.py \
        -rd voltages=$out/$net.voltage.csv -rd result=$out/result.txt \
        -rd net=$net -rd supply=$supply -rd png=$out/ir_die_$net.png 2>@1} message]} {
      puts "ir_die: no map of $net: $message"
      set failed 1
    } else {
      puts $message
    }
  }
}

if {$failed} {
  puts "IR DIE FAIL"
  exit 1
}
puts "IR DIE PASS"
