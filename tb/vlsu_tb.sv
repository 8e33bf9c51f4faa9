// ============================================================================
// vlsu_tb.sv : self-checking top-level testbench of the VLSU
// ============================================================================

`timescale 1ns / 1ps

module vlsu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES          = 16;
  localparam int MEMORY_BYTES   = 65536;
  localparam int RECORD_BITS    = 592;
  localparam int CASE_RECORDS   = 8192;
  localparam int LATENCY_BOUND  = 8;
  localparam int CORE_RESET_MIN = 32;
  localparam int APB_RESET_MIN  = 4;
  localparam int ERROR_LIMIT    = 5;

  // The ports must be closed this many cycles after a START write. It
  // covers the request synchronizer with a wide margin.
  localparam int BIST_CLOSE     = 16;

  // An idle bank raises bist_done this many cycles after bist_start. From
  // the START write to the reopened ports the top may add at most
  // BIST_CLOSE cycles on each side for its synchronizer and sequencing.
  localparam int BIST_MARCH_CYCLES = 2563;

  // Core reset offsets after the ports reopen at the end of a BIST, 0 to
  // 40 ns. They cover the crossings of the acknowledge and of the core
  // reset into pclk.
  localparam int  RESET_SWEEP_POINTS  = 41;
  localparam real RESET_SWEEP_STEP_NS = 1.0;

  // Row whose rising bit 0 disturbs another row in the SRAM model's
  // coupling fault
  localparam logic [7:0] COUPLE_AGGRESSOR_ROW = 8'h81;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h010;
  localparam logic [31:0] ID_VALUE        = 32'h564C_5355;

  localparam int MODE_UNIT     = 0;
  localparam int MODE_STRIDED  = 1;
  localparam int MODE_INDEXED  = 2;
  localparam int MODE_RESERVED = 3;

  localparam logic [7:0] RECORD_COMMAND    = 8'h01;
  localparam logic [7:0] RECORD_BEAT       = 8'h02;
  localparam logic [7:0] RECORD_LOAD       = 8'h03;
  localparam logic [7:0] RECORD_COMPLETION = 8'h04;
  localparam logic [7:0] RECORD_GAP        = 8'h05;
  localparam logic [7:0] RECORD_DRAIN      = 8'h06;
  localparam logic [7:0] RECORD_END        = 8'hFF;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic [63:0]  word;
    logic [575:0] index_beat;
    logic [575:0] data_beat;
    int           gap;
    bit           hold_data;
    int           data_delay;
    bit           rate;
    int           group;
    bit           has_case;
    logic [511:0] case_data;
    logic [63:0]  case_check;
    logic [6:0]   case_completion;
  } command_t;

  typedef struct {
    logic [575:0] data;
    bit           hold;
    int           delay;
  } beat_t;

  typedef struct {
    logic [255:0] addresses;
    logic [15:0]  performed;
    bit           error;
    bit           store;
    int           mode;
    int           beats;
    int           busiest;
  } decoded_t;

  typedef struct {
    longint       serial;
    longint       accept_cycle;
    logic [511:0] data;
    logic [63:0]  known;
    logic [255:0] addresses;
    logic [15:0]  performed;
    bit           measure;
    longint       ready_low_mark;
    longint       first_seen;
    int           group;
    bit           has_case;
    logic [511:0] case_data;
    logic [63:0]  case_check;
  } load_expect_t;

  typedef struct {
    longint     serial;
    longint     accept_cycle;
    logic [5:0] tag;
    bit         error;
    bit         load;
    bit         conflicted;
    longint     last_beat;
    int         group;
    bit         has_case;
    logic [6:0] case_completion;
  } completion_expect_t;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         cpl_valid;
  logic [5:0]   cpl_tag;
  logic         cpl_error;
  logic         lane_valid;
  logic         lane_ready;
  logic [575:0] lane_data;
  logic         load_valid;
  logic         load_ready;
  logic [511:0] load_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [47:0]  scan_in;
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
  // Bench state
  // ==========================================================================

  // Run options
  string        test_name;
  string        cases_directory;
  real          clk_period_ns;
  real          pclk_period_ns;
  longint       timeout_cycles;
  int           command_count;
  int           store_percent;
  int           sq_depth;

  // Counters and error log
  longint       cycle;
  longint       pclk_cycle;
  realtime      pclk_rise_time;
  int           errors;
  longint unsigned random_state;

  // Driver queues and knobs
  command_t     command_queue[$];
  beat_t        beat_queue[$];
  bit           command_hold;
  bit           beat_release;
  bit           command_taken;
  bit           beat_taken;
  int           command_gap_left;
  bit           command_gap_loaded;
  int           beat_gap_left;
  bit           beat_gap_loaded;
  int           command_idle_percent;
  int           lane_idle_percent;
  int           load_ready_percent;
  logic [5:0]   next_tag;

  // Scoreboard
  logic [7:0]   memory_image [MEMORY_BYTES];
  bit           memory_known [MEMORY_BYTES];
  bit           stored_since_reset [MEMORY_BYTES];
  longint       last_write [MEMORY_BYTES];
  load_expect_t load_expect[$];
  completion_expect_t completion_expect[$];
  longint       serial;
  longint       beats_required;
  longint       beats_transferred;
  longint       beat_cycle [longint];
  longint       load_beat_cycle [longint];
  int           conflicted_in_flight;
  longint       load_ready_low_count;
  bit           last_load_stalled;
  logic [511:0] last_load_data;

  // Measurements
  bit           measure_latency;
  int           latency_max;
  longint       rate_count;
  longint       rate_first;
  longint       rate_last;
  longint       group_accepts[$];
  longint       group_beats[$];
  longint       group_completions[$];
  int           group_busiest[$];

  // Reset tracking
  int           core_low_edges;
  int           core_high_edges;
  int           apb_low_edges;
  int           apb_high_edges;
  bit           bist_may_run;

  // BIST tracking: 0 none, 1 requested, 2 ports closed
  int           bist_phase;
  bit           bist_expect_close;
  longint       bist_start_cycle;
  longint       bist_reopen_cycle;

  // Progress watchdog
  longint       last_progress;
  longint       command_stall;
  int           stall_limit;

  // Random traffic profile
  int           profile_store;
  int           profile_unit;
  int           profile_strided;
  int           profile_indexed;
  int           profile_reserved;
  int           profile_misaligned;
  int           profile_partial_mask;
  int           profile_zero_mask;
  int           profile_partial_enables;
  int           profile_duplicates;
  logic [15:0]  profile_region;
  int           profile_region_bytes;
  logic [31:0]  avoid_map;
  logic [31:0]  couple_map;

  // Directed case records
  logic [RECORD_BITS-1:0] case_records [CASE_RECORDS];

  // ==========================================================================
  // Errors and randoms
  // ==========================================================================

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Address map and command decode
  // ==========================================================================

  function automatic int bank_of(input logic [15:0] address);
    return int'(address[5:3]);
  endfunction

  function automatic int macro_of(input logic [15:0] address);
    return int'((address[7:6] + address[9:8] + address[11:10] +
                 address[13:12] + address[15:14]) & 2'd3);
  endfunction

  function automatic logic [63:0] command_word(input bit store, input int mode,
                                               input logic [15:0] base,
                                               input logic [15:0] stride,
                                               input logic [15:0] mask);
    logic [63:0] word;
    word        = '0;
    word[15:0]  = mask;
    word[31:16] = stride;
    word[47:32] = base;
    word[55:54] = mode[1:0];
    word[56]    = store;
    return word;
  endfunction

  function automatic int beats_of(input logic [63:0] word);
    if (word[55:54] == 2'd3) return 0;
    if (word[55:54] == 2'd2) return word[56] ? 2 : 1;
    return word[56] ? 1 : 0;
  endfunction

  function automatic decoded_t decode(input command_t command);
    decoded_t    d;
    logic [15:0] address;
    logic [15:0] base;
    logic [15:0] stride;
    int          words [8][LANES];
    int          count [8];
    bit          seen;
    base      = command.word[47:32];
    stride    = command.word[31:16];
    d.store   = command.word[56];
    d.mode    = int'(command.word[55:54]);
    d.beats   = beats_of(command.word);
    d.error   = (d.mode == MODE_RESERVED);
    d.busiest = 0;
    for (int b = 0; b < 8; b++) count[b] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      case (d.mode)
        MODE_UNIT:    address = base + 16'(4 * lane);
        MODE_STRIDED: address = base + 16'(lane) * stride;
        MODE_INDEXED: address = base + command.index_beat[36*lane +: 16];
        default:      address = base;
      endcase
      d.addresses[16*lane +: 16] = address;
      d.performed[lane] = command.word[lane] && address[1:0] == 2'd0 &&
                          d.mode != MODE_RESERVED;
      if (command.word[lane] && address[1:0] != 2'd0) d.error = 1'b1;
      if (d.performed[lane]) begin
        seen = 1'b0;
        for (int k = 0; k < count[bank_of(address)]; k++) begin
          if (words[bank_of(address)][k] == int'(address[15:3])) seen = 1'b1;
        end
        if (!seen) begin
          words[bank_of(address)][count[bank_of(address)]] = int'(address[15:3]);
          count[bank_of(address)] = count[bank_of(address)] + 1;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (count[b] > d.busiest) d.busiest = count[b];
    end
    return d;
  endfunction

  function automatic logic [575:0] make_beat(input logic [511:0] values,
                                             input logic [63:0] enables);
    logic [575:0] beat;
    for (int lane = 0; lane < LANES; lane++) begin
      beat[36*lane +: 32]    = values[32*lane +: 32];
      beat[36*lane+32 +: 4]  = enables[4*lane +: 4];
    end
    return beat;
  endfunction

  function automatic logic [511:0] random_values();
    logic [511:0] values;
    for (int k = 0; k < 8; k++) values[64*k +: 64] = random64();
    return values;
  endfunction

  function automatic logic [63:0] random_enables(input int partial_percent);
    logic [63:0] enables;
    enables = '1;
    if (chance(partial_percent)) enables = random64();
    return enables;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void memory_forget_all();
    for (int a = 0; a < MEMORY_BYTES; a++) begin
      memory_known[a]       = 1'b0;
      stored_since_reset[a] = 1'b0;
    end
  endfunction

  // Bytes stored since the last core reset may have been lost with the
  // store queue, so only they become undefined.
  function automatic void memory_core_reset();
    for (int a = 0; a < MEMORY_BYTES; a++) begin
      if (stored_since_reset[a]) memory_known[a] = 1'b0;
      stored_since_reset[a] = 1'b0;
    end
  endfunction

  function automatic void accept_command(input command_t command);
    decoded_t           d;
    logic [15:0]        address;
    logic [575:0]       data_beat;
    load_expect_t       load;
    completion_expect_t completion;

    d      = decode(command);
    serial = serial + 1;
    last_progress = cycle;

    if (command.rate) begin
      if (rate_count == 0) rate_first = cycle;
      rate_last  = cycle;
      rate_count = rate_count + 1;
    end
    if (command.group != 0) begin
      group_accepts.push_back(cycle);
      group_busiest.push_back(d.busiest);
    end

    beats_required = beats_required + d.beats;
    completion.serial          = serial;
    completion.accept_cycle    = cycle;
    completion.tag             = command.word[53:48];
    completion.error           = d.error;
    completion.load            = !d.store;
    completion.conflicted      = d.busiest > 1;
    completion.last_beat       = d.beats > 0 ? beats_required - 1 : -1;
    completion.group           = command.group;
    completion.has_case        = command.has_case;
    completion.case_completion = command.case_completion;
    completion_expect.push_back(completion);
    if (completion.conflicted) conflicted_in_flight = conflicted_in_flight + 1;

    // Store: lanes in ascending order so the highest lane's byte stays
    if (d.store) begin
      data_beat = command.data_beat;
      for (int lane = 0; lane < LANES; lane++) begin
        if (d.performed[lane]) begin
          for (int k = 0; k < 4; k++) begin
            if (data_beat[36*lane + 32 + k]) begin
              address = d.addresses[16*lane +: 16] + 16'(k);
              memory_image[address]       = data_beat[36*lane + 8*k +: 8];
              memory_known[address]       = 1'b1;
              stored_since_reset[address] = 1'b1;
              last_write[address]         = serial;
            end
          end
        end
      end
      return;
    end

    // Load
    load.serial         = serial;
    load.accept_cycle   = cycle;
    load.addresses      = d.addresses;
    load.performed      = d.performed;
    load.measure        = measure_latency && d.busiest <= 1 &&
                          conflicted_in_flight == 0;
    load.ready_low_mark = load_ready_low_count;
    load.first_seen     = -1;
    load.group          = command.group;
    load.has_case       = command.has_case;
    load.case_data      = command.case_data;
    load.case_check     = command.case_check;
    load.data           = '0;
    load.known          = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (d.performed[lane]) begin
        for (int k = 0; k < 4; k++) begin
          address = d.addresses[16*lane +: 16] + 16'(k);
          load.data[32*lane + 8*k +: 8] = memory_image[address];
          load.known[4*lane + k]        = memory_known[address];
        end
      end
    end
    load_expect.push_back(load);
  endfunction

  // A byte with undefined contents is learned from its first load, and
  // later loads must agree until it is stored again.
  function automatic void check_load_beat(input load_expect_t load,
                                          input logic [511:0] data);
    logic [15:0] address;
    logic [7:0]  seen;
    int          lane;
    for (int b = 0; b < 64; b++) begin
      lane    = b / 4;
      seen    = data[8*b +: 8];
      address = load.addresses[16*lane +: 16] + 16'(b % 4);
      if (load.known[b]) begin
        if (seen !== load.data[8*b +: 8]) begin
          fail($sformatf("load %0d lane %0d byte %0d (address %04h, performed %0b): expected %02h, seen %02h",
                         load.serial, lane, b % 4, address, load.performed[lane],
                         load.data[8*b +: 8], seen));
          return;
        end
      end else if (!memory_known[address]) begin
        memory_image[address] = seen;
        memory_known[address] = 1'b1;
      end else if (last_write[address] < load.serial && memory_image[address] !== seen) begin
        fail($sformatf("load %0d lane %0d address %04h: byte read earlier as %02h, now %02h",
                       load.serial, lane, address, memory_image[address], seen));
        return;
      end
      if (load.has_case && load.case_check[b] && seen !== load.case_data[8*b +: 8]) begin
        fail($sformatf("directed load lane %0d byte %0d: model expects %02h, seen %02h",
                       lane, b % 4, load.case_data[8*b +: 8], seen));
        return;
      end
    end
  endfunction

  // Everything in flight is discarded by a core reset
  function automatic void core_flush();
    command_queue.delete();
    beat_queue.delete();
    load_expect.delete();
    completion_expect.delete();
    beat_cycle.delete();
    load_beat_cycle.delete();
    beats_required       = 0;
    beats_transferred    = 0;
    conflicted_in_flight = 0;
    command_taken        = 1'b0;
    beat_taken           = 1'b0;
    command_gap_loaded   = 1'b0;
    beat_gap_loaded      = 1'b0;
    command_hold         = 1'b0;
    beat_release         = 1'b0;
    last_load_stalled    = 1'b0;
    memory_core_reset();
    if (bist_may_run) memory_forget_all();
    bist_may_run = 1'b0;
    bist_phase   = 0;
  endfunction

  function automatic bit idle();
    return command_queue.size() == 0 && beat_queue.size() == 0 &&
           load_expect.size() == 0 && completion_expect.size() == 0;
  endfunction

  // ==========================================================================
  // Clock-domain driver and monitor
  // ==========================================================================

  // Outputs are sampled and inputs driven at the falling edge, so both are
  // stable for the rising edge that makes the transfers.
  always @(negedge clk) begin
    bit           in_reset_window;
    bit           command_transfer;
    bit           beat_transfer;
    bit           load_transfer;
    load_expect_t load;
    completion_expect_t completion;

    cycle = cycle + 1;

    // Core reset
    in_reset_window = 1'b0;
    if (!rst_n) begin
      if (core_low_edges == 0) core_flush();
      if (core_low_edges >= 4) begin
        if (cmd_ready !== 1'b0 || lane_ready !== 1'b0 ||
            load_valid !== 1'b0 || cpl_valid !== 1'b0) begin
          fail($sformatf("in core reset: cmd_ready %b lane_ready %b load_valid %b cpl_valid %b",
                         cmd_ready, lane_ready, load_valid, cpl_valid));
        end
      end else begin
        in_reset_window = 1'b1;
      end
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      last_progress   = cycle;
    end else begin
      core_low_edges  = 0;
      core_high_edges = core_high_edges + 1;
    end

    // Retire what the previous edge transferred
    if (command_taken) begin
      void'(command_queue.pop_front());
      cmd_valid          = 1'b0;
      command_taken      = 1'b0;
      command_gap_loaded = 1'b0;
    end
    if (beat_taken) begin
      void'(beat_queue.pop_front());
      lane_valid      = 1'b0;
      beat_taken      = 1'b0;
      beat_gap_loaded = 1'b0;
    end

    // BIST ports
    if (rst_n && bist_phase == 1 && cycle >= bist_start_cycle + BIST_CLOSE) begin
      if (cmd_ready === 1'b0) begin
        bist_phase = 2;
      end else begin
        if (bist_expect_close) fail("cmd_ready still open after a BIST start");
        bist_phase   = 0;
        bist_may_run = 1'b0;
      end
    end
    if (rst_n && bist_phase == 2 && cmd_ready === 1'b1) begin
      if (load_expect.size() != 0 || completion_expect.size() != 0) begin
        fail($sformatf("ports reopened after BIST with %0d load beats and %0d completions owed",
                       load_expect.size(), completion_expect.size()));
      end
      if (beats_transferred < beats_required) begin
        fail("ports reopened after BIST with lane beats still owed");
      end
      bist_phase        = 0;
      bist_may_run      = 1'b0;
      bist_reopen_cycle = cycle;
      last_progress     = cycle;
      memory_forget_all();
    end

    // Command driver
    if (in_reset_window) begin
      cmd_valid = 1'b0;
    end else if (!cmd_valid || command_queue.size() == 0) begin
      cmd_valid = 1'b0;
      if (command_queue.size() > 0 && !command_hold) begin
        if (!command_gap_loaded) begin
          command_gap_left   = command_queue[0].gap;
          command_gap_loaded = 1'b1;
        end
        if (command_gap_left > 0) begin
          command_gap_left = command_gap_left - 1;
        end else if (!chance(command_idle_percent)) begin
          cmd_valid = 1'b1;
          cmd_data  = command_queue[0].word;
        end
      end
    end

    // Lane beat driver
    if (in_reset_window) begin
      lane_valid = 1'b0;
    end else if (!lane_valid || beat_queue.size() == 0) begin
      lane_valid = 1'b0;
      if (beat_queue.size() > 0 && !beat_gap_loaded) begin
        beat_gap_left   = beat_queue[0].delay;
        beat_gap_loaded = 1'b1;
      end
      if (beat_gap_left > 0) begin
        beat_gap_left = beat_gap_left - 1;
      end else if (beat_queue.size() > 0 && (!beat_queue[0].hold || beat_release)) begin
        if (!chance(lane_idle_percent)) begin
          lane_valid = 1'b1;
          lane_data  = beat_queue[0].data;
          if (beat_queue[0].hold) beat_release = 1'b0;
        end
      end
    end

    // Load beat acceptance
    load_ready = chance(load_ready_percent);
    if (!load_ready) load_ready_low_count = load_ready_low_count + 1;

    // Transfers at the coming rising edge
    command_transfer = cmd_valid && cmd_ready === 1'b1;
    beat_transfer    = lane_valid && lane_ready === 1'b1;
    load_transfer    = load_valid === 1'b1 && load_ready;

    if (!rst_n) begin
      if (!in_reset_window && (command_transfer || beat_transfer)) begin
        fail("transfer accepted in core reset");
      end
    end else begin

      // Command accepted
      if (command_transfer) begin
        if (bist_phase == 2) fail("command accepted while BIST holds the ports");
        accept_command(command_queue[0]);
        command_taken = 1'b1;
        command_stall = 0;
      end else if (cmd_valid) begin
        command_stall = command_stall + 1;
        if (bist_phase == 0 && command_stall > stall_limit) begin
          fail($sformatf("command held off for %0d cycles with no BIST requested", command_stall));
          command_stall = 0;
        end
      end

      // Lane beat accepted
      if (beat_transfer) begin
        if (bist_phase == 2 && beats_transferred >= beats_required) begin
          fail("lane beat accepted after a BIST start with no beat owed");
        end
        beat_cycle[beats_transferred] = cycle;
        beats_transferred = beats_transferred + 1;
        beat_taken        = 1'b1;
        last_progress     = cycle;
      end

      // Load beat shown and transferred
      if (last_load_stalled && (load_valid !== 1'b1 || load_data !== last_load_data)) begin
        fail("load beat changed or withdrawn before its transfer");
      end
      if (load_valid === 1'b1) begin
        if (load_expect.size() == 0) begin
          fail("load beat with no load outstanding");
        end else begin
          if (load_expect[0].first_seen < 0) load_expect[0].first_seen = cycle;
          if (load_transfer) begin
            load = load_expect.pop_front();
            check_load_beat(load, load_data);
            load_beat_cycle[load.serial] = cycle;
            last_progress = cycle;
            if (load.group != 0) group_beats.push_back(cycle);
            if (load.measure && load.ready_low_mark == load_ready_low_count) begin
              if (int'(load.first_seen - load.accept_cycle) > latency_max) begin
                latency_max = int'(load.first_seen - load.accept_cycle);
              end
              if (load.first_seen - load.accept_cycle > LATENCY_BOUND) begin
                fail($sformatf("conflict-free load %0d took %0d cycles",
                               load.serial, load.first_seen - load.accept_cycle));
              end
            end
          end
        end
      end
      last_load_stalled = load_valid === 1'b1 && !load_ready;
      last_load_data    = load_data;

      // Completion
      if (cpl_valid === 1'b1) begin
        if (completion_expect.size() == 0) begin
          fail("completion with no command outstanding");
        end else begin
          completion = completion_expect.pop_front();
          last_progress = cycle;
          if (completion.conflicted) conflicted_in_flight = conflicted_in_flight - 1;
          if (completion.group != 0) group_completions.push_back(cycle);
          if (cpl_tag !== completion.tag || cpl_error !== completion.error) begin
            fail($sformatf("completion of command %0d: expected tag %0d error %0b, seen tag %0d error %0b",
                           completion.serial, completion.tag, completion.error, cpl_tag, cpl_error));
          end
          if (completion.has_case && {cpl_error, cpl_tag} !== completion.case_completion) begin
            fail($sformatf("directed completion: model expects %0h, seen %0h",
                           completion.case_completion, {cpl_error, cpl_tag}));
          end
          if (cycle <= completion.accept_cycle) begin
            fail($sformatf("command %0d completed in its accept cycle", completion.serial));
          end
          if (completion.load) begin
            if (!load_beat_cycle.exists(completion.serial)) begin
              fail($sformatf("load %0d completed before its beat", completion.serial));
            end else begin
              load_beat_cycle.delete(completion.serial);
            end
          end else if (completion.last_beat >= 0) begin
            if (!beat_cycle.exists(completion.last_beat)) begin
              fail($sformatf("store %0d completed before its lane beat", completion.serial));
            end
          end
        end
      end

      // Hang
      if (!idle() && bist_phase == 0 && cycle - last_progress > 5000) begin
        fail("no progress for 5000 cycles");
        last_progress = cycle;
      end
    end
  end

  // ==========================================================================
  // APB domain
  // ==========================================================================

  always @(posedge pclk) pclk_rise_time = $realtime;

  always @(negedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    if (!presetn) begin
      if (apb_low_edges >= 4 && apb_pready !== 1'b0) fail("apb_pready high in APB reset");
      apb_low_edges  = apb_low_edges + 1;
      apb_high_edges = 0;
    end else begin
      apb_low_edges  = 0;
      apb_high_edges = apb_high_edges + 1;
    end
  end

  function automatic bit apb_settled();
    return presetn && apb_high_edges >= 6;
  endfunction

  // One transfer; returns with aborted set when presetn cuts it short
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, input bit at_edge,
                              output logic [31:0] rdata, output bit error,
                              output bit aborted);
    int waits;
    aborted = 1'b0;
    rdata   = '0;
    error   = 1'b0;
    if (!at_edge) @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && presetn) begin
      if (apb_settled()) fail($sformatf("apb_pready low in the access phase at %03h", address));
      waits = waits + 1;
      if (waits > 64) begin
        fail("APB transfer never completed");
        break;
      end
      @(negedge pclk);
    end
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      rdata = apb_prdata;
      error = apb_pslverr === 1'b1;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata,
                          output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, 1'b0, rdata, error, aborted);
    if (aborted) fail("APB read cut by an APB reset");
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata,
                           output bit error);
    logic [31:0] rdata;
    bit          aborted;
    apb_transfer(1'b1, address, wdata, 1'b0, rdata, error, aborted);
    if (aborted) fail("APB write cut by an APB reset");
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address,
                            input logic [31:0] wdata, input bit expect_error,
                            input logic [31:0] expect_data,
                            input logic [31:0] data_mask);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_transfer(write, address, wdata, 1'b0, rdata, error, aborted);
    if (aborted) begin
      fail("APB transfer cut by an APB reset");
    end else if (error !== expect_error) begin
      fail($sformatf("APB %0s %03h: pslverr %0b, expected %0b",
                     write ? "write" : "read ", address, error, expect_error));
    end else if (!write && (rdata & data_mask) !== (expect_data & data_mask)) begin
      fail($sformatf("APB read %03h: %08h, expected %08h under mask %08h",
                     address, rdata, expect_data, data_mask));
    end
  endtask

  // Register map, pslverr cases and address bits [1:0]
  task automatic apb_register_checks();
    apb_expect(1'b0, REG_ID,          '0, 1'b0, ID_VALUE, '1);
    apb_expect(1'b0, 12'h003,         '0, 1'b0, ID_VALUE, '1);
    apb_expect(1'b0, REG_STATUS,      '0, 1'b0, 32'h0,    32'h1);
    apb_expect(1'b0, 12'h006,         '0, 1'b0, 32'h0,    32'h1);
    apb_expect(1'b0, REG_BIST_STATUS, '0, 1'b0, 32'h0,    32'h1);
    apb_expect(1'b0, REG_BIST_CTRL,   '0, 1'b1, 32'h0,    '1);
    apb_expect(1'b1, REG_ID,          32'h0, 1'b1, 32'h0, '0);
    apb_expect(1'b1, REG_STATUS,      32'h1, 1'b1, 32'h0, '0);
    apb_expect(1'b1, REG_BIST_STATUS, 32'h1, 1'b1, 32'h0, '0);
    apb_expect(1'b1, REG_BIST_FAIL,   32'h1, 1'b1, 32'h0, '0);
    apb_expect(1'b0, 12'h014,         '0, 1'b1, 32'h0,    '1);
    apb_expect(1'b0, 12'h800,         '0, 1'b1, 32'h0,    '1);
    apb_expect(1'b1, 12'hFFC,         32'h1, 1'b1, 32'h0, '0);
    apb_expect(1'b1, REG_BIST_CTRL,   32'h0, 1'b0, 32'h0, '0);
    apb_expect(1'b0, REG_ID,          '0, 1'b0, ID_VALUE, '1);
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_idle(input string where);
    longint start;
    start = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("%s: traffic did not drain", where));
        return;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  function automatic void enqueue(input command_t command, input bit keep_tag);
    beat_t beat;
    if (!keep_tag) begin
      command.word[53:48] = next_tag;
      next_tag = next_tag + 6'd1;
    end
    command_queue.push_back(command);
    if (command.word[55:54] == 2'd2) begin
      beat.data  = command.index_beat;
      beat.hold  = 1'b0;
      beat.delay = 0;
      beat_queue.push_back(beat);
    end
    if (command.word[56] && command.word[55:54] != 2'd3) begin
      beat.data  = command.data_beat;
      beat.hold  = command.hold_data;
      beat.delay = command.data_delay;
      beat_queue.push_back(beat);
    end
  endfunction

  task automatic send(input command_t command);
    while (command_queue.size() > 8) @(posedge clk);
    enqueue(command, 1'b0);
  endtask

  function automatic command_t new_command(input bit store, input int mode,
                                           input logic [15:0] base,
                                           input logic [15:0] stride,
                                           input logic [15:0] mask);
    command_t command;
    command.word            = command_word(store, mode, base, stride, mask);
    command.index_beat      = '0;
    command.data_beat       = make_beat(random_values(), '1);
    command.gap             = 0;
    command.hold_data       = 1'b0;
    command.data_delay      = 0;
    command.rate            = 1'b0;
    command.group           = 0;
    command.has_case        = 1'b0;
    command.case_data       = '0;
    command.case_check      = '0;
    command.case_completion = '0;
    return command;
  endfunction

  // A full 64-bit word through lanes 0 and 1
  function automatic command_t word_store(input logic [15:0] address,
                                          input logic [63:0] value);
    command_t command;
    command = new_command(1'b1, MODE_UNIT, address, '0, 16'h0003);
    command.data_beat = make_beat({448'd0, value}, 64'hFF);
    return command;
  endfunction

  function automatic command_t word_load(input logic [15:0] address);
    return new_command(1'b0, MODE_UNIT, address, '0, 16'h0003);
  endfunction

  function automatic logic [15:0] word_address(input int bank, input int macro,
                                               input int row);
    logic [7:0] row_bits;
    logic [1:0] low_field;
    row_bits  = 8'(row);
    low_field = 2'(macro) - row_bits[1:0] - row_bits[3:2] - row_bits[5:4] - row_bits[7:6];
    return {row_bits, low_field, 3'(bank), 3'd0};
  endfunction

  // Partial stores to one macro with two loads of other rows after each,
  // so that its drain slot falls behind and every queue entry fills, then
  // stores that combine into the queued words and loads of them all
  task automatic queue_backlog(input int bank, input int macro);
    command_t command;
    int       row;
    row = random_below(128);
    for (int n = 0; n < 40; n++) begin
      command = word_store(word_address(bank, macro, row + n), random64());
      command.data_beat[35:32] = 4'b0101;
      command.data_beat[71:68] = 4'(random_below(16));
      send(command);
      send(word_load(word_address(bank, macro, (row + 64 + n) % 256)));
      send(word_load(word_address(bank, macro, (row + 128 + n) % 256)));
    end
    for (int n = 0; n < 40; n++) begin
      command = word_store(word_address(bank, macro, row + n), random64());
      command.data_beat[35:32] = 4'b1010;
      command.data_beat[71:68] = 4'(random_below(16));
      send(command);
      if (n % 2 == 1) send(word_load(word_address(bank, macro, row + n - 1)));
    end
    for (int n = 0; n < 40; n++) send(word_load(word_address(bank, macro, row + n)));
  endtask

  function automatic logic [15:0] random_stride();
    logic [15:0] strides [12];
    strides = '{16'd0, 16'd4, -16'sd4, 16'd8, -16'sd8, 16'd12, -16'sd12,
                16'd20, 16'd64, -16'sd64, 16'd72, 16'd256};
    if (chance(20)) return 16'(4 * random_below(4096));
    return strides[random_below(12)];
  endfunction

  // Traffic keeps off macros with a stuck bit, and off the aggressor row
  // of macros with a coupling fault
  function automatic bit avoided(input logic [15:0] address);
    int index;
    index = 4 * bank_of(address) + macro_of(address);
    return avoid_map[index] || (couple_map[index] && address[15:8] == COUPLE_AGGRESSOR_ROW);
  endfunction

  function automatic bit touches_avoided(input command_t command);
    decoded_t d;
    if (avoid_map == '0 && couple_map == '0) return 1'b0;
    d = decode(command);
    for (int lane = 0; lane < LANES; lane++) begin
      if (d.performed[lane] && avoided(d.addresses[16*lane +: 16])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic command_t random_command();
    command_t    command;
    bit          store;
    int          mode;
    int          pick;
    logic [15:0] base;
    logic [15:0] mask;
    logic [15:0] stride;
    logic [511:0] indices;
    logic [15:0] index_set [8];

    for (int attempt = 0; attempt < 64; attempt++) begin
      store = chance(profile_store);
      pick  = random_below(100);
      if (pick < profile_reserved) mode = MODE_RESERVED;
      else if (pick < profile_reserved + profile_unit) mode = MODE_UNIT;
      else if (pick < profile_reserved + profile_unit + profile_strided) mode = MODE_STRIDED;
      else mode = MODE_INDEXED;

      base = profile_region + 16'(random_below(profile_region_bytes) & ~3);
      if (mode == MODE_UNIT && chance(50)) base[2] = 1'b0;
      if (chance(profile_misaligned)) base[1:0] = 2'(1 + random_below(3));

      mask = 16'hFFFF;
      if (chance(profile_partial_mask)) mask = 16'(random64());
      if (chance(profile_zero_mask)) mask = 16'h0000;

      stride = random_stride();
      if (chance(profile_misaligned)) stride[1:0] = 2'(1 + random_below(3));

      for (int k = 0; k < 8; k++) index_set[k] = 16'(4 * random_below(512));
      for (int lane = 0; lane < LANES; lane++) begin
        if (chance(profile_duplicates)) indices[32*lane +: 32] = 32'(index_set[random_below(8)]);
        else indices[32*lane +: 32] = 32'(4 * random_below(profile_region_bytes / 4));
        if (chance(profile_misaligned)) indices[32*lane +: 2] = 2'(1 + random_below(3));
        indices[32*lane+16 +: 16] = 16'(random64());
      end

      command = new_command(store, mode, base, stride, mask);
      command.index_beat = make_beat(indices, 64'(random64()));
      command.data_beat  = make_beat(random_values(), random_enables(profile_partial_enables));
      if (!touches_avoided(command)) return command;
    end
    fail("no command found outside the avoided macro");
    return command;
  endfunction

  task automatic random_traffic(input int count);
    for (int n = 0; n < count; n++) send(random_command());
  endtask

  function automatic void profile_default();
    profile_store           = 50;
    profile_unit            = 35;
    profile_strided         = 35;
    profile_indexed         = 30;
    profile_reserved        = 0;
    profile_misaligned      = 0;
    profile_partial_mask    = 30;
    profile_zero_mask       = 0;
    profile_partial_enables = 50;
    profile_duplicates      = 20;
    profile_region          = 16'h4000;
    profile_region_bytes    = 4096;
  endfunction

  // A store and a load of the same word back to back, then a lone load
  task automatic latency_probe();
    logic [15:0] address;
    bit          saved;
    wait_idle("latency probe");
    saved = measure_latency;
    measure_latency = 1'b1;
    for (int n = 0; n < 4; n++) begin
      address = 16'(8 * random_below(8192));
      while (avoided(address)) address = address + 16'd8;
      send(word_store(address, random64()));
      send(word_load(address));
      wait_idle("latency probe");
      send(new_command(1'b0, MODE_UNIT, address & 16'hFFF8, '0, 16'hFFFF));
      wait_idle("latency probe");
    end
    measure_latency = saved;
  endtask

  // ==========================================================================
  // Resets and BIST
  // ==========================================================================

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    @(negedge pclk);
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_reset_release();
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic core_reset(input int length);
    core_reset_assert();
    wait_cycles(length);
    core_reset_release();
  endtask

  // Both at their minimum, asserted together
  task automatic both_resets();
    fork
      core_reset(CORE_RESET_MIN);
      begin
        apb_reset_assert();
        wait_pclk(APB_RESET_MIN);
        apb_reset_release();
      end
    join
  endtask

  task automatic wait_core_status(input bit value);
    logic [31:0] rdata;
    bit          error;
    for (int n = 0; n < 40; n++) begin
      apb_read(REG_STATUS, rdata, error);
      if (!error && rdata[0] == value) return;
    end
    fail($sformatf("STATUS.CORE_RESET never read %0b", value));
  endtask

  task automatic bist_start(input bit expect_close);
    bit error;
    apb_write(REG_BIST_CTRL, 32'h1, error);
    if (error) fail("BIST_CTRL write answered with pslverr");
    bist_start_cycle  = cycle;
    bist_expect_close = expect_close;
    bist_may_run      = 1'b1;
    bist_phase        = 1;
  endtask

  // Polls BIST_STATUS until DONE, then checks the result and the ports
  task automatic bist_finish(input bit expect_fail, input logic [31:0] expect_map);
    logic [31:0] rdata;
    bit          error;
    longint      start;
    start = cycle;
    forever begin
      apb_read(REG_BIST_STATUS, rdata, error);
      if (error) begin
        fail("BIST_STATUS read answered with pslverr");
        return;
      end
      if (rdata[1]) break;
      if (!rdata[0]) begin
        fail("BIST_STATUS shows neither BUSY nor DONE after a start");
        return;
      end
      if (cycle - start > 400000) begin
        fail("BIST never finished");
        return;
      end
      wait_pclk(8);
    end
    if (rdata[0] || rdata[2] != expect_fail) begin
      fail($sformatf("BIST_STATUS %03b at DONE, expected FAIL %0b", rdata[2:0], expect_fail));
    end
    apb_expect(1'b0, REG_BIST_FAIL, '0, 1'b0, expect_map, '1);
    for (int n = 0; n < 64 && bist_phase != 0; n++) @(posedge clk);
    if (bist_phase != 0) fail("DONE read but the ports stay closed");
  endtask

  // Traffic goes on for a while and no BIST starts
  task automatic check_no_bist(input int count);
    int saved;
    saved = stall_limit;
    stall_limit = 100;
    random_traffic(count);
    wait_idle("after reset");
    stall_limit = saved;
    apb_expect(1'b0, REG_BIST_STATUS, '0, 1'b0, 32'h0, 32'h1);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic run_case(input string name);
    string        path;
    int           file;
    int           index;
    int           gap;
    logic [7:0]   kind;
    command_t     command;
    int           beats;
    bit           ended;

    path = {cases_directory, "/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    $fclose(file);
    for (int n = 0; n < CASE_RECORDS; n++) case_records[n] = '0;
    $readmemh(path, case_records);

    index = 0;
    gap   = 0;
    ended = 1'b0;
    while (index < CASE_RECORDS && !ended) begin
      kind = case_records[index][591:584];
      case (kind)
        RECORD_COMMAND: begin
          command = new_command(1'b0, 0, '0, '0, '0);
          command.word     = case_records[index][63:0];
          command.gap      = gap;
          command.has_case = 1'b1;
          gap   = 0;
          index = index + 1;
          beats = beats_of(command.word);
          for (int b = 0; b < beats; b++) begin
            if (case_records[index][591:584] != RECORD_BEAT) begin
              fail($sformatf("%s record %0d: lane beat missing", name, index));
              return;
            end
            if (b == 0 && command.word[55:54] == 2'd2) command.index_beat = case_records[index][575:0];
            else command.data_beat = case_records[index][575:0];
            index = index + 1;
          end
          if (!command.word[56]) begin
            if (case_records[index][591:584] != RECORD_LOAD) begin
              fail($sformatf("%s record %0d: load beat missing", name, index));
              return;
            end
            command.case_data  = case_records[index][511:0];
            command.case_check = case_records[index][575:512];
            index = index + 1;
          end
          if (case_records[index][591:584] != RECORD_COMPLETION) begin
            fail($sformatf("%s record %0d: completion missing", name, index));
            return;
          end
          command.case_completion = case_records[index][6:0];
          index = index + 1;
          while (command_queue.size() > 8) @(posedge clk);
          enqueue(command, 1'b1);
        end
        RECORD_GAP: begin
          gap   = int'(case_records[index][15:0]);
          index = index + 1;
        end
        RECORD_DRAIN: begin
          wait_idle(name);
          index = index + 1;
        end
        RECORD_END: begin
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("%s record %0d: unknown type %02h", name, index, kind));
          return;
        end
      endcase
    end
    if (!ended) fail({name, ": no end record"});
    wait_idle(name);
    $display("BENCH case %s done", name);
  endtask

  task automatic run_cases();
    string manifest;
    string line;
    string name;
    int    file;
    int    count;
    manifest = {cases_directory, "/cases.txt"};
    file = $fopen(manifest, "r");
    if (file == 0) begin
      fail({"cannot read ", manifest});
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      name = "";
      for (int k = 0; k < line.len(); k++) begin
        if (line[k] != "\n" && line[k] != "\r" && line[k] != " ") name = {name, line.substr(k, k)};
      end
      if (name.len() == 0 || name.substr(0, 0) == "/") continue;
      run_case(name);
      count = count + 1;
    end
    $fclose(file);
    if (count == 0) fail("no directed cases listed");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Aligned loads and partial-mask stores, one per cycle
  task automatic test_workload();
    command_t    command;
    bit          store;
    bit          sequential;
    logic [15:0] base;
    sequential      = $test$plusargs("sequential");
    base            = 16'(8 * random_below(8192));
    measure_latency = 1'b1;
    for (int n = 0; n < command_count; n++) begin
      store = chance(store_percent);
      if (!sequential) base = 16'(8 * random_below(8192));
      command = new_command(store, MODE_UNIT, base, '0, 16'hFFFF);
      if (store) command.data_beat = make_beat(random_values(), 64'(random64()));
      command.rate = 1'b1;
      send(command);
      base = base + 16'd64;
    end
    wait_idle("workload");
    $display("FIGURE unit_stride_per_kcycle %0d", phase_rate());
    if (latency_max < 0) latency_probe();
  endtask

  // Rate of the commands counted since the last call
  function automatic int phase_rate();
    int rate;
    rate = 0;
    if (rate_count < 2 || rate_last == rate_first) fail("unit-stride rate not measured");
    else rate = int'((1000 * (rate_count - 1)) / (rate_last - rate_first));
    rate_count = 0;
    return rate;
  endfunction

  // Strided and unaligned unit-stride traffic in a small region
  task automatic test_strided();
    profile_default();
    profile_unit    = 30;
    profile_strided = 70;
    profile_indexed = 0;
    for (int round = 0; round < 4; round++) begin
      profile_region = 16'(16'h1000 * random_below(16));
      for (int n = 0; n < command_count / 4; n++) begin
        command_t command;
        command = random_command();
        if (command.word[55:54] == 2'd0 && chance(70)) command.word[34:32] = 3'b100;
        send(command);
      end
    end
    wait_idle("strided");
    latency_probe();
  endtask

  task automatic test_gather();
    command_t    command;
    logic [511:0] indices;
    longint      excess;
    profile_default();
    profile_unit       = 15;
    profile_strided    = 10;
    profile_indexed    = 75;
    profile_duplicates = 40;
    profile_region_bytes = 2048;
    random_traffic(command_count);
    wait_idle("gather");

    // Scatters granted over sixteen cycles, with the next store's beat
    // waiting behind their data
    for (int n = 0; n < 16; n++) begin
      logic [15:0] base;
      base = 16'(64 * random_below(1024) + 8 * random_below(8));
      for (int lane = 0; lane < LANES; lane++) indices[32*lane +: 32] = 32'(64 * lane + 4 * (lane % 2));
      command = new_command(1'b1, MODE_INDEXED, base, '0, 16'hFFFF);
      command.index_beat = make_beat(indices, '0);
      command.data_beat  = make_beat(random_values(), random_enables(50));
      command.data_delay = 3 * (n % 4);
      send(command);
      command = new_command(1'b1, MODE_UNIT, base + 16'd4, '0, 16'hFFFF);
      command.data_beat  = make_beat(random_values(), random_enables(50));
      command.data_delay = n % 3;
      send(command);
      command = new_command(1'b1, MODE_INDEXED, base, '0, 16'hFFFF);
      command.index_beat = make_beat(indices, '0);
      send(command);
      command = new_command(1'b0, MODE_INDEXED, base, '0, 16'hFFFF);
      command.index_beat = make_beat(indices, '0);
      send(command);
      send(new_command(1'b0, MODE_STRIDED, base, 16'd64, 16'hFFFF));
      send(new_command(1'b0, MODE_UNIT, base, '0, 16'hFFFF));
    end
    wait_idle("long scatters");

    // Back-to-back gathers
    for (int n = 0; n < 48; n++) begin
      for (int lane = 0; lane < LANES; lane++) indices[32*lane +: 32] = 32'(4 * random_below(512));
      command = new_command(1'b0, MODE_INDEXED, 16'(64 * random_below(1024)), '0, 16'hFFFF);
      command.index_beat = make_beat(indices, '0);
      command.group      = 1;
      enqueue(command, 1'b0);
    end
    wait_idle("back-to-back gathers");
    if (group_beats.size() != 48) begin
      fail("gather beats not recorded");
    end else begin
      excess = group_beats[47] - group_beats[0];
      for (int n = 1; n < 48; n++) excess = excess - group_busiest[n];
      $display("FIGURE gather_excess_cycles %0d", excess);
    end
    latency_probe();
  endtask

  task automatic test_backpressure();
    profile_default();
    profile_reserved   = 2;
    profile_misaligned = 3;
    profile_zero_mask  = 3;
    load_ready_percent   = 40;
    lane_idle_percent    = 30;
    command_idle_percent = 20;
    random_traffic(command_count);
    wait_idle("backpressure");

    // Long stretches of load_ready low fill the return and completion buffers
    lane_idle_percent    = 0;
    command_idle_percent = 0;
    fork
      random_traffic(command_count / 2);
      for (int n = 0; n < 8; n++) begin
        load_ready_percent = 0;
        wait_cycles(50 + random_below(250));
        load_ready_percent = 100;
        wait_cycles(random_below(40));
      end
    join
    load_ready_percent = 100;
    wait_idle("load_ready low");

    // Store data beats that come late
    for (int n = 0; n < command_count / 4; n++) begin
      command_t command;
      command = random_command();
      command.data_delay = random_below(4) == 0 ? random_below(30) : 0;
      send(command);
    end
    wait_idle("late beats");
    load_ready_percent   = 100;
    lane_idle_percent    = 0;
    command_idle_percent = 0;
    latency_probe();
  endtask

  task automatic test_sq_full();
    command_t    command;
    int          bank;
    logic [15:0] base;
    logic [15:0] pitch;
    bit          consecutive;
    int          pitch_rate;
    int          store_rate;

    // Every lane in one bank
    bank = random_below(8);
    for (int n = 0; n < 160; n++) begin
      base    = 16'(64 * random_below(1024) + 8 * bank);
      command = new_command((n % 8) != 7, MODE_STRIDED, base, 16'd64, 16'hFFFF);
      command.data_beat = make_beat(random_values(), random_enables(70));
      send(command);
    end
    wait_idle("one bank");

    // Every queue entry of every bank in use
    for (int b = 0; b < 8; b++) queue_backlog(b, random_below(4));
    wait_idle("backlog");

    // Power-of-two pitches
    for (int shift = 8; shift < 16; shift++) begin
      pitch = 16'(1 << shift);
      for (int n = 0; n < 24; n++) begin
        base    = 16'(4 * random_below(16384));
        command = new_command((n % 6) != 5, MODE_STRIDED, base, pitch, 16'hFFFF);
        command.data_beat = make_beat(random_values(), random_enables(70));
        send(command);
      end
    end
    wait_idle("pitches");

    // Loads and half-masked stores at a 256-byte pitch, one per cycle
    measure_latency = 1'b1;
    rate_count      = 0;
    base            = 16'(8 * random_below(8192));
    for (int n = 0; n < command_count; n++) begin
      if (n % 2 == 0) begin
        command = new_command(1'b1, MODE_UNIT, base + 16'(256 * (n / 2)), '0, 16'hFFFF);
        command.data_beat = make_beat(random_values(), {16{chance(50) ? 4'b0011 : 4'b1100}});
      end else begin
        command = new_command(1'b0, MODE_UNIT, base + 16'(256 * (n / 2)) - 16'd768, '0, 16'hFFFF);
      end
      command.rate = 1'b1;
      send(command);
    end
    wait_idle("256-byte pitch");
    pitch_rate      = phase_rate();
    measure_latency = 1'b0;

    // Partial-mask stores on random words, one per cycle
    for (int n = 0; n < command_count; n++) begin
      command = new_command(1'b1, MODE_UNIT, 16'(8 * random_below(8192)), '0, 16'hFFFF);
      command.data_beat = make_beat(random_values(), 64'(random64()));
      command.rate = 1'b1;
      send(command);
    end
    wait_idle("store stream");
    store_rate = phase_rate();
    $display("BENCH unit-stride rate %0d at a 256-byte pitch, %0d for stores alone", pitch_rate, store_rate);
    $display("FIGURE unit_stride_per_kcycle %0d", pitch_rate < store_rate ? pitch_rate : store_rate);

    // Long run to one bank, then SQ_DEPTH one-word stores back to back
    bank = random_below(8);
    for (int n = 0; n < 64; n++) begin
      command = new_command(1'b1, MODE_STRIDED, 16'(64 * random_below(1024) + 8 * bank), 16'd64, 16'hFFFF);
      command.data_beat = make_beat(random_values(), random_enables(100));
      send(command);
    end
    wait_idle("store run");
    wait_cycles(100);
    base = 16'(64 * random_below(1024) + 8 * bank);
    for (int n = 0; n < sq_depth; n++) begin
      command = new_command(1'b1, MODE_UNIT, base + 16'(64 * n), '0, 16'h0003);
      command.data_beat = make_beat(random_values(), 64'h55);
      command.group     = 2;
      enqueue(command, 1'b0);
    end
    wait_idle("credits");
    consecutive = group_accepts.size() == sq_depth && group_completions.size() == sq_depth;
    for (int n = 1; n < group_accepts.size() && n < group_completions.size(); n++) begin
      if (group_accepts[n] != group_accepts[n-1] + 1) consecutive = 1'b0;
      if (group_completions[n] != group_completions[n-1] + 1) consecutive = 1'b0;
    end
    if (!consecutive) fail($sformatf("%0d stores to one bank were not taken back to back", sq_depth));

    // Every word of the vectors on one macro of each bank
    for (int macro = 0; macro < 4; macro++) begin
      macro_stream(macro, 1'b0);
      macro_stream(macro, 1'b1);
    end
    latency_probe();
  endtask

  // Stores whose eight words all fall on one macro, so each bank feeds a
  // single drain slot. The slot takes a full word in every cycle and a
  // partial one every two (read, then merge and write), and once the
  // credits are spent the stores are accepted at that pace.
  task automatic macro_stream(input int macro, input bit partial);
    command_t command;
    string    kind;
    int       count;
    int       half;
    int       row;
    int       bound;
    longint   span;
    kind  = partial ? "partial" : "full";
    count = 4 * sq_depth;
    half  = count / 2;
    bound = (partial ? 2 : 1) * (count - 1 - half) + 2;
    row   = random_below(256);
    group_accepts.delete();
    group_completions.delete();
    for (int n = 0; n < count; n++) begin
      command = new_command(1'b1, MODE_UNIT, word_address(0, macro, (row + n) % 256), '0, 16'hFFFF);
      command.data_beat = make_beat(random_values(), partial ? {16{4'b0011}} : '1);
      command.group     = 3;
      send(command);
    end
    wait_idle("one macro");
    if (group_accepts.size() != count) begin
      fail("one-macro stores not recorded");
      return;
    end

    // Second half only, after the credit count has run down
    span = group_accepts[count-1] - group_accepts[half];
    $display("BENCH macro %0d, %0s words: last %0d stores accepted over %0d cycles",
             macro, kind, count - 1 - half, span);
    if (span > bound) begin
      fail($sformatf("%0s-word stores to macro %0d: last %0d accepted over %0d cycles, at most %0d expected",
                     kind, macro, count - 1 - half, span, bound));
    end
  endtask

  task automatic test_errors();
    command_t command;
    profile_default();
    profile_reserved   = 10;
    profile_misaligned = 25;
    profile_zero_mask  = 10;
    random_traffic(command_count);
    wait_idle("errors");

    // Misaligned base between two normal loads
    for (int n = 0; n < 8; n++) begin
      send(new_command(1'b0, MODE_UNIT, 16'h4000, '0, 16'hFFFF));
      send(new_command(1'b0, MODE_UNIT, 16'h0002, '0, 16'hFFFF));
      send(new_command(1'b0, MODE_UNIT, 16'h4040, '0, 16'hFFFF));
      send(new_command(1'b0, MODE_RESERVED, 16'h4000, '0, 16'hFFFF));
      send(new_command(1'b1, MODE_RESERVED, 16'h4000, '0, 16'hFFFF));
      send(new_command(1'b0, MODE_STRIDED, 16'h4000, 16'd4, 16'h0000));
      command = new_command(1'b1, MODE_INDEXED, 16'h4000, '0, 16'h0000);
      send(command);
    end
    wait_idle("errors");
    latency_probe();
  endtask

  task automatic test_bist();
    command_t command;
    command_t ahead;
    int       bank;

    // Start in mid-traffic with a full store queue
    profile_default();
    profile_store = 80;
    bank = random_below(8);
    fork
      begin
        for (int n = 0; n < 120; n++) begin
          if (n % 3 == 0) begin
            command = new_command(1'b1, MODE_STRIDED, 16'(64 * random_below(1024) + 8 * bank), 16'd64, 16'hFFFF);
            command.data_beat = make_beat(random_values(), random_enables(80));
            send(command);
          end else begin
            send(random_command());
          end
        end
      end
      begin
        wait_cycles(150);
        bist_start(1'b1);
        apb_expect(1'b0, REG_BIST_STATUS, '0, 1'b0, 32'h1, 32'h7);
        apb_expect(1'b0, REG_BIST_FAIL,   '0, 1'b0, 32'h0, '1);
        apb_expect(1'b1, REG_BIST_CTRL,   32'h1, 1'b0, 32'h0, '0);
        bist_finish(1'b0, 32'h0);
      end
    join
    wait_idle("after BIST");

    // Full queues in every bank at the start
    for (int b = 0; b < 8; b++) queue_backlog(b, random_below(4));
    while (command_queue.size() != 0) @(posedge clk);
    bist_start(1'b1);
    bist_finish(1'b0, 32'h0);
    wait_idle("backlog before BIST");

    // Partial stores to one bank accepted just before the start, so
    // their drain writes are still pending when the ports close
    for (int n = 0; n < 24; n++) begin
      command = new_command(1'b1, MODE_UNIT, {8'(n), 2'(n), 3'(bank), 3'd0}, '0, 16'h0003);
      command.data_beat = make_beat(random_values(), 64'h0F);
      send(command);
    end
    while (command_queue.size() != 0) @(posedge clk);
    bist_start(1'b1);
    bist_finish(1'b0, 32'h0);
    wait_idle("stores before BIST");

    // Scatter whose data beat is owed at the start
    command = new_command(1'b1, MODE_INDEXED, 16'h2000, '0, 16'hFFFF);
    for (int lane = 0; lane < LANES; lane++) command.index_beat[36*lane +: 32] = 32'(8 * lane);
    command.hold_data = 1'b1;
    enqueue(command, 1'b0);
    while (command_queue.size() != 0) @(posedge clk);
    bist_start(1'b1);
    wait_cycles(40);
    beat_release = 1'b1;
    bist_finish(1'b0, 32'h0);
    wait_idle("scatter over BIST");
    send(new_command(1'b0, MODE_INDEXED, 16'h2000, '0, 16'hFFFF));

    // Plain store owed its beat, and a beat sent ahead of its command
    command = new_command(1'b1, MODE_UNIT, 16'h3000, '0, 16'hFFFF);
    command.hold_data = 1'b1;
    enqueue(command, 1'b0);
    while (command_queue.size() != 0) @(posedge clk);
    command_hold = 1'b1;
    ahead = new_command(1'b1, MODE_UNIT, 16'h3100, '0, 16'hFFFF);
    enqueue(ahead, 1'b0);
    bist_start(1'b1);
    wait_cycles(40);
    beat_release = 1'b1;
    bist_finish(1'b0, 32'h0);
    command_hold = 1'b0;
    wait_idle("store over BIST");
    send(new_command(1'b0, MODE_UNIT, 16'h3100, '0, 16'hFFFF));
    send(new_command(1'b0, MODE_UNIT, 16'h3000, '0, 16'hFFFF));

    // Beat sent ahead before the start, command after the BIST
    command_hold = 1'b1;
    ahead = new_command(1'b1, MODE_UNIT, 16'h3200, '0, 16'hFFFF);
    enqueue(ahead, 1'b0);
    wait_cycles(20);
    bist_start(1'b1);
    bist_finish(1'b0, 32'h0);
    command_hold = 1'b0;
    wait_idle("beat ahead");
    send(new_command(1'b0, MODE_UNIT, 16'h3200, '0, 16'hFFFF));
    random_traffic(100);
    wait_idle("bist");
    latency_probe();
  endtask

  function automatic bit contains(input string text, input string pattern);
    for (int k = 0; k + pattern.len() <= text.len(); k++) begin
      if (text.substr(k, k + pattern.len() - 1) == pattern) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_bist_fail();
    string       pattern;
    string       also;
    string       couple;
    string       path;
    bit          have_also;
    bit          have_couple;
    logic [15:0] address;
    command_t    command;
    logic [31:0] fail_map;

    // Macros that the SRAM model's fault options select, by the same match
    if (!$value$plusargs("fakeram_fail=%s", pattern)) begin
      fail("bist_fail needs +fakeram_fail");
      return;
    end
    have_also   = $value$plusargs("fakeram_fail_also=%s", also);
    have_couple = $value$plusargs("fakeram_couple=%s", couple);
    fail_map    = '0;
    couple_map  = '0;
    for (int b = 0; b < 8; b++) begin
      for (int m = 0; m < 4; m++) begin
        path = $sformatf("vlsu_tb.dut.g_bank[%0d].u_bank.g_macro[%0d].u_sram.u_ram", b, m);
        if (contains(path, pattern) && (!have_also || contains(path, also))) fail_map[4*b+m] = 1'b1;
        if (have_couple && contains(path, couple)) couple_map[4*b+m] = 1'b1;
      end
    end
    if (fail_map == '0) begin
      fail({"no macro matches +fakeram_fail=", pattern});
      return;
    end
    if (have_couple && couple_map == '0) begin
      fail({"no macro matches +fakeram_couple=", couple});
      return;
    end
    avoid_map = fail_map;

    // Zeros over ones, with other words of the bank between
    for (int n = 0; n < 6; n++) begin
      address = 16'(64 * random_below(1024) + 8 * (n % 5));
      while (avoided(address)) address = address + 16'h40;
      send(word_store(address, '1));
      for (int k = 0; k < 4; k++) begin
        command = new_command(1'b1, MODE_STRIDED, (address & 16'h003F) + 16'(1024 * (k + 1)) + (address & 16'hFC00), 16'd64, 16'hFFFF);
        if (!touches_avoided(command)) send(command);
      end
      send(word_load(address));
      send(word_store(address, '0));
      for (int k = 0; k < 4; k++) begin
        command = new_command(1'b1, MODE_STRIDED, (address & 16'h003F) + 16'(1024 * (k + 6)) + (address & 16'hFC00), 16'd64, 16'hFFFF);
        if (!touches_avoided(command)) send(command);
      end
      send(word_load(address));
    end
    wait_idle("zeros over ones");

    profile_default();
    random_traffic(100);
    bist_start(1'b1);
    bist_finish(1'b1, fail_map | couple_map);
    random_traffic(100);
    wait_idle("after failing BIST");

    // March C- writes each word five times, 1,280 writes per macro, so a
    // heal count of 2,560 keeps the stuck bit up to the last write of this
    // run, which element M5 then reads.
    bist_start(1'b1);
    bist_finish(1'b1, fail_map | couple_map);

    // Stuck bit healed, so the fail map holds the coupling faults alone
    if ($test$plusargs("fakeram_heal")) begin
      bist_start(1'b1);
      bist_finish(couple_map != '0, couple_map);
    end

    // Core resets at the end of failing BISTs
    bist_core_reset_sweep($test$plusargs("fakeram_heal") ? couple_map : fail_map | couple_map);
    latency_probe();
  endtask

  // A failing BIST with a core reset at each offset from the clk edge that
  // reopens the ports. Afterwards either DONE is 0, or the BIST ended with
  // its own FAIL and BIST_FAIL. Every point runs and the wrong ones are
  // counted into one error, so the error limit does not cut the sweep short.
  task automatic bist_core_reset_sweep(input logic [31:0] expect_map);
    logic [31:0] status;
    logic [31:0] map;
    bit          status_error;
    bit          map_error;
    bit          wrong;
    real         offset_ns;
    real         phase_ns;
    real         phase_min_ns;
    real         phase_max_ns;
    int          done_points;
    int          wrong_points;

    if (expect_map == '0) begin
      fail("core reset sweep needs a macro that fails the BIST");
      return;
    end
    wait_idle("before core reset sweep");
    done_points  = 0;
    wrong_points = 0;
    phase_min_ns = pclk_period_ns;
    phase_max_ns = 0.0;

    for (int point = 0; point < RESET_SWEEP_POINTS; point++) begin
      offset_ns = point * RESET_SWEEP_STEP_NS;
      bist_start(1'b1);
      while (bist_phase == 1) @(posedge clk);
      if (bist_phase != 2) return;

      @(posedge cmd_ready);
      phase_ns = $realtime - pclk_rise_time;
      if (phase_ns < phase_min_ns) phase_min_ns = phase_ns;
      if (phase_ns > phase_max_ns) phase_max_ns = phase_ns;
      #(offset_ns);
      rst_n = 1'b0;
      wait_cycles(CORE_RESET_MIN);
      core_reset_release();
      wait_core_status(1'b0);
      apb_read(REG_BIST_STATUS, status, status_error);
      apb_read(REG_BIST_FAIL, map, map_error);

      if (status[1]) begin
        done_points = done_points + 1;
        wrong = !status[2] || map !== expect_map;
      end else begin
        wrong = status[2] || map !== '0;
      end
      if (wrong || status[0] || status_error || map_error) begin
        wrong_points = wrong_points + 1;
        $display("BENCH core reset %0.1f ns after the ports reopened: BIST_STATUS %03b, BIST_FAIL %08h, pslverr %0b",
                 offset_ns, status[2:0], map, status_error || map_error);
      end
    end

    $display("BENCH core reset sweep: %0d points, %0d with DONE, %0d wrong, ports reopened %0.2f to %0.2f ns after a pclk rise",
             RESET_SWEEP_POINTS, done_points, wrong_points, phase_min_ns, phase_max_ns);
    if (wrong_points != 0) begin
      fail($sformatf("%0d of %0d core resets at the end of a BIST gave a wrong result, expected DONE 0 or BIST_FAIL %08h with FAIL",
                     wrong_points, RESET_SWEEP_POINTS, expect_map));
    end
  endtask

  task automatic test_reset_core();
    bit          traffic_on;
    longint      serial_at_release;
    logic [15:0] address;
    command_t    command;

    // Learn region 0x0000-0x0FFF, which is never stored in this run
    for (int n = 0; n < 64; n++) send(new_command(1'b0, MODE_UNIT, 16'(64 * n), '0, 16'hFFFF));
    wait_idle("learn");

    // Traffic in 0x8000-0x8FFF, reset in the middle of it
    profile_default();
    profile_store  = 70;
    profile_region = 16'h8000;
    traffic_on     = 1'b1;
    fork
      while (traffic_on) begin
        send(random_command());
      end
      begin
        wait_cycles(300);
        traffic_on = 1'b0;
        core_reset_assert();
        wait_cycles(3);

        // Offered through the reset, so taken in the first cycle after it
        send(word_store(16'h8000, 64'h0123_4567_89AB_CDEF));
        send(word_load(16'h8000));
        fork
          begin
            wait_cycles(200);
            serial_at_release = serial;
            core_reset_release();
          end
          begin
            wait_core_status(1'b1);
            apb_expect(1'b1, REG_BIST_CTRL,   32'h1, 1'b1, 32'h0, '0);
            apb_expect(1'b0, REG_BIST_STATUS, '0,    1'b1, 32'h0, '1);
            apb_expect(1'b0, REG_BIST_FAIL,   '0,    1'b1, 32'h0, '1);
            apb_expect(1'b0, REG_ID,          '0,    1'b0, ID_VALUE, '1);
          end
        join
      end
    join
    wait_cycles(16);
    if (serial == serial_at_release) fail("no command taken in the 16 cycles after the core reset");
    wait_idle("after core reset");

    // Fresh full words over the whole region, read back twice
    for (int n = 0; n < 64; n++) begin
      command = new_command(1'b1, MODE_UNIT, 16'h8000 + 16'(64 * n), '0, 16'hFFFF);
      send(command);
    end
    for (int n = 0; n < 64; n++) send(new_command(1'b0, MODE_UNIT, 16'h8000 + 16'(64 * n), '0, 16'hFFFF));
    wait_cycles(200);
    for (int n = 0; n < 64; n++) send(new_command(1'b0, MODE_UNIT, 16'h8000 + 16'(64 * n), '0, 16'hFFFF));
    for (int n = 0; n < 64; n++) send(new_command(1'b0, MODE_UNIT, 16'(64 * n), '0, 16'hFFFF));
    wait_idle("fresh words");

    wait_core_status(1'b0);
    apb_expect(1'b0, REG_BIST_STATUS, '0, 1'b0, 32'h0, 32'h7);
    check_no_bist(200);

    // Reset while load_ready is low and the return buffer is full
    load_ready_percent = 0;
    for (int n = 0; n < 48; n++) enqueue(random_command(), 1'b0);
    wait_cycles(60);
    core_reset(CORE_RESET_MIN);
    load_ready_percent = 100;
    for (int n = 0; n < 64; n++) send(new_command(1'b0, MODE_UNIT, 16'(64 * n), '0, 16'hFFFF));
    wait_idle("reset with loads held");

    // Minimum length, mid-traffic
    traffic_on = 1'b1;
    fork
      while (traffic_on) send(random_command());
      begin
        wait_cycles(120);
        traffic_on = 1'b0;
        core_reset_assert();
        wait_cycles(3);
        address = 16'h8000 + 16'(8 * random_below(512));
        send(word_store(address, random64()));
        send(word_load(address));
        wait_cycles(CORE_RESET_MIN - 3);
        core_reset_release();
      end
    join
    wait_idle("after short reset");
    for (int n = 0; n < 64; n++) send(new_command(1'b0, MODE_UNIT, 16'(64 * n), '0, 16'hFFFF));
    random_traffic(200);
    wait_idle("reset_core");
    latency_probe();
  endtask

  task automatic test_reset_apb();
    bit          traffic_on;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;

    apb_register_checks();
    profile_default();
    traffic_on = 1'b1;
    fork
      while (traffic_on) send(random_command());
      begin
        // Reset in the middle of an access, then an access in the first
        // cycle after it ends
        fork
          begin
            apb_transfer(1'b0, REG_BIST_STATUS, '0, 1'b0, rdata, error, aborted);
            if (!aborted) fail("APB transfer not cut by the APB reset");
          end
          begin
            wait_pclk(1);
            #(pclk_period_ns / 4.0);
            presetn = 1'b0;
          end
        join
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        wait_pclk(8);
        presetn = 1'b1;
        apb_transfer(1'b0, REG_ID, '0, 1'b1, rdata, error, aborted);
        if (aborted || error || rdata !== ID_VALUE) fail($sformatf("first read after APB reset gave %08h", rdata));
        apb_register_checks();
        traffic_on = 1'b0;
      end
    join
    wait_idle("APB reset");

    // APB reset in mid-BIST: the BIST ends and its result is not reported
    traffic_on = 1'b1;
    fork
      while (traffic_on) send(random_command());
      begin
        wait_cycles(100);
        bist_start(1'b1);
        apb_expect(1'b0, REG_BIST_STATUS, '0, 1'b0, 32'h1, 32'h1);
        while (bist_phase != 2) @(posedge clk);
        traffic_on = 1'b0;
        wait_pclk(20);
        apb_reset_assert();
        wait_pclk(APB_RESET_MIN);
        presetn = 1'b1;
        apb_transfer(1'b0, REG_ID, '0, 1'b1, rdata, error, aborted);
        if (aborted || error || rdata !== ID_VALUE) fail($sformatf("first read after APB reset gave %08h", rdata));
        while (bist_phase != 0) @(posedge clk);
        wait_pclk(20);
        apb_expect(1'b0, REG_BIST_STATUS, '0, 1'b0, 32'h0, 32'h3);
      end
    join
    wait_idle("APB reset in BIST");
    random_traffic(100);
    bist_start(1'b1);
    bist_finish(1'b0, 32'h0);
    random_traffic(100);
    wait_idle("reset_apb");
    latency_probe();
  endtask

  // A BIST with a reset at a set cycle from where its ports reopened
  task automatic bist_reset_at_end(input longint length, input int offset,
                                   input bit apb_only);
    logic [31:0] rdata;
    bit          error;
    wait_idle("sweep");
    bist_start(1'b0);
    while (cycle < bist_start_cycle + length + offset) @(posedge clk);
    if (apb_only) begin
      apb_reset_assert();
      wait_pclk(APB_RESET_MIN);
      apb_reset_release();
      while (bist_phase != 0) @(posedge clk);
    end else begin
      core_reset(CORE_RESET_MIN);
    end
    wait_core_status(1'b0);
    wait_pclk(8);
    apb_read(REG_BIST_STATUS, rdata, error);
    if (error || rdata[0] || rdata[2]) begin
      fail($sformatf("BIST_STATUS %03b after a reset at BIST end offset %0d", rdata[2:0], offset));
    end
    check_no_bist(20);
  endtask

  // Resets alone and together at their minimum, and over the BIST handshake
  task automatic test_resets();
    bit          traffic_on;
    logic [31:0] rdata;
    bit          error;
    longint      bist_length;
    int          start_points;
    int          apb_points;

    if (!$value$plusargs("start_points=%d", start_points)) start_points = 32;
    if (!$value$plusargs("apb_points=%d", apb_points)) apb_points = 6;

    profile_default();
    apb_register_checks();
    for (int which = 0; which < 3; which++) begin
      traffic_on = 1'b1;
      fork
        while (traffic_on) send(random_command());
        begin
          wait_cycles(80);
          if (which != 1) traffic_on = 1'b0;
          case (which)
            0: core_reset(CORE_RESET_MIN);
            1: begin
              apb_reset_assert();
              wait_pclk(APB_RESET_MIN);
              apb_reset_release();
            end
            default: both_resets();
          endcase
          traffic_on = 1'b0;
        end
      join
      wait_idle("reset");
      apb_register_checks();
      check_no_bist(60);
    end

    // A whole BIST gives the length of the handshake. The queues are given
    // time to drain first, so that every bank starts March C- at once.
    wait_cycles(100);
    bist_start(1'b1);
    bist_finish(1'b0, 32'h0);
    bist_length = bist_reopen_cycle - bist_start_cycle;
    $display("BENCH BIST takes %0d cycles from START to reopened ports", bist_length);
    if (bist_length < BIST_MARCH_CYCLES || bist_length > BIST_MARCH_CYCLES + 2 * BIST_CLOSE) begin
      fail($sformatf("BIST on idle banks took %0d cycles, expected %0d to %0d",
                     bist_length, BIST_MARCH_CYCLES, BIST_MARCH_CYCLES + 2 * BIST_CLOSE));
    end

    // Core reset over the start, one clk cycle apart
    for (int offset = 0; offset < start_points; offset++) begin
      wait_idle("sweep");
      bist_start(1'b0);
      while (cycle < bist_start_cycle + offset) @(posedge clk);
      core_reset(CORE_RESET_MIN);
      wait_core_status(1'b0);
      apb_expect(1'b0, REG_BIST_STATUS, '0, 1'b0, 32'h0, 32'h3);
      check_no_bist(20);
    end

    // APB reset and both resets over the start, one pclk cycle apart
    for (int offset = 0; offset < apb_points; offset++) begin
      for (int both = 0; both < 2; both++) begin
        wait_idle("sweep");
        bist_start(1'b0);
        wait_pclk(offset);
        if (both) both_resets();
        else begin
          apb_reset_assert();
          wait_pclk(APB_RESET_MIN);
          apb_reset_release();
        end
        while (bist_phase != 0) @(posedge clk);
        wait_core_status(1'b0);
        wait_pclk(8);
        apb_expect(1'b0, REG_BIST_STATUS, '0, 1'b0, 32'h0, 32'h3);
        check_no_bist(20);
      end
    end

    // Core reset over the done handshake, each clk cycle near the reopening
    // of the ports and every fourth while DONE crosses into pclk
    for (int offset = -4; offset <= 32; offset += (offset < 8 ? 1 : 4)) begin
      bist_reset_at_end(bist_length, offset, 1'b0);
    end

    // APB reset over the done handshake, one pclk cycle apart
    for (int offset = -8; offset <= 32; offset += 8) begin
      bist_reset_at_end(bist_length, offset, 1'b1);
    end

    bist_start(1'b1);
    bist_finish(1'b0, 32'h0);
    latency_probe();
  endtask

  task automatic test_directed();
    measure_latency = 1'b1;
    run_cases();
    measure_latency = 1'b0;
    latency_probe();
  endtask

  // ==========================================================================
  // Start, clocks and end of run
  // ==========================================================================

  initial begin
    int   seed;
    clk         = 1'b0;
    pclk        = 1'b0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    cmd_valid   = 1'b0;
    cmd_data    = '0;
    lane_valid  = 1'b0;
    lane_data   = '0;
    load_ready  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    cycle                = 0;
    pclk_cycle           = 0;
    errors               = 0;
    command_hold         = 1'b0;
    beat_release         = 1'b0;
    command_taken        = 1'b0;
    beat_taken           = 1'b0;
    command_gap_left     = 0;
    command_gap_loaded   = 1'b0;
    beat_gap_left        = 0;
    beat_gap_loaded      = 1'b0;
    command_idle_percent = 0;
    lane_idle_percent    = 0;
    load_ready_percent   = 100;
    next_tag             = '0;
    serial               = 0;
    beats_required       = 0;
    beats_transferred    = 0;
    conflicted_in_flight = 0;
    load_ready_low_count = 0;
    last_load_stalled    = 1'b0;
    last_load_data       = '0;
    measure_latency      = 1'b0;
    latency_max          = -1;
    rate_count           = 0;
    rate_first           = 0;
    rate_last            = 0;
    core_low_edges       = 0;
    core_high_edges      = 0;
    apb_low_edges        = 0;
    apb_high_edges       = 0;
    bist_may_run         = 1'b0;
    bist_phase           = 0;
    bist_expect_close    = 1'b0;
    bist_start_cycle     = 0;
    bist_reopen_cycle    = 0;
    last_progress        = 0;
    command_stall        = 0;
    stall_limit          = 1000;
    avoid_map            = '0;
    couple_map           = '0;
    for (int a = 0; a < MEMORY_BYTES; a++) begin
      memory_image[a]       = '0;
      memory_known[a]       = 1'b0;
      stored_since_reset[a] = 1'b0;
      last_write[a]         = 0;
    end
    profile_default();

    // Options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_directory)) cases_directory = "tests/cases";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.25;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", command_count)) command_count = 0;
    if (!$value$plusargs("store_percent=%d", store_percent)) store_percent = 50;
    if (!$value$plusargs("sq_depth=%d", sq_depth)) sq_depth = 24;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 1000000;
    random_state   = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);

    // pclk runs slightly off 10 ns so that its phase against clk drifts
    pclk_period_ns = 10.03;

    $display("BENCH test=%s seed=%0d period_ns=%0.3f", test_name, seed, clk_period_ns);
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
      begin
        while (cycle < timeout_cycles) @(posedge clk);
        fail("watchdog expired");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Both resets at their minimum from power-up
    fork
      begin
        wait_cycles(CORE_RESET_MIN);
        core_reset_release();
      end
      begin
        wait_pclk(APB_RESET_MIN);
        apb_reset_release();
      end
    join
    while (!apb_settled()) @(negedge pclk);
    wait_cycles(8);

    case (test_name)
      "workload":     begin if (command_count == 0) command_count = 2000; test_workload(); end
      "strided":      begin if (command_count == 0) command_count = 1200; test_strided(); end
      "gather":       begin if (command_count == 0) command_count = 600;  test_gather(); end
      "backpressure": begin if (command_count == 0) command_count = 1200; test_backpressure(); end
      "sq_full":      begin if (command_count == 0) command_count = 1200; test_sq_full(); end
      "errors":       begin if (command_count == 0) command_count = 600;  test_errors(); end
      "bist":         test_bist();
      "bist_fail":    test_bist_fail();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "resets":       test_resets();
      "directed":     test_directed();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_idle("end of run");
    if (latency_max < 0) fail("no conflict-free load was measured");
    $display("FIGURE load_latency_cycles %0d", latency_max);
    $display("BENCH cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
