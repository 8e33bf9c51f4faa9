// ============================================================================
// bank_trace.sv : per-cycle port and macro trace of one bank
// ============================================================================

`timescale 1ns / 1ps

module ir_bank_trace #(
  parameter int BANK = 0
);

  vlsu_tb bench ();

  // Macro enables of every bank and requests per bank
  logic [31:0] chip_enable;
  logic [31:0] write_enable;
  logic [7:0]  request;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      assign chip_enable[4 * bank + macro]  = bench.dut.g_bank[bank].u_bank.g_macro[macro].u_sram.chip_enable;
      assign write_enable[4 * bank + macro] = bench.dut.g_bank[bank].u_bank.g_macro[macro].u_sram.write_enable;
    end
    assign request[bank] = bench.dut.g_bank[bank].u_bank.req_valid;
  end

  // Ports of the traced bank, in the order of its module header
  logic [627:0] inputs;
  logic [75:0]  outputs;

  assign inputs = {
    bench.dut.g_bank[BANK].u_bank.rst_n,
    bench.dut.g_bank[BANK].u_bank.req_valid,
    bench.dut.g_bank[BANK].u_bank.req_store,
    bench.dut.g_bank[BANK].u_bank.req_word,
    bench.dut.g_bank[BANK].u_bank.req_lanes,
    bench.dut.g_bank[BANK].u_bank.req_half,
    bench.dut.g_bank[BANK].u_bank.req_data,
    bench.dut.g_bank[BANK].u_bank.bist_start,
    bench.dut.g_bank[BANK].u_bank.scan_en,
    bench.dut.g_bank[BANK].u_bank.test_mode,
    bench.dut.g_bank[BANK].u_bank.scan_in
  };

  assign outputs = {
    bench.dut.g_bank[BANK].u_bank.rsp_valid,
    bench.dut.g_bank[BANK].u_bank.rsp_data,
    bench.dut.g_bank[BANK].u_bank.rsp_credit,
    bench.dut.g_bank[BANK].u_bank.bist_done,
    bench.dut.g_bank[BANK].u_bank.bist_fail,
    bench.dut.g_bank[BANK].u_bank.scan_out
  };

  // Functional inputs of the top, for their toggle count
  logic [642:0] top_inputs;
  logic [642:0] top_inputs_before;

  assign top_inputs = {
    bench.dut.cmd_valid,
    bench.dut.cmd_data,
    bench.dut.lane_valid,
    bench.dut.lane_data,
    bench.dut.load_ready
  };

  // One line a cycle, sampled at the rising edge, so each line holds the
  // values that stood during the cycle before it
  int trace;

  initial begin
    string name;
    if (!$value$plusargs("trace=%s", name)) name = "bank_trace.txt";
    trace = $fopen(name, "w");
    $fwrite(trace, "# bank %0d: inputs outputs chip_enable write_enable request top_toggles\n", BANK);
    top_inputs_before = '0;
  end

  always @(posedge bench.clk) begin
    $fwrite(trace, "%h %h %h %h %h %0d\n", inputs, outputs, chip_enable, write_enable, request,
            $countones(top_inputs ^ top_inputs_before));
    top_inputs_before <= top_inputs;
  end

  final $fclose(trace);

endmodule
