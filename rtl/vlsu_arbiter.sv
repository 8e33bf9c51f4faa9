// ============================================================================
// vlsu_arbiter.sv : per-bank conflict arbiter, replay and store credits
// ============================================================================

module vlsu_arbiter #(
  parameter int SQ_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              vector_valid,
  output logic              vector_take,
  input  logic [15:0]       lanes_next,
  input  logic [15:0][2:0]  lane_bank,
  input  logic [15:0][9:0]  lane_word,
  input  logic [119:0]      same_bank,
  input  logic [119:0]      same_word,
  input  logic              vector_store,
  input  logic              data_owed,

  input  logic              return_available,
  input  logic              completion_available,
  output logic              reserve_return,
  output logic              reserve_completion,

  output logic [7:0]        grant_valid,
  output logic [7:0][9:0]   grant_word,
  output logic [7:0][15:0]  grant_lanes,
  output logic [15:0]       grant,
  output logic              issue_load,
  output logic              issue_first,
  output logic              finish,
  output logic              store_data_load,

  input  logic [7:0][1:0]   rsp_credit,
  output logic              idle
);

  localparam int CREDIT_BITS = (SQ_DEPTH < 16) ? 4 : 5;

  function automatic int pair(input int low, input int high);
    pair = high * (high - 1) / 2 + low;
  endfunction

  // --------------------------------------------------------------------------
  // Vector held
  // --------------------------------------------------------------------------

  logic        holding;
  logic        started;
  logic [15:0] pending;
  logic        start_ready;
  logic        go;
  logic [15:0] pending_after;

  // A vector starts once its completion, and for a load its return slot,
  // is reserved, and a scatter once its data beat is in. These flags are
  // registers, so the start stays off the pick.
  assign start_ready        = completion_available & (vector_store | return_available) & ~data_owed;
  assign go                 = holding & (started | start_ready);
  assign reserve_completion = holding & ~started & start_ready;
  assign reserve_return     = reserve_completion & ~vector_store;

  assign pending_after = pending & ~grant;
  assign finish        = go & ~|pending_after;
  assign vector_take   = vector_valid & (~holding | finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      started <= 1'b0;
      pending <= 16'd0;
    end else begin
      holding <= vector_take | (holding & ~finish);
      started <= holding & ~finish & (started | start_ready);
      pending <= vector_take ? lanes_next : pending_after;
    end
  end

  // --------------------------------------------------------------------------
  // Store credits
  // --------------------------------------------------------------------------

  logic [7:0][CREDIT_BITS-1:0] credit_count;
  logic [7:0]                  credit_nonzero;
  logic [7:0][1:0]             credit_return;
  logic [7:0]                  bank_credit;
  logic [7:0]                  credit_spend;
  logic [7:0]                  credits_home;

  for (genvar bank = 0; bank < 8; bank++) begin : g_credit
    logic [CREDIT_BITS-1:0] credit_sum;

    assign credit_sum         = credit_count[bank] + {{(CREDIT_BITS-2){1'b0}}, credit_return[bank]};
    assign bank_credit[bank]  = credit_nonzero[bank] | |credit_return[bank];
    assign credit_spend[bank] = grant_valid[bank] & vector_store;
    assign credits_home[bank] = credit_count[bank] == CREDIT_BITS'(SQ_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[bank]  <= 2'd0;
        credit_count[bank]   <= CREDIT_BITS'(SQ_DEPTH);
        credit_nonzero[bank] <= 1'b1;
      end else begin
        credit_return[bank]  <= rsp_credit[bank];
        credit_count[bank]   <= credit_sum - {{(CREDIT_BITS-1){1'b0}}, credit_spend[bank]};
        credit_nonzero[bank] <= credit_spend[bank] ? (credit_sum > CREDIT_BITS'(1)) : (credit_sum != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick
  // --------------------------------------------------------------------------

  logic [15:0] leader;
  logic [15:0] leader_go;

  // The first pending lane of each bank leads, and every pending lane on its
  // word goes with it.
  for (genvar high = 0; high < 16; high++) begin : g_pick
    logic [15:0] bank_row;
    logic [15:0] word_row;

    for (genvar low = 0; low < 16; low++) begin : g_low
      if (low < high) begin : g_pair
        assign bank_row[low] = same_bank[pair(low, high)];
        assign word_row[low] = same_word[pair(low, high)];
      end else begin : g_none
        assign bank_row[low] = 1'b0;
        assign word_row[low] = 1'b0;
      end
    end

    assign leader[high]    = pending[high] & ~|(pending & bank_row);
    assign leader_go[high] = leader[high] & go & (~vector_store | bank_credit[lane_bank[high]]);
    assign grant[high]     = pending[high] & (leader_go[high] | |(leader_go & word_row));
  end

  // Requests per bank
  for (genvar bank = 0; bank < 8; bank++) begin : g_request
    logic [15:0] in_bank;
    logic [9:0]  word;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      assign in_bank[lane] = lane_bank[lane] == 3'(bank);
    end

    always_comb begin
      word = 10'd0;
      for (int lane = 0; lane < 16; lane++) begin
        word |= (leader[lane] & in_bank[lane]) ? lane_word[lane] : 10'd0;
      end
    end

    assign grant_valid[bank] = |(leader_go & in_bank);
    assign grant_word[bank]  = word;
    assign grant_lanes[bank] = grant & in_bank;
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  assign issue_load      = go & ~vector_store;
  assign issue_first     = ~started;
  assign store_data_load = holding & ~started & vector_store & ~data_owed;
  assign idle            = ~holding & &credits_home;

endmodule
