// ============================================================================
// ICGx1_ASAP7_75t_R.v : zero-delay ICG model for own simulations
// ============================================================================

// The kit's own model uses timing-check wires that Verilator and Icarus
// leave undriven, so own simulations use this one instead.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
