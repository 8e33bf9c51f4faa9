// ============================================================================
// top_trace.sv : per-cycle port trace of the top and its banks
// ============================================================================

`timescale 1ns / 1ps

module ir_top_trace;

  vlsu_tb bench ();

  // Inputs of the top, less its clocks
  logic [741:0] inputs;
  logic [604:0] outputs;
  logic [607:0] banks;

  assign inputs = {
    bench.dut.apb_penable,
    bench.dut.apb_psel,
    bench.dut.apb_pwrite,
    bench.dut.cmd_valid,
    bench.dut.lane_valid,
    bench.dut.load_ready,
    bench.dut.presetn,
    bench.dut.rst_n,
    bench.dut.scan_en,
    bench.dut.test_mode,
    bench.dut.apb_paddr,
    bench.dut.apb_pwdata,
    bench.dut.cmd_data,
    bench.dut.lane_data,
    bench.dut.scan_in
  };

  assign outputs = {
    bench.dut.apb_pready,
    bench.dut.apb_pslverr,
    bench.dut.cmd_ready,
    bench.dut.cpl_error,
    bench.dut.cpl_valid,
    bench.dut.lane_ready,
    bench.dut.load_valid,
    bench.dut.apb_prdata,
    bench.dut.cpl_tag,
    bench.dut.load_data,
    bench.dut.scan_out
  };

  // Outputs of each bank, in the order of the bank replay
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign banks[76 * bank +: 76] = {
      bench.dut.g_bank[bank].u_bank.rsp_valid,
      bench.dut.g_bank[bank].u_bank.rsp_data,
      bench.dut.g_bank[bank].u_bank.rsp_credit,
      bench.dut.g_bank[bank].u_bank.bist_done,
      bench.dut.g_bank[bank].u_bank.bist_fail,
      bench.dut.g_bank[bank].u_bank.scan_out
    };
  end

  // One line a cycle, sampled at the rising edge, so each line holds the
  // values that stood during the cycle before it
  int trace;

  initial begin
    string name;
    if (!$value$plusargs("trace=%s", name)) name = "top_trace.txt";
    trace = $fopen(name, "w");
    $fwrite(trace, "# inputs outputs bank_outputs\n");
  end

  always @(posedge bench.clk) begin
    $fwrite(trace, "%h %h %h\n", inputs, outputs, banks);
  end

  final $fclose(trace);

endmodule
