// ============================================================================
// vlsu_cmd_input.sv : command and lane beat input, beat pairing
// ============================================================================

module vlsu_cmd_input (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [63:0]       cmd_data,
  input  logic              lane_valid,
  output logic              lane_ready,
  input  logic [575:0]      lane_data,

  input  logic              ports_closed,
  output logic              idle,

  output logic              vector_valid,
  input  logic              vector_take,
  output logic [15:0]       vector_mask,
  output logic [15:0]       vector_stride,
  output logic [15:0]       vector_base,
  output logic [5:0]        vector_tag,
  output logic [1:0]        vector_mode,
  output logic              vector_store,
  output logic [15:0][15:0] vector_index,
  output logic [575:0]      vector_data,
  output logic              data_load,
  output logic              data_owed
);

  localparam logic [1:0] MODE_INDEXED  = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  // Lane beats owed by a command
  function automatic logic [1:0] beats_needed(input logic [1:0] mode, input logic store);
    if (mode == MODE_RESERVED) begin
      beats_needed = 2'd0;
    end else if (mode == MODE_INDEXED) begin
      beats_needed = store ? 2'd2 : 2'd1;
    end else begin
      beats_needed = store ? 2'd1 : 2'd0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Command buffer, two entries
  // --------------------------------------------------------------------------

  logic [1:0]        command_full;
  logic [1:0][56:0]  command_entry;
  logic              command_write;
  logic              command_read;
  logic              command_push;
  logic [1:0]        command_full_after_push;
  logic [56:0]       command_head;
  logic [1:0]        head_needs;

  assign command_push = cmd_valid & cmd_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_command
    logic        entry_clk;
    logic        entry_enable;
    logic [56:0] entry_value;

    assign entry_enable = command_push & (command_write == 1'(entry));

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= cmd_data[56:0];
    end

    assign command_entry[entry] = entry_value;

    assign command_full_after_push[entry] = command_full[entry] | entry_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_full  <= 2'b00;
      command_write <= 1'b0;
      command_read  <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        command_full[e] <= command_full_after_push[e] & ~(vector_take & (command_read == 1'(e)));
      end
      command_write <= command_write ^ command_push;
      command_read  <= command_read ^ vector_take;
    end
  end

  // The take comes late from the arbiter, so it joins the ready last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ~ports_closed & (vector_take | ~&command_full_after_push);
    end
  end

  assign command_head  = command_entry[command_read];
  assign vector_mask   = command_head[15:0];
  assign vector_stride = command_head[31:16];
  assign vector_base   = command_head[47:32];
  assign vector_tag    = command_head[53:48];
  assign vector_mode   = command_head[55:54];
  assign vector_store  = command_head[56];
  assign head_needs    = beats_needed(vector_mode, vector_store);

  // --------------------------------------------------------------------------
  // Lane beat buffer, three entries
  // --------------------------------------------------------------------------

  // The third entry holds a beat for the command after a scatter whose two
  // beats wait behind older commands, which two entries would stall.
  logic [2:0]        beat_write;
  logic [2:0]        beat_read;
  logic [2:0]        beat_next;
  logic [1:0]        beat_count;
  logic [2:0][575:0] beat_entry;
  logic              beat_push;
  logic [1:0]        beat_pop;
  logic [1:0]        beat_count_after_push;
  logic              head_scatter;
  logic              scatter_data_here;
  logic              late_data;
  logic [2:0]        data_select;

  assign beat_push = lane_valid & lane_ready;
  assign beat_next = {beat_read[1:0], beat_read[2]};

  for (genvar entry = 0; entry < 3; entry++) begin : g_beat
    logic         entry_clk;
    logic         entry_enable;
    logic [575:0] entry_value;

    assign entry_enable = beat_push & beat_write[entry];

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= lane_data;
    end

    assign beat_entry[entry] = entry_value;
  end

  // A scatter is taken on its index beat alone. Its data beat, if not yet
  // here, is loaded into the stage register when it arrives, and the
  // arbiter holds the scatter until then.
  assign head_scatter      = head_needs == 2'd2;
  assign scatter_data_here = beat_count >= 2'd2;
  assign late_data         = data_owed & (beat_count != 2'd0);
  assign data_load         = (vector_take & vector_store & (head_needs != 2'd0) & (~head_scatter | scatter_data_here))
                           | late_data;

  always_comb begin
    if (vector_take) begin
      beat_pop = (head_scatter & scatter_data_here) ? 2'd2 : {1'b0, head_needs != 2'd0};
    end else begin
      beat_pop = {1'b0, late_data};
    end
  end

  assign beat_count_after_push = beat_count + {1'b0, beat_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= 3'b001;
      beat_read  <= 3'b001;
      beat_count <= 2'd0;
      data_owed  <= 1'b0;
    end else begin
      if (beat_push) begin
        beat_write <= {beat_write[1:0], beat_write[2]};
      end
      if (beat_pop == 2'd1) begin
        beat_read <= beat_next;
      end else if (beat_pop == 2'd2) begin
        beat_read <= {beat_next[1:0], beat_next[2]};
      end
      beat_count <= beat_count_after_push - beat_pop;
      data_owed  <= vector_take ? (head_scatter & ~scatter_data_here) : (data_owed & ~late_data);
    end
  end

  // Pairing
  assign vector_valid = command_full[command_read] & ((beat_count != 2'd0) | (head_needs == 2'd0));
  assign data_select  = (head_scatter & ~late_data) ? beat_next : beat_read;

  always_comb begin
    vector_data = '0;
    for (int e = 0; e < 3; e++) begin
      vector_data |= data_select[e] ? beat_entry[e] : '0;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_index
    assign vector_index[lane] = (beat_read[0] ? beat_entry[0][36*lane +: 16] : 16'd0)
                              | (beat_read[1] ? beat_entry[1][36*lane +: 16] : 16'd0)
                              | (beat_read[2] ? beat_entry[2][36*lane +: 16] : 16'd0);
  end

  // --------------------------------------------------------------------------
  // Beats owed and lane ready
  // --------------------------------------------------------------------------

  // Beats owed by buffered commands less beats held, in two's complement
  // (-3 to 4). A pairing removes the same count from both, so only the two
  // pushes move it.
  logic [3:0] beats_owed;
  logic [3:0] beats_owed_next;
  logic [1:0] pushed_needs;
  logic       beats_owed_positive;
  logic       beat_space_next;

  assign pushed_needs        = command_push ? beats_needed(cmd_data[55:54], cmd_data[56]) : 2'd0;
  assign beats_owed_next     = beats_owed + {2'b00, pushed_needs} - {3'b000, beat_push};
  assign beats_owed_positive = ~beats_owed_next[3] & (beats_owed_next != 4'd0);
  assign beat_space_next     = (beat_count_after_push != 2'd3) | (beat_pop != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_owed <= 4'd0;
      lane_ready <= 1'b0;
    end else begin
      beats_owed <= beats_owed_next;
      lane_ready <= beat_space_next & (~ports_closed | beats_owed_positive);
    end
  end

  assign idle = ~cmd_ready & ~|command_full;

endmodule
