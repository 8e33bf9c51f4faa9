// ============================================================================
// vlsu_completion.sv : in-order completion queue and output
// ============================================================================

module vlsu_completion (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       reserve,
  output logic       available,
  output logic       empty,

  input  logic       finish,
  input  logic [5:0] finish_tag,
  input  logic       finish_error,
  input  logic       finish_load,
  input  logic       load_pop,

  output logic       cpl_valid,
  output logic [5:0] cpl_tag,
  output logic       cpl_error
);

  localparam int ENTRIES = 6;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      entry_write;
  logic [ENTRIES-1:0]      entry_read;
  logic [2:0]              entry_count;
  logic [ENTRIES-1:0][5:0] entry_tag;
  logic [ENTRIES-1:0]      entry_error;
  logic [ENTRIES-1:0]      entry_load;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (finish && entry_write[entry]) begin
        entry_tag[entry]   <= finish_tag;
        entry_error[entry] <= finish_error;
        entry_load[entry]  <= finish_load;
      end
    end
  end

  logic [5:0] head_tag;
  logic       head_error;
  logic       head_load;

  always_comb begin
    head_tag   = 6'd0;
    head_error = 1'b0;
    head_load  = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_tag   |= entry_read[entry] ? entry_tag[entry] : 6'd0;
      head_error |= entry_read[entry] & entry_error[entry];
      head_load  |= entry_read[entry] & entry_load[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // Load beats leave in command order, so a pop always belongs to the oldest
  // load that has not completed.
  logic [2:0] loads_popped;
  logic       release_head;

  assign release_head = (entry_count != 3'd0) & (~head_load | (loads_popped != 3'd0) | load_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write  <= ENTRIES'(1);
      entry_read   <= ENTRIES'(1);
      entry_count  <= 3'd0;
      loads_popped <= 3'd0;
      cpl_valid    <= 1'b0;
      cpl_tag      <= 6'd0;
      cpl_error    <= 1'b0;
    end else begin
      if (finish) begin
        entry_write <= {entry_write[ENTRIES-2:0], entry_write[ENTRIES-1]};
      end
      if (release_head) begin
        entry_read <= {entry_read[ENTRIES-2:0], entry_read[ENTRIES-1]};
        cpl_tag    <= head_tag;
        cpl_error  <= head_error;
      end
      entry_count  <= entry_count + {2'b00, finish} - {2'b00, release_head};
      loads_popped <= loads_popped + {2'b00, load_pop} - {2'b00, release_head & head_load};
      cpl_valid    <= release_head;
    end
  end

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  logic [2:0] reserved;
  logic [2:0] reserved_next;

  assign reserved_next = reserved + {2'b00, reserve} - {2'b00, release_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved  <= 3'd0;
      available <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      available <= reserved_next != 3'(ENTRIES);
    end
  end

  assign empty = reserved == 3'd0;

endmodule
