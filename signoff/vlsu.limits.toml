# ------------------------------------------------------------------
# vlsu.limits.toml: limits of the VLSU top level
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 38000                 # twice the top level's own 19,000

[limits]
ir_drop_pct = 1.8             # top share of 3% at 1.25x peak, stated at peak

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets

[[timing.port]]
name      = ["cmd_*", "cpl_*"]   # north edge, sequencer
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.680]

[[timing.port]]
name      = ["lane_*", "load_*"] # west edge, register file
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["apb_*"]            # north edge, APB on pclk
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"                    # every port, every mode
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency

[[goal]]
figure = "bench_min_unit_stride_per_kcycle"   # aligned unit-stride vectors per 1,000 cycles
min    = 1000

[[goal]]
figure = "bench_max_gather_excess_cycles"     # cycles above one per distinct word in the busiest bank
max    = 0

[[goal]]
figure = "bench_max_load_latency_cycles"      # longest load without conflicts
max    = 8

# Outline

[[goal]]
figure = "die_area_um2"   # 2.2:1 over two rows of 54% partitions (at most 98.3 um high), the 56.16 um spine and 2.7 um edge channels
max    = 147000
