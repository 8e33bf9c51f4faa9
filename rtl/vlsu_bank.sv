// ============================================================================
// vlsu_bank.sv : bank partition with store queue, drain and BIST
// ============================================================================

module vlsu_bank #(
  parameter int SQ_DEPTH = vlsu_pkg::SQ_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_store,
  input  logic [9:0]   req_word,
  input  logic [15:0]  req_lanes,
  input  logic [15:0]  req_half,
  input  logic [575:0] req_data,

  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  output logic [1:0]   rsp_credit,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Reset register
  // The partition reset is registered at the pin, so its fan-out to the
  // clock gate enables has a whole cycle rather than what the spine leaves.
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // --------------------------------------------------------------------------
  // Request capture and byte combine
  // --------------------------------------------------------------------------

  logic        capture_load;
  logic        capture_store;
  logic [3:0]  load_macro;
  logic [9:0]  capture_word;
  logic [7:0]  store_mask;
  logic [63:0] store_data;

  vlsu_bank_request u_request (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .test_enable   (test_enable),
    .req_valid     (req_valid),
    .req_store     (req_store),
    .req_word      (req_word),
    .req_lanes     (req_lanes),
    .req_half      (req_half),
    .req_data      (req_data),
    .capture_load  (capture_load),
    .capture_store (capture_store),
    .load_macro    (load_macro),
    .capture_word  (capture_word),
    .store_mask    (store_mask),
    .store_data    (store_data)
  );

  // --------------------------------------------------------------------------
  // Store queue
  // --------------------------------------------------------------------------

  logic [3:0]  room;
  logic [7:0]  queue_mask;
  logic [63:0] queue_data;
  logic        pick_valid;
  logic [9:0]  pick_word;
  logic [7:0]  pick_mask;
  logic [63:0] pick_data;
  logic        pick_full;
  logic        store_credit;
  logic        queue_empty;

  vlsu_store_queue #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_store_queue (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .test_enable   (test_enable),
    .req_word      (req_word),
    .capture_store (capture_store),
    .capture_word  (capture_word),
    .store_mask    (store_mask),
    .store_data    (store_data),
    .room          (room),
    .forward_mask  (queue_mask),
    .forward_data  (queue_data),
    .pick_valid    (pick_valid),
    .pick_word     (pick_word),
    .pick_mask     (pick_mask),
    .pick_data     (pick_data),
    .pick_full     (pick_full),
    .store_credit  (store_credit),
    .queue_empty   (queue_empty)
  );

  // --------------------------------------------------------------------------
  // Drain and macro select
  // --------------------------------------------------------------------------

  logic [7:0]       slot_mask;
  logic [63:0]      slot_data;
  logic             drain_empty;
  logic             bist_active;
  logic             bist_enable;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_value;
  logic [3:0][63:0] read_data;
  logic [3:0]       chip_enable;
  logic [3:0]       write_enable;
  logic [3:0][7:0]  address;
  logic [3:0][63:0] write_data;

  vlsu_bank_drain u_drain (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .test_enable   (test_enable),
    .load_macro    (load_macro),
    .capture_row   (capture_word[9:2]),
    .pick_valid    (pick_valid),
    .pick_word     (pick_word),
    .pick_mask     (pick_mask),
    .pick_data     (pick_data),
    .pick_full     (pick_full),
    .room          (room),
    .forward_mask  (slot_mask),
    .forward_data  (slot_data),
    .drain_empty   (drain_empty),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_value    (bist_value),
    .read_data     (read_data),
    .chip_enable   (chip_enable),
    .write_enable  (write_enable),
    .address       (address),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    vlsu_sram u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[macro]),
      .write_enable (write_enable[macro]),
      .address      (address[macro]),
      .write_data   (write_data[macro]),
      .read_data    (read_data[macro])
    );
  end

  // --------------------------------------------------------------------------
  // Load return
  // --------------------------------------------------------------------------

  logic forward_valid;

  vlsu_bank_return u_return (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .test_enable   (test_enable),
    .capture_load  (capture_load),
    .load_macro    (load_macro),
    .queue_mask    (queue_mask),
    .queue_data    (queue_data),
    .slot_mask     (slot_mask),
    .slot_data     (slot_data),
    .read_data     (read_data),
    .forward_valid (forward_valid),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data)
  );

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      rsp_credit <= 2'd0;
    end else begin
      rsp_credit <= {1'b0, store_credit} + {1'b0, pick_valid};
    end
  end

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------

  logic bank_idle;

  assign bank_idle = queue_empty & drain_empty & ~capture_load & ~capture_store & ~forward_valid;

  vlsu_bist u_bist (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .bist_start   (bist_start),
    .bank_idle    (bank_idle),
    .read_data    (read_data),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
