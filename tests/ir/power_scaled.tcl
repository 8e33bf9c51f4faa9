# ============================================================================
# power_scaled.tcl : spoiled input, bank power five times the peak
# ============================================================================

# Four times the specified 1.25, so every instance must fail the 3% limit.
set ir(scale) 5.0
