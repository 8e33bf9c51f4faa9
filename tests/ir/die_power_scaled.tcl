# ============================================================================
# die_power_scaled.tcl : spoiled input, die power five times the peak
# ============================================================================

# Four times the specified 1.25, so both rails must fail the 3% limit.
set ir(scale) 5.0
