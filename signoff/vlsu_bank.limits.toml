# ------------------------------------------------------------------
# vlsu_bank.limits.toml: limits of one bank partition
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 40000                 # twice the partition's planned 20,000

[limits]
ir_drop_pct = 0.6             # partition share of 3% at 1.25x peak, stated at peak

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline

[[goal]]
figure = "die_area_um2"   # 54% utilization at 1.2:1: 2,809 um2 of macros and at most 2,900 um2 of routed standard cells, 2.16 um margins
max    = 11550
