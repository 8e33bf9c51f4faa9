# ============================================================================
# eco_clock.tcl : clock rebalance of the top against the routed banks
# ============================================================================

# The delay stages of the west feeds were set when the bank's tree was
# estimated from its placed database. The routed bank clocks its registers
# about 50 ps earlier, so the top's gated registers came last (619 ps flat
# at SS) and the SRAMs of banks 2, 3, 6 and 7 first (457 ps). Stages are
# taken out of the feeds, about 17 ps each at SS and 12 ps at FF, and one
# stage is added ahead of the two early partition columns.
set block [ord::get_db_block]
set clock_buffer BUFx16f_ASAP7_75t_SL
set removed_stages [dict create registers 1 small_gates 2 large_gates 3]
set delayed_columns {2 3}

set rewired {}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_clock: no instance $name"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Feed stages
# ----------------------------------------------------------------------------

# Stages 1 to count of a feed are taken out, and the next stage or the tap
# is driven from the west buffer's net.
dict for {group count} $removed_stages {
  set first [find_instance clock_${group}_feed_1]
  set source [[$first findITerm A] getNet]
  set last [find_instance clock_${group}_feed_$count]
  set output [[$last findITerm Y] getNet]

  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "eco_clock: feed $group stage $count drives [llength $loads] pins, expected one"
  }

  set doomed {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    lappend doomed [find_instance clock_${group}_feed_$stage]
  }
  set nets {}
  foreach inst $doomed {
    lappend nets [[$inst findITerm Y] getNet]
  }
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  foreach inst $doomed {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $source setDoNotTouch $held
  lappend rewired $source
  puts "eco_clock: $count stages taken out of the $group feed"
}

# ----------------------------------------------------------------------------
# Early partition columns
# ----------------------------------------------------------------------------

foreach column $delayed_columns {
  set driver [find_instance clock_column_$column]
  set net [[$driver findITerm Y] getNet]
  $driver setDoNotTouch 0
  $net setDoNotTouch 0
  set iterms {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $pins] != 2} {
    error "eco_clock: column $column drives [llength $pins] pins, expected two"
  }
  insert_buffer -load_pins $pins -buffer_cell $clock_buffer \
    -buffer_name clock_column_delay_$column -net_name clock_column_delay_${column}_clk
  set delay [[[lindex $iterms 0] getNet] getFirstOutput]
  if {$delay eq "NULL" || [[[$delay getInst] getMaster] getName] ne $clock_buffer} {
    error "eco_clock: no delay stage ahead of column $column"
  }
  [$delay getInst] setDoNotTouch 1
  puts "eco_clock: [[$delay getInst] getName] ahead of column $column"
  puts "eco_clock: one stage added ahead of partition column $column"
}

# The new loads of the west buffer's net are not among the changed cells
# that eco.tcl collects, so its wire is removed here.
foreach net $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
