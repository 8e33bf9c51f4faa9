// ============================================================================
// vlsu_broadcast.sv : request registers to the eight banks
// ============================================================================

module vlsu_broadcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [7:0]        grant_valid,
  input  logic [7:0][9:0]   grant_word,
  input  logic [7:0][15:0]  grant_lanes,
  input  logic              vector_store,
  input  logic [15:0]       lane_half,
  input  logic              store_data_load,
  input  logic [575:0]      vector_data,

  output logic [7:0]        req_valid,
  output logic [7:0][9:0]   req_word,
  output logic [7:0][15:0]  req_lanes,
  output logic              req_store,
  output logic [15:0]       req_half,
  output logic [575:0]      req_data
);

  // Per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'd0;
    end else begin
      req_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_word  <= grant_word;
    req_lanes <= grant_lanes;
    req_store <= vector_store;
    req_half  <= lane_half;
  end

  // Store data of the vector held by the arbiter
  logic data_clk;

  vlsu_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (store_data_load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_data <= vector_data;
  end

endmodule
