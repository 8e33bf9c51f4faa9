# ============================================================================
# scan_swap.tcl : replace every flip-flop with its scan twin
# ============================================================================

# scan_replace crashes on ASAP7, so the swap is done in the database. Each
# DFFHQN becomes the SDFH of the same drive and Vt, which also has only QN,
# so no inverter is needed. Chains are stitched after placement. Until then
# SE is on the scan_en net and SI reads the flop's own QN.

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]

  set instance_name [$inst getName]
  set clock_net  [[$inst findITerm CLK] getNet]
  set data_net   [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${instance_name}_qn"]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $instance_name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm QN]  connect $output_net
  [$scan_inst findITerm SE]  connect $scan_net
  [$scan_inst findITerm SI]  connect $output_net
  incr swapped
}

if {[llength $refused]} {
  error "scan_swap: no scan twin for [llength $refused] registers, first [lindex $refused 0]"
}
puts "scan_swap: $swapped flip-flops replaced by SDFH/SDFL"
