// ============================================================================
// fakeram_256x64.v : behavioural model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  // Fault injection for BIST runs
  // +fakeram_fail=A and +fakeram_fail_also=B make bit 0 of every written
  // word stuck at 1 in each instance whose hierarchical name contains A
  // and, if given, B.
  // +fakeram_couple=C gives each instance whose name contains C a coupling
  // fault: a write that raises bit 0 of row 8'h81 also sets bit 0 of row
  // 8'h7e. March C- finds it only in its first descending element.
  localparam [7:0] COUPLE_AGGRESSOR = 8'h81;
  localparam [7:0] COUPLE_VICTIM    = 8'h7e;

  reg [1023:0] fail_pattern;
  reg [1023:0] also_pattern;
  reg [1023:0] couple_pattern;
  reg          stuck;
  reg          coupled;
  reg [63:0]   written;
  integer      heal_after;
  integer      faulty_writes;

  initial begin
    stuck = 1'b0;
    coupled = 1'b0;
    faulty_writes = 0;
    if ($value$plusargs("fakeram_couple=%s", couple_pattern)) begin
      coupled = name_has(couple_pattern);
    end
    if (!$value$plusargs("fakeram_heal=%d", heal_after)) heal_after = 0;
    if ($value$plusargs("fakeram_fail=%s", fail_pattern)) begin
      stuck = name_has(fail_pattern);
      if ($value$plusargs("fakeram_fail_also=%s", also_pattern)) begin
        stuck = stuck & name_has(also_pattern);
      end
    end
  end

  function automatic name_has(input reg [1023:0] pattern);
    reg [8*256-1:0] path;
    integer path_length;
    integer pattern_length;
    integer i;
    integer j;
    reg     same;
    begin
      path = 0;
      $sformat(path, "%m");
      path_length = 0;
      for (i = 0; i < 256; i = i + 1) begin
        if (path[8*i +: 8] != 8'd0) path_length = i + 1;
      end
      pattern_length = 0;
      for (i = 0; i < 128; i = i + 1) begin
        if (pattern[8*i +: 8] != 8'd0) pattern_length = i + 1;
      end
      name_has = 1'b0;
      if (pattern_length > 0) begin
        for (i = 0; i + pattern_length <= path_length; i = i + 1) begin
          same = 1'b1;
          for (j = 0; j < pattern_length; j = j + 1) begin
            if (path[8*(i + j) +: 8] != pattern[8*j +: 8]) same = 1'b0;
          end
          if (same) name_has = 1'b1;
        end
      end
    end
  endfunction

  // Write replaces the word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        written = stuck ? (wd_in | 64'd1) : wd_in;
        mem[addr_in] <= written;
        if (coupled && addr_in == COUPLE_AGGRESSOR && !mem[addr_in][0] && written[0]) begin
          mem[COUPLE_VICTIM][0] <= 1'b1;
        end
        // A fault that heals after a set number of writes, so that a later
        // BIST of the same run must report the macro good again
        if (stuck && heal_after > 0) begin
          faulty_writes = faulty_writes + 1;
          if (faulty_writes >= heal_after) stuck = 1'b0;
        end
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
