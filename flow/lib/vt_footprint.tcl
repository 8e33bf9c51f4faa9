# ============================================================================
# vt_footprint.tcl : same size, pins and obstructions for a threshold swap
# ============================================================================

# vt_footprint_difference OLD NEW compares two masters of the database and
# returns an empty string when NEW can take OLD's place under its wires:
# the same size, the same signal pins with the same shapes, and the same
# obstructions on every layer that the router sees. Implant layers, which
# carry the threshold voltage, do not count. Otherwise it returns the first
# difference found.

proc vt_footprint_shapes {boxes} {
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      set name via
    } else {
      set name [$layer getName]
      if {[$layer getType] ni {ROUTING CUT}} {
        continue
      }
    }
    lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc vt_footprint_difference {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return "size [$old getWidth]x[$old getHeight] against [$new getWidth]x[$new getHeight]"
  }
  set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
  set new_pins [lsort [lmap mterm [$new getMTerms] {$mterm getName}]]
  if {$old_pins ne $new_pins} {
    return "pins {$old_pins} against {$new_pins}"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    set old_shapes {}
    foreach mpin [$mterm getMPins] {
      lappend old_shapes {*}[vt_footprint_shapes [$mpin getGeometry]]
    }
    set new_shapes {}
    foreach mpin [$other getMPins] {
      lappend new_shapes {*}[vt_footprint_shapes [$mpin getGeometry]]
    }
    if {[lsort $old_shapes] ne [lsort $new_shapes]} {
      return "shapes of pin [$mterm getName]"
    }
  }
  if {[vt_footprint_shapes [$old getObstructions]] ne [vt_footprint_shapes [$new getObstructions]]} {
    return "obstructions"
  }
  return ""
}
