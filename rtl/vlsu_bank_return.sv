// ============================================================================
// vlsu_bank_return.sv : load forward and return registers
// ============================================================================

module vlsu_bank_return (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             capture_load,
  input  logic [3:0]       load_macro,
  input  logic [7:0]       queue_mask,
  input  logic [63:0]      queue_data,
  input  logic [7:0]       slot_mask,
  input  logic [63:0]      slot_data,
  input  logic [3:0][63:0] read_data,

  output logic             forward_valid,
  output logic             rsp_valid,
  output logic [63:0]      rsp_data
);

  // --------------------------------------------------------------------------
  // Forward register, cycle 4
  // --------------------------------------------------------------------------

  // Queue bytes are newer than drain slot bytes of the same word.
  logic        forward_clk;
  logic [3:0]  forward_macro;
  logic [7:0]  forward_mask;
  logic [63:0] forward_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= capture_load;
    end
  end

  vlsu_clock_gate u_forward_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (capture_load),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_macro <= load_macro;
    forward_mask  <= queue_mask | slot_mask;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      forward_data[8*byte_index +: 8] <= queue_mask[byte_index] ? queue_data[8*byte_index +: 8]
                                                                : slot_data[8*byte_index +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Return register, cycle 5
  // --------------------------------------------------------------------------

  logic        return_clk;
  logic [63:0] macro_word;

  always_comb begin
    macro_word = 64'd0;
    for (int macro = 0; macro < 4; macro++) begin
      macro_word = macro_word | ({64{forward_macro[macro]}} & read_data[macro]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= forward_valid;
    end
  end

  vlsu_clock_gate u_return_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (forward_valid),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      rsp_data[8*byte_index +: 8] <= forward_mask[byte_index] ? forward_data[8*byte_index +: 8]
                                                              : macro_word[8*byte_index +: 8];
    end
  end

endmodule
