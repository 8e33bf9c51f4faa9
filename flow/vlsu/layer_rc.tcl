# ============================================================================
# layer_rc.tcl : resistance of the supply-only layers M8 and M9
# ============================================================================

# The platform gives M8 and M9 no resistance, and power analysis stops on
# them (PSM-0021). These are the extraction rules' values per micron of
# minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
