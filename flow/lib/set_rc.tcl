# ============================================================================
# set_rc.tcl : wire parasitics for estimates before extraction
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree is routed on
# M4 and above, so clock nets are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
