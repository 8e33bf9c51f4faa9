# ============================================================================
# eco_edits.tcl : clock delay on the early broadcast register
# ============================================================================

# One lane_data port register sits on a trunk tap that reaches it 65 to
# 74 ps ahead of the mean arrival of the port registers, against 62.5 ps
# allowed. A buffer on its clock pin alone delays it by 12 to 30 ps from FF
# to SS, and timing repair follows.
set clock_pin [get_pins {u_broadcast/req_lanes[37]$_DFF_P_/CLK}]
if {[llength $clock_pin] != 1} {
  error "eco_edits: the early broadcast register is not in the design"
}
insert_buffer -load_pins $clock_pin -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name port_skew_delay -net_name port_skew_delay_clk
