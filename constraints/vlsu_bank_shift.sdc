# ============================================================================
# vlsu_bank_shift.sdc : bank partition in scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has a typical view only, so it is derated by 10% at every
# corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Spine ports
# ----------------------------------------------------------------------------

# Scan enable, test mode and the chain ports run on the spine like the
# functional ports, so they keep the functional budgets. At 10 ns these
# leave ample margin on both sides.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n req_* bist_start scan_en test_mode scan_in[*]}]
set_input_delay {*}$spine -max 800 $spine_inputs
set_input_delay {*}$spine -min 30  $spine_inputs

set spine_outputs [get_ports {rsp_* bist_done bist_fail[*] scan_out[*]}]
set_output_delay {*}$spine -max 800 $spine_outputs
set_output_delay {*}$spine -min 0   $spine_outputs
