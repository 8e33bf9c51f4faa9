// ============================================================================
// vlsu_store_queue.sv : bank store queue with combine, forward and pick
// ============================================================================

module vlsu_store_queue #(
  parameter int SQ_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [9:0]  req_word,
  input  logic        capture_store,
  input  logic [9:0]  capture_word,
  input  logic [7:0]  store_mask,
  input  logic [63:0] store_data,

  input  logic [3:0]  room,

  output logic [7:0]  forward_mask,
  output logic [63:0] forward_data,

  output logic        pick_valid,
  output logic [9:0]  pick_word,
  output logic [7:0]  pick_mask,
  output logic [63:0] pick_data,
  output logic        pick_full,

  output logic        store_credit,
  output logic        queue_empty
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [SQ_DEPTH-1:0]       entry_valid;
  logic [SQ_DEPTH-1:0][9:0]  entry_word;
  logic [SQ_DEPTH-1:0][7:0]  entry_mask;
  logic [SQ_DEPTH-1:0][63:0] entry_data;

  logic [SQ_DEPTH-1:0] match;
  logic [SQ_DEPTH-1:0] eligible;
  logic [SQ_DEPTH-1:0] pick;
  logic [SQ_DEPTH-1:0] allocate;
  logic [SQ_DEPTH-1:0] first_free;
  logic [SQ_DEPTH-1:0] entry_full;

  // The word compare is done one cycle early, against the incoming request
  // and the entry words as they will be at the end of this cycle, so that
  // cycle 4 only qualifies it with the valid bit.
  logic [SQ_DEPTH-1:0] entry_load;
  logic [SQ_DEPTH-1:0] word_match;

  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_compare
    logic [9:0] word_next;

    assign word_next = entry_load[entry] ? capture_word : entry_word[entry];

    always_ff @(posedge clk) begin
      word_match[entry] <= word_next == req_word;
    end
  end

  // An entry that a store combines into is not picked in the same cycle, so
  // the combine and the pick do not wait for each other.
  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_match
    assign match[entry]    = entry_valid[entry] & word_match[entry];
    assign eligible[entry] = entry_valid[entry] & room[entry_word[entry][1:0]]
                           & ~(capture_store & match[entry]);
  end

  // --------------------------------------------------------------------------
  // Drain pick
  // --------------------------------------------------------------------------

  // Round-robin: entries above the last pick go first. The mask is all ones
  // after reset and all zeros after a pick of the top entry. Both priority
  // encoders run in parallel to keep the pick short.
  logic [SQ_DEPTH-1:0] priority_mask;
  logic [SQ_DEPTH-1:0] preferred;
  logic [SQ_DEPTH-1:0] lower_preferred;
  logic [SQ_DEPTH-1:0] lower_eligible;
  logic [SQ_DEPTH-1:0] lower_pick;

  assign preferred = eligible & priority_mask;

  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_pick
    if (entry == 0) begin : g_first
      assign lower_preferred[entry] = 1'b0;
      assign lower_eligible[entry]  = 1'b0;
      assign lower_pick[entry]      = 1'b0;
    end else begin : g_rest
      assign lower_preferred[entry] = |preferred[entry-1:0];
      assign lower_eligible[entry]  = |eligible[entry-1:0];
      assign lower_pick[entry]      = |pick[entry-1:0];
    end
  end

  assign pick       = |preferred ? (preferred & ~lower_preferred) : (eligible & ~lower_eligible);
  assign pick_valid = |eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (pick_valid) begin
      priority_mask <= lower_pick;
    end
  end

  always_comb begin
    pick_word = 10'd0;
    pick_mask = 8'd0;
    pick_data = 64'd0;
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      pick_word = pick_word | ({10{pick[entry]}} & entry_word[entry]);
      pick_mask = pick_mask | ({8{pick[entry]}} & entry_mask[entry]);
      pick_data = pick_data | ({64{pick[entry]}} & entry_data[entry]);
    end
  end

  assign pick_full = |(pick & entry_full);

  // --------------------------------------------------------------------------
  // Combine and insert
  // --------------------------------------------------------------------------

  logic store_bytes;
  logic combined;
  logic insert;

  assign store_bytes = |store_mask;
  assign combined    = |match;
  assign insert      = capture_store & store_bytes & ~combined;

  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_free
    if (entry == 0) begin : g_first
      assign first_free[entry] = ~entry_valid[entry];
    end else begin : g_rest
      assign first_free[entry] = ~entry_valid[entry] & (&entry_valid[entry-1:0]);
    end
  end

  assign allocate     = {SQ_DEPTH{insert}} & first_free;
  assign store_credit = capture_store & ~(store_bytes & ~combined);
  assign queue_empty  = ~|entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~pick) | allocate;
    end
  end

  // A store loads the matching entry and also the first free one, which
  // stays invalid unless the store is inserted there. This keeps the gate
  // enable off the combine decision, and a store without bytes loads the
  // same words and masks back. The old mask is kept exactly when the entry
  // is valid, since a combine hits a valid entry and an insert a free one.
  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    assign entry_load[entry] = capture_store & (first_free[entry] | match[entry]);

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_load[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [9:0]  word;
    logic [7:0]  mask;
    logic [7:0]  mask_next;
    logic [63:0] data;
    logic        full;

    assign mask_next = store_mask | ({8{entry_valid[entry]}} & mask);

    always_ff @(posedge entry_clk) begin
      word <= capture_word;
      mask <= mask_next;
      full <= &mask_next;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (store_mask[byte_index]) begin
          data[8*byte_index +: 8] <= store_data[8*byte_index +: 8];
        end
      end
    end

    assign entry_word[entry] = word;
    assign entry_mask[entry] = mask;
    assign entry_data[entry] = data;
    assign entry_full[entry] = full;
  end

  // --------------------------------------------------------------------------
  // Load forwarding
  // --------------------------------------------------------------------------

  // At most one entry holds a word, so the matching entries are ORed.
  always_comb begin
    forward_mask = 8'd0;
    forward_data = 64'd0;
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      forward_mask = forward_mask | ({8{match[entry]}} & entry_mask[entry]);
      forward_data = forward_data | ({64{match[entry]}} & entry_data[entry]);
    end
  end

endmodule
