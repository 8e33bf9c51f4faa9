// ============================================================================
// vlsu_pkg.sv : sizes shared by the top level and the banks
// ============================================================================

package vlsu_pkg;

  // Store-queue entries per bank, set at first synthesis to come nearest to
  // 20,000 cells per partition. The flow reads it from here.
  localparam int SQ_DEPTH = 24;

endpackage
