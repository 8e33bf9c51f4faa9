// ============================================================================
// vlsu_clock_gate.sv : clock gate wrapper around the kit ICG cell
// ============================================================================

module vlsu_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate is held open during reset, so the synchronous reset reaches
  // every register behind it.
  logic open_gate;

  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
