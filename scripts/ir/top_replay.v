// ============================================================================
// top_replay.v : top netlist driven by a recorded port trace
// ============================================================================

`timescale 1ns / 1ps

// Each bank plays back its recorded outputs
module vlsu_bank (
  input         clk,
  input         rst_n,
  input         req_valid,
  input         req_store,
  input  [9:0]  req_word,
  input  [15:0] req_lanes,
  input  [15:0] req_half,
  input  [575:0] req_data,
  output        rsp_valid,
  output [63:0] rsp_data,
  output [1:0]  rsp_credit,
  input         bist_start,
  output        bist_done,
  output [3:0]  bist_fail,
  input         scan_en,
  input         test_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  parameter INDEX = 0;

  assign {rsp_valid, rsp_data, rsp_credit, bist_done, bist_fail, scan_out} =
    ir_top_replay.banks[76 * INDEX +: 76];

endmodule

module ir_top_replay;

  parameter CYCLES = 1;
  parameter PERIOD = 1.25;

  reg  [741:0] stimulus [0:CYCLES-1];
  reg  [604:0] expected [0:CYCLES-1];
  reg  [607:0] recorded [0:CYCLES-1];

  reg          clk;
  reg          pclk;
  reg  [741:0] inputs;
  reg  [607:0] banks;
  wire [604:0] outputs;

  vlsu dut (
    .clk         (clk),
    .pclk        (pclk),
    .apb_penable (inputs[741]),
    .apb_psel    (inputs[740]),
    .apb_pwrite  (inputs[739]),
    .cmd_valid   (inputs[738]),
    .lane_valid  (inputs[737]),
    .load_ready  (inputs[736]),
    .presetn     (inputs[735]),
    .rst_n       (inputs[734]),
    .scan_en     (inputs[733]),
    .test_mode   (inputs[732]),
    .apb_paddr   (inputs[731:720]),
    .apb_pwdata  (inputs[719:688]),
    .cmd_data    (inputs[687:624]),
    .lane_data   (inputs[623:48]),
    .scan_in     (inputs[47:0]),
    .apb_pready  (outputs[604]),
    .apb_pslverr (outputs[603]),
    .cmd_ready   (outputs[602]),
    .cpl_error   (outputs[601]),
    .cpl_valid   (outputs[600]),
    .lane_ready  (outputs[599]),
    .load_valid  (outputs[598]),
    .apb_prdata  (outputs[597:566]),
    .cpl_tag     (outputs[565:560]),
    .load_data   (outputs[559:48]),
    .scan_out    (outputs[47:0])
  );

  defparam dut.\g_bank[0].u_bank .INDEX = 0;
  defparam dut.\g_bank[1].u_bank .INDEX = 1;
  defparam dut.\g_bank[2].u_bank .INDEX = 2;
  defparam dut.\g_bank[3].u_bank .INDEX = 3;
  defparam dut.\g_bank[4].u_bank .INDEX = 4;
  defparam dut.\g_bank[5].u_bank .INDEX = 5;
  defparam dut.\g_bank[6].u_bank .INDEX = 6;
  defparam dut.\g_bank[7].u_bank .INDEX = 7;

  // APB is idle in the workload, so its clock only needs to run
  initial pclk = 1'b0;
  always #5.0 pclk = ~pclk;

  integer cycle;
  integer first;
  integer last;
  integer compared;
  integer mismatches;
  reg [1023:0] stimulus_file;
  reg [1023:0] expected_file;
  reg [1023:0] banks_file;
  reg [1023:0] vcd_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("expected=%s", expected_file)) $fatal(1, "no +expected");
    if (!$value$plusargs("banks=%s", banks_file)) $fatal(1, "no +banks");
    if (!$value$plusargs("vcd=%s", vcd_file)) $fatal(1, "no +vcd");
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = CYCLES - 1;
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    $readmemh(banks_file, recorded);

    // Each trace line holds the values that stood before its rising edge,
    // so outputs are compared and inputs applied half a period ahead of it.
    // scan_out is left out, as in the bank replay.
    clk        = 1'b0;
    compared   = 0;
    mismatches = 0;
    for (cycle = 0; cycle <= last; cycle = cycle + 1) begin
      if (cycle == first) begin
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
      end
      if (cycle >= first) begin
        compared = compared + 1;
        if (outputs[604:48] !== expected[cycle][604:48]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 5)
            $display("REPLAY mismatch at cycle %0d", cycle);
        end
      end
      inputs = stimulus[cycle];
      banks  = recorded[cycle];
      #(PERIOD / 2.0) clk = 1'b1;
      #(PERIOD / 2.0) clk = 1'b0;
    end
    $display("REPLAY cycles %0d to %0d, compared %0d, mismatches %0d", first, last, compared, mismatches);
    $finish;
  end

endmodule
