# ============================================================================
# corner_libraries.tcl : platform Liberty files of one corner
# ============================================================================

# The platform's lists for the three flavours, which name each group's
# release. The folder also holds a later SIMPLE release of RVT FF, which
# the flow does not read.
proc corner_libraries {corner} {
  set tags {ss SS tt TT ff FF}
  if {![dict exists $tags $corner]} {
    error "corner $corner unknown, expected ss, tt or ff"
  }
  set tag [dict get $tags $corner]
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavour {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libraries $library_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release
    }
  }
  return $libraries
}

# The macro has a typical view only, read at every corner.
proc macro_library {} {
  return $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
}
