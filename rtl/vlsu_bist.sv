// ============================================================================
// vlsu_bist.sv : March C- controller for the four bank macros
// ============================================================================

module vlsu_bist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_start,
  input  logic             bank_idle,
  input  logic [3:0][63:0] read_data,

  output logic             bist_active,
  output logic             bist_enable,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic             bist_value,

  output logic             bist_done,
  output logic [3:0]       bist_fail
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------

  // Elements 0 to 5 are w0, up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0)
  // and r0. Element 6 is the cycle that checks the last read.
  logic [1:0]  state;
  logic [2:0]  element;
  logic        phase;
  logic        single;
  logic        descending;
  logic        expected;
  logic        step;
  logic        last_address;
  logic        reading;

  assign single       = (element == 3'd0) | (element == 3'd5);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign expected     = (element == 3'd2) | (element == 3'd4);
  assign last_address = descending ? (bist_address == 8'h00) : (bist_address == 8'hff);
  assign step         = single | phase;
  assign reading      = (element != 3'd0) & ~phase;

  assign bist_active = state == RUN;
  assign bist_enable = element != 3'd6;
  assign bist_write  = (element == 3'd0) | phase;
  assign bist_value  = (element != 3'd0) & ~expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      element      <= 3'd0;
      phase        <= 1'b0;
      bist_address <= 8'd0;
      bist_done    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start & ~bist_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (bank_idle) begin
            state        <= RUN;
            element      <= 3'd0;
            phase        <= 1'b0;
            bist_address <= 8'd0;
          end
        end
        RUN: begin
          if (element == 3'd6) begin
            state     <= DONE;
            bist_done <= 1'b1;
          end else if (!step) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (last_address) begin
              element      <= element + 3'd1;
              bist_address <= (element == 3'd2) | (element == 3'd3) ? 8'hff : 8'h00;
            end else if (descending) begin
              bist_address <= bist_address - 8'd1;
            end else begin
              bist_address <= bist_address + 8'd1;
            end
          end
        end
        default: begin
          if (!bist_start) begin
            state     <= IDLE;
            bist_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read check
  // --------------------------------------------------------------------------

  logic check_valid;
  logic check_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      bist_fail   <= 4'd0;
    end else begin
      check_valid <= bist_active & bist_enable & reading;
      check_value <= expected;
      if ((state == WAIT) & bank_idle) begin
        bist_fail <= 4'd0;
      end else if (check_valid) begin
        for (int macro = 0; macro < 4; macro++) begin
          if (read_data[macro] != {64{check_value}}) begin
            bist_fail[macro] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
