# ============================================================================
# vt_footprint.tcl : self-test of flow/lib/vt_footprint.tcl on the kit's LEFs
# ============================================================================

# openroad -no_init -exit tests/own_checks/vt_footprint.tcl
#
# Every R cell of the kit must match its L and SL versions, and two pairs
# that must not be swapped (another size; the same size with other pin
# shapes) must be told apart. Prints "selftest: ..." and exits 1 on any
# wrong answer.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
  read_lef $lef_dir/$lef
}
source [file join [file dirname [info script]] .. .. flow lib vt_footprint.tcl]

set db [ord::get_db]
set wrong 0
set pairs 0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> base]} {
      continue
    }
    foreach vt {L SL} {
      set other [$db findMaster $base$vt]
      incr pairs
      if {$other eq "NULL"} {
        puts "FAIL no $base$vt"
        incr wrong
      } elseif {[set difference [vt_footprint_difference $master $other]] ne ""} {
        puts "FAIL [$master getName] and $base$vt: $difference"
        incr wrong
      }
    }
  }
}
foreach {old new} {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_SL} {
  set difference [vt_footprint_difference [$db findMaster $old] [$db findMaster $new]]
  if {$difference eq ""} {
    puts "FAIL $old and $new taken as one footprint"
    incr wrong
  } else {
    puts "bad pair $old and $new: $difference"
  }
}
if {$pairs < 400 || $wrong} {
  puts "selftest: FAIL, $wrong wrong of $pairs pairs and 2 bad pairs"
  exit 1
}
puts "selftest: PASS, $pairs threshold-voltage pairs match, 2 bad pairs found"
