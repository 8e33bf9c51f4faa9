# ============================================================================
# vlsu_bank_func.sdc : bank partition in functional mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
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
# Test controls
# ----------------------------------------------------------------------------

# Scan shift and the clock gates' test enable are off in this mode. The flow
# reads this file without SIGNOFF_MODE and leaves both free, so that shift
# paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# In the flow both test controls stay free but are bounded by the shift
# period. They change only while the clocks run at 10 ns, and their fan-out
# to every scan flip-flop cannot settle in one 1.25 ns cycle.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Spine ports
# ----------------------------------------------------------------------------

# Every input comes from a top register in the west block and every output
# goes to one. The top's part of such a path is its register's clock to
# output (about 60 ps at SS), up to 500 um of repeated spine wire to the
# farthest partition (about 50 ps per 100 um) and its share of skew, about
# 400 ps in all. The bank's part is a port buffer and its own capture or
# return register, about 100 ps. The boundary is set at 800 ps, which leaves
# the top twice its estimate and the bank 410 ps after uncertainty.
#
# The shortest top path is set at 30 ps. Flat timing of the routed top at
# FF put the earliest change at a partition input 24 ps or more after the
# partition's mean clock arrival, apart from req_lanes into the third
# column (-14 ps), which the top delays against the partition's model.
# With 0 ps the partition carried 1,685 hold buffers on its inputs, eight
# times over.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n req_* bist_start scan_en test_mode scan_in[*]}]
set_input_delay {*}$spine -max 800 $spine_inputs
set_input_delay {*}$spine -min 30  $spine_inputs

set spine_outputs [get_ports {rsp_* bist_done bist_fail[*] scan_out[*]}]
set_output_delay {*}$spine -max 800 $spine_outputs
set_output_delay {*}$spine -min 0   $spine_outputs
