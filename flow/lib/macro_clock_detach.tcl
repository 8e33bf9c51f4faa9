# ============================================================================
# macro_clock_detach.tcl : take SRAM clock pins off the tree builder
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers on every macro input. Their
# clock pins are disconnected here and joined to the register tree after it
# is built, by macro_clock_attach.tcl in the same session.

set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![string match {fakeram*} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}

puts "macro_clock: [llength $::macro_clock_pins] macro clock pins detached"
