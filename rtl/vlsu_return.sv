// ============================================================================
// vlsu_return.sv : return crossbar, vector assembly, load return buffer
// ============================================================================

module vlsu_return (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              issue_valid,
  input  logic              issue_first,
  input  logic              issue_last,
  input  logic [15:0]       issue_lanes,
  input  logic [15:0][2:0]  issue_bank,
  input  logic [15:0]       issue_half,

  input  logic [7:0]        rsp_valid,
  input  logic [7:0][63:0]  rsp_data,

  input  logic              reserve,
  output logic              available,
  output logic              empty,

  output logic              load_valid,
  input  logic              load_ready,
  output logic [511:0]      load_data,
  output logic              load_pop
);

  localparam int SLOTS = 5;
  localparam int STAGES = 4;

  // --------------------------------------------------------------------------
  // Issue markers, aligned with the bank latency
  // --------------------------------------------------------------------------

  logic [STAGES-1:0]                mark_valid;
  logic [STAGES-1:0]                mark_first;
  logic [STAGES-1:0]                mark_last;
  logic [STAGES-1:0][15:0]          mark_lanes;
  logic [STAGES-1:0][15:0][2:0]     mark_bank;
  logic [STAGES-1:0][15:0]          mark_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= '0;
    end else begin
      mark_valid <= {mark_valid[STAGES-2:0], issue_valid};
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_mark
    logic stage_clk;
    logic stage_enable;

    if (stage == 0) begin : g_first
      assign stage_enable = issue_valid;
    end else begin : g_next
      assign stage_enable = mark_valid[stage-1];
    end

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (stage_enable),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    if (stage == 0) begin : g_load
      always_ff @(posedge stage_clk) begin
        mark_first[0] <= issue_first;
        mark_last[0]  <= issue_last;
        mark_lanes[0] <= issue_lanes;
        mark_bank[0]  <= issue_bank;
        mark_half[0]  <= issue_half;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk) begin
        mark_first[stage] <= mark_first[stage-1];
        mark_last[stage]  <= mark_last[stage-1];
        mark_lanes[stage] <= mark_lanes[stage-1];
        mark_bank[stage]  <= mark_bank[stage-1];
        mark_half[stage]  <= mark_half[stage-1];
      end
    end
  end

  logic              arrive;
  logic              arrive_first;
  logic              arrive_last;
  logic [15:0]       arrive_lanes;
  logic [15:0][2:0]  arrive_bank;
  logic [15:0]       arrive_half;

  assign arrive       = mark_valid[STAGES-1];
  assign arrive_first = mark_first[STAGES-1];
  assign arrive_last  = mark_last[STAGES-1];
  assign arrive_lanes = mark_lanes[STAGES-1];
  assign arrive_bank  = mark_bank[STAGES-1];
  assign arrive_half  = mark_half[STAGES-1];

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  // Lanes not served in this cycle read 0, which also clears a slot's
  // unperformed lanes on the first cycle of a vector.
  logic [15:0][31:0] crossbar;
  logic [15:0]       lane_write;
  logic [15:0][31:0] rsp_halves;

  assign rsp_halves = rsp_data;

  for (genvar lane = 0; lane < 16; lane++) begin : g_crossbar
    logic [15:0] source;
    logic [31:0] value;

    // Half index is bank * 2 + half
    for (genvar index = 0; index < 16; index++) begin : g_source
      assign source[index] = arrive_lanes[lane] & rsp_valid[index / 2]
                           & (arrive_bank[lane] == 3'(index / 2)) & (arrive_half[lane] == 1'(index % 2));
    end

    always_comb begin
      value = 32'd0;
      for (int i = 0; i < 16; i++) begin
        value |= source[i] ? rsp_halves[i] : 32'd0;
      end
    end

    assign crossbar[lane]   = value;
    assign lane_write[lane] = arrive & (arrive_first | arrive_lanes[lane]);
  end

  // --------------------------------------------------------------------------
  // Return buffer
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]             slot_head;
  logic [SLOTS-1:0]             slot_tail;
  logic [2:0]                   complete_count;
  logic [SLOTS-1:0][15:0][31:0] slot_data;
  logic                         bypass;
  logic                         output_free;
  logic                         output_load;
  logic                         commit;
  logic                         head_move;

  // A vector whose last lanes arrive with nothing ahead of it goes straight
  // to the output register, merged with its earlier lanes in the tail slot.
  assign bypass      = arrive & arrive_last & (complete_count == 3'd0);
  assign output_free = ~load_valid | load_ready;
  assign output_load = output_free & (bypass | (complete_count != 3'd0));
  assign commit      = arrive & arrive_last & ~(bypass & output_free);
  assign head_move   = output_free & (complete_count != 3'd0);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic        lane_clk;
      logic [31:0] lane_value;

      vlsu_clock_gate u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (lane_write[lane] & slot_tail[slot]),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_value <= crossbar[lane];
      end

      assign slot_data[slot][lane] = lane_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head      <= SLOTS'(1);
      slot_tail      <= SLOTS'(1);
      complete_count <= 3'd0;
    end else begin
      if (head_move) begin
        slot_head <= {slot_head[SLOTS-2:0], slot_head[SLOTS-1]};
      end
      if (commit) begin
        slot_tail <= {slot_tail[SLOTS-2:0], slot_tail[SLOTS-1]};
      end
      complete_count <= complete_count + {2'b00, commit} - {2'b00, head_move};
    end
  end

  // --------------------------------------------------------------------------
  // Load output register
  // --------------------------------------------------------------------------

  // One AND-OR per bit over the head slot and the crossbar
  for (genvar lane = 0; lane < 16; lane++) begin : g_output
    logic             lane_clk;
    logic                   from_crossbar;
    logic [SLOTS-1:0]       from_slot;
    logic [SLOTS:0][31:0]   source;
    logic [SLOTS:0]         select;
    logic [31:0]            lane_next;
    logic [31:0]            lane_value;

    assign from_crossbar = bypass & (arrive_first | arrive_lanes[lane]);
    assign from_slot     = slot_head & {SLOTS{~from_crossbar}};
    assign select        = {from_crossbar, from_slot};
    assign source[SLOTS] = crossbar[lane];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_source
      assign source[slot] = slot_data[slot][lane];
    end

    always_comb begin
      lane_next = 32'd0;
      for (int s = 0; s <= SLOTS; s++) begin
        lane_next |= select[s] ? source[s] : 32'd0;
      end
    end

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (output_load),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_value <= lane_next;
    end

    assign load_data[32*lane +: 32] = lane_value;
  end

  assign load_pop = load_valid & load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= output_load | (load_valid & ~load_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // Five slots and the output register hold the six loads that are in
  // flight between the first grant and the pop at one load per cycle.
  logic [2:0] reserved;
  logic [2:0] reserved_next;

  assign reserved_next = reserved + {2'b00, reserve} - {2'b00, load_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved  <= 3'd0;
      available <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      available <= reserved_next != 3'(SLOTS + 1);
    end
  end

  assign empty = reserved == 3'd0;

endmodule
