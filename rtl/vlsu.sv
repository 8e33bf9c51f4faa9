// ============================================================================
// vlsu.sv : vector load-store unit, top level
// ============================================================================

module vlsu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         cpl_valid,
  output logic [5:0]   cpl_tag,
  output logic         cpl_error,

  input  logic         lane_valid,
  output logic         lane_ready,
  input  logic [575:0] lane_data,
  output logic         load_valid,
  input  logic         load_ready,
  output logic [511:0] load_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // The banks take their depth from the package too, since a hardened
  // partition is instantiated without parameters.
  localparam int SQ_DEPTH = vlsu_pkg::SQ_DEPTH;

  // --------------------------------------------------------------------------
  // Resets and test
  // --------------------------------------------------------------------------

  logic       core_rst_n;
  logic [7:0] bank_rst_n;
  logic       apb_rst_n;
  logic       test_enable;

  vlsu_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .core_rst_n (core_rst_n),
    .bank_rst_n (bank_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // --------------------------------------------------------------------------
  // Command and lane input
  // --------------------------------------------------------------------------

  logic              ports_closed;
  logic              input_idle;
  logic              vector_valid;
  logic              vector_take;
  logic [15:0]       input_mask;
  logic [15:0]       input_stride;
  logic [15:0]       input_base;
  logic [5:0]        input_tag;
  logic [1:0]        input_mode;
  logic              input_store;
  logic [15:0][15:0] input_index;
  logic [575:0]      input_data;
  logic              data_load;
  logic              data_owed;

  vlsu_cmd_input u_cmd_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_data     (lane_data),
    .ports_closed  (ports_closed),
    .idle          (input_idle),
    .vector_valid  (vector_valid),
    .vector_take   (vector_take),
    .vector_mask   (input_mask),
    .vector_stride (input_stride),
    .vector_base   (input_base),
    .vector_tag    (input_tag),
    .vector_mode   (input_mode),
    .vector_store  (input_store),
    .vector_index  (input_index),
    .vector_data   (input_data),
    .data_load     (data_load),
    .data_owed     (data_owed)
  );

  // --------------------------------------------------------------------------
  // Address generation
  // --------------------------------------------------------------------------

  logic [15:0]       lanes_next;
  logic [15:0][2:0]  lane_bank;
  logic [15:0]       lane_half;
  logic [15:0][9:0]  lane_word;
  logic [119:0]      same_bank;
  logic [119:0]      same_word;
  logic              vector_store;
  logic [5:0]        vector_tag;
  logic              vector_error;
  logic [575:0]      vector_data;

  vlsu_addr_gen u_addr_gen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .take         (vector_take),
    .data_load    (data_load),
    .mask         (input_mask),
    .stride       (input_stride),
    .base         (input_base),
    .tag          (input_tag),
    .mode         (input_mode),
    .store        (input_store),
    .index        (input_index),
    .data         (input_data),
    .lanes_next   (lanes_next),
    .lane_bank    (lane_bank),
    .lane_half    (lane_half),
    .lane_word    (lane_word),
    .same_bank    (same_bank),
    .same_word    (same_word),
    .vector_store (vector_store),
    .vector_tag   (vector_tag),
    .vector_error (vector_error),
    .vector_data  (vector_data)
  );

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  logic              return_available;
  logic              completion_available;
  logic              reserve_return;
  logic              reserve_completion;
  logic [7:0]        grant_valid;
  logic [7:0][9:0]   grant_word;
  logic [7:0][15:0]  grant_lanes;
  logic [15:0]       grant;
  logic              issue_load;
  logic              issue_first;
  logic              finish;
  logic              store_data_load;
  logic [7:0][1:0]   rsp_credit;
  logic              arbiter_idle;

  vlsu_arbiter #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_arbiter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .vector_valid         (vector_valid),
    .vector_take          (vector_take),
    .lanes_next           (lanes_next),
    .lane_bank            (lane_bank),
    .lane_word            (lane_word),
    .same_bank            (same_bank),
    .same_word            (same_word),
    .vector_store         (vector_store),
    .data_owed            (data_owed),
    .return_available     (return_available),
    .completion_available (completion_available),
    .reserve_return       (reserve_return),
    .reserve_completion   (reserve_completion),
    .grant_valid          (grant_valid),
    .grant_word           (grant_word),
    .grant_lanes          (grant_lanes),
    .grant                (grant),
    .issue_load           (issue_load),
    .issue_first          (issue_first),
    .finish               (finish),
    .store_data_load      (store_data_load),
    .rsp_credit           (rsp_credit),
    .idle                 (arbiter_idle)
  );

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  logic [7:0]        req_valid;
  logic [7:0][9:0]   req_word;
  logic [7:0][15:0]  req_lanes;
  logic              req_store;
  logic [15:0]       req_half;
  logic [575:0]      req_data;

  vlsu_broadcast u_broadcast (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .grant_valid     (grant_valid),
    .grant_word      (grant_word),
    .grant_lanes     (grant_lanes),
    .vector_store    (vector_store),
    .lane_half       (lane_half),
    .store_data_load (store_data_load),
    .vector_data     (vector_data),
    .req_valid       (req_valid),
    .req_word        (req_word),
    .req_lanes       (req_lanes),
    .req_store       (req_store),
    .req_half        (req_half),
    .req_data        (req_data)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [7:0]        rsp_valid;
  logic [7:0][63:0]  rsp_data;
  logic              bank_bist_start;
  logic [7:0]        bank_bist_done;
  logic [7:0][3:0]   bank_bist_fail;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vlsu_bank u_bank (
      .clk        (clk),
      .rst_n      (bank_rst_n[bank]),
      .req_valid  (req_valid[bank]),
      .req_store  (req_store),
      .req_word   (req_word[bank]),
      .req_lanes  (req_lanes[bank]),
      .req_half   (req_half),
      .req_data   (req_data),
      .rsp_valid  (rsp_valid[bank]),
      .rsp_data   (rsp_data[bank]),
      .rsp_credit (rsp_credit[bank]),
      .bist_start (bank_bist_start),
      .bist_done  (bank_bist_done[bank]),
      .bist_fail  (bank_bist_fail[bank]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[4*bank +: 4]),
      .scan_out   (scan_out[4*bank +: 4])
    );
  end

  // Top chains are stitched after placement
  assign scan_out[47:32] = 16'd0;

  // --------------------------------------------------------------------------
  // Return and completion
  // --------------------------------------------------------------------------

  logic load_pop;
  logic return_empty;
  logic completion_empty;

  vlsu_return u_return (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .issue_valid  (issue_load),
    .issue_first  (issue_first),
    .issue_last   (finish),
    .issue_lanes  (grant),
    .issue_bank   (lane_bank),
    .issue_half   (lane_half),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .reserve      (reserve_return),
    .available    (return_available),
    .empty        (return_empty),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_pop     (load_pop)
  );

  vlsu_completion u_completion (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reserve      (reserve_completion),
    .available    (completion_available),
    .empty        (completion_empty),
    .finish       (finish),
    .finish_tag   (vector_tag),
    .finish_error (vector_error),
    .finish_load  (~vector_store),
    .load_pop     (load_pop),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .cpl_error    (cpl_error)
  );

  // --------------------------------------------------------------------------
  // APB and BIST
  // --------------------------------------------------------------------------

  logic        bist_request;
  logic        bist_acknowledge;
  logic [31:0] bist_result;
  logic        drained;

  assign drained = input_idle & arbiter_idle & return_empty & completion_empty;

  vlsu_apb u_apb (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_rst_n       (core_rst_n),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_result      (bist_result)
  );

  vlsu_bist_ctrl u_bist_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_result      (bist_result),
    .drained          (drained),
    .ports_closed     (ports_closed),
    .bank_bist_start  (bank_bist_start),
    .bank_bist_done   (bank_bist_done),
    .bank_bist_fail   (bank_bist_fail)
  );

endmodule
