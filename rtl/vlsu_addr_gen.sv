// ============================================================================
// vlsu_addr_gen.sv : lane addresses, word fields and same-word matrix
// ============================================================================

module vlsu_addr_gen (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              take,
  input  logic              data_load,
  input  logic [15:0]       mask,
  input  logic [15:0]       stride,
  input  logic [15:0]       base,
  input  logic [5:0]        tag,
  input  logic [1:0]        mode,
  input  logic              store,
  input  logic [15:0][15:0] index,
  input  logic [575:0]      data,

  output logic [15:0]       lanes_next,
  output logic [15:0][2:0]  lane_bank,
  output logic [15:0]       lane_half,
  output logic [15:0][9:0]  lane_word,
  output logic [119:0]      same_bank,
  output logic [119:0]      same_word,
  output logic              vector_store,
  output logic [5:0]        vector_tag,
  output logic              vector_error,
  output logic [575:0]      vector_data
);

  localparam logic [1:0] MODE_UNIT     = 2'd0;
  localparam logic [1:0] MODE_INDEXED  = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  // Lane pair (low, high), low < high, in the upper triangle
  function automatic int pair(input int low, input int high);
    pair = high * (high - 1) / 2 + low;
  endfunction

  // --------------------------------------------------------------------------
  // Lane adders
  // --------------------------------------------------------------------------

  // Unit stride is a stride of 4. The odd multiples of the stride are
  // formed once and shifted for the even lanes.
  logic [15:0]       step;
  logic [15:0][15:0] multiple;

  assign step = (mode == MODE_UNIT) ? 16'd4 : stride;

  assign multiple[0]  = 16'd0;
  assign multiple[1]  = step;
  assign multiple[3]  = step + {step[14:0], 1'b0};
  assign multiple[5]  = step + {step[13:0], 2'b0};
  assign multiple[7]  = {step[12:0], 3'b0} - step;
  assign multiple[9]  = step + {step[12:0], 3'b0};
  assign multiple[11] = multiple[3] + {step[12:0], 3'b0};
  assign multiple[13] = multiple[5] + {step[12:0], 3'b0};
  assign multiple[15] = {step[11:0], 4'b0} - step;

  for (genvar lane = 2; lane < 16; lane += 2) begin : g_even
    assign multiple[lane] = {multiple[lane/2][14:0], 1'b0};
  end

  logic [15:0][15:0] address;
  logic [15:0]       misaligned;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [15:0] offset;

    assign offset           = (mode == MODE_INDEXED) ? index[lane] : multiple[lane];
    assign address[lane]    = base + offset;
    assign misaligned[lane] = |address[lane][1:0];
    assign lanes_next[lane] = mask[lane] & ~misaligned[lane] & (mode != MODE_RESERVED);
  end

  // --------------------------------------------------------------------------
  // Word fields and matrices
  // --------------------------------------------------------------------------

  logic [15:0][2:0] bank_next;
  logic [15:0]      half_next;
  logic [15:0][9:0] word_next;
  logic [119:0]     same_bank_next;
  logic [119:0]     same_word_next;
  logic             error_next;

  for (genvar lane = 0; lane < 16; lane++) begin : g_field
    logic [1:0] macro;

    // Macro number rotates with every 2-bit field above the bank
    assign macro = address[lane][7:6] + address[lane][9:8] + address[lane][11:10]
                 + address[lane][13:12] + address[lane][15:14];

    assign bank_next[lane] = address[lane][5:3];
    assign half_next[lane] = address[lane][2];
    assign word_next[lane] = {address[lane][15:8], macro};
  end

  for (genvar high = 1; high < 16; high++) begin : g_high
    for (genvar low = 0; low < high; low++) begin : g_low
      logic bank_match;

      assign bank_match = address[low][5:3] == address[high][5:3];
      assign same_bank_next[pair(low, high)] = bank_match;
      assign same_word_next[pair(low, high)] = bank_match & (address[low][15:6] == address[high][15:6]);
    end
  end

  assign error_next = (mode == MODE_RESERVED) | |(mask & misaligned);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic field_clk;
  logic data_clk;

  vlsu_clock_gate u_field_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (field_clk)
  );

  vlsu_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (data_load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge field_clk) begin
    lane_bank    <= bank_next;
    lane_half    <= half_next;
    lane_word    <= word_next;
    same_bank    <= same_bank_next;
    same_word    <= same_word_next;
    vector_store <= store;
    vector_tag   <= tag;
    vector_error <= error_next;
  end

  always_ff @(posedge data_clk) begin
    vector_data <= data;
  end

endmodule
