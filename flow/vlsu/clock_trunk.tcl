# ============================================================================
# clock_trunk.tcl : clk trunk, root and branches before the tree builder
# ============================================================================

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + [um $inst_x] / [llength $iterms]}]
    set y [expr {$y + [um $inst_y] / [llength $iterms]}]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm clk] getNet]

set partition_pins {}
set register_pins  {}
set gate_pins      {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "clock_trunk: [llength $partition_pins] partition clock pins on [$port_net getName], expected 8"
}

# The tree builder gives a gate with several hundred registers a subtree
# about 80 ps deeper than one with 32 to 82, so the large gates are clocked
# from a tap of their own.
set large_gate_size 200
set large_gate_pins {}
set small_gate_pins {}
foreach iterm $gate_pins {
  set count 0
  foreach sink [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    incr count [$sink isInputSignal]
  }
  if {$count >= $large_gate_size} {
    lappend large_gate_pins $iterm
  } else {
    lappend small_gate_pins $iterm
  }
}

# A few registers stand far out in the spine (request bits near the root,
# the reset synchronizer near the port). On the west tap they came 80 to
# 110 ps late, so they get a tap of their own, fed from the root.
set remote_distance 200.0
lassign [centre $register_pins] centre_x centre_y
set remote_pins {}
set near_pins   {}
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  if {abs([um $x] - $centre_x) + abs([um $y] - $centre_y) > $remote_distance} {
    lappend remote_pins $iterm
  } else {
    lappend near_pins $iterm
  }
}
set register_pins $near_pins

puts "clock_trunk: [llength $partition_pins] partition pins, [llength $register_pins] registers\
  and [llength $remote_pins] in the spine, [llength $large_gate_pins] large and\
  [llength $small_gate_pins] small clock gates"

# ----------------------------------------------------------------------------
# Clock buffer
# ----------------------------------------------------------------------------

# One buffer serves trunk, branches and the tree below the taps. At SS the
# stage delay, not the wire, dominates, and BUFx16f in SLVT brought the
# partition pins 85 ps earlier than BUFx12 in LVT at the same spacing. Its
# input is no heavier than that of BUFx12f, and the 930 of them in the
# clock network are about 2% of the top's cells, within the SLVT share.
set clock_buffer BUFx16f_ASAP7_75t_SL
set ::clock_buffer_master [[ord::get_db] findMaster $clock_buffer]
set ::clock_trunk_cells {}

# Returns the lower-left corner and orientation of the row site nearest to
# x y (in um), and its distance. Channels have no rows, so there the
# distance is large.
proc nearest_site {x y} {
  set width [$::clock_buffer_master getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_w [[$row getSite] getWidth]
    set last   [expr {[$row getSiteCount] - int(ceil($width / double($site_w)))}]
    if {$last < 0} {
      continue
    }
    set step [expr {max(0, min($last, round(([dbu $x] - $row_x) / double($site_w))))}]
    set site_x [expr {$row_x + $step * $site_w}]
    set dist [expr {abs([um $site_x] - $x) + abs([um $row_y] - $y)}]
    if {$best eq {} || $dist < [lindex $best 3]} {
      set best [list $site_x $row_y [$row getOrient] $dist]
    }
  }
  return $best
}

# Places a clock buffer at the row site nearest to x y, moves the loads onto
# its output and returns the output net
proc add_buffer {name x y input_net loads} {
  set block [ord::get_db_block]
  lassign [nearest_site $x $y] site_x site_y orient dist
  if {$dist > 2.0} {
    error "clock_trunk: no row site within 2 um of [format {%.1f %.1f} $x $y] for $name"
  }
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_trunk_cells $inst
  return $net
}

# Delay stages side by side at x y, ahead of the loads
proc add_stages {name count x y input_net loads} {
  set net $input_net
  for {set stage 1} {$stage <= $count} {incr stage} {
    set net [add_buffer ${name}_$stage [expr {$x + 1.5 * $stage}] $y $net $loads]
  }
  return $net
}

# Spreads buffers evenly along the path, at most step um apart, and returns
# their positions. A position without a row site within 1 um slides on along
# the path to the first one.
proc buffer_points {path step} {
  set samples {}
  lassign [lindex $path 0] x0 y0
  foreach point [lrange $path 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set s 1.0} {$s <= $length} {set s [expr {$s + 1.0}]} {
      lappend samples [list [expr {$x0 + ($x1 - $x0) * $s / $length}] \
        [expr {$y0 + ($y1 - $y0) * $s / $length}]]
    }
    set x0 $x1
    set y0 $y1
  }

  set count   [expr {max(1, int(ceil([llength $samples] / $step)))}]
  set spacing [expr {[llength $samples] / double($count)}]
  set points  {}
  set next    $spacing
  for {set index 0} {$index < [llength $samples] - $spacing / 2.0} {incr index} {
    if {$index + 1 < $next} {
      continue
    }
    set point [lindex $samples $index]
    if {[lindex [nearest_site {*}$point] 3] < 1.0} {
      lappend points $point
      set next [expr {$next + $spacing}]
    }
  }
  return $points
}

# ----------------------------------------------------------------------------
# Floorplan points
# ----------------------------------------------------------------------------

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Partition pins in four columns, the spine between their rows
set columns [dict create]
set spine_y 0.0
foreach iterm $partition_pins {
  lassign [pin_xy $iterm] x y
  dict lappend columns [format %.3f $x] $iterm
  set spine_y [expr {$spine_y + $y / 8.0}]
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "clock_trunk: partition clock pins in [llength $column_x] columns, expected 4"
}
set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMin]]

lassign [centre [concat $register_pins $gate_pins]] west_x west_y

