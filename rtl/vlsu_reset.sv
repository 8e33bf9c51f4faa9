// ============================================================================
// vlsu_reset.sv : reset synchronizers and partition reset registers
// ============================================================================

module vlsu_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  output logic       core_rst_n,
  output logic [7:0] bank_rst_n,
  output logic       apb_rst_n
);

  // Core domain
  vlsu_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // Each partition gets a register of its own, placed at its spine pins.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_reset
    (* keep *) logic bank_reset_register;

    always_ff @(posedge clk) begin
      bank_reset_register <= core_rst_n;
    end

    assign bank_rst_n[bank] = bank_reset_register;
  end

  // APB domain
  vlsu_sync u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

endmodule
