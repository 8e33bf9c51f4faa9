// ============================================================================
// vlsu_bank_request.sv : bank capture registers and store byte combine
// ============================================================================

module vlsu_bank_request (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         req_valid,
  input  logic         req_store,
  input  logic [9:0]   req_word,
  input  logic [15:0]  req_lanes,
  input  logic [15:0]  req_half,
  input  logic [575:0] req_data,

  output logic         capture_load,
  output logic         capture_store,
  output logic [3:0]   load_macro,
  output logic [9:0]   capture_word,
  output logic [7:0]   store_mask,
  output logic [63:0]  store_data
);

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------

  logic [3:0] macro_decode;

  assign macro_decode = 4'd1 << req_word[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_load  <= 1'b0;
      capture_store <= 1'b0;
      load_macro    <= 4'd0;
    end else begin
      capture_load  <= req_valid & ~req_store;
      capture_store <= req_valid & req_store;
      load_macro    <= {4{req_valid & ~req_store}} & macro_decode;
    end
  end

  logic word_clk;
  logic lane_clk;

  vlsu_clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (req_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  vlsu_clock_gate u_lane_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (req_valid & req_store),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  logic [15:0]  capture_lanes;
  logic [15:0]  capture_half;
  logic [575:0] capture_data;

  always_ff @(posedge word_clk) begin
    capture_word <= req_word;
  end

  always_ff @(posedge lane_clk) begin
    capture_lanes <= req_lanes;
    capture_half  <= req_half;
    capture_data  <= req_data;
  end

  // --------------------------------------------------------------------------
  // Byte combine
  // --------------------------------------------------------------------------

  // Byte j of the word comes from the highest granted lane on half j/4 whose
  // enable j mod 4 is set.
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
    localparam int HALF = byte_index / 4;
    localparam int LANE_BYTE = byte_index % 4;

    logic [15:0] candidate;
    logic [15:0] higher;
    logic [15:0] winner;
    logic [7:0]  value;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      assign candidate[lane] = capture_lanes[lane]
                             & (capture_half[lane] == 1'(HALF))
                             & capture_data[36*lane + 32 + LANE_BYTE];
      if (lane == 15) begin : g_top
        assign higher[lane] = 1'b0;
      end else begin : g_rest
        assign higher[lane] = |candidate[15:lane+1];
      end
    end

    assign winner = candidate & ~higher;

    always_comb begin
      value = 8'd0;
      for (int lane = 0; lane < 16; lane++) begin
        value = value | ({8{winner[lane]}} & capture_data[36*lane + 8*LANE_BYTE +: 8]);
      end
    end

    assign store_mask[byte_index] = |candidate;
    assign store_data[8*byte_index +: 8] = value;
  end

endmodule