puts [format "clock_trunk: port %.1f %.1f, root %.1f %.1f, west block centre %.1f %.1f" \
  $port_x $port_y $root_x $spine_y $west_x $west_y]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Buffers about 100 um apart: shorter spans add stages, and at 160 um the
# slew at the next input passed 270 ps. The channel has no rows, so the first
# buffer stands at the spine's first row and the port drives the channel.
set trunk_step 100.0
set sinks [concat $partition_pins $register_pins $remote_pins $gate_pins]

set trunk_path [list [list $port_x $port_y] [list $port_x $spine_y] [list $root_x $spine_y]]
set net $port_net
set index 0
foreach point [buffer_points $trunk_path $trunk_step] {
  set net [add_buffer clock_trunk_[incr index] {*}$point $net $sinks]
}
set root_net [add_buffer clock_root $root_x $spine_y $net $sinks]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Extra stages on each branch, about 16 ps each, set from timing at SS with
# placement parasitics. The partition pins are reached at 312 ps and the
# bank's own tree adds 230 to 315 ps, so the bank's registers are clocked at
# 540 to 630 ps. Without extra stages the west registers came at 484 to
# 505 ps and the gated ones at 526 to 590 ps, and the spine registers, 16
# stages behind the root, reach the same window. The numbers must be set
# again when the bank's tree changes by more than a stage.
set stages [dict create partitions 0 remote_registers 16 registers 4 small_gates 2 large_gates 2]

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------

# A small H from the root: one buffer for each half of the spine, one for
# each column, and the column's two pins 28 um above and below it
set partition_net [add_stages clock_partition_delay [dict get $stages partitions] $root_x $spine_y \
  $root_net $partition_pins]
foreach half {0 1} {
  set left  [lindex $column_x [expr {2 * $half}]]
  set right [lindex $column_x [expr {2 * $half + 1}]]
  set loads [concat [dict get $columns $left] [dict get $columns $right]]
  set half_net [add_buffer clock_half_$half [expr {($left + $right) / 2.0}] $spine_y $partition_net $loads]
  foreach x [list $left $right] {
    add_buffer clock_column_[lsearch $column_x $x] $x $spine_y $half_net [dict get $columns $x]
  }
}

# ----------------------------------------------------------------------------
# Spine registers
# ----------------------------------------------------------------------------

# One tap for each group of spine registers within 30 um of each other. A
# single tap over all of them left a leaf net across two groups with 77 ps
# of clock slew at TT.
set groups {}
foreach iterm $remote_pins {
  lassign [[$iterm getInst] getLocation] x y
  set found -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index 0] first_x first_y
    if {abs([um $x] - $first_x) + abs([um $y] - $first_y) < 30.0} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend groups [list [list [um $x] [um $y]] [list $iterm]]
  } else {
    lset groups $found 1 end+1 $iterm
  }
}

set tap_nets {}
if {$remote_pins ne {}} {
  set net [add_stages clock_remote_registers_feed [expr {1 + [dict get $stages remote_registers]}] \
    $root_x [expr {$spine_y + 1.0}] $root_net $remote_pins]
  set index 0
  foreach group $groups {
    set pins [lindex $group 1]
    lassign [centre $pins] x y
    lappend tap_nets [add_buffer clock_remote_registers_tap_[incr index] $x $y $net $pins]
  }
}

# ----------------------------------------------------------------------------
# West branch
# ----------------------------------------------------------------------------

set west_sinks [concat $register_pins $gate_pins]
set west_path  [list [list $root_x $spine_y] [list $west_x $spine_y] [list $west_x $west_y]]
set net $root_net
set index 0
foreach point [buffer_points $west_path $trunk_step] {
  set net [add_buffer clock_west_[incr index] {*}$point $net $west_sinks]
}
set west_net [add_buffer clock_west $west_x $west_y $net $west_sinks]

# One tap each for the registers, the small and the large clock gates. Each
# is fed from a stage beside the west buffer, which keeps the west buffer's
# own net short: the tree builder's wire repair stops on a long dont_touch
# net (RSZ-3006).
foreach {group pins} [list registers $register_pins small_gates $small_gate_pins large_gates $large_gate_pins] {
  if {$pins eq {}} {
    continue
  }
  set net [add_stages clock_${group}_feed [expr {1 + [dict get $stages $group]}] $west_x $west_y $west_net $pins]
  lassign [centre $pins] x y
  lappend tap_nets [add_buffer clock_${group}_tap $x $y $net $pins]
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# With a list of nets the tree builder leaves every other net alone, the
# trunk included, but builds nothing behind a clock gate unless its output
# net is listed too.
set tree_nets $tap_nets
set pending   $tap_nets
while {$pending ne {}} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [lsearch -exact $tree_nets $gated] < 0} {
      lappend tree_nets $gated
      lappend pending   $gated
    }
  }
}
lappend tree_nets [[$block findBTerm pclk] getNet]

# Supply pins of the new buffers, tied before they are made dont_touch
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The tree builder stops on a dont_touch net that it would rewire (ODB-0370,
# RSZ-3006), so the feeds and taps stay free.
foreach inst $::clock_trunk_cells {
  if {[string match clock_*_feed_* [$inst getName]] || [string match clock_*_tap* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}


set names {}
foreach net $tree_nets {
  lappend names [$net getName]
}
# Leaves of at most 16 sinks within 30 um. With the builder's own sizes
# the west block's leaf buffers took 45 to 62 ps at FF, and that spread
# alone needed hold buffers between registers of one unit.
set ::env(CTS_ARGS) [list -clk_nets [join $names] -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets]

puts "clock_trunk: [llength $::clock_trunk_cells] buffers placed, [llength $tree_nets] nets for the tree builder"
