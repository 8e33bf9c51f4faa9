// ============================================================================
// bank_replay.v : bank netlist driven by a recorded port trace
// ============================================================================

`timescale 1ns / 1ps

module ir_bank_replay;

  parameter CYCLES = 1;
  parameter PERIOD = 1.25;

  reg  [627:0] stimulus [0:CYCLES-1];
  reg  [75:0]  expected [0:CYCLES-1];

  reg          clk;
  reg  [627:0] inputs;
  wire [75:0]  outputs;

  vlsu_bank dut (
    .clk        (clk),
    .rst_n      (inputs[627]),
    .req_valid  (inputs[626]),
    .req_store  (inputs[625]),
    .req_word   (inputs[624:615]),
    .req_lanes  (inputs[614:599]),
    .req_half   (inputs[598:583]),
    .req_data   (inputs[582:7]),
    .bist_start (inputs[6]),
    .scan_en    (inputs[5]),
    .test_mode  (inputs[4]),
    .scan_in    (inputs[3:0]),
    .rsp_valid  (outputs[75]),
    .rsp_data   (outputs[74:11]),
    .rsp_credit (outputs[10:9]),
    .bist_done  (outputs[8]),
    .bist_fail  (outputs[7:4]),
    .scan_out   (outputs[3:0])
  );

  integer cycle;
  integer first;
  integer last;
  integer compared;
  integer mismatches;
  reg [1023:0] stimulus_file;
  reg [1023:0] expected_file;
  reg [1023:0] vcd_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("expected=%s", expected_file)) $fatal(1, "no +expected");
    if (!$value$plusargs("vcd=%s", vcd_file)) $fatal(1, "no +vcd");
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = CYCLES - 1;
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // The RTL run starts its macros at zero, so the netlist's do too
    for (cycle = 0; cycle < 256; cycle = cycle + 1) begin
      dut.\g_macro[0].u_sram/u_ram .mem[cycle] = 64'd0;
      dut.\g_macro[1].u_sram/u_ram .mem[cycle] = 64'd0;
      dut.\g_macro[2].u_sram/u_ram .mem[cycle] = 64'd0;
      dut.\g_macro[3].u_sram/u_ram .mem[cycle] = 64'd0;
    end

    // Each trace line holds the values that stood before its rising edge,
    // so outputs are compared and inputs applied half a period ahead of it.
    clk        = 1'b0;
    compared   = 0;
    mismatches = 0;
    for (cycle = 0; cycle <= last; cycle = cycle + 1) begin
      if (cycle == first) begin
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
      end
      // scan_out is left out: the RTL ties it low and the netlist's chains
      // drive it.
      if (cycle >= first) begin
        compared = compared + 1;
        if (outputs[75:4] !== expected[cycle][75:4]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 5)
            $display("REPLAY mismatch at cycle %0d: netlist %h, RTL %h", cycle, outputs, expected[cycle]);
        end
      end
      inputs = stimulus[cycle];
      #(PERIOD / 2.0) clk = 1'b1;
      #(PERIOD / 2.0) clk = 1'b0;
    end
    $display("REPLAY cycles %0d to %0d, compared %0d, mismatches %0d", first, last, compared, mismatches);
    $finish;
  end

endmodule
