// ============================================================================
// vlsu_bist_ctrl.sv : clk side of the BIST handshake and sequence
// ============================================================================

module vlsu_bist_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_request,
  output logic            bist_acknowledge,
  output logic [31:0]     bist_result,

  input  logic            drained,
  output logic            ports_closed,

  output logic            bank_bist_start,
  input  logic [7:0]      bank_bist_done,
  input  logic [7:0][3:0] bank_bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RUN,
    RELEASE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request;
  logic   request_seen;
  logic   withdrawn;

  vlsu_sync u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request)
  );

  // request_seen comes out of reset at 1, so a request that is already high
  // when the core reset ends is not taken as new.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      request_seen     <= 1'b1;
      withdrawn        <= 1'b0;
      bank_bist_start  <= 1'b0;
      bist_acknowledge <= 1'b0;
    end else begin
      request_seen <= request;

      if ((state != IDLE) && (state != ACKNOWLEDGE) && !request) begin
        withdrawn <= 1'b1;
      end

      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request && !request_seen) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drained) begin
            state           <= RUN;
            bank_bist_start <= 1'b1;
          end
        end

        RUN: begin
          if (&bank_bist_done) begin
            state           <= RELEASE;
            bank_bist_start <= 1'b0;
          end
        end

        RELEASE: begin
          // A request withdrawn by an APB reset gets no acknowledge. One
          // raised again meanwhile is taken as new.
          if (!(|bank_bist_done)) begin
            if (withdrawn) begin
              state        <= IDLE;
              request_seen <= 1'b0;
            end else begin
              state            <= ACKNOWLEDGE;
              bist_acknowledge <= 1'b1;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            state            <= IDLE;
            bist_acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The result has no reset, because the pclk side can still take it after a
  // core reset has dropped the acknowledge, before the reset has crossed.
  always_ff @(posedge clk) begin
    if ((state == RUN) && (&bank_bist_done)) begin
      bist_result <= bank_bist_fail;
    end
  end

  assign ports_closed = (state == DRAIN) | (state == RUN) | (state == RELEASE);

endmodule
