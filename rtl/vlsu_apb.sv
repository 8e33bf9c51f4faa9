// ============================================================================
// vlsu_apb.sv : APB slave and pclk side of the BIST handshake
// ============================================================================

module vlsu_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,
  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic [31:0] bist_result
);

  localparam logic [9:0]  OFFSET_ID          = 10'h000;
  localparam logic [9:0]  OFFSET_STATUS      = 10'h001;
  localparam logic [9:0]  OFFSET_BIST_CTRL   = 10'h002;
  localparam logic [9:0]  OFFSET_BIST_STATUS = 10'h003;
  localparam logic [9:0]  OFFSET_BIST_FAIL   = 10'h004;
  localparam logic [31:0] ID_VALUE           = 32'h564C_5355;

  // --------------------------------------------------------------------------
  // Crossings from clk
  // --------------------------------------------------------------------------

  logic core_running;
  logic acknowledge;
  logic core_reset;

  vlsu_sync u_core_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  vlsu_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (bist_acknowledge),
    .q   (acknowledge)
  );

  assign core_reset = ~core_running;

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [31:0] bist_fail_map;
  logic [9:0]  offset;
  logic        access_error;
  logic [31:0] read_value;
  logic        start_pending;

  assign offset = apb_paddr[11:2];

  always_comb begin
    access_error = 1'b0;
    read_value   = 32'd0;
    case (offset)
      OFFSET_ID: begin
        access_error = apb_pwrite;
        read_value   = ID_VALUE;
      end
      OFFSET_STATUS: begin
        access_error = apb_pwrite;
        read_value   = {31'd0, core_reset};
      end
      OFFSET_BIST_CTRL: begin
        access_error = ~apb_pwrite | core_reset;
      end
      OFFSET_BIST_STATUS: begin
        access_error = apb_pwrite | core_reset;
        read_value   = {29'd0, bist_fail, bist_done, bist_busy};
      end
      OFFSET_BIST_FAIL: begin
        access_error = apb_pwrite | core_reset;
        read_value   = bist_fail_map;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // Responses are registered in the setup phase and shown in the access
  // phase, so the slave needs no wait state. An access phase whose setup
  // fell in the APB reset is answered one cycle later instead.
  logic respond;

  assign respond = apb_psel & ~(apb_penable & apb_pready);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready    <= 1'b0;
      apb_pslverr   <= 1'b0;
      apb_prdata    <= 32'd0;
      start_pending <= 1'b0;
    end else begin
      apb_pready    <= respond;
      apb_pslverr   <= respond & access_error;
      apb_prdata    <= (respond & ~access_error & ~apb_pwrite) ? read_value : 32'd0;
      start_pending <= respond & ~access_error & (offset == OFFSET_BIST_CTRL) & apb_pwdata[0];
    end
  end

  // --------------------------------------------------------------------------
  // BIST handshake
  // --------------------------------------------------------------------------

  logic start;
  logic result_ready;

  assign start        = start_pending & apb_psel & apb_penable & apb_pready & ~bist_busy;
  assign result_ready = bist_busy & bist_request & acknowledge;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      bist_busy     <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      bist_fail_map <= 32'd0;
      bist_request  <= 1'b0;
    end else if (core_reset) begin
      bist_busy     <= 1'b0;
      bist_request  <= 1'b0;
    end else begin
      if (start) begin
        bist_busy     <= 1'b1;
        bist_done     <= 1'b0;
        bist_fail     <= 1'b0;
        bist_fail_map <= 32'd0;
      end

      // A new request waits for the last acknowledge to fall
      if (bist_busy && !bist_request && !acknowledge) begin
        bist_request <= 1'b1;
      end

      // The result is held on the clk side from before the acknowledge
      if (result_ready) begin
        bist_request  <= 1'b0;
        bist_busy     <= 1'b0;
        bist_done     <= 1'b1;
        bist_fail     <= |bist_result;
        bist_fail_map <= bist_result;
      end
    end
  end

endmodule
