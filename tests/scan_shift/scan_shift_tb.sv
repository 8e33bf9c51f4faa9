// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1400;
  localparam int TAIL       = 200;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Only the clocks and scan ports are driven. Every other input floats,
  // because with scan_en high each flip-flop takes SI whatever D is.
`ifdef TOP
  vlsu dut (
    .clk       (clk),
    .pclk      (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  vlsu_bank dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Expected lengths
  logic [31:0] expected [0:CHAINS-1];
  int          longest;
  int          cycles;

  // Pattern and response, one bit a cycle
  logic [MAX_CYCLES-1:0] pattern  [0:CHAINS-1];
  logic [MAX_CYCLES-1:0] response [0:CHAINS-1];

  // Smallest length at which the response is the pattern delayed, and
  // inverted when the length is odd, from that cycle on
  function automatic int length_found(int chain);
    logic same;
    for (int length = 1; length < cycles - 64; length++) begin
      same = 1'b1;
      for (int t = length; t < cycles && same; t++) begin
        if (response[chain][t] !== (pattern[chain][t - length] ^ (length % 2 == 1))) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    string lengths_file;
    int seed;
    int passed;
    int failed;
    int found;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, expected);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] === 32'bx || expected[chain] == 0) begin
        $display("FAIL no expected length for chain %0d", chain);
        $finish;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flip-flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < MAX_CYCLES; t++) begin
        pattern[chain][t] = $random(seed);
      end
    end

    // Shift
    clk       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][t];
      end
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][t] = scan_out[chain];
      end
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    // Compare
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = length_found(chain);
      if (found == expected[chain]) begin
        $display("PASS chain %0d length %0d", chain, found);
        passed++;
      end else if (found < 0) begin
        $display("FAIL chain %0d no length found, expected %0d", chain, expected[chain]);
        failed++;
      end else begin
        $display("FAIL chain %0d length %0d, expected %0d", chain, found, expected[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
