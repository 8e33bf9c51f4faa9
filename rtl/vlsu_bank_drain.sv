// ============================================================================
// vlsu_bank_drain.sv : drain slots, read-modify-write and macro select
// ============================================================================

module vlsu_bank_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       load_macro,
  input  logic [7:0]       capture_row,

  input  logic             pick_valid,
  input  logic [9:0]       pick_word,
  input  logic [7:0]       pick_mask,
  input  logic [63:0]      pick_data,
  input  logic             pick_full,
  output logic [3:0]       room,

  output logic [7:0]       forward_mask,
  output logic [63:0]      forward_data,
  output logic             drain_empty,

  input  logic             bist_active,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_value,

  input  logic [3:0][63:0] read_data,
  output logic [3:0]       chip_enable,
  output logic [3:0]       write_enable,
  output logic [3:0][7:0]  address,
  output logic [3:0][63:0] write_data
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] MERGE = 2'd2;
  localparam logic [1:0] WRITE = 2'd3;

  logic [3:0]       slot_busy;
  logic [3:0][7:0]  slot_hit_mask;
  logic [3:0][63:0] slot_hit_data;

  for (genvar macro = 0; macro < 4; macro++) begin : g_slot

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    logic [1:0]  state;
    logic [1:0]  state_next;
    logic [1:0]  fill_state;
    logic [7:0]  row;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [63:0] merged;
    logic        macro_free;
    logic        fill;
    logic        hold_merged;
    logic        writes;

    assign macro_free  = ~load_macro[macro];
    assign fill        = pick_valid & (pick_word[1:0] == 2'(macro));
    assign writes      = (state == MERGE) | (state == WRITE);
    assign hold_merged = (state == MERGE) & ~macro_free;

    assign fill_state  = pick_full ? WRITE : READ;

    assign room[macro]      = (state == EMPTY) | (writes & macro_free);
    assign slot_busy[macro] = state != EMPTY;

    always_comb begin
      state_next = state;
      case (state)
        EMPTY: begin
          if (fill) begin
            state_next = fill_state;
          end
        end
        READ: begin
          if (macro_free) begin
            state_next = MERGE;
          end
        end
        default: begin
          if (macro_free) begin
            if (fill) begin
              state_next = fill_state;
            end else begin
              state_next = EMPTY;
            end
          end else begin
            state_next = WRITE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= EMPTY;
      end else begin
        state <= state_next;
      end
    end

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    // The read data is valid for one cycle only, so a merge that a load holds
    // back is kept in the slot as a full word. Otherwise the slot loads the
    // picked entry whenever it has room, since an empty slot holds nothing.
    // This keeps the gate enable off the pick.
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_merge
      assign merged[8*byte_index +: 8] = mask[byte_index] ? data[8*byte_index +: 8]
                                                          : read_data[macro][8*byte_index +: 8];
    end

    logic slot_clk;

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (room[macro] | hold_merged),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (hold_merged) begin
        mask <= 8'hff;
        data <= merged;
      end else begin
        row  <= pick_word[9:2];
        mask <= pick_mask;
        data <= pick_data;
      end
    end

    // ------------------------------------------------------------------------
    // Load forwarding
    // ------------------------------------------------------------------------

    logic hit;

    assign hit = load_macro[macro] & slot_busy[macro] & (row == capture_row);

    assign slot_hit_mask[macro] = {8{hit}} & mask;
    assign slot_hit_data[macro] = {64{hit}} & data;

    // ------------------------------------------------------------------------
    // Macro select
    // ------------------------------------------------------------------------

    assign chip_enable[macro]  = bist_active ? bist_enable : (load_macro[macro] | slot_busy[macro]);
    assign write_enable[macro] = bist_active ? bist_write : (macro_free & writes);
    assign address[macro]      = bist_active ? bist_address : (load_macro[macro] ? capture_row : row);
    assign write_data[macro]   = bist_active ? {64{bist_value}} : merged;
  end

  assign forward_mask = slot_hit_mask[0] | slot_hit_mask[1] | slot_hit_mask[2] | slot_hit_mask[3];
  assign forward_data = slot_hit_data[0] | slot_hit_data[1] | slot_hit_data[2] | slot_hit_data[3];
  assign drain_empty  = ~|slot_busy;

endmodule
