// ============================================================================
// reset_x_tb.sv : four-state reset simulation of the VLSU
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb #(
  parameter int SQ_DEPTH = 16
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD    = 1.25;
  localparam real PCLK_PERIOD   = 10.0;
  localparam int  CORE_RESET    = 32;
  localparam int  APB_RESET     = 4;
  localparam int  CORE_SETTLE   = 8;
  localparam int  APB_SETTLE    = 4;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  DRAIN_CYCLES  = 64;
  localparam int  TAIL_CYCLES   = 200;
  localparam int  TRAFFIC_LIMIT = 4000;
  localparam int  COMMANDS      = 8;

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [31:0] ID_VALUE   = 32'h564C_5355;

  localparam logic [1:0] MODE_UNIT    = 2'd0;
  localparam logic [1:0] MODE_INDEXED = 2'd2;

  localparam int TOP_SIGNALS  = 9;
  localparam int BANK_SIGNALS = 5;
  localparam int SIGNALS      = TOP_SIGNALS + 8 * BANK_SIGNALS;
  localparam int RECORDS      = 16;

  localparam int PHASE_RESET   = 0;
  localparam int PHASE_SETTLE  = 1;
  localparam int PHASE_IDLE    = 2;
  localparam int PHASE_TRAFFIC = 3;
  localparam int PHASE_DONE    = 4;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The first pclk rise is placed off the clk grid
  int pclk_phase_ps = 3300;

  initial begin
    void'($value$plusargs("pclk_phase_ps=%d", pclk_phase_ps));
    #(pclk_phase_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         cmd_valid   = 1'b0;
  logic [63:0]  cmd_data    = '0;
  logic         lane_valid  = 1'b0;
  logic [575:0] lane_data   = '0;
  logic         load_ready  = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [47:0]  scan_in     = '0;

  logic         cmd_ready;
  logic         cpl_valid;
  logic [5:0]   cpl_tag;
  logic         cpl_error;
  logic         lane_ready;
  logic         load_valid;
  logic [511:0] load_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [47:0]  scan_out;

  vlsu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .cpl_valid   (cpl_valid),
    .cpl_tag     (cpl_tag),
    .cpl_error   (cpl_error),
    .lane_valid  (lane_valid),
    .lane_ready  (lane_ready),
    .lane_data   (lane_data),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_data   (load_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s: %s", name, detail);
    end
  endfunction

  // ==========================================================================
  // Cycle count and reset
  // ==========================================================================

  int cycle       = 0;
  int pclk_edges  = 0;
  int phase       = PHASE_RESET;
  int core_free   = 0;
  int apb_free    = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  // Each reset is low for exactly its minimum count of rising edges
  initial begin
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    core_free = cycle;
  end

  initial begin
    repeat (APB_RESET) @(posedge pclk);
    @(negedge pclk);
    presetn  = 1'b1;
    apb_free = pclk_edges;
  end

  // ==========================================================================
  // Port state in reset
  // ==========================================================================

  // The core is in reset from the fourth clk edge, and the APB slave from
  // the third pclk edge, until the raw resets rise.
  int reset_cycles     = 0;
  int reset_bad        = 0;
  int reset_first      = -1;
  int apb_reset_cycles = 0;
  int apb_reset_bad    = 0;
  int apb_reset_first  = -1;

  always @(negedge clk) begin
    if (cycle >= 4 && !rst_n) begin
      reset_cycles++;
      if ({cmd_ready, lane_ready, load_valid, cpl_valid} !== 4'b0000) begin
        reset_bad++;
        if (reset_first < 0) reset_first = cycle;
      end
    end
    if (pclk_edges >= 3 && !presetn) begin
      apb_reset_cycles++;
      if (apb_pready !== 1'b0) begin
        apb_reset_bad++;
        if (apb_reset_first < 0) apb_reset_first = cycle;
      end
    end
  end

  // ==========================================================================
  // Store queue depth
  // ==========================================================================

  // Taken from the elaborated entry arrays, not from a parameter, so a bank
  // built at another depth than the run's shows its real size.
  int queue_entries [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    initial queue_entries[bank] = $size(dut.g_bank[bank].u_bank.u_store_queue.entry_valid);
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  function automatic string signal_name(input int index);
    string bank_signal;

    case (index)
      0:       signal_name = "cmd_ready";
      1:       signal_name = "lane_ready";
      2:       signal_name = "load_valid";
      3:       signal_name = "cpl_valid";
      4:       signal_name = "cpl_error";
      5:       signal_name = "cpl_tag";
      6:       signal_name = "apb_pready";
      7:       signal_name = "apb_pslverr";
      8:       signal_name = "scan_out";
      default: begin
        case ((index - TOP_SIGNALS) % BANK_SIGNALS)
          0:       bank_signal = "rsp_valid";
          1:       bank_signal = "rsp_credit";
          2:       bank_signal = "bist_done";
          3:       bank_signal = "bist_fail";
          default: bank_signal = "rsp_data";
        endcase
        signal_name = $sformatf("bank %0d %s", (index - TOP_SIGNALS) / BANK_SIGNALS, bank_signal);
      end
    endcase
  endfunction

  // Top ports, then the bank outputs as they enter the top level. The tag
  // and the bank data count only with their valid.
  function automatic logic [SIGNALS-1:0] unknown_now();
    logic [SIGNALS-1:0] unknown;

    unknown[0] = $isunknown(cmd_ready);
    unknown[1] = $isunknown(lane_ready);
    unknown[2] = $isunknown(load_valid);
    unknown[3] = $isunknown(cpl_valid);
    unknown[4] = $isunknown(cpl_error);
    unknown[5] = (cpl_valid === 1'b1) && $isunknown(cpl_tag);
    unknown[6] = $isunknown(apb_pready);
    unknown[7] = $isunknown(apb_pslverr);
    unknown[8] = $isunknown(scan_out);
    for (int bank = 0; bank < 8; bank++) begin
      unknown[TOP_SIGNALS + BANK_SIGNALS*bank + 0] = $isunknown(dut.rsp_valid[bank]);
      unknown[TOP_SIGNALS + BANK_SIGNALS*bank + 1] = $isunknown(dut.rsp_credit[bank]);
      unknown[TOP_SIGNALS + BANK_SIGNALS*bank + 2] = $isunknown(dut.bank_bist_done[bank]);
      unknown[TOP_SIGNALS + BANK_SIGNALS*bank + 3] = $isunknown(dut.bank_bist_fail[bank]);
      unknown[TOP_SIGNALS + BANK_SIGNALS*bank + 4] = (dut.rsp_valid[bank] === 1'b1)
                                                   && $isunknown(dut.rsp_data[bank]);
    end
    unknown_now = unknown;
  endfunction

  logic [SIGNALS-1:0] unknown;
  int                 unknown_cycles;
  int                 unknown_count [SIGNALS];
  int                 unknown_first [SIGNALS];

  task automatic clear_unknown();
    unknown_cycles = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_count[index] = 0;
      unknown_first[index] = -1;
    end
  endtask

  function automatic void report_unknown(input string phase_name);
    $display("NOTE  %s, %0d cycles checked up to cycle %0d", phase_name, unknown_cycles, cycle);
    for (int index = 0; index < SIGNALS; index++) begin
      check($sformatf("%s, %s known", phase_name, signal_name(index)),
            unknown_cycles > 0 && unknown_count[index] == 0,
            $sformatf("unknown in %0d of %0d cycles, first in cycle %0d",
                      unknown_count[index], unknown_cycles, unknown_first[index]));
    end
  endfunction

  // Sampled mid-cycle, after every register output has settled
  always @(negedge clk) begin
    if (phase == PHASE_IDLE || phase == PHASE_TRAFFIC) begin
      unknown = unknown_now();
      unknown_cycles++;
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index]) begin
          unknown_count[index]++;
          if (unknown_first[index] < 0) unknown_first[index] = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Reference memory and expected results
  // ==========================================================================

  logic [31:0] memory [0:16383];

  initial begin
    for (int word = 0; word < 16384; word++) memory[word] = 'x;
  end

  logic [511:0] expected_load  [RECORDS];
  int           expected_tag   [RECORDS];
  logic [5:0]   expected_cpl   [RECORDS];
  logic [511:0] received_load  [RECORDS];
  int           received_cycle [RECORDS];
  logic [5:0]   received_tag   [RECORDS];
  logic         received_error [RECORDS];
  int           loads_sent     = 0;
  int           commands_sent  = 0;
  int           loads_received = 0;
  int           cpls_received  = 0;

  // Transfers and completions are taken at the edge, before the outputs move
  always @(posedge clk) begin
    if (phase == PHASE_TRAFFIC) begin
      if (load_valid === 1'b1 && load_ready === 1'b1 && loads_received < RECORDS) begin
        received_load[loads_received]  = load_data;
        received_cycle[loads_received] = cycle;
        loads_received++;
      end
      if (cpl_valid === 1'b1 && cpls_received < RECORDS) begin
        received_tag[cpls_received]   = cpl_tag;
        received_error[cpls_received] = cpl_error;
        cpls_received++;
      end
    end
  end

  // Known data, distinct for every address
  function automatic logic [31:0] pattern(input logic [15:0] address);
    pattern = 32'h9E37_79B9 * ({16'd0, address} + 32'd1);
  endfunction

  function automatic logic [15:0] lanes_differ(input logic [511:0] seen, input logic [511:0] wanted);
    for (int lane = 0; lane < 16; lane++) begin
      lanes_differ[lane] = seen[32*lane +: 32] !== wanted[32*lane +: 32];
    end
  endfunction

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  function automatic logic [63:0] command(input logic store, input logic [1:0] mode,
                                          input logic [5:0] tag, input logic [15:0] base,
                                          input logic [15:0] mask);
    command = {7'd0, store, mode, tag, base, 16'd0, mask};
  endfunction

  function automatic logic [575:0] beat(input logic [15:0][31:0] values,
                                        input logic [15:0][3:0] enables);
    beat = '0;
    for (int lane = 0; lane < 16; lane++) begin
      beat[36*lane +: 32]      = values[lane];
      beat[36*lane + 32 +: 4]  = enables[lane];
    end
  endfunction

  task automatic send_command(input logic [63:0] word);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data  = word;
    do @(posedge clk); while (cmd_ready !== 1'b1);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data  = '0;
    commands_sent++;
  endtask

  task automatic send_beat(input logic [575:0] value);
    @(negedge clk);
    lane_valid = 1'b1;
    lane_data  = value;
    do @(posedge clk); while (lane_ready !== 1'b1);
    @(negedge clk);
    lane_valid = 1'b0;
    lane_data  = '0;
  endtask

  // Unit-stride store
  task automatic store_vector(input logic [5:0] tag, input logic [15:0] base,
                              input logic [15:0] mask, input logic [15:0][31:0] values,
                              input logic [15:0][3:0] enables);
    logic [15:0] address;
    logic [3:0]  lane_enables;
    logic [31:0] lane_value;
    logic [31:0] word;

    for (int lane = 0; lane < 16; lane++) begin
      address      = base + 16'(4 * lane);
      lane_enables = enables[lane];
      lane_value   = values[lane];
      word         = memory[address[15:2]];
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (mask[lane] && lane_enables[byte_index]) begin
          word[8*byte_index +: 8] = lane_value[8*byte_index +: 8];
        end
      end
      memory[address[15:2]] = word;
    end
    expected_cpl[commands_sent] = tag;

    fork
      send_command(command(1'b1, MODE_UNIT, tag, base, mask));
      send_beat(beat(values, enables));
    join
  endtask

  // Unit-stride load
  task automatic load_vector(input logic [5:0] tag, input logic [15:0] base);
    logic [15:0] address;

    for (int lane = 0; lane < 16; lane++) begin
      address = base + 16'(4 * lane);
      expected_load[loads_sent][32*lane +: 32] = memory[address[15:2]];
    end
    expected_tag[loads_sent] = tag;
    expected_cpl[commands_sent] = tag;
    loads_sent++;

    send_command(command(1'b0, MODE_UNIT, tag, base, 16'hffff));
  endtask

  // Gather
  task automatic gather(input logic [5:0] tag, input logic [15:0] base,
                        input logic [15:0][15:0] index);
    logic [15:0]       address;
    logic [15:0][31:0] values;

    for (int lane = 0; lane < 16; lane++) begin
      address = base + index[lane];
      expected_load[loads_sent][32*lane +: 32] = memory[address[15:2]];
      values[lane] = {16'd0, index[lane]};
    end
    expected_tag[loads_sent] = tag;
    expected_cpl[commands_sent] = tag;
    loads_sent++;

    fork
      send_command(command(1'b0, MODE_INDEXED, tag, base, 16'hffff));
      send_beat(beat(values, '0));
    join
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value,
                          output logic error);
    @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr  = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    value = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  logic [15:0][31:0] values_low;
  logic [15:0][31:0] values_high;
  logic [15:0][31:0] values_partial;
  logic [15:0][3:0]  enables_partial;
  logic [15:0][15:0] gather_index;
  logic [31:0]       read_value;
  logic              read_error;

  task automatic traffic();
    // Register reads
    apb_read(REG_ID, read_value, read_error);
    check("APB read of ID", read_value === ID_VALUE && read_error === 1'b0,
          $sformatf("read 0x%08h, pslverr %b", read_value, read_error));
    apb_read(REG_STATUS, read_value, read_error);
    check("APB read of STATUS, core out of reset", read_value === 32'd0 && read_error === 1'b0,
          $sformatf("read 0x%08h, pslverr %b", read_value, read_error));

    // Two full vectors, read back at once
    for (int lane = 0; lane < 16; lane++) begin
      values_low[lane]  = pattern(16'h0200 + 16'(4 * lane));
      values_high[lane] = pattern(16'h0240 + 16'(4 * lane));
    end
    store_vector(6'd1, 16'h0200, 16'hffff, values_low, {16{4'hf}});
    store_vector(6'd2, 16'h0240, 16'hffff, values_high, {16{4'hf}});
    load_vector(6'd3, 16'h0200);

    // Gather over both vectors, with bank conflicts
    for (int lane = 0; lane < 16; lane++) begin
      gather_index[lane] = 16'(((5 * lane) % 32) * 4);
    end
    gather(6'd4, 16'h0200, gather_index);

    // Read back from the macros
    repeat (DRAIN_CYCLES) @(posedge clk);
    load_vector(6'd5, 16'h0240);

    // Partial words, merged by read-modify-write
    values_partial  = '0;
    enables_partial = '0;
    values_partial[5]  = 32'h1234_5678;
    enables_partial[5] = 4'b0011;
    values_partial[6]  = 32'h9ABC_DEF0;
    enables_partial[6] = 4'b1100;
    store_vector(6'd6, 16'h0200, 16'h0060, values_partial, enables_partial);
    load_vector(6'd7, 16'h0200);
    repeat (DRAIN_CYCLES) @(posedge clk);
    load_vector(6'd8, 16'h0200);

    // Everything returned
    while (loads_received < loads_sent || cpls_received < commands_sent) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit    traffic_done;
  string depth_entries;
  string depth_credits;

  initial begin
    clear_unknown();

    // Both resets, then their synchronizers
    wait (rst_n === 1'b1 && presetn === 1'b1);
    phase = PHASE_SETTLE;
    wait (cycle >= core_free + CORE_SETTLE && pclk_edges >= apb_free + APB_SETTLE);
    @(posedge clk);

    check("reset, cmd_ready, lane_ready, load_valid and cpl_valid are 0",
          reset_cycles > 0 && reset_bad == 0,
          $sformatf("not 0 in %0d of %0d cycles, first in cycle %0d",
                    reset_bad, reset_cycles, reset_first));
    check("reset, apb_pready is 0",
          apb_reset_cycles > 0 && apb_reset_bad == 0,
          $sformatf("not 0 in %0d of %0d cycles, first in cycle %0d",
                    apb_reset_bad, apb_reset_cycles, apb_reset_first));

    // Store queue size and credits, before any traffic
    depth_entries = "";
    depth_credits = "";
    for (int bank = 0; bank < 8; bank++) begin
      depth_entries = $sformatf("%s %0d", depth_entries, queue_entries[bank]);
      depth_credits = $sformatf("%s %0d", depth_credits, dut.u_arbiter.credit_count[bank]);
      check($sformatf("reset, bank %0d store queue has %0d entries", bank, SQ_DEPTH),
            queue_entries[bank] == SQ_DEPTH,
            $sformatf("%0d entries", queue_entries[bank]));
      check($sformatf("reset, bank %0d credits equal its entries", bank),
            dut.u_arbiter.credit_count[bank] === queue_entries[bank],
            $sformatf("%0d credits for %0d entries", dut.u_arbiter.credit_count[bank],
                      queue_entries[bank]));
    end
    $display("NOTE  SQ_DEPTH %0d, rst_n rose after cycle %0d, presetn after pclk edge %0d (first at %0d ps)",
             SQ_DEPTH, core_free, apb_free, pclk_phase_ps);
    $display("NOTE  store queue entries by bank%s, credits%s", depth_entries, depth_credits);
    $display("NOTE  reset, %0d core and %0d APB cycles checked", reset_cycles, apb_reset_cycles);

    // Idle
    phase = PHASE_IDLE;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    report_unknown("idle");
    check("idle, cmd_ready and lane_ready are 1", cmd_ready === 1'b1 && lane_ready === 1'b1,
          $sformatf("cmd_ready %b, lane_ready %b", cmd_ready, lane_ready));
    clear_unknown();

    // Commands, bounded by a time limit
    phase        = PHASE_TRAFFIC;
    traffic_done = 1'b0;
    fork
      begin
        traffic();
        traffic_done = 1'b1;
      end
      begin
        repeat (TRAFFIC_LIMIT) @(posedge clk);
      end
    join_any
    disable fork;

    check("traffic, every command returned in time", traffic_done,
          $sformatf("after %0d cycles, %0d of %0d commands sent, %0d of %0d loads and %0d completions back",
                    TRAFFIC_LIMIT, commands_sent, COMMANDS, loads_received, loads_sent, cpls_received));
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    phase = PHASE_DONE;
    report_unknown("traffic");

    // Load beats
    for (int load = 0; load < loads_sent; load++) begin
      if (load < loads_received) begin
        check($sformatf("load tag %0d, data known", expected_tag[load]),
              !$isunknown(received_load[load]),
              $sformatf("unknown bits 0x%0128h in cycle %0d",
                        received_load[load] ^ received_load[load], received_cycle[load]));
        check($sformatf("load tag %0d, data as stored", expected_tag[load]),
              received_load[load] === expected_load[load],
              $sformatf("lanes differ 0x%04h, cycle %0d",
                        lanes_differ(received_load[load], expected_load[load]),
                        received_cycle[load]));
      end else begin
        check($sformatf("load tag %0d, beat returned", expected_tag[load]), 1'b0, "no beat");
      end
    end

    // Completions
    check("completion count", cpls_received == COMMANDS,
          $sformatf("%0d completions for %0d commands", cpls_received, COMMANDS));
    for (int entry = 0; entry < cpls_received && entry < commands_sent; entry++) begin
      check($sformatf("completion %0d, tag %0d without error", entry, expected_cpl[entry]),
            received_tag[entry] === expected_cpl[entry] && received_error[entry] === 1'b0,
            $sformatf("tag %0d, cpl_error %b", received_tag[entry], received_error[entry]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
