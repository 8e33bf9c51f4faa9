# ============================================================================
# vlsu_shift.sdc : top level in scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has a typical view only, so it is derated by 10% at every
# corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells -quiet */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# Command and completion, north edge
set_input_delay  {*}$core -max 625 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 680 [get_ports {cmd_ready cpl_*}]
set_output_delay {*}$core -min 0   [get_ports {cmd_ready cpl_*}]

# Lane and load data, west edge
set_input_delay  {*}$core -max 500 [get_ports {lane_valid lane_data[*] load_ready}]
set_input_delay  {*}$core -min 0   [get_ports {lane_valid lane_data[*] load_ready}]
set_output_delay {*}$core -max 560 [get_ports {lane_ready load_valid load_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {lane_ready load_valid load_data[*]}]

# APB, north edge
set_input_delay  {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan, south edge. Chain 47 runs on pclk and is timed on it, the others on
# clk. The budgets are those of the command port, which leave ample margin
# at 10 ns.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 625 [concat [get_ports {scan_en test_mode}] $clk_scan_in]
set_input_delay  {*}$core -min 0   [concat [get_ports {scan_en test_mode}] $clk_scan_in]
set_output_delay {*}$core -max 680 $clk_scan_out
set_output_delay {*}$core -min 0   $clk_scan_out
set_input_delay  {*}$apb  -max 625 [get_ports {scan_in[47]}]
set_input_delay  {*}$apb  -min 0   [get_ports {scan_in[47]}]
set_output_delay {*}$apb  -max 680 [get_ports {scan_out[47]}]
set_output_delay {*}$apb  -min 0   [get_ports {scan_out[47]}]

# ----------------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------------

# clk and pclk are asynchronous. Every signal between them enters a
# two-register synchronizer or is held stable by the BIST handshake, so only
# the delay into the far domain is bounded. The bound is that of the
# functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan_en also reaches the scan enables of the pclk registers. The tester
# changes it a whole shift cycle ahead of the capture edge of either clock,
# so its bound into pclk is the shift period, not the crossing bound. The
# synthesized netlist has no scan flip-flops yet, so the bound is set only
# where those pins exist.
set pclk_scan_enables [get_pins -quiet -of_objects [all_registers -clock pclk] -filter "lib_pin_name == SE"]
if {[llength $pclk_scan_enables]} {
  set_max_delay 10000 -from [get_ports scan_en] -to $pclk_scan_enables
}

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and each enters the synchronizer of its
# own domain. Their bounds are those of the functional mode, and hold has
# no meaning for them.
set_max_delay 1250  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
