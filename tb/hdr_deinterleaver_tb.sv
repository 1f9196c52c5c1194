// ======================================================================
// hdr_deinterleaver_tb.sv    self-checking top-level testbench
// ======================================================================

`timescale 1ns/1ps

// Run in progress, by which the unit checks judge their coverage
package hdr_bench_run;
  string name = "";
endpackage

module hdr_deinterleaver_tb;

  import hdr_image_pkg::*;

  // ====================================================================
  // Constants
  // ====================================================================
  localparam int KIND_LONG   = 0;
  localparam int KIND_MEDIUM = 1;
  localparam int KIND_SHORT  = 2;
  localparam int KIND_CONFIG = 3;

  localparam int OP_NOP      = 0;
  localparam int OP_WRITE    = 1;
  localparam int OP_STATUS   = 2;
  localparam int REG_WIDTH   = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_MODE    = 2;

  // Status counters, beat 0 then beat 1
  localparam int LONG_ROWS       = 0;
  localparam int MEDIUM_ROWS     = 1;
  localparam int SHORT_ROWS      = 2;
  localparam int OVERFLOW_DROPS  = 3;
  localparam int LENGTH_ERRORS   = 4;
  localparam int ORDER_ERRORS    = 5;
  localparam int FILLED_ROWS     = 6;
  localparam int LONG_MISSING    = 7;
  localparam int MEDIUM_MISSING  = 8;
  localparam int DISCARDED_BEATS = 9;
  localparam int CONFIG_ERRORS   = 10;
  localparam int INGRESS_RESETS  = 11;
  localparam int FREE_BLOCKS     = 12;
  localparam int PEAK_BLOCKS     = 13;
  localparam int FRAME_ERRORS    = 14;
  localparam int FRAMES          = 15;
  localparam int CONFIG_WRITES   = 16;
  localparam int STATUS_REQUESTS = 17;
  localparam int COUNTERS        = 18;

  localparam int POOL_BLOCKS        = 128;
  localparam int BLOCK_WORDS        = 24;
  localparam int RING_ENTRIES       = 16;
  localparam int FIFO_DEPTH         = 16;
  localparam int LATENCY_LIMIT      = 10;
  localparam int READY_RISE_LIMIT   = 12;
  localparam int READY_PORT_LIMIT   = 16;
  localparam int INGRESS_FALL_LIMIT = 3;
  localparam int EGRESS_FALL_LIMIT  = 3;

  // Row faults of the stagger generator
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_SHORT  = 1;   // last 3 beats early
  localparam int FAULT_LONG   = 2;   // 2 extra beats, last on the final one
  localparam int FAULT_CUT    = 3;   // 3 beats missing and no last
  localparam int FAULT_DUP    = 4;   // row sent twice
  localparam int FAULT_LOST   = 5;   // row never sent
  localparam int FAULT_STRAY  = 6;   // 2 beats without first ahead of the row

  // ====================================================================
  // Run options
  // ====================================================================
  string  test_name;
  int     seed;
  real    core_period_ns;
  real    ingress_period_ns;
  int     lines;
  bit     verbose;
  real    watchdog_us;
  realtime watchdog_end;
  string  chain [$];

  // Simulated time allowed for each run, about twice what it needs
  function automatic real default_watchdog(string name);
    case (name)
      "overflow":          return 400.0;
      "workload":          return 250.0;
      "config_status":     return 200.0;
      "lost_late":         return 160.0;
      "capacity":          return 100.0;
      "random":            return 150.0;
      "handshake":         return 60.0;
      "saturation_mode1":  return 200.0;
      "peak_restart":      return 100.0;
      "reset_overlap":     return 200.0;
      "lost_rows_random":  return 500.0;
      default:             return 50.0;
    endcase
  endfunction

  // Runs that +then chains after the run of +test
  function automatic void read_chain();
    string group;
    if (!$value$plusargs("then=%s", group))
      return;
    if (group == "counter_mode")
      chain = '{"clear_on_read", "load_cycle_events", "mode_in_packet", "mode_waiting",
                "control_read", "saturation_mode1", "peak_restart", "mode_reserved", "mode_resets"};
    else if (group == "recovery")
      chain = '{"reset_overlap", "row_inversion", "lost_line_zero_long", "lost_line_zero_medium",
                "lost_line_zero_short", "frame_error_order", "double_line_zero",
                "stagger_line_zero", "lost_rows_random", "lost_short_rows", "lost_partner_rows",
                "lost_short_rows_stagger", "restart_line_zero", "lm_bound"};
    else
      fail($sformatf("unknown chain %s", group));
  endfunction

  // Options that depend on the run, read again for every run of a chain
  function automatic void run_options();
    hdr_bench_run::name = test_name;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = default_watchdog(test_name);
    // The lost_late run needs rows whose compressed size falls from line 0
    // to line 1, so its images are noisier at line 0.
    if (!$value$plusargs("amp_base=%d", amp_base))
      amp_base = (test_name == "lost_late") ? 600 : 10;
    if (!$value$plusargs("amp_step=%d", amp_step))
      amp_step = (test_name == "lost_late") ? -190 : 4;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    read_chain();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    if (!$value$plusargs("ingress_ns=%f", ingress_period_ns))
      ingress_period_ns = 1.428;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("lines=%d", lines))
      lines = 0;
    run_options();
    void'($urandom(seed));
  end

  // ====================================================================
  // Clocks and resets
  // ====================================================================
  logic clk_core    = 1'b0;
  logic clk_ingress = 1'b0;
  logic rst_core_n    = 1'b0;
  logic rst_ingress_n = 1'b0;
  bit   ingress_clock_run = 1'b1;

  // The ingress clock starts 301 ps after the core clock. The offset is not
  // a multiple of 3 ps, so no ingress edge ever meets a core edge at the
  // default periods, and the latency count is never a tie.
  initial begin
    int period_ps;
    int high_ps;
    #1;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      clk_core = 1'b1;
      #(high_ps * 1ps);
      clk_core = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  initial begin
    int period_ps;
    int high_ps;
    #1.301;
    period_ps = $rtoi(ingress_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      if (!ingress_clock_run)
        wait (ingress_clock_run);
      clk_ingress = 1'b1;
      #(high_ps * 1ps);
      clk_ingress = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // ====================================================================
  // Device under test
  // ====================================================================
  logic         ingress_valid  = 1'b0;
  logic         ingress_ready;
  logic [47:0]  ingress_pixels = '0;
  logic [16:0]  ingress_tag    = '0;
  logic         egress_valid;
  logic         egress_ready   = 1'b0;
  logic [143:0] egress_pixels;
  logic [19:0]  egress_tag;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  hdr_deinterleaver dut (
    .clk_core       (clk_core),
    .clk_ingress    (clk_ingress),
    .rst_core_n     (rst_core_n),
    .rst_ingress_n  (rst_ingress_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_pixels (ingress_pixels),
    .ingress_tag    (ingress_tag),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_pixels  (egress_pixels),
    .egress_tag     (egress_tag),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Failure reporting
  // ====================================================================
  int errors = 0;
  int error_limit = 20;
  int row_failures = 0;
  bit row_bad = 1'b0;

  initial
    void'($value$plusargs("error_limit=%d", error_limit));

  // Two messages a row are enough to locate a fault
  function automatic void row_fail(string message);
    row_failures++;
    row_bad = 1'b1;
    if (row_failures <= 2)
      fail(message);
    else
      errors++;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // ====================================================================
  // Sender
  // ====================================================================
  typedef struct packed {
    logic [16:0] tag;
    logic [47:0] pixels;
  } beat_t;

  beat_t  tx_queue [$];
  int     tx_seed [$];
  bit     tx_offered = 1'b0;
  bit     tx_hold = 1'b0;
  int     tx_idle_percent = 0;
  longint tx_pushed = 0;
  longint tx_accepted = 0;
  longint tx_skipped = 0;
  longint ingress_edges = 0;
  longint last_accept_edge = 0;

  // Rate window, opened by the first S beat while measure_on is set
  bit     measure_on = 1'b0;
  longint measure_first_edge = -1;
  longint measure_last_edge = 0;
  longint measure_beats = 0;
  longint measure_stalls = 0;
  longint watch_from = 0;
  longint watch_to = 0;
  longint watch_stalls = 0;
  longint row_start_index [int];

  // Widths as the block will apply them, followed at push time
  int     tx_width_register = 1920;
  int     tx_stream_width [12];

  function automatic logic [16:0] make_tag(int kind, int camera, int line, bit first, bit last);
    return {kind[1:0], camera[1:0], line[10:0], first, last};
  endfunction

  function automatic void push_beat(logic [16:0] tag, logic [47:0] pixels, int image_seed);
    beat_t beat;
    beat.tag = tag;
    beat.pixels = pixels;
    tx_queue.push_back(beat);
    tx_seed.push_back(image_seed);
    tx_pushed++;
  endfunction

  // Pushes beats 0 to sent - 1 of a row, with last on beat last_at (none if
  // negative) and first on beat 0 unless without_first is set.
  function automatic longint push_row(int kind, int camera, int line, int image_seed,
                                      int sent, int last_at, bit without_first = 1'b0);
    longint start;
    start = tx_pushed;
    if (kind != KIND_CONFIG && line == 0)
      tx_stream_width[stream_of(kind, camera)] = tx_width_register;
    for (int t = 0; t < sent; t++)
      push_beat(make_tag(kind, camera, line, t == 0 && !without_first, t == last_at),
                beat_pixels(image_seed, camera, kind, line, t), image_seed);
    return start;
  endfunction

  function automatic longint push_good_row(int kind, int camera, int line, int image_seed);
    int beats;
    beats = tx_row_beats(kind, camera, line);
    return push_row(kind, camera, line, image_seed, beats, beats - 1);
  endfunction

  function automatic int tx_row_beats(int kind, int camera, int line);
    if (line == 0)
      return tx_width_register / 4;
    return tx_stream_width[stream_of(kind, camera)] / 4;
  endfunction

  function automatic logic [47:0] command(int opcode, int address, int data);
    return {opcode[7:0], address[7:0], data[31:0]};
  endfunction

  // One configuration packet of up to four commands
  function automatic void push_config(logic [47:0] commands [$]);
    for (int i = 0; i < commands.size(); i++) begin
      push_beat(make_tag(KIND_CONFIG, 0, 0, i == 0, i == commands.size() - 1), commands[i], 0);
      if (commands[i][47:40] == OP_WRITE && commands[i][39:32] == REG_WIDTH &&
          width_legal(commands[i][31:0]))
        tx_width_register = commands[i][31:0];
    end
  endfunction

  function automatic void push_width(int width);
    logic [47:0] commands [$];
    if (verbose)
      $display("WIDTH %0d at beat %0d", width, tx_pushed);
    commands.push_back(command(OP_WRITE, REG_WIDTH, width));
    push_config(commands);
  endfunction

  function automatic void push_status_request();
    logic [47:0] commands [$];
    commands.push_back(command(OP_STATUS, 0, 0));
    push_config(commands);
  endfunction

  function automatic void tx_core_reset_shadow();
    tx_width_register = 1920;
    for (int s = 0; s < 12; s++)
      tx_stream_width[s] = 1920;
  endfunction

  always @(posedge clk_ingress) begin
    ingress_edges++;
    if (measure_on && ingress_valid && !ingress_ready)
      measure_stalls++;
    if (tx_accepted + tx_skipped >= watch_from && tx_accepted + tx_skipped < watch_to && ingress_valid && !ingress_ready)
      watch_stalls++;
    if (ingress_valid && ingress_ready) begin
      if (measure_on && measure_first_edge < 0 && ingress_tag[16:15] == KIND_SHORT)
        measure_first_edge = ingress_edges;
      if (measure_on && measure_first_edge >= 0) begin
        measure_beats++;
        measure_last_edge = ingress_edges;
      end
      model_beat(tx_queue[0].tag, tx_queue[0].pixels, tx_seed[0]);
      void'(tx_queue.pop_front());
      void'(tx_seed.pop_front());
      tx_offered = 1'b0;
      tx_accepted++;
      last_accept_edge = ingress_edges;
    end
    if (!tx_offered && !tx_hold && tx_queue.size() > 0)
      if (tx_idle_percent == 0 || $urandom_range(99) >= tx_idle_percent)
        tx_offered = 1'b1;
    ingress_valid <= tx_offered;
    if (tx_offered) begin
      ingress_tag <= tx_queue[0].tag;
      ingress_pixels <= tx_queue[0].pixels;
    end
  end

  // Beat indices are counted at push time, so beats taken out of the
  // queue still count.
  task automatic wait_accepted(longint count);
    while (tx_accepted + tx_skipped < count)
      @(posedge clk_ingress);
  endtask

  task automatic wait_sent();
    while (tx_queue.size() > 0)
      @(posedge clk_ingress);
  endtask

  // Stops offering after beat index (counted from 0) has been accepted
  task automatic hold_after(longint index);
    while (tx_accepted + tx_skipped < index)
      @(posedge clk_ingress);
    tx_hold = 1'b1;
    wait_accepted(index + 1);
    @(posedge clk_ingress);
  endtask

  // Deletes queued beats with indices first to last - 1
  function automatic void drop_queued(longint first, longint last);
    longint position;
    position = first - tx_accepted - tx_skipped;
    for (longint i = first; i < last; i++) begin
      tx_queue.delete(position);
      tx_seed.delete(position);
    end
    tx_skipped += last - first;
  endfunction

  // ====================================================================
  // Egress ready
  // ====================================================================
  int  rx_ready_percent = 100;
  bit  rx_stop = 1'b0;

  always @(posedge clk_core) begin
    if (rx_stop)
      egress_ready <= 1'b0;
    else if (rx_ready_percent >= 100)
      egress_ready <= 1'b1;
    else
      egress_ready <= ($urandom_range(99) < rx_ready_percent);
  end

  // ====================================================================
  // Reference state
  // ====================================================================
  // Streams 0 to 7 are L/M (2 camera + exposure), 8 to 11 are S (8 + camera).
  function automatic int stream_of(int kind, int camera);
    return (kind == KIND_SHORT) ? 8 + camera : 2 * camera + kind;
  endfunction

  function automatic bit width_legal(int unsigned value);
    return value >= 16 && value <= 1920 && value % 4 == 0;
  endfunction

  typedef struct {
    int       line;
    bit [1:0] frame;
    int       width;
    int       image_seed;
    bit       dropped;
    bit       no_prev;
    int       words;
  } row_record_t;

  typedef struct {
    int       id;
    int       camera;
    int       line;
    int       beats;
    bit       frame_error;
    bit       long_missing;
    bit       medium_missing;
    int       long_seed;
    int       medium_seed;
    int       accepted;
    int       real_min;
    int       real_max;
    bit       closed;
    bit       may_lose;
    bit       long_either;
    bit       medium_either;
    bit       flag_either;
  } expected_row_t;

  typedef struct {
    longint   cycle;
    realtime  accepted_at;
    int       row;
    logic [47:0] pixels;
  } stamp_t;

  // A packet that a CONTROL clear met while pending may be formed on
  // either side of the clear, so it keeps the counts before the clear as
  // its ceiling and may go down to zero.
  typedef struct {
    int       low [COUNTERS];
    int       at_request [COUNTERS];
    int       ceiling [COUNTERS];
    int       frame_or;
    int       frame_and;
    bit       may_lose;
    bit       mode;
    bit       queued;
    bit       formed;
    bit       met_clear;
  } expected_status_t;

  typedef struct {
    int       mode;
    int       values [15];
  } case_packet_t;

  // Splitter view
  bit       stream_open [12];
  int       stream_line [12];
  bit [1:0] stream_frame [12];
  int       stream_width [12];
  bit       stream_last_dropped [8];
  int       stream_prev_line [8];
  bit       stream_has_prev [8];
  int       width_register;

  bit       row_active;
  bit       row_discarding;
  bit       row_unopened;
  int       row_kind;
  int       row_camera;
  int       row_line;
  int       row_beats;
  int       row_count;
  int       row_short_id;

  // Rows by stream, oldest first, and rows the decoder has finished with
  row_record_t records [8][$];
  longint   stream_words [8];
  longint   stream_read_words [8];
  int       overflow_plan [int];
  int       reference_words [int];
  int       reference_status [COUNTERS];
  bit       reference_status_valid = 1'b0;

  bit [15:0] frame_error_flags;
  int       count [COUNTERS];
  int       sent_count [COUNTERS];
  int       slack_low [COUNTERS];
  int       slack_high [COUNTERS];

  expected_row_t    expected [$];
  stamp_t           stamps [$];
  expected_status_t expected_status [$];
  int       next_row_id = 1;
  bit       merge_status = 1'b0;

  // COUNTER_MODE as the stream sets it, and the floor of peak_blocks that
  // the last clear-on-read packet left
  bit       counter_mode = 1'b0;
  int       peak_floor = 0;
  bit       peak_floor_valid = 1'b0;
  bit       peak_exact = 1'b0;

  // Pending reset effects
  bit       core_reset_pending = 1'b0;
  bit       ingress_cut_pending = 1'b0;

  // Accepted beat that last carried first, counted from 0
  longint   last_first_index = -1;

  // Figures
  int       worst_latency = 0;
  int       worst_first_latency = 0;
  bit       latency_checked = 1'b0;
  longint   short_beats_taken = 0;

  function automatic void model_core_reset();
    for (int s = 0; s < 12; s++) begin
      stream_open[s] = 1'b0;
      stream_line[s] = LAST_LINE_AT_RESET;
      stream_frame[s] = 2'd0;
      stream_width[s] = 1920;
    end
    for (int s = 0; s < 8; s++) begin
      stream_last_dropped[s] = 1'b0;
      stream_has_prev[s] = 1'b0;
      stream_prev_line[s] = 0;
      records[s].delete();
      stream_words[s] = 0;
      stream_read_words[s] = 0;
    end
    width_register = 1920;
    peak_cleared = 1'b0;
    counter_mode = 1'b0;
    peak_floor = 0;
    peak_floor_valid = 1'b0;
    row_active = 1'b0;
    row_discarding = 1'b0;
    frame_error_flags = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      count[i] = 0;
      sent_count[i] = 0;
      slack_low[i] = 0;
      slack_high[i] = 0;
    end
    for (int i = 0; i < expected.size(); i++)
      expected[i].may_lose = 1'b1;
    for (int i = 0; i < expected_status.size(); i++)
      expected_status[i].may_lose = 1'b1;
  endfunction

  function automatic void bump(int index, int amount = 1);
    count[index] += amount;
  endfunction

  function automatic void set_frame_flag(int camera, int frame, bit value);
    frame_error_flags[4 * camera + frame] = value;
    for (int i = 0; i < expected_status.size(); i++) begin
      expected_status[i].frame_or |= frame_error_flags;
      expected_status[i].frame_and &= frame_error_flags;
    end
  endfunction

  // ------------------------------------------------------------------
  // Pool accounting
  // ------------------------------------------------------------------
  // A row is rebuilt once it is retired or is one of the two oldest live
  // rows of its stream. Blocks are freed when all 24 of their words have
  // been read, so each stream keeps its partly written tail block.
  function automatic int blocks_in_use();
    int used;
    used = 0;
    for (int s = 0; s < 8; s++) begin
      longint read_words;
      int live;
      read_words = stream_read_words[s];
      live = 0;
      for (int i = 0; i < records[s].size(); i++) begin
        if (records[s][i].dropped)
          continue;
        live++;
        if (live <= 2)
          read_words += records[s][i].words;
      end
      used += (stream_words[s] + BLOCK_WORDS - 1) / BLOCK_WORDS - read_words / BLOCK_WORDS;
    end
    return used;
  endfunction

  function automatic void retire(int stream, int index);
    if (!records[stream][index].dropped)
      stream_read_words[stream] += records[stream][index].words;
    records[stream].delete(index);
  endfunction

  // ------------------------------------------------------------------
  // Splitter reference
  // ------------------------------------------------------------------
  // A row of (row_frame, row_line) lies at or before (frame - 1, line),
  // with frames read modulo 4 and a row two or three frames back read as
  // not before, as the row tracker reads them.
  function automatic bit passed_by_row(bit [1:0] row_frame, int row_line, bit [1:0] frame, int line);
    bit [1:0] distance;
    distance = frame - 2'd1 - row_frame;
    return distance == 2'd1 || (distance == 2'd0 && row_line <= line);
  endfunction

  function automatic bit frame_older(bit [1:0] row_frame, int line, bit [1:0] frame, int s_line);
    bit [1:0] distance;
    distance = frame - row_frame;
    if (distance == 2'd1 || distance == 2'd2)
      return 1'b1;
    if (distance == 2'd3)
      return 1'b0;
    return line < s_line;
  endfunction

  // A stream's last line is its 11-bit next line minus one, so a stream
  // with no row since the reset stands at line 2047.
  localparam int LAST_LINE_AT_RESET = 2047;

  function automatic int line_after(int line);
    return (line + 1) % 2048;
  endfunction

  // Frame of a row. The order of section 2.1 bounds it from below by
  // where the camera's other two streams stand: after the S row of (f, n)
  // an L or M row is above (f, n), and after the L or M row of (f, n) an
  // S row or the other exposure's row is above (f - 1, n). A row of line 0
  // is above its own stream's frame. The row takes the lowest frame that
  // all bounds allow, as a step of 0 to 3 frames from its stream's frame.
  function automatic int relative_frame(int stream, bit [1:0] own);
    bit [1:0] distance;
    distance = stream_frame[stream] - own;
    return distance == 2'd3 ? -1 : int'(distance);
  endfunction

  function automatic void other_streams(int kind, int camera, output int other [2]);
    if (kind == KIND_SHORT) begin
      other[0] = stream_of(KIND_LONG, camera);
      other[1] = stream_of(KIND_MEDIUM, camera);
    end else begin
      other[0] = stream_of(KIND_SHORT, camera);
      other[1] = stream_of(kind == KIND_LONG ? KIND_MEDIUM : KIND_LONG, camera);
    end
  endfunction

  function automatic int frame_step(int kind, int camera, int line);
    int stream;
    int other [2];
    int step;
    stream = stream_of(kind, camera);
    other_streams(kind, camera, other);
    step = line == 0 ? 1 : 0;
    foreach (other[i])
      if (stream_open[other[i]]) begin
        int bound;
        bit reached;
        reached = line <= stream_line[other[i]];
        bound = relative_frame(other[i], stream_frame[stream]);
        if (other[i] >= 8)
          bound += reached ? 1 : 0;
        else
          bound -= reached ? 0 : 1;
        if (bound > step)
          step = bound;
      end
    return step;
  endfunction

  // A stream that stands below the bound that the row sets for it is
  // brought forward: after an S row of (f, n) an L or M stream below f to
  // (f, n), after an L or M row of (f, n) a stream below f - 1 to
  // (f - 1, n). It takes the WIDTH register. A stream that has not
  // started since the core reset is brought forward too.
  function automatic void bring_forward(int kind, int camera, int line, int step);
    int stream;
    int other [2];
    stream = stream_of(kind, camera);
    other_streams(kind, camera, other);
    foreach (other[i]) begin
      int behind;
      behind = relative_frame(other[i], stream_frame[stream]) - step;
      if (kind == KIND_SHORT ? behind < 0 : behind < -1) begin
        stream_frame[other[i]] = stream_frame[stream] + step - (kind == KIND_SHORT ? 0 : 1);
        stream_line[other[i]] = line;
        stream_width[other[i]] = width_register;
      end
    end
  endfunction

  // A row whose first beat carries last is dropped before the raw store
  // opens it, so it leaves no ring entry behind.
  function automatic void drop_long_medium(int stream, bit opened = 1'b1);
    int camera;
    camera = stream / 2;
    set_frame_flag(camera, stream_frame[stream], 1'b1);
    stream_last_dropped[stream] = 1'b1;
    if (!row_unopened && records[stream].size() > 0 && !records[stream][$].dropped) begin
      records[stream][$].dropped = 1'b1;
      stream_words[stream] -= records[stream][$].words;
      if (!opened)
        void'(records[stream].pop_back());
    end
  endfunction

  function automatic int find_expected(int id);
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].id == id)
        return i;
    return -1;
  endfunction

  // Ends an S row that stops short: the block completes it with fill beats
  function automatic void close_short(int real_min, int real_max);
    int index;
    index = find_expected(row_short_id);
    if (index < 0)
      return;
    expected[index].real_min = real_min;
    expected[index].real_max = real_max;
    expected[index].closed = 1'b1;
    if (real_min < expected[index].beats)
      bump(FILLED_ROWS);
  endfunction

  // The row in progress has been cut by a first beat or an ingress reset
  function automatic void cut_row(int flushed_max);
    int stream;
    row_active = 1'b0;
    if (row_discarding || row_kind == KIND_CONFIG) begin
      row_discarding = 1'b0;
      return;
    end
    if (row_count >= row_beats && row_kind == KIND_SHORT)
      return;
    bump(LENGTH_ERRORS);
    stream = stream_of(row_kind, row_camera);
    if (row_kind == KIND_SHORT) begin
      close_short(row_count > flushed_max ? row_count - flushed_max : 0, row_count);
    end else begin
      drop_long_medium(stream);
    end
  endfunction

  // ------------------------------------------------------------------
  // Planned S rows
  // ------------------------------------------------------------------
  // While plan_rows is set, each S row takes its flags and partners from
  // the plan in stream order, not from the reference's lookup. A seed of
  // MISSING expects the exposure flagged missing. An exposure marked
  // either may come out flagged with zero pixels or unflagged with the
  // pixels of its seed, and a frame_error of -1 may come out either way.
  // A seed of FROM_MODEL leaves the exposure to the reference. The
  // reference must agree with every outcome that the plan states.
  localparam int MISSING    = -1;
  localparam int FROM_MODEL = -2;

  typedef struct {
    int camera;
    int line;
    int long_seed;
    bit long_either;
    int medium_seed;
    bit medium_either;
    int frame_error;
  } planned_row_t;

  bit           plan_rows = 1'b0;
  planned_row_t plan [$];
  string        plan_labels [$];
  string        row_label [int];

  function automatic void plan_row(int camera, int line, int long_seed, int medium_seed,
                                   int frame_error, string label, bit long_either = 1'b0,
                                   bit medium_either = 1'b0);
    planned_row_t row;
    row.camera = camera;
    row.line = line;
    row.long_seed = long_seed;
    row.long_either = long_either;
    row.medium_seed = medium_seed;
    row.medium_either = medium_either;
    row.frame_error = frame_error;
    plan.push_back(row);
    plan_labels.push_back(label);
  endfunction

  function automatic bit plan_allows(int seed, bit either, bit missing, int found_seed);
    if (seed == FROM_MODEL)
      return 1'b1;
    if (missing)
      return either || seed == MISSING;
    return seed == found_seed;
  endfunction

  function automatic expected_row_t planned(expected_row_t row);
    planned_row_t step;
    string label;
    if (plan.size() == 0) begin
      fail($sformatf("S row camera %0d line %0d is not in the plan", row.camera, row.line));
      return row;
    end
    step = plan.pop_front();
    label = plan_labels.pop_front();
    row_label[row.id] = label;
    if (step.camera != row.camera || step.line != row.line)
      fail($sformatf("S row camera %0d line %0d taken where the plan has camera %0d line %0d",
                     row.camera, row.line, step.camera, step.line));

    // Reference against the plan
    if (!plan_allows(step.long_seed, step.long_either, row.long_missing, row.long_seed) ||
        !plan_allows(step.medium_seed, step.medium_either, row.medium_missing, row.medium_seed) ||
        (step.frame_error >= 0 && row.frame_error != step.frame_error))
      fail($sformatf("%s: the reference gives S row camera %0d line %0d L seed %0d, M seed %0d, frame_error %0d",
                     label, row.camera, row.line, row.long_missing ? MISSING : row.long_seed,
                     row.medium_missing ? MISSING : row.medium_seed, row.frame_error));

    if (step.long_seed != FROM_MODEL) begin
      row.long_missing = step.long_seed == MISSING;
      row.long_seed = step.long_seed;
      row.long_either = step.long_either;
    end
    if (step.medium_seed != FROM_MODEL) begin
      row.medium_missing = step.medium_seed == MISSING;
      row.medium_seed = step.medium_seed;
      row.medium_either = step.medium_either;
    end
    row.frame_error = step.frame_error == 1;
    row.flag_either = step.frame_error < 0;
    return row;
  endfunction

  function automatic bit row_has_key(row_record_t record, bit [1:0] frame, int line);
    return record.frame == frame && record.line == line;
  endfunction

  function automatic void start_short_row(int camera, int line, int image_seed);
    expected_row_t row;
    int stream;
    bit [1:0] row_frame;
    stream = stream_of(KIND_SHORT, camera);
    row_frame = stream_frame[stream];
    row.id = next_row_id++;
    row.camera = camera;
    row.line = line;
    row.beats = row_beats;
    row.frame_error = frame_error_flags[4 * camera + row_frame];
    row.accepted = 0;
    row.real_min = row_beats;
    row.real_max = row_beats;
    row.closed = 1'b0;
    row.may_lose = 1'b0;
    row.long_either = 1'b0;
    row.medium_either = 1'b0;
    row.flag_either = 1'b0;
    for (int e = 0; e < 2; e++) begin
      int partner;
      bit found;
      int found_seed;
      partner = 2 * camera + e;
      found = 1'b0;
      found_seed = 0;

      // Older rows at the head
      while (records[partner].size() > 0 &&
             frame_older(records[partner][0].frame, records[partner][0].line, row_frame, line))
        retire(partner, 0);

      // Newer head passed over when a later row has the key
      if (records[partner].size() > 0 && !row_has_key(records[partner][0], row_frame, line))
        for (int i = 1; i < records[partner].size(); i++)
          if (row_has_key(records[partner][i], row_frame, line)) begin
            repeat (i)
              retire(partner, 0);
            break;
          end

      // The partner's slot is freed once this S row has left the aligner,
      // so a repeated S row of the same line finds it gone.
      if (records[partner].size() > 0 && row_has_key(records[partner][0], row_frame, line)) begin
        found = !records[partner][0].dropped && records[partner][0].width == stream_width[stream];
        found_seed = found ? records[partner][0].image_seed : 0;
        retire(partner, 0);
      end
      if (e == 0) begin
        row.long_missing = !found;
        row.long_seed = found_seed;
      end else begin
        row.medium_missing = !found;
        row.medium_seed = found_seed;
      end
    end
    if (plan_rows)
      row = planned(row);
    expected.push_back(row);
    row_short_id = row.id;
    bump(SHORT_ROWS);
    if (row.long_missing)
      bump(LONG_MISSING);
    if (row.medium_missing)
      bump(MEDIUM_MISSING);
    if (line == 0)
      bump(FRAMES);
  endfunction

  function automatic void start_long_medium_row(int kind, int camera, int line, int image_seed);
    row_record_t record;
    int stream;
    bit no_prev;
    stream = stream_of(kind, camera);
    no_prev = line == 0 || stream_last_dropped[stream] || !stream_has_prev[stream] ||
              stream_prev_line[stream] != line - 1;
    record.line = line;
    record.frame = stream_frame[stream];
    record.width = stream_width[stream];
    record.image_seed = image_seed;
    record.dropped = 1'b0;
    record.no_prev = no_prev;
    // Once this row of (f, n) has started, no S row still to come can take
    // a row of the stream at (f - 1, n) or before, so such rows at the
    // head are retired. A row that still finds the ring full is never
    // opened and counts as an overflow drop.
    while (records[stream].size() > 0 &&
           passed_by_row(records[stream][0].frame, records[stream][0].line, stream_frame[stream], line))
      retire(stream, 0);
    row_unopened = records[stream].size() >= RING_ENTRIES;
    if (row_unopened) begin
      bump(OVERFLOW_DROPS);
      set_frame_flag(camera, stream_frame[stream], 1'b1);
      stream_last_dropped[stream] = 1'b1;
      return;
    end
    record.words = row_words(image_seed, camera, kind, line, stream_width[stream], no_prev);
    if (reference_words.exists(plan_key(stream, 0, line)) && !no_prev == (line != 0) &&
        reference_words[plan_key(stream, 0, line)] != record.words)
      fail($sformatf("stream %0d line %0d: bench codec gives %0d words, reference model %0d",
                     stream, line, record.words, reference_words[plan_key(stream, 0, line)]));
    records[stream].push_back(record);
    stream_words[stream] += record.words;
    stream_last_dropped[stream] = 1'b0;
    stream_has_prev[stream] = 1'b1;
    stream_prev_line[stream] = line;
  endfunction

  // A config command takes effect in stream order
  function automatic void config_command(logic [47:0] word);
    int opcode;
    int address;
    int unsigned data;
    opcode = word[47:40];
    address = word[39:32];
    data = word[31:0];
    if (opcode == OP_NOP)
      return;
    if (opcode == OP_STATUS) begin
      bump(STATUS_REQUESTS);
      if (merge_status && expected_status.size() > 0 && !expected_status[$].may_lose)
        merge_request();
      else
        push_expected_status();
      return;
    end
    if (opcode == OP_WRITE && address == REG_MODE && data[31:1] == 0) begin
      counter_mode = data[0];
      bump(CONFIG_WRITES);
      return;
    end
    if (opcode == OP_WRITE && address == REG_WIDTH && width_legal(data)) begin
      width_register = data;
      bump(CONFIG_WRITES);
      return;
    end
    if (opcode == OP_WRITE && address == REG_CONTROL) begin
      if (data[0]) begin
        clear_pending_status();
        for (int i = 0; i < COUNTERS; i++)
          if (i != FREE_BLOCKS && i != PEAK_BLOCKS && i != FRAME_ERRORS) begin
            count[i] = 0;
            sent_count[i] = 0;
            slack_low[i] = 0;
            slack_high[i] = 0;
          end
        // The write that clears the counters may or may not count itself,
        // and peak_blocks may restart from zero with blocks in use.
        slack_low[CONFIG_WRITES] = 1;
        peak_cleared = 1'b1;
        peak_floor_valid = 1'b0;
      end
      bump(CONFIG_WRITES);
      return;
    end
    bump(CONFIG_ERRORS);
  endfunction

  // Marks the packets that a CONTROL clear meets before they are formed
  function automatic void clear_pending_status();
    for (int p = 0; p < expected_status.size(); p++) begin
      if (expected_status[p].may_lose)
        continue;
      expected_status[p].met_clear = 1'b1;
      for (int i = 0; i < COUNTERS; i++)
        if (saturate(count[i] + slack_high[i]) > expected_status[p].ceiling[i])
          expected_status[p].ceiling[i] = saturate(count[i] + slack_high[i]);
    end
  endfunction

  // With the egress held, a request joins the packet whose beat 0 waits
  // only in that packet's mode and with no request queued behind it.
  // Requests queued behind it form one packet in the mode of the last.
  function automatic void merge_request();
    if (expected_status[$].formed) begin
      push_expected_status();
    end else if (expected_status[$].queued) begin
      expected_status[$].mode = counter_mode;
    end else if (expected_status[$].mode != counter_mode) begin
      push_expected_status();
      expected_status[$].queued = 1'b1;
    end
  endfunction

  function automatic void push_expected_status();
    expected_status_t status;
    for (int i = 0; i < COUNTERS; i++) begin
      status.low[i] = count[i];
      status.at_request[i] = count[i];
      status.ceiling[i] = 0;
    end
    status.mode = counter_mode;
    status.queued = 1'b0;
    status.formed = 1'b0;
    status.met_clear = 1'b0;
    foreach (status.low[i])
      if (i == SHORT_ROWS || i == FILLED_ROWS || i == LONG_MISSING || i == MEDIUM_MISSING ||
          i == FRAMES)
        status.low[i] = sent_count[i];
    status.frame_or = frame_error_flags;
    status.frame_and = frame_error_flags;
    status.may_lose = 1'b0;
    expected_status.push_back(status);
  endfunction

  // Every accepted ingress beat passes through here in stream order
  function automatic void model_beat(logic [16:0] tag, logic [47:0] pixels, int image_seed);
    int kind;
    int camera;
    int line;
    bit first;
    bit last;
    int stream;
    kind = tag[16:15];
    camera = tag[14:13];
    line = tag[12:2];
    first = tag[1];
    last = tag[0];

    // Beats accepted between a core reset request and the fall of
    // ingress_ready sit in the FIFO and are flushed.
    if (core_reset_pending)
      return;

    if (first) begin
      last_first_index = tx_accepted;
      if (verbose)
        $display("%0.3f ns: row kind %0d camera %0d line %0d%s", $realtime, kind, camera, line,
                 row_active ? ", cutting the row in progress" : "");
      if (row_active)
        cut_row(0);
      row_active = 1'b1;
      row_discarding = 1'b0;
      row_kind = kind;
      row_camera = camera;
      row_line = line;
      row_count = 0;
      if (kind != KIND_CONFIG) begin
        stream = stream_of(kind, camera);
        if (!stream_open[stream] && line != 0) begin
          row_discarding = 1'b1;
        end else begin
          int step;
          bit in_order;
          step = frame_step(kind, camera, line);
          bring_forward(kind, camera, line, step);
          in_order = line == 0 || (stream_open[stream] && line == line_after(stream_line[stream]));
          stream_frame[stream] = stream_frame[stream] + step;
          if (step != 0)
            stream_width[stream] = width_register;
          stream_line[stream] = line;
          if (line == 0) begin
            bit [1:0] distant_frame;
            stream_open[stream] = 1'b1;
            // A frame start clears the flag of the frame two apart, since
            // a row of the new frame may already have been dropped.
            distant_frame = stream_frame[stream] + 2'd2;
            set_frame_flag(camera, distant_frame, 1'b0);
          end else if (!in_order) begin
            bump(ORDER_ERRORS);
            // The drop flags the frame that the row starts or belongs to
            if (kind != KIND_SHORT) begin
              set_frame_flag(camera, stream_frame[stream], 1'b1);
              stream_last_dropped[stream] = 1'b1;
              stream_has_prev[stream] = 1'b1;
              stream_prev_line[stream] = line;
              row_discarding = 1'b1;
            end
          end
        end
        row_beats = stream_width[stream] / 4;
        if (!row_discarding) begin
          if (kind == KIND_SHORT)
            start_short_row(camera, line, image_seed);
          else
            start_long_medium_row(kind, camera, line, image_seed);
        end
      end
    end else if (!row_active) begin
      bump(DISCARDED_BEATS);
      return;
    end

    if (row_discarding) begin
      bump(DISCARDED_BEATS);
      if (last)
        row_active = 1'b0;
      return;
    end

    if (row_kind == KIND_CONFIG) begin
      config_command(pixels);
      if (last)
        row_active = 1'b0;
      return;
    end

    stream = stream_of(row_kind, row_camera);
    row_count++;
    if (row_count > row_beats) begin
      // Too long: the row ends at the extra beat, the rest is discarded
      bump(LENGTH_ERRORS);
      bump(DISCARDED_BEATS);
      if (row_kind != KIND_SHORT)
        drop_long_medium(stream);
      row_discarding = 1'b1;
      if (last)
        row_active = 1'b0;
      return;
    end

    if (row_kind == KIND_SHORT) begin
      int index;
      stamp_t stamp;
      stamp.cycle = core_edges + 1;
      stamp.accepted_at = $realtime;
      stamp.pixels = pixels;
      stamp.row = row_short_id;
      stamps.push_back(stamp);
      index = find_expected(row_short_id);
      if (index >= 0) begin
        expected[index].accepted = row_count;
        if (row_count == row_beats)
          expected[index].closed = 1'b1;
      end
    end

    if (last) begin
      row_active = 1'b0;
      if (row_count < row_beats) begin
        bump(LENGTH_ERRORS);
        if (row_kind == KIND_SHORT) begin
          close_short(row_count, row_count);
        end else begin
          // The early last beat of an L or M row is not forwarded, so it
          // counts as discarded.
          drop_long_medium(stream, row_count > 1);
          bump(DISCARDED_BEATS);
        end
      end else if (row_kind != KIND_SHORT) begin
        bump(row_kind == KIND_LONG ? LONG_ROWS : MEDIUM_ROWS);
        if (overflow_plan.exists(plan_key(stream, stream_frame[stream], row_line))) begin
          bump(OVERFLOW_DROPS);
          drop_long_medium(stream);
        end
      end
    end
  endfunction

  function automatic int plan_key(int stream, int frame, int line);
    return (stream * 4 + frame) * 4096 + line;
  endfunction

  // ====================================================================
  // Egress scoreboard
  // ====================================================================
  longint core_edges = 0;
  bit     rx_row_open = 1'b0;
  int     rx_beat = 0;
  int     rx_real = 0;
  bit     rx_filling = 1'b0;
  bit     rx_status_open = 1'b0;
  int     rx_status_words [COUNTERS];
  int     packets_since_reset = 0;
  longint rows_received = 0;
  longint status_received = 0;
  longint core_reset_edge = -1;
  bit     egress_quiet_window = 1'b0;
  bit     power_on_window = 1'b1;

  // Triplet rows as they left, with the flags of their first beat
  typedef struct {
    int       camera;
    int       line;
    bit [2:0] flags;
    bit       bad;
  } finished_row_t;

  finished_row_t finished [$];
  bit [2:0] rx_flags = 3'b000;
  bit       rx_pixels_bad = 1'b0;

  // Flip-flops start at any value, so the egress outputs mean nothing
  // until the power-on reset has been seen for EGRESS_FALL_LIMIT cycles.
  always @(posedge clk_core) begin
    core_edges++;
    if (egress_quiet_window && core_edges >= core_reset_edge + EGRESS_FALL_LIMIT + 1 &&
        egress_valid)
      fail("egress_valid high after a core reset request");
    if (power_on_window && core_edges >= EGRESS_FALL_LIMIT + 1 && egress_valid)
      fail("egress_valid high during the power-on reset");
    if (core_reset_edge >= 0 && core_edges == core_reset_edge + EGRESS_FALL_LIMIT + 1)
      drop_lost_rows();
    if (egress_valid && egress_ready && !power_on_window) begin
      if (egress_tag[19])
        status_beat();
      else
        triplet_beat();
    end
  end

  // Rows and packets that were cut by a core reset can no longer appear
  function automatic void drop_lost_rows();
    while (expected.size() > 0 && expected[0].may_lose)
      void'(expected.pop_front());
    while (expected_status.size() > 0 && expected_status[0].may_lose)
      void'(expected_status.pop_front());
    rx_row_open = 1'b0;
    rx_status_open = 1'b0;
    packets_since_reset = 0;
  endfunction

  function automatic void triplet_beat();
    int camera;
    int line;
    bit first;
    bit last;
    bit filled;
    string where;
    logic [47:0] sent_pixels;
    finished_row_t done;
    camera = egress_tag[18:17];
    line = egress_tag[16:6];
    first = egress_tag[5];
    last = egress_tag[4];
    filled = egress_tag[0];

    if (rx_status_open) begin
      fail("triplet beat inside a status packet");
      rx_status_open = 1'b0;
    end

    if (!rx_row_open) begin
      if (!first) begin
        fail($sformatf("triplet beat without first outside a row (camera %0d line %0d)", camera, line));
        return;
      end
      while (expected.size() > 0 && expected[0].may_lose &&
             (expected[0].camera != camera || expected[0].line != line))
        void'(expected.pop_front());
      if (expected.size() == 0) begin
        fail($sformatf("unexpected triplet row camera %0d line %0d", camera, line));
        return;
      end
      rx_row_open = 1'b1;
      row_failures = 0;
      row_bad = 1'b0;
      rx_pixels_bad = 1'b0;
      rx_flags = egress_tag[3:1];
      if (expected[0].long_either)
        expected[0].long_missing = egress_tag[2];
      if (expected[0].medium_either)
        expected[0].medium_missing = egress_tag[1];
      if (expected[0].flag_either)
        expected[0].frame_error = egress_tag[3];
      rx_beat = 0;
      rx_real = 0;
      rx_filling = 1'b0;
    end else if (first) begin
      fail($sformatf("first inside a triplet row at beat %0d", rx_beat));
    end

    where = $sformatf("row camera %0d line %0d beat %0d", expected[0].camera, expected[0].line, rx_beat);
    if (camera != expected[0].camera || line != expected[0].line)
      row_fail($sformatf("%s: tag camera %0d line %0d", where, camera, line));
    if (egress_tag[3] != expected[0].frame_error || egress_tag[2] != expected[0].long_missing ||
        egress_tag[1] != expected[0].medium_missing)
      row_fail($sformatf("%s: flags frame_error/long_missing/medium_missing %b%b%b, expected %b%b%b",
                     where, egress_tag[3], egress_tag[2], egress_tag[1], expected[0].frame_error,
                     expected[0].long_missing, expected[0].medium_missing));
    if (last != (rx_beat == expected[0].beats - 1))
      row_fail($sformatf("%s: last %b of %0d beats", where, last, expected[0].beats));

    // S pixels as they were sent, which a beat without first inside the
    // row may have taken from another row
    sent_pixels = '0;
    if (!filled) begin
      while (stamps.size() > 0 && stamps[0].row != expected[0].id)
        void'(stamps.pop_front());
      if (stamps.size() > 0)
        sent_pixels = stamps[0].pixels;
    end

    for (int i = 0; i < 4; i++) begin
      int x;
      logic [11:0] long_pixel, medium_pixel, short_pixel;
      x = 4 * rx_beat + i;
      long_pixel = expected[0].long_missing ? 12'd0 :
                   pixel(expected[0].long_seed, expected[0].camera, 0, expected[0].line, x);
      medium_pixel = expected[0].medium_missing ? 12'd0 :
                     pixel(expected[0].medium_seed, expected[0].camera, 1, expected[0].line, x);
      short_pixel = sent_pixels[12*i +: 12];
      if (egress_pixels[36*i +: 36] != {short_pixel, medium_pixel, long_pixel}) begin
        rx_pixels_bad = 1'b1;
        row_fail($sformatf("%s pixel %0d: S/M/L %0d/%0d/%0d, expected %0d/%0d/%0d%s", where, x,
                       egress_pixels[36*i+24 +: 12], egress_pixels[36*i+12 +: 12],
                       egress_pixels[36*i +: 12], short_pixel, medium_pixel, long_pixel,
                       filled ? " (fill beat)" : ""));
        break;
      end
    end

    if (filled) begin
      rx_filling = 1'b1;
    end else begin
      if (rx_filling)
        row_fail($sformatf("%s: real beat after a fill beat", where));
      if (rx_real >= expected[0].accepted)
        row_fail($sformatf("%s: beat leaves before it was accepted", where));
      rx_real++;
      take_stamp(expected[0].id, where);
    end

    rx_beat++;
    if (last) begin
      if (!expected[0].closed)
        row_fail($sformatf("%s: row ended before the bench saw its end", where));
      else if (rx_real < expected[0].real_min || rx_real > expected[0].real_max)
        row_fail($sformatf("%s: %0d real beats, expected %0d to %0d", where, rx_real,
                       expected[0].real_min, expected[0].real_max));
      if (!expected[0].may_lose) begin
        sent_count[SHORT_ROWS]++;
        if (rx_filling)
          sent_count[FILLED_ROWS]++;
        if (expected[0].long_missing)
          sent_count[LONG_MISSING]++;
        if (expected[0].medium_missing)
          sent_count[MEDIUM_MISSING]++;
        if (expected[0].line == 0)
          sent_count[FRAMES]++;
      end
      if (row_bad && row_label.exists(expected[0].id)) begin
        string pixels_note;
        pixels_note = "";
        if (rx_pixels_bad)
          pixels_note = " and wrong pixels";
        fail($sformatf("%s: S row camera %0d line %0d left with frame_error/long_missing/medium_missing %b%b%b%s",
                       row_label[expected[0].id], expected[0].camera, expected[0].line, rx_flags[2],
                       rx_flags[1], rx_flags[0], pixels_note));
      end
      done.camera = expected[0].camera;
      done.line = expected[0].line;
      done.flags = rx_flags;
      done.bad = row_bad;
      finished.push_back(done);
      void'(expected.pop_front());
      rx_row_open = 1'b0;
      rows_received++;
    end
  endfunction

  int late_row = 0;

  function automatic void take_stamp(int id, string where);
    int latency;
    while (stamps.size() > 0 && stamps[0].row != id)
      void'(stamps.pop_front());
    if (stamps.size() == 0) begin
      fail($sformatf("%s: no ingress record of the beat", where));
      return;
    end
    latency = core_edges - stamps[0].cycle;
    short_beats_taken++;
    if (latency > worst_latency)
      worst_latency = latency;
    if (rx_beat == 0 && latency > worst_first_latency)
      worst_first_latency = latency;
    if (latency_checked && latency > LATENCY_LIMIT && id != late_row) begin
      late_row = id;
      fail($sformatf("%s: latency %0d core cycles, accepted at %0.3f ns", where, latency,
                     stamps[0].accepted_at));
    end
    void'(stamps.pop_front());
  endfunction

  function automatic void status_beat();
    bit first;
    bit last;
    first = egress_tag[5];
    last = egress_tag[4];
    if (rx_row_open)
      fail($sformatf("status beat inside a triplet row (beat %0d)", rx_beat));
    if (egress_tag[18:17] != 0 || egress_tag[3:0] != 0)
      fail($sformatf("status tag %h has camera or flags set", egress_tag));
    if (egress_tag[16:6] != packets_since_reset % 2048)
      fail($sformatf("status packet number %0d, expected %0d", egress_tag[16:6], packets_since_reset % 2048));
    if (!rx_status_open) begin
      if (!first || last)
        fail($sformatf("status beat 0 with first %b last %b", first, last));
      for (int i = 0; i < 9; i++)
        rx_status_words[i] = egress_pixels[16*i +: 16];
      rx_status_open = 1'b1;
      return;
    end
    if (first || !last)
      fail($sformatf("status beat 1 with first %b last %b", first, last));
    for (int i = 0; i < 9; i++)
      rx_status_words[9 + i] = egress_pixels[16*i +: 16];
    rx_status_open = 1'b0;
    packets_since_reset++;
    status_received++;
    check_status();
  endfunction

  function automatic int saturate(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic void check_status();
    expected_status_t status;
    string names [COUNTERS];
    int used;
    names = '{"long_rows", "medium_rows", "short_rows", "overflow_drops", "length_errors",
              "order_errors", "filled_rows", "long_missing", "medium_missing", "discarded_beats",
              "config_errors", "ingress_resets", "free_blocks", "peak_blocks", "frame_errors",
              "frames", "config_writes", "status_requests"};
    if (expected_status.size() == 0) begin
      fail("status packet without a request");
      return;
    end
    status = expected_status.pop_front();
    if (status.may_lose)
      return;
    $display("STATUS %0d: %p", packets_since_reset - 1, rx_status_words);
    for (int i = 0; i < COUNTERS; i++) begin
      int low;
      int high;
      int seen;
      seen = rx_status_words[i];
      if (i == FREE_BLOCKS || i == PEAK_BLOCKS)
        continue;
      if (i == FRAME_ERRORS) begin
        if ((seen & ~status.frame_or) != 0 || (status.frame_and & ~seen) != 0)
          fail($sformatf("status frame_errors %h, expected %h", seen, frame_error_flags));
        continue;
      end
      low = saturate(status.low[i] - slack_low[i]);
      high = saturate(count[i] + slack_high[i]);
      if (low < 0 || status.met_clear)
        low = 0;
      if (status.ceiling[i] > high)
        high = status.ceiling[i];
      if (seen < low || seen > high)
        fail($sformatf("status %s %0d, expected %0d to %0d", names[i], seen, low, high));
    end

    if (reference_status_valid) begin
      reference_status_valid = 1'b0;
      for (int i = 0; i < COUNTERS; i++)
        if (rx_status_words[i] != reference_status[i])
          fail($sformatf("status %s %0d, reference model %0d", names[i], rx_status_words[i],
                         reference_status[i]));
    end

    if (case_packets.size() > 0)
      check_case_packet(status, names);
    check_peak_floor(status);
    if (status.mode)
      clear_on_read(status);

    // Pool levels
    used = blocks_in_use();
    if (rx_status_words[FREE_BLOCKS] > POOL_BLOCKS || rx_status_words[PEAK_BLOCKS] > POOL_BLOCKS)
      fail($sformatf("status free_blocks %0d peak_blocks %0d out of range",
                     rx_status_words[FREE_BLOCKS], rx_status_words[PEAK_BLOCKS]));
    if (!peak_cleared && rx_status_words[PEAK_BLOCKS] < POOL_BLOCKS - rx_status_words[FREE_BLOCKS])
      fail($sformatf("status peak_blocks %0d below the %0d blocks in use", rx_status_words[PEAK_BLOCKS],
                     POOL_BLOCKS - rx_status_words[FREE_BLOCKS]));
    pool_mismatch = pool_settled() && rx_status_words[FREE_BLOCKS] != POOL_BLOCKS - used;
    if (pool_mismatch && !pool_retry)
      fail($sformatf("status free_blocks %0d, expected %0d", rx_status_words[FREE_BLOCKS],
                     POOL_BLOCKS - used));
  endfunction

  // ------------------------------------------------------------------
  // Clear-on-read packets
  // ------------------------------------------------------------------
  // A packet in mode 1 clears what it reports, so the counts are moved
  // down by the values seen. A saturated counter restarted at its load,
  // somewhere between the request and now.
  function automatic void clear_on_read(expected_status_t status);
    for (int i = 0; i < COUNTERS; i++) begin
      int seen;
      int after;
      if (i == FREE_BLOCKS || i == PEAK_BLOCKS || i == FRAME_ERRORS)
        continue;
      seen = rx_status_words[i];
      if (status.met_clear) begin
        slack_low[i] += seen;
      end else if (seen == 65535) begin
        after = count[i] - status.at_request[i];
        if (after < 0)
          after = 0;
        count[i] = after;
        sent_count[i] = 0;
        slack_low[i] += after;
        for (int p = 0; p < expected_status.size(); p++) begin
          expected_status[p].low[i] = 0;
          expected_status[p].at_request[i] = 0;
        end
      end else begin
        count[i] -= seen;
        sent_count[i] -= seen;
        for (int p = 0; p < expected_status.size(); p++) begin
          expected_status[p].low[i] -= seen;
          expected_status[p].at_request[i] -= seen;
        end
      end
    end
  endfunction

  // A packet in mode 1 restarts peak_blocks from the blocks in use when
  // its beat 1 is loaded, which are the blocks its free_blocks reports.
  // With no block taken since, the next packet reports exactly those.
  function automatic void check_peak_floor(expected_status_t status);
    int peak;
    peak = rx_status_words[PEAK_BLOCKS];
    if (peak_floor_valid && !status.met_clear) begin
      if (peak < peak_floor)
        fail($sformatf("status peak_blocks %0d below the %0d blocks in use at the last read", peak,
                       peak_floor));
      else if (peak_exact && peak != peak_floor)
        fail($sformatf("status peak_blocks %0d, expected the %0d blocks in use at the last read",
                       peak, peak_floor));
    end
    peak_floor_valid = status.mode && !status.met_clear;
    peak_floor = POOL_BLOCKS - rx_status_words[FREE_BLOCKS];
  endfunction

  // Packets of the clear-on-read case, event counters in model order
  case_packet_t case_packets [$];
  int           case_packets_seen = 0;

  function automatic void check_case_packet(expected_status_t status, string names [COUNTERS]);
    int index [15];
    case_packet_t reference;
    index = '{LONG_ROWS, MEDIUM_ROWS, SHORT_ROWS, OVERFLOW_DROPS, LENGTH_ERRORS, ORDER_ERRORS,
              FILLED_ROWS, LONG_MISSING, MEDIUM_MISSING, DISCARDED_BEATS, CONFIG_ERRORS,
              INGRESS_RESETS, FRAMES, CONFIG_WRITES, STATUS_REQUESTS};
    reference = case_packets.pop_front();
    if (reference.mode != status.mode)
      fail($sformatf("case packet %0d: bench mode %0d, model mode %0d", case_packets_seen,
                     status.mode, reference.mode));
    for (int k = 0; k < 15; k++)
      if (rx_status_words[index[k]] != reference.values[k])
        fail($sformatf("case packet %0d: %s %0d, model %0d", case_packets_seen, names[index[k]],
                       rx_status_words[index[k]], reference.values[k]));
    case_packets_seen++;
  endfunction

  // The pool level is exact only when nothing has been sent for a while
  bit status_settled = 1'b0;
  bit pool_mismatch = 1'b0;
  bit pool_retry = 1'b0;
  bit peak_cleared = 1'b0;

  function automatic bit pool_settled();
    return status_settled;
  endfunction

  // ====================================================================
  // Port checks around resets
  // ====================================================================
  longint ingress_fall_deadline = -1;
  longint core_fall_deadline = -1;
  bit     ingress_ready_fell = 1'b0;
  bit     core_ready_fell = 1'b0;
  bit     core_reset_watch = 1'b0;

  always @(posedge clk_ingress) begin
    // Ingress reset: ingress_ready low within 3 ingress cycles, and low
    // while the request lasts
    if (ingress_fall_deadline >= 0) begin
      if (!ingress_ready)
        ingress_ready_fell = 1'b1;
      if (!ingress_ready_fell && ingress_edges >= ingress_fall_deadline)
        fail("ingress_ready not low within 3 ingress cycles of an ingress reset");
      if (ingress_ready_fell && !rst_ingress_n && ingress_ready)
        fail("ingress_ready high during an ingress reset");
      if (ingress_edges >= ingress_fall_deadline && rst_ingress_n)
        ingress_fall_deadline = -1;
    end

    // Core reset: ingress_ready falls before the core enters reset and
    // stays low until the request is released. The bench allows 12 ingress
    // cycles for the fall, since the core sees the request through its
    // synchronizer and the ingress side sees the flush through another.
    if (core_reset_watch) begin
      if (!ingress_ready && !core_ready_fell) begin
        core_ready_fell = 1'b1;
        core_reset_pending = 1'b0;
      end
      if (core_ready_fell && !rst_core_n && ingress_ready)
        fail("ingress_ready high while the core is in reset");
      if (!core_ready_fell && ingress_edges >= core_fall_deadline) begin
        fail("ingress_ready did not fall after a core reset request");
        core_ready_fell = 1'b1;
        core_reset_pending = 1'b0;
      end
      if (core_ready_fell && rst_core_n && ingress_ready) begin
        core_reset_watch = 1'b0;
        egress_quiet_window = 1'b0;
      end
    end

    if (ingress_cut_pending && !ingress_ready) begin
      ingress_cut_pending = 1'b0;
      apply_ingress_cut();
    end
  end

  // While the egress is held, the core may keep beats for any time: the
  // FIFO full and one more waiting in the splitter (Specification, section
  // 7). Any of them may be discarded, so only the row in progress may own
  // them. A row or packet that starts among them is not predicted.
  function automatic void apply_ingress_cut();
    int flushed_max;
    bit held;
    held = rx_stop || rx_ready_percent < 100;
    flushed_max = (ingress_edges - last_accept_edge > FIFO_DEPTH + 4 && !held) ? 0 : FIFO_DEPTH;
    if (held) begin
      flushed_max = FIFO_DEPTH + 1;
      if (last_first_index >= tx_accepted - flushed_max)
        fail($sformatf("ingress reset: a row or packet starts at beat %0d, among the last %0d beats taken, which the core may still hold",
                       last_first_index, flushed_max));
    end
    if (row_active)
      cut_row(flushed_max);
    row_active = 1'b0;
    row_discarding = 1'b0;
    // Beats flushed from the FIFO may or may not count as discarded.
    slack_high[DISCARDED_BEATS] += flushed_max;
  endfunction

  // ====================================================================
  // Reset sequences
  // ====================================================================
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_reset_edge = core_edges;
    core_fall_deadline = ingress_edges + READY_RISE_LIMIT;
    core_ready_fell = !ingress_ready;
    core_reset_pending = ingress_ready;
    core_reset_watch = 1'b1;
    egress_quiet_window = 1'b1;
    model_core_reset();
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
  endtask

  // A core reset request of the given length in core cycles
  task automatic core_reset_pulse(int core_cycles);
    @(posedge clk_core);
    #0.05;
    core_reset_assert();
    repeat (core_cycles)
      @(posedge clk_core);
    #0.05;
    core_reset_release();
  endtask

  // A core reset while the sender is idle, so that the next case of a run
  // starts from frame 0 whatever the case before left behind
  task automatic reset_between_cases();
    core_reset_pulse(20);
    expect_ready_rise("the core reset between two cases");
    tx_core_reset_shadow();
  endtask

  task automatic ingress_reset_assert();
    rst_ingress_n = 1'b0;
    ingress_fall_deadline = ingress_edges + INGRESS_FALL_LIMIT + 1;
    ingress_ready_fell = 1'b0;
    ingress_cut_pending = 1'b1;
    bump(INGRESS_RESETS);
  endtask

  task automatic ingress_reset_release();
    rst_ingress_n = 1'b1;
  endtask

  task automatic ingress_reset_pulse(int ingress_cycles);
    @(posedge clk_ingress);
    #0.05;
    ingress_reset_assert();
    repeat (ingress_cycles)
      @(posedge clk_ingress);
    #0.05;
    ingress_reset_release();
  endtask

  task automatic wait_ready_low();
    while (ingress_ready)
      @(posedge clk_ingress);
  endtask

  // ingress_ready must rise within 12 ingress cycles of the release
  task automatic expect_ready_rise(string what);
    for (int i = 0; i <= READY_RISE_LIMIT; i++) begin
      @(posedge clk_ingress);
      if (ingress_ready)
        return;
    end
    fail($sformatf("ingress_ready not back within %0d ingress cycles after %s", READY_RISE_LIMIT, what));
  endtask

  task automatic power_on_reset();
    model_core_reset();
    tx_core_reset_shadow();
    rst_core_n = 1'b0;
    rst_ingress_n = 1'b0;
    repeat (32)
      @(posedge clk_ingress);
    repeat (32)
      @(posedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
    rst_ingress_n = 1'b1;
    core_reset_edge = -1;
    power_on_window = 1'b0;
    expect_ready_rise("power-on reset");
  endtask

  // ====================================================================
  // Stagger generator
  // ====================================================================
  int fault_table [int];

  function automatic int fault_key(int kind, int camera, int frame, int line);
    return ((kind * 4 + camera) * 64 + frame) * 4096 + line;
  endfunction

  function automatic void set_fault(int kind, int camera, int frame, int line, int fault);
    if (verbose)
      $display("FAULT kind %0d camera %0d frame %0d line %0d: %0d", kind, camera, frame, line, fault);
    fault_table[fault_key(kind, camera, frame, line)] = fault;
  endfunction

  function automatic int get_fault(int kind, int camera, int frame, int line);
    int key;
    key = fault_key(kind, camera, frame, line);
    return fault_table.exists(key) ? fault_table[key] : FAULT_NONE;
  endfunction

  function automatic void push_faulty_row(int kind, int camera, int frame, int line, int image_seed);
    int fault;
    int beats;
    fault = get_fault(kind, camera, frame, line);
    row_start_index[fault_key(kind, camera, frame, line)] = tx_pushed;
    if (line == 0)
      tx_stream_width[stream_of(kind, camera)] = tx_width_register;
    beats = tx_stream_width[stream_of(kind, camera)] / 4;
    case (fault)
      FAULT_SHORT: void'(push_row(kind, camera, line, image_seed, beats - 3, beats - 4));
      FAULT_LONG:  void'(push_row(kind, camera, line, image_seed, beats + 2, beats + 1));
      FAULT_CUT:   void'(push_row(kind, camera, line, image_seed, beats - 3, -1));
      FAULT_DUP: begin
        void'(push_row(kind, camera, line, image_seed, beats, beats - 1));
        void'(push_row(kind, camera, line, image_seed, beats, beats - 1));
      end
      FAULT_LOST: ;
      FAULT_STRAY: begin
        void'(push_row(kind, camera, line, image_seed, 2, -1, 1'b1));
        void'(push_row(kind, camera, line, image_seed, beats, beats - 1));
      end
      default: void'(push_row(kind, camera, line, image_seed, beats, beats - 1));
    endcase
  endfunction

  // Pushes line times first_time to last_time - 1 of back-to-back frames:
  // at line time t, the L row of line t, the M row of line t - 8 and the S
  // row of line t - 12. Order 0 sends L, M and S of one camera together,
  // order 1 sends every camera's L rows, then M rows, then S rows, and order
  // 2 shuffles the rows of a line time. Bit e of exposures enables
  // exposure e, and camera c runs lag c line times behind camera 0.
  function automatic void push_stagger(int cameras, int frame_lines, int frames, int first_time,
                                       int last_time, int seed_base, int order,
                                       int exposures = 3'b111, int lag = 0);
    for (int t = first_time; t < last_time; t++) begin
      int kinds [$];
      int cams [$];
      int delays [3];
      delays = '{0, 8, 12};
      for (int e = 0; e < 3; e++)
        for (int c = 0; c < 4; c++)
          if (cameras[c] && exposures[e] && t - lag * c - delays[e] >= 0 &&
              t - lag * c - delays[e] < frames * frame_lines) begin
            kinds.push_back(e);
            cams.push_back(c);
          end
      if (order == 0) begin
        int k [$];
        int m [$];
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < kinds.size(); i++)
            if (cams[i] == c) begin
              k.push_back(kinds[i]);
              m.push_back(cams[i]);
            end
        kinds = k;
        cams = m;
      end else if (order == 2) begin
        for (int i = kinds.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = $urandom_range(i);
          swap = kinds[i]; kinds[i] = kinds[j]; kinds[j] = swap;
          swap = cams[i]; cams[i] = cams[j]; cams[j] = swap;
        end
      end
      for (int i = 0; i < kinds.size(); i++) begin
        int n;
        n = t - lag * cams[i] - delays[kinds[i]];
        push_faulty_row(kinds[i], cams[i], n / frame_lines, n % frame_lines, seed_base + n / frame_lines);
      end
    end
  endfunction

  // ====================================================================
  // Status helpers
  // ====================================================================
  // Waits until the stream and the egress are idle, so counters are exact
  task automatic wait_quiet();
    wait_sent();
    while (tx_offered)
      @(posedge clk_ingress);
    forever begin
      repeat (64)
        @(posedge clk_core);
      if (expected.size() == 0 && !rx_row_open && !rx_status_open && !ingress_cut_pending)
        break;
    end
    repeat (16)
      @(posedge clk_core);
  endtask

  task automatic wait_packets(longint target);
    while (status_received < target)
      @(posedge clk_core);
  endtask

  // Rebuilds go on after the last S row has left, one pixel a cycle
  function automatic int widest_stream();
    int widest;
    widest = 16;
    for (int s = 0; s < 8; s++)
      if (stream_open[s] && stream_width[s] > widest)
        widest = stream_width[s];
    return widest;
  endfunction

  task automatic quiet_status();
    longint target;
    wait_quiet();
    repeat (3 * widest_stream() + 200)
      @(posedge clk_core);

    // Rebuilds may still be queued after a fast run of S rows, one row of
    // the width a cycle on each decoder, so the pool level is asked again
    // before it counts as wrong.
    status_settled = 1'b1;
    for (int attempt = 0; attempt < 6; attempt++) begin
      pool_retry = attempt < 5;
      target = status_received + 1;
      push_status_request();
      wait_packets(target);
      if (!pool_mismatch)
        break;
      repeat (4 * widest_stream())
        @(posedge clk_core);
    end
    pool_retry = 1'b0;
    status_settled = 1'b0;
  endtask

  task automatic expect_no_status_pending();
    if (expected_status.size() != 0)
      fail($sformatf("%0d status requests unanswered", expected_status.size()));
  endtask

  // ====================================================================
  // Runs
  // ====================================================================
  task automatic run_test();
    case (test_name)
      "basic":             run_basic();
      "handshake":         run_handshake();
      "row_errors":        run_row_errors();
      "overflow":          run_overflow();
      "config_status":     run_config_status();
      "core_reset":        run_core_reset();
      "ingress_reset":     run_ingress_reset();
      "latency":           run_latency();
      "workload":          run_workload();
      "capacity":          run_capacity();
      "lost_late":         run_lost_late();
      "random":            run_random();
      "clear_on_read":     run_clear_on_read();
      "load_cycle_events": run_load_cycle_events();
      "mode_in_packet":    run_mode_in_packet();
      "mode_waiting":      run_mode_waiting();
      "control_read":      run_control_read();
      "saturation_mode1":  run_saturation_mode1();
      "peak_restart":      run_peak_restart();
      "mode_reserved":     run_mode_reserved();
      "mode_resets":       run_mode_resets();
      "reset_overlap":     run_reset_overlap();
      "row_inversion":     run_row_inversion();
      "lost_line_zero",
      "lost_line_zero_long",
      "lost_line_zero_medium",
      "lost_line_zero_short": run_lost_line_zero();
      "frame_error_order": run_frame_error_order();
      "double_line_zero":  run_double_line_zero();
      "stagger_line_zero": run_stagger_line_zero();
      "lost_short_rows":   run_lost_short_rows();
      "lost_short_rows_stagger": run_lost_short_rows_stagger();
      "lost_partner_rows": run_lost_partner_rows();
      "lost_rows_random":  run_lost_rows_random();
      "restart_line_zero": run_restart_line_zero();
      "lm_bound":          run_lm_bound();
      default:             fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Four cameras, two frames
  // ------------------------------------------------------------------
  task automatic run_basic();
    push_width(64);
    push_stagger(4'b1111, 16, 2, 0, 2 * 16 + 12, 100, 0);
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Random valid and ready, status requests in mid-traffic
  // ------------------------------------------------------------------
  task automatic run_handshake();
    tx_idle_percent = 40;
    rx_ready_percent = 45;
    push_width(128);
    for (int t = 0; t < 2 * 12 + 12; t += 6) begin
      push_stagger(4'b1111, 12, 2, t, t + 6, 200, 2);
      push_status_request();
    end
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Wrong rows of every exposure
  // ------------------------------------------------------------------
  task automatic run_row_errors();
    set_fault(KIND_LONG,   0, 0, 3,  FAULT_SHORT);
    set_fault(KIND_MEDIUM, 0, 0, 5,  FAULT_LONG);
    set_fault(KIND_SHORT,  0, 0, 6,  FAULT_CUT);
    set_fault(KIND_LONG,   1, 0, 7,  FAULT_CUT);
    set_fault(KIND_MEDIUM, 1, 0, 2,  FAULT_SHORT);
    set_fault(KIND_SHORT,  1, 0, 4,  FAULT_SHORT);
    set_fault(KIND_SHORT,  1, 0, 9,  FAULT_LONG);
    set_fault(KIND_LONG,   2, 0, 6,  FAULT_DUP);
    set_fault(KIND_MEDIUM, 2, 0, 9,  FAULT_CUT);
    set_fault(KIND_SHORT,  2, 0, 3,  FAULT_DUP);
    set_fault(KIND_LONG,   3, 0, 10, FAULT_LONG);
    set_fault(KIND_MEDIUM, 3, 0, 1,  FAULT_STRAY);
    set_fault(KIND_MEDIUM, 3, 0, 7,  FAULT_DUP);
    set_fault(KIND_SHORT,  3, 0, 11, FAULT_STRAY);
    set_fault(KIND_LONG,   0, 1, 2,  FAULT_STRAY);
    push_width(64);
    push_stagger(4'b1111, 16, 2, 0, 2 * 16 + 12, 300, 0);
    quiet_status();

    // 168 pixels fill the last raw word at beat width / 4
    directed_row_ends(64, 310);
    directed_row_ends(168, 320);
    directed_ring_full(3, 330);
    directed_repeated_short(340);
  endtask

  // S rows of every camera back to back, then each camera's again. A
  // repeat must find its partners gone, because they are freed when the
  // first copy leaves even though another camera's row ended just before.
  // Egress is held while the S rows queue, so that each lookup is answered
  // in the cycle after the row before it leaves the aligner. Line 0 goes
  // first with the block idle in between, so that the lookups of line 1
  // have no older row to retire and are not delayed by it. Camera 3's S row
  // of line 0 is held back to lead the queue, so that camera 0's row of
  // line 1 follows another camera's row like the others, and camera 3's
  // follows camera 2's.
  task automatic directed_repeated_short(int image_seed);
    push_width(64);
    for (int n = 0; n < 2; n++)
      for (int c = 0; c < 4; c++) begin
        void'(push_good_row(KIND_LONG, c, n, image_seed));
        void'(push_good_row(KIND_MEDIUM, c, n, image_seed));
      end
    drain_block(16, 64);
    for (int c = 0; c < 3; c++) begin
      void'(push_good_row(KIND_SHORT, c, 0, image_seed));
      drain_block(0, 64);
    end
    rx_stop = 1'b1;
    void'(push_good_row(KIND_SHORT, 3, 0, image_seed));
    for (int c = 0; c < 4; c++)
      void'(push_good_row(KIND_SHORT, c, 1, image_seed));
    for (int c = 0; c < 4; c++)
      void'(push_good_row(KIND_SHORT, c, 1, image_seed));
    repeat (400)
      @(posedge clk_core);
    rx_stop = 1'b0;
    quiet_status();
  endtask

  // Camera 3 M rows with no S row until the ring is full, so the last two
  // are dropped, then S rows of lines 0 and 17 to retire them and one more
  // line to show the stream is usable again
  task automatic directed_ring_full(int camera, int image_seed);
    push_width(16);
    for (int n = 0; n < RING_ENTRIES + 2; n++)
      void'(push_good_row(KIND_MEDIUM, camera, n, image_seed));
    void'(push_good_row(KIND_SHORT, camera, 0, image_seed));
    void'(push_good_row(KIND_SHORT, camera, RING_ENTRIES + 1, image_seed));
    quiet_status();
    void'(push_good_row(KIND_MEDIUM, camera, RING_ENTRIES + 2, image_seed));
    void'(push_good_row(KIND_SHORT, camera, RING_ENTRIES + 2, image_seed));
    quiet_status();
  endtask

  // Camera 0 rows that end wrongly while the block is otherwise idle: a
  // row with no last at width / 4 whose extra beat comes long after, an L
  // row cut off by its M row's first beat, and one cut off by its S row's
  // first beat. The S row of each line follows at once.
  task automatic directed_row_ends(int width, int image_seed);
    longint start;
    int beats;
    beats = width / 4;
    push_width(width);

    // Missing last, extra beat after the encoder could have finished
    start = push_row(KIND_LONG, 0, 0, image_seed, beats + 1, beats);
    hold_after(start + beats - 1);
    repeat (3 * width + 200)
      @(posedge clk_core);
    tx_hold = 1'b0;
    void'(push_good_row(KIND_MEDIUM, 0, 0, image_seed));
    void'(push_good_row(KIND_SHORT, 0, 0, image_seed));
    push_line(0, 1, image_seed);
    drain_block(3, width);

    // L row cut off by the first beat of its M row
    void'(push_row(KIND_LONG, 0, 2, image_seed, beats / 2, -1));
    void'(push_good_row(KIND_MEDIUM, 0, 2, image_seed));
    void'(push_good_row(KIND_SHORT, 0, 2, image_seed));
    push_line(0, 3, image_seed);
    drain_block(3, width);

    // L row cut off by the first beat of its S row
    void'(push_good_row(KIND_MEDIUM, 0, 4, image_seed));
    void'(push_row(KIND_LONG, 0, 4, image_seed, beats / 2, -1));
    void'(push_good_row(KIND_SHORT, 0, 4, image_seed));
    push_line(0, 5, image_seed);
    quiet_status();
  endtask

  function automatic void push_line(int camera, int line, int image_seed);
    for (int e = 0; e < 3; e++)
      void'(push_good_row(e, camera, line, image_seed));
  endfunction

  // ------------------------------------------------------------------
  // Pool overflow
  // ------------------------------------------------------------------
  task automatic run_overflow();
    int parameters [7];
    int rows [44 * 5];
    int image_seed;
    int width;
    int cameras;
    int line_count;
    int gap;
    $readmemh("tests/cases/overflow_params.hex", parameters);
    $readmemh("tests/cases/overflow_rows.hex", rows);
    $readmemh("tests/cases/overflow_status.hex", reference_status);
    image_seed = parameters[0];
    amp_base = parameters[1];
    amp_step = parameters[2];
    width = parameters[3];
    cameras = parameters[4];
    line_count = parameters[5];
    gap = parameters[6];
    if (cameras * line_count > 44 || width != 1920) begin
      fail("overflow case does not fit the bench");
      return;
    end

    // Drops as the reference model predicts them, first frame after reset
    for (int i = 0; i < cameras * line_count; i++) begin
      int camera, line, no_prev, words, outcome;
      camera = rows[5 * i];
      line = rows[5 * i + 1];
      no_prev = rows[5 * i + 2];
      words = rows[5 * i + 3];
      outcome = rows[5 * i + 4];
      if (outcome != 0)
        overflow_plan[plan_key(2 * camera, 1, line)] = 1;
      if (words != row_words(image_seed, camera, KIND_LONG, line, width, no_prev != 0))
        fail($sformatf("overflow case camera %0d line %0d: %0d words, bench codec %0d", camera, line,
                       words, row_words(image_seed, camera, KIND_LONG, line, width, no_prev != 0)));
    end

    for (int c = 0; c < cameras; c++) begin
      for (int n = 0; n < line_count; n++)
        void'(push_good_row(KIND_LONG, c, n, image_seed));
      wait_sent();
      repeat (gap)
        @(posedge clk_core);
    end
    reference_status_valid = 1'b1;
    quiet_status();
    if (reference_status_valid)
      fail("no status packet for the overflow case");

    // Retire every stored row by narrow S rows of lines 0 and 10, which
    // find their partners of another width. The retired rows are still
    // rebuilt, one stream after another, before the pool is empty again.
    // The lookup of line 10 waits until its partner is being rebuilt, so
    // every camera's line 0 goes first and the cameras rebuild together.
    push_width(16);
    for (int c = 0; c < cameras; c++)
      void'(push_good_row(KIND_SHORT, c, 0, image_seed));
    for (int c = 0; c < cameras; c++)
      void'(push_good_row(KIND_SHORT, c, line_count - 1, image_seed));
    wait_quiet();
    repeat (3 * (width + 32))
      @(posedge clk_core);
    quiet_status();
    overflow_plan.delete();

    // Nothing is left to check against the old images, so the rest of the
    // run uses the default ones, with every block now from the free list
    amp_base = 10;
    amp_step = 4;
    directed_block_ends(0, 3);
    directed_cut_backs(1, 130);
  endtask

  // Frames of one line whose rows end on word 23 of a block: first M rows of
  // exactly one block from a block start, then long L rows that bring their
  // chain to a block end. Each frame is rebuilt before the next one starts,
  // so its blocks are back on the free list when the next row takes one.
  task automatic directed_block_ends(int camera, int frames);
    int width;
    int image_seed;
    int kind;
    image_seed = 600;
    for (int frame = 0; frame < 2 * frames; frame++) begin
      kind = (frame < frames) ? KIND_MEDIUM : KIND_LONG;
      if (!choose_block_width(camera, kind, image_seed, width, image_seed)) begin
        fail($sformatf("no width found for a row ending on a block end, frame %0d", frame));
        return;
      end
      if (verbose)
        $display("block end: kind %0d width %0d seed %0d, %0d words after %0d", kind, width,
                 image_seed, row_words(image_seed, camera, kind, 0, width, 1'b1),
                 stream_words[2 * camera + kind]);
      push_width(width);
      push_line(camera, 0, image_seed);
      settle_pool(width);
      image_seed++;
    end
    quiet_status();
  endtask

  // Line 0 of exposure kind ends on a block end at the chosen width. An M row
  // must also start on a block and be 24 words long, and an L row must be
  // at least 1000 pixels wide.
  function automatic bit choose_block_width(int camera, int kind, int first_seed,
                                            output int width, output int image_seed);
    int tail;
    int low;
    tail = stream_words[2 * camera + kind] % BLOCK_WORDS;
    low = (kind == KIND_MEDIUM) ? 16 : 1000;
    if (kind == KIND_MEDIUM && tail != 0)
      return 1'b0;
    for (int s = first_seed; s < first_seed + 16; s++)
      for (int w = 1920; w >= low; w -= 4) begin
        int words;
        words = row_words(s, camera, kind, 0, w, 1'b1);
        if (kind == KIND_MEDIUM && words < BLOCK_WORDS)
          break;
        if ((tail + words) % BLOCK_WORDS == 0 && (kind != KIND_MEDIUM || words == BLOCK_WORDS)) begin
          width = w;
          image_seed = s;
          return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  // Two rows of one stream cut off in succession while their encoder has
  // words in the pool, so both are cut back and the spare refills from the
  // free list. Each cut waits until the encoder has caught up.
  task automatic directed_cut_backs(int camera, int image_seed);
    longint first_cut;
    longint second_cut;
    int beats;
    beats = 1920 / 4;
    push_width(1920);
    void'(push_good_row(KIND_LONG, camera, 0, image_seed));
    first_cut = push_row(KIND_LONG, camera, 1, image_seed, beats / 2, -1);
    second_cut = push_row(KIND_LONG, camera, 2, image_seed, beats / 2, -1);
    void'(push_good_row(KIND_LONG, camera, 3, image_seed));
    hold_after(first_cut + beats / 2 - 1);
    repeat (2 * 1920 + 600)
      @(posedge clk_core);
    tx_hold = 1'b0;
    hold_after(second_cut + beats / 2 - 1);
    repeat (1920 + 600)
      @(posedge clk_core);
    tx_hold = 1'b0;
    for (int n = 0; n < 4; n++)
      void'(push_good_row(KIND_SHORT, camera, n, image_seed));
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Registers and status packets
  // ------------------------------------------------------------------
  task automatic run_config_status();
    logic [47:0] commands [$];

    // Two requests while the first triplet row is held at egress. The row
    // is 4 beats long, so its rest fits in the aligner and egress entries
    // and the splitter reaches the requests.
    push_width(16);
    void'(push_good_row(KIND_SHORT, 3, 0, 7));
    while (!rx_row_open)
      @(posedge clk_core);
    rx_stop = 1'b1;
    merge_status = 1'b1;
    commands.push_back(command(OP_STATUS, 0, 0));
    commands.push_back(command(OP_NOP, 0, 0));
    commands.push_back(command(OP_STATUS, 0, 0));
    push_config(commands);
    wait_sent();
    repeat (40)
      @(posedge clk_core);
    merge_status = 1'b0;
    rx_stop = 1'b0;
    wait_quiet();
    if (status_received != 1)
      fail($sformatf("%0d status packets for two early requests, expected 1", status_received));

    // Bad commands and widths
    commands.delete();
    commands.push_back(command(3, 0, 0));
    commands.push_back(command(8'hff, REG_WIDTH, 64));
    commands.push_back(command(OP_WRITE, 2, 64));
    commands.push_back(command(OP_WRITE, 8'h80, 1));
    push_config(commands);
    commands.delete();
    commands.push_back(command(OP_WRITE, REG_WIDTH, 12));
    commands.push_back(command(OP_WRITE, REG_WIDTH, 1924));
    commands.push_back(command(OP_WRITE, REG_WIDTH, 66));
    commands.push_back(command(OP_WRITE, REG_CONTROL, 0));
    push_config(commands);
    quiet_status();

    // Width change in mid-frame, then an L frame of another width than
    // its S frame, with status requests between the rows
    rx_ready_percent = 70;
    push_width(64);
    push_stagger(4'b0011, 16, 3, 0, 6, 20, 1);
    push_width(96);
    push_status_request();
    push_stagger(4'b0011, 16, 3, 6, 32, 20, 1);
    push_width(128);
    push_stagger(4'b0011, 16, 3, 32, 36, 20, 1);
    push_status_request();
    push_width(96);
    push_stagger(4'b0011, 16, 3, 36, 3 * 16 + 12, 20, 1);
    quiet_status();

    // Counter saturation, by beats without first outside a row
    void'(push_row(KIND_LONG, 0, 1, 0, 65536 + 4, -1, 1'b1));
    quiet_status();

    // Counter clear
    commands.delete();
    commands.push_back(command(OP_WRITE, REG_CONTROL, 1));
    push_config(commands);
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Core resets
  // ------------------------------------------------------------------
  function automatic void insert_front(logic [47:0] word, logic [16:0] tag);
    beat_t beat;
    int position;
    beat.tag = tag;
    beat.pixels = word;
    position = tx_offered ? 1 : 0;
    tx_queue.insert(position, beat);
    tx_seed.insert(position, 0);
    tx_pushed++;
  endfunction

  task automatic run_core_reset();
    longint start;

    // Held reset in mid-row, the WIDTH write offered through the reset
    push_width(64);
    push_stagger(4'b1111, 16, 3, 0, 15, 40, 0);
    start = row_start_index[fault_key(KIND_SHORT, 1, 0, 2)];
    hold_after(start + 7);
    drop_queued(tx_accepted + tx_skipped, tx_pushed);
    tx_width_register = 1920;
    push_width(64);
    void'(push_row(KIND_SHORT, 1, 2, 40, 3, -1, 1'b1));
    push_stagger(4'b1111, 16, 3, 15, 30, 40, 0);
    #0.05;
    core_reset_assert();
    wait_ready_low();
    tx_hold = 1'b0;
    repeat (20)
      @(posedge clk_core);
    #0.05;
    core_reset_release();
    expect_ready_rise("a core reset");
    wait_sent();
    quiet_status();

    // One-cycle reset with valid high in mid-row
    push_stagger(4'b1111, 16, 3, 30, 40, 40, 0);
    start = row_start_index[fault_key(KIND_LONG, 2, 1, 14)];
    wait_accepted(start + 5);
    core_reset_pulse(1);
    wait_ready_low();
    insert_front(command(OP_WRITE, REG_WIDTH, 64), make_tag(KIND_CONFIG, 0, 0, 1'b1, 1'b1));
    expect_ready_rise("a one-cycle core reset");
    push_stagger(4'b1111, 16, 3, 40, 3 * 16 + 12, 40, 0);
    quiet_status();

    // Core reset while clk_ingress is stopped and its reset is low
    ingress_reset_assert();
    wait_ready_low();
    repeat (4)
      @(posedge clk_ingress);
    ingress_clock_run = 1'b0;
    repeat (4)
      @(posedge clk_core);
    #0.05;
    core_reset_assert();
    slack_high[INGRESS_RESETS] = 1;
    repeat (30)
      @(posedge clk_core);
    #0.05;
    core_reset_release();
    repeat (30)
      @(posedge clk_core);
    ingress_clock_run = 1'b1;
    repeat (3)
      @(posedge clk_ingress);
    #0.05;
    tx_width_register = 1920;
    push_width(64);
    ingress_reset_release();
    expect_ready_rise("a core reset with the ingress clock stopped");
    push_stagger(4'b0100, 16, 1, 0, 16 + 12, 60, 0);
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Ingress resets
  // ------------------------------------------------------------------
  task automatic run_ingress_reset();
    longint start;
    push_width(128);
    push_stagger(4'b1111, 16, 2, 0, 2 * 16 + 12, 500, 0);

    // Held reset in an S row, the next row offered through it
    start = row_start_index[fault_key(KIND_SHORT, 1, 0, 2)];
    hold_after(start + 15);
    drop_queued(start + 16, start + 32);
    ingress_reset_assert();
    wait_ready_low();
    tx_hold = 1'b0;
    repeat (8)
      @(posedge clk_ingress);
    #0.05;
    ingress_reset_release();
    expect_ready_rise("an ingress reset");

    // One-cycle reset in an L row with valid high
    start = row_start_index[fault_key(KIND_LONG, 2, 0, 15)];
    wait_accepted(start + 12);
    ingress_reset_pulse(1);
    wait_ready_low();
    expect_ready_rise("a one-cycle ingress reset");

    // One-cycle reset in an M row after a pause, so the cut point is exact
    start = row_start_index[fault_key(KIND_MEDIUM, 3, 1, 1)];
    hold_after(start + 9);
    repeat (FIFO_DEPTH + 10)
      @(posedge clk_ingress);
    #0.05;
    ingress_reset_assert();
    tx_hold = 1'b0;
    @(posedge clk_ingress);
    #0.05;
    ingress_reset_release();
    wait_ready_low();
    expect_ready_rise("a one-cycle ingress reset after a pause");
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Short-beat latency with S rows of every camera back to back
  // ------------------------------------------------------------------
  // The block encodes a 64-pixel row in about 78 cycles and rows arrive
  // every 25, so at the full rate the L/M rows of a line time fill every
  // raw slot and encoder and an S beat queues behind them. The bound holds
  // only without contention, so the L/M rows of each line time are sent
  // first and given time to drain before the S rows of the four cameras
  // follow back to back. Each camera runs a line behind the one before, so
  // the head words of different cameras hold different lines.
  task automatic run_latency();
    latency_checked = 1'b1;
    push_width(64);
    for (int t = 0; t < 16 + 12 + 3; t++) begin
      push_stagger(4'b1111, 16, 2, t, t + 1, 80, 1, 3'b011, 1);
      drain_block(8, 64);
      push_stagger(4'b1111, 16, 2, t, t + 1, 80, 1, 3'b100, 1);
    end
    wait_quiet();
    latency_checked = 1'b0;
    $display("FIGURE first_beat_latency_cycles %0d", worst_first_latency);
    quiet_status();
  endtask

  // Waits until every beat has been taken and rows of the given count and
  // width have had time to pass the encoders and decoders, one pixel a
  // cycle on each of 3 slices
  task automatic drain_block(int rows, int width);
    wait_sent();
    while (tx_offered)
      @(posedge clk_ingress);
    repeat (((rows + 2) / 3) * (width + 32) + 200)
      @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Sustained workload at the full ingress rate
  // ------------------------------------------------------------------
  task automatic stream_full_rate(int line_times, int cameras);
    int parameters [5];
    int lengths [256];
    $readmemh("tests/cases/workload_params.hex", parameters);
    $readmemh("tests/cases/workload_lengths.hex", lengths);
    amp_base = parameters[1];
    amp_step = parameters[2];
    if (parameters[3] != 1920)
      push_width(parameters[3]);
    for (int stream = 0; stream < 8; stream++)
      for (int line = 0; line < 32; line++)
        reference_words[plan_key(stream, 0, line)] = lengths[32 * stream + line];
    push_stagger(cameras, parameters[4], 1, 0, line_times, parameters[0], 0);
    measure_on = 1'b1;
    wait_sent();
    while (tx_offered)
      @(posedge clk_ingress);
    measure_on = 1'b0;
  endtask

  task automatic run_workload();
    real window_ns;
    int line_times;
    line_times = (lines > 0) ? lines : 20;
    latency_checked = 1'b1;
    stream_full_rate(line_times, 4'b1111);
    window_ns = (measure_last_edge - measure_first_edge + 1) * ingress_period_ns;
    if (measure_stalls != 0)
      fail($sformatf("ingress_ready low in %0d ingress cycles at the full rate", measure_stalls));
    wait_quiet();
    $display("FIGURE ingress_mpixels_per_s %0d", $rtoi(4.0 * measure_beats * 1000.0 / window_ns));
    $display("FIGURE short_latency_cycles %0d", worst_latency);
    latency_checked = 1'b0;
    quiet_status();
  endtask

  task automatic run_capacity();
    real window_ns;
    int line_times;
    line_times = (lines > 0) ? lines : 14;
    stream_full_rate(line_times, 4'b1111);
    window_ns = (measure_last_edge - measure_first_edge + 1) * ingress_period_ns;
    wait_quiet();
    $display("FIGURE capacity_pixels_per_cycle %0.2f",
             4.0 * measure_beats * core_period_ns / window_ns);
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Lost S row, late partners, overflow of row 0, lost M row
  // ------------------------------------------------------------------
  // Counter deltas read from the block's own status packets between two
  // quiet_status calls. Each case of the run states its outcome here as
  // well, so that a reference that shared the block's fault could not
  // hide it.
  int case_base [COUNTERS];

  function automatic void case_mark();
    for (int i = 0; i < COUNTERS; i++)
      case_base[i] = rx_status_words[i];
  endfunction

  function automatic void case_expect(string what, int index, string name, int delta);
    int seen;
    seen = rx_status_words[index] - case_base[index];
    if (seen != delta)
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, name, seen, delta));
    else
      $display("LOST_LATE: %s: %s rose by %0d, as expected", what, name, seen);
  endfunction

  task automatic run_lost_late();
    bit [1:0] next_frame;
    int width0;
    int filler_width;
    int filler_lines;

    for (int i = 0; i < COUNTERS; i++)
      case_base[i] = 0;

    // Lost S row of camera 0: only line 5 of frame 0 is lost. Every later
    // S row, frame 1's line 5 included, finds its own frame's L and M rows.
    set_fault(KIND_SHORT, 0, 0, 5, FAULT_LOST);
    push_width(64);
    push_stagger(4'b0001, 16, 2, 0, 2 * 16 + 12, 70, 0);
    quiet_status();
    case_expect("lost S row", SHORT_ROWS, "short_rows", 2 * 16 - 1);
    case_expect("lost S row", LONG_MISSING, "long_missing", 0);
    case_expect("lost S row", MEDIUM_MISSING, "medium_missing", 0);
    case_mark();

    // Dropped M row of camera 2 with a good L row: the S row of line 6
    // flags the M pixels only
    set_fault(KIND_MEDIUM, 2, 0, 6, FAULT_SHORT);
    push_stagger(4'b0100, 16, 1, 0, 16 + 12, 75, 0);
    quiet_status();
    case_expect("dropped M row", MEDIUM_MISSING, "medium_missing", 1);
    case_expect("dropped M row", LONG_MISSING, "long_missing", 0);
    case_mark();

    // Camera 1 ends its frame with four S rows back to back
    push_width(256);
    push_stagger(4'b0010, 8, 1, 0, 16, 80, 0);
    watch_from = tx_pushed;
    push_stagger(4'b0010, 8, 1, 16, 20, 80, 0);
    watch_to = tx_pushed;
    quiet_status();
    if (watch_stalls == 0)
      fail("ingress_ready never fell while S rows waited for late partners");
    case_expect("S rows at the end of a 256-pixel frame", LONG_MISSING, "long_missing", 0);
    case_expect("S rows at the end of a 256-pixel frame", MEDIUM_MISSING, "medium_missing", 0);
    case_mark();

    // The same at 1920 pixels on camera 3: the S rows of the last four
    // lines arrive at the full ingress rate, 2.55 pixels a core cycle,
    // while each partner is rebuilt at one pixel a cycle
    push_width(1920);
    push_stagger(4'b1000, 8, 1, 0, 16, 82, 0);
    watch_stalls = 0;
    watch_from = tx_pushed;
    push_stagger(4'b1000, 8, 1, 16, 20, 82, 0);
    watch_to = tx_pushed;
    quiet_status();
    if (watch_stalls == 0)
      fail("ingress_ready never fell while 1920-pixel S rows waited for late partners");
    else
      $display("LOST_LATE: 1920-pixel S rows stalled the ingress for %0d cycles", watch_stalls);
    case_expect("S rows at the end of a 1920-pixel frame", SHORT_ROWS, "short_rows", 8);
    case_expect("S rows at the end of a 1920-pixel frame", LONG_MISSING, "long_missing", 0);
    case_expect("S rows at the end of a 1920-pixel frame", MEDIUM_MISSING, "medium_missing", 0);
    case_mark();

    directed_ring_wrap(85);

    // Pool filled by rows of cameras 1 to 3 whose S rows never come
    push_width(1920);
    for (int c = 1; c < 3; c++)
      for (int n = 0; n < 10; n++) begin
        void'(push_good_row(KIND_LONG, c, n, 90));
        void'(push_good_row(KIND_MEDIUM, c, n, 90));
      end
    settle_pool(1920);
    quiet_status();

    // Choose the width of camera 0 so that row 0 needs a block more than
    // row 1, then bring the free blocks to what row 1 needs
    if (!choose_overflow_widths(width0, filler_width, filler_lines)) begin
      fail("no width found for the row 0 overflow case");
      return;
    end
    $display("LOST_LATE: row 0 width %0d, filler width %0d over %0d lines, free %0d blocks",
             width0, filler_width, filler_lines, POOL_BLOCKS - blocks_in_use());
    push_width(filler_width);
    for (int n = 0; n < filler_lines; n++)
      void'(push_good_row(KIND_LONG, 3, n, 95));
    settle_pool(filler_width);
    quiet_status();

    // S row 0 follows at once, so its lookup meets row 0 on the encoder
    // and is answered only after the overflow
    next_frame = stream_frame[0] + 2'd1;
    overflow_plan[plan_key(0, next_frame, 0)] = 1;
    case_mark();
    push_width(width0);
    void'(push_good_row(KIND_LONG, 0, 0, 97));
    void'(push_good_row(KIND_LONG, 0, 1, 97));
    void'(push_good_row(KIND_SHORT, 0, 0, 97));
    void'(push_good_row(KIND_SHORT, 0, 1, 97));
    quiet_status();
    // Row 0 is dropped after row 1 has arrived. Row 1 is then coded
    // without a previous row, so its S row finds it intact.
    case_expect("L row 0 dropped behind row 1", OVERFLOW_DROPS, "overflow_drops", 1);
    case_expect("L row 0 dropped behind row 1", LONG_MISSING, "long_missing", 1);
    case_expect("L row 0 dropped behind row 1", SHORT_ROWS, "short_rows", 2);
  endtask

  // Camera 0 at 16 pixels: L row 1 stored while the decoders are busy with
  // 1920-pixel rows of cameras 1 and 2, its S row lost, L rows 2 to 16 cut
  // off and their S rows sent, so row 1 is retired before it is rebuilt.
  // L row 17 then takes the ring entry of row 1. It is sent only once the
  // decoders are idle, because a row that meets a full ring is dropped.
  task automatic directed_ring_wrap(int image_seed);
    push_width(16);
    void'(push_good_row(KIND_LONG, 0, 0, image_seed));
    void'(push_good_row(KIND_SHORT, 0, 0, image_seed));
    push_width(1920);
    for (int c = 1; c < 3; c++) begin
      void'(push_good_row(KIND_LONG, c, 0, image_seed));
      void'(push_good_row(KIND_MEDIUM, c, 0, image_seed));
    end
    void'(push_good_row(KIND_LONG, 0, 1, image_seed));
    for (int n = 2; n < 17; n++)
      void'(push_row(KIND_LONG, 0, n, image_seed, 1, -1));
    for (int n = 2; n < 17; n++)
      void'(push_good_row(KIND_SHORT, 0, n, image_seed));
    settle_pool(1920);
    void'(push_good_row(KIND_LONG, 0, 17, image_seed));
    void'(push_good_row(KIND_SHORT, 0, 17, image_seed));
    for (int c = 1; c < 3; c++)
      void'(push_good_row(KIND_SHORT, c, 0, image_seed));
    quiet_status();
  endtask

  task automatic settle_pool(int width);
    wait_quiet();
    repeat (3 * width + 200)
      @(posedge clk_core);
  endtask

  // Blocks a stream will hold after it receives rows 0 to count - 1 of
  // width w, rows 0 and 1 being rebuilt at once
  function automatic int stream_blocks_after(int stream, int seed_value, int w, int count,
                                             ref int words0, ref int words1);
    longint total;
    longint read;
    int camera;
    int kind;
    camera = stream / 2;
    kind = stream % 2;
    total = stream_words[stream];
    read = stream_read_words[stream];
    for (int i = 0; i < records[stream].size(); i++)
      if (!records[stream][i].dropped)
        read += records[stream][i].words;
    for (int n = 0; n < count; n++) begin
      int words;
      words = row_words(seed_value, camera, kind, n, w, n == 0);
      total += words;
      if (n < 2)
        read += words;
    end
    return (total + BLOCK_WORDS - 1) / BLOCK_WORDS - read / BLOCK_WORDS;
  endfunction

  function automatic bit choose_overflow_widths(output int width0, output int filler_width,
                                                output int filler_lines);
    longint tail_free;
    int free_now;
    int need0, need1;
    int filler_now;
    int unused0, unused1;
    tail_free = (BLOCK_WORDS - stream_words[0] % BLOCK_WORDS) % BLOCK_WORDS;
    free_now = POOL_BLOCKS - blocks_in_use();
    filler_now = stream_blocks_after(6, 95, 16, 0, unused0, unused1);
    for (int w = 1920; w >= 640; w -= 4) begin
      int words0, words1;
      words0 = row_words(97, 0, 0, 0, w, 1'b1);
      words1 = row_words(97, 0, 0, 1, w, 1'b1);
      need0 = (words0 - tail_free + BLOCK_WORDS - 1) / BLOCK_WORDS;
      need1 = (words1 - tail_free + BLOCK_WORDS - 1) / BLOCK_WORDS;
      if (need0 <= need1)
        continue;
      for (int lines_used = 3; lines_used <= 6; lines_used++)
        for (int fw = 1920; fw >= 16; fw -= 4) begin
          int after;
          after = free_now + filler_now - stream_blocks_after(6, 95, fw, lines_used, unused0, unused1);
          if (after == need1) begin
            width0 = w;
            filler_width = fw;
            filler_lines = lines_used;
            return 1'b1;
          end
          if (after > need1)
            break;
        end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Long random traffic
  // ------------------------------------------------------------------
  task automatic run_random();
    int faults [7];
    int frames;
    faults = '{FAULT_NONE, FAULT_SHORT, FAULT_LONG, FAULT_CUT, FAULT_DUP, FAULT_STRAY, FAULT_LOST};
    frames = 3;
    tx_idle_percent = $urandom_range(30);
    rx_ready_percent = 60 + $urandom_range(40);
    for (int frame = 0; frame < frames; frame++)
      for (int e = 0; e < 3; e++)
        for (int c = 0; c < 4; c++)
          for (int n = 1; n < 15; n++)
            if ($urandom_range(99) < 4) begin
              int fault;
              fault = faults[1 + $urandom_range(5)];
              // A lost L or M row puts the rest of its frame out of order
              if (fault == FAULT_LOST && e != KIND_SHORT)
                fault = FAULT_SHORT;
              set_fault(e, c, frame, n, fault);
            end
    // The width of frame k + 1 is written after the S row of line 0 of
    // frame k, so all three exposures of a frame take the same width.
    push_width(16 * (1 + $urandom_range(15)));
    for (int t = 0; t < frames * 16 + 12; t += 4) begin
      push_stagger(4'b1111, 16, frames, t, t + 4, 1000 + seed * 10, 2);
      if ($urandom_range(3) == 0)
        push_status_request();
      if (t % 16 == 12)
        push_width(16 * (1 + $urandom_range(15)));
    end
    quiet_status();
  endtask

  // ====================================================================
  // Clear-on-read runs
  // ====================================================================
  function automatic void push_commands(int opcode0, int address0, int data0,
                                        int opcode1 = -1, int address1 = 0, int data1 = 0,
                                        int opcode2 = -1, int address2 = 0, int data2 = 0,
                                        int opcode3 = -1, int address3 = 0, int data3 = 0);
    logic [47:0] commands [$];
    commands.push_back(command(opcode0, address0, data0));
    if (opcode1 >= 0)
      commands.push_back(command(opcode1, address1, data1));
    if (opcode2 >= 0)
      commands.push_back(command(opcode2, address2, data2));
    if (opcode3 >= 0)
      commands.push_back(command(opcode3, address3, data3));
    push_config(commands);
  endfunction

  function automatic void push_mode(int value);
    push_commands(OP_WRITE, REG_MODE, value);
  endfunction

  // Beats without first outside a row, one discarded beat each
  function automatic void push_stray(int beats);
    void'(push_row(KIND_LONG, 3, 1, 0, beats, -1, 1'b1));
  endfunction

  // ------------------------------------------------------------------
  // Reference model's clear-on-read case
  // ------------------------------------------------------------------
  task automatic run_clear_on_read();
    int steps [7 * 128];
    int packets [1 + 16 * 17];
    logic [47:0] commands [$];
    int count_packets;
    $readmemh("tests/cases/clear_on_read_steps.hex", steps);
    $readmemh("tests/cases/clear_on_read_packets.hex", packets);
    count_packets = packets[0];
    if (count_packets < 2 || count_packets > 16) begin
      fail($sformatf("clear-on-read case holds %0d packets", count_packets));
      return;
    end
    for (int p = 0; p < count_packets; p++) begin
      case_packet_t reference;
      reference.mode = packets[1 + 16 * p];
      for (int k = 0; k < 15; k++)
        reference.values[k] = packets[2 + 16 * p + k];
      case_packets.push_back(reference);
    end

    for (int n = 0; n < 128; n++) begin
      int field [7];
      for (int k = 0; k < 7; k++)
        field[k] = steps[7 * n + k];
      if (field[0] == 0)
        break;
      case (field[0])
        1: begin
          commands.push_back(command(field[2], field[3], field[4]));
          if (field[1] != 0) begin
            push_config(commands);
            commands.delete();
          end
        end
        2: void'(push_row(field[1], field[2], field[3], 60, field[4],
                          field[5] == 'hffff ? -1 : field[5], field[6] != 0));
        3: begin
          wait_quiet();
          repeat (3 * widest_stream() + 200)
            @(posedge clk_core);
        end
        4: begin
          wait_sent();
          while (tx_offered)
            @(posedge clk_ingress);
          repeat (FIFO_DEPTH + 10)
            @(posedge clk_ingress);
          ingress_reset_pulse(1);
          wait_ready_low();
          expect_ready_rise("an ingress reset of the clear-on-read case");
        end
        default: fail($sformatf("clear-on-read case step %0d of kind %0d", n, field[0]));
      endcase
    end
    wait_quiet();
    if (case_packets_seen != count_packets)
      fail($sformatf("%0d of the %0d packets of the clear-on-read case seen", case_packets_seen,
                     count_packets));
    case_packets.delete();
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Events in the load cycle of each beat
  // ------------------------------------------------------------------
  // One-beat L rows of camera 0 that jump between lines 5 and 7 give an
  // order error and a discarded beat in most core cycles, so the load
  // cycles of both beats meet events. The egress is ready at random, so
  // beat 1 is loaded in cycles of every phase.
  task automatic run_load_cycle_events();
    push_width(16);
    push_mode(1);
    void'(push_good_row(KIND_LONG, 0, 0, 20));
    quiet_status();
    rx_ready_percent = 50;
    for (int n = 0; n < 60; n++) begin
      for (int b = 0; b < 12 + n % 5; b++)
        void'(push_row(KIND_LONG, 0, (b % 2) ? 7 : 5, 20, 1, 0));
      push_status_request();
    end
    for (int b = 0; b < 12; b++)
      void'(push_row(KIND_LONG, 0, (b % 2) ? 7 : 5, 20, 1, 0));
    wait_quiet();
    rx_ready_percent = 100;
    quiet_status();
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Mode writes before and after a request in one packet
  // ------------------------------------------------------------------
  task automatic run_mode_in_packet();
    push_width(16);
    push_line(0, 0, 30);
    push_stray(3);
    quiet_status();

    // The request takes mode 1, the write after it does not reach it
    push_commands(OP_WRITE, REG_MODE, 1, OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 0, OP_NOP, 0, 0);
    wait_quiet();
    push_line(0, 1, 30);
    push_stray(2);
    quiet_status();
    quiet_status();

    // And the other way round
    push_commands(OP_NOP, 0, 0, OP_WRITE, REG_MODE, 0, OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 1);
    wait_quiet();
    push_line(0, 2, 30);
    quiet_status();
    push_stray(4);
    quiet_status();
    push_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 0);
    wait_quiet();
    push_stray(1);
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Mode writes while beat 0 waits, merged requests around them
  // ------------------------------------------------------------------
  // A first packet fills both egress entries while the egress is held, so
  // beat 0 of the next packet waits on egress_ready.
  task automatic hold_egress_packet();
    rx_stop = 1'b1;
    push_status_request();
    wait_sent();
    repeat (60)
      @(posedge clk_core);
    expected_status[$].formed = 1'b1;
    merge_status = 1'b1;
  endtask

  task automatic release_egress();
    repeat (60)
      @(posedge clk_core);
    merge_status = 1'b0;
    rx_stop = 1'b0;
    wait_quiet();
  endtask

  task automatic run_mode_waiting();
    longint target;
    push_width(16);
    push_line(1, 0, 40);
    quiet_status();

    // Packet of mode 0 waits. Mode 1 is written, two requests of mode 1
    // queue behind it, then one of mode 0 joins them: three packets, the
    // last in mode 0.
    target = status_received + 3;
    hold_egress_packet();
    push_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 1, OP_STATUS, 0, 0, OP_STATUS, 0, 0);
    push_commands(OP_WRITE, REG_MODE, 0, OP_STATUS, 0, 0);
    wait_sent();
    release_egress();
    if (status_received != target)
      fail($sformatf("%0d packets, expected 3 around a mode write while beat 0 waits",
                     status_received - target + 3));
    push_stray(5);
    quiet_status();

    // Packet of mode 1 waits. A request of the same mode joins it, then
    // mode 0 and a request that queues, then mode 1 and a request that
    // joins the queue: three packets, the last in mode 1.
    push_mode(1);
    quiet_status();
    push_line(1, 1, 40);
    wait_quiet();
    target = status_received + 3;
    hold_egress_packet();
    push_commands(OP_STATUS, 0, 0, OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 0, OP_STATUS, 0, 0);
    push_commands(OP_WRITE, REG_MODE, 1, OP_STATUS, 0, 0);
    wait_sent();
    release_egress();
    if (status_received != target)
      fail($sformatf("%0d packets, expected 3 around mode writes while a mode-1 packet waits",
                     status_received - target + 3));
    push_stray(2);
    quiet_status();
    quiet_status();

    // A mode write alone while beat 0 waits keeps the packet's mode
    push_mode(0);
    quiet_status();
    push_stray(3);
    target = status_received + 2;
    hold_egress_packet();
    push_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 1, OP_NOP, 0, 0);
    wait_sent();
    release_egress();
    if (status_received != target)
      fail("a mode write alone while beat 0 waits changed the number of packets");
    push_stray(1);
    quiet_status();
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // CONTROL clear in the load cycle of a beat
  // ------------------------------------------------------------------
  // A CONTROL write one or two commands behind a request reaches the
  // status unit in the load cycle of beat 0 or of beat 1, depending on the
  // phase of the two clocks and on egress_ready.
  task automatic run_control_read();
    push_width(16);
    push_mode(1);
    push_line(2, 0, 50);
    quiet_status();
    for (int n = 0; n < 48; n++) begin
      rx_ready_percent = (n % 3 == 2) ? 50 : 100;
      push_stray(2 + n % 4);
      if (n % 2 == 0)
        push_commands(OP_STATUS, 0, 0, OP_WRITE, REG_CONTROL, 1);
      else
        push_commands(OP_STATUS, 0, 0, OP_NOP, 0, 0, OP_WRITE, REG_CONTROL, 1);
      push_stray(1);
      wait_quiet();
    end
    rx_ready_percent = 100;
    push_stray(3);
    quiet_status();
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Saturation between two reads in mode 1
  // ------------------------------------------------------------------
  task automatic run_saturation_mode1();
    push_mode(1);
    push_stray(7);
    quiet_status();
    push_stray(65536 + 4);
    quiet_status();
    push_stray(3);
    quiet_status();
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // peak_blocks restart
  // ------------------------------------------------------------------
  // Wide L rows of lines 0 to 3 are stored, and rows 0 and 1 are rebuilt
  // at once. Narrow S rows of lines 0 and 1 retire them and leave at once,
  // and rows 2 and 3 are then rebuilt and free their blocks with nothing
  // taken, while requests follow each other. Each packet must then report
  // the blocks in use when the one before it loaded beat 1.
  task automatic run_peak_restart();
    amp_base = 400;
    amp_step = 0;
    push_mode(1);
    push_width(1920);
    for (int c = 0; c < 4; c++)
      for (int n = 0; n < 4; n++)
        void'(push_good_row(KIND_LONG, c, n, 70));
    settle_pool(1920);
    quiet_status();

    push_width(16);
    for (int c = 0; c < 4; c++)
      void'(push_good_row(KIND_SHORT, c, 0, 70));
    for (int c = 0; c < 4; c++)
      void'(push_good_row(KIND_SHORT, c, 1, 70));
    wait_quiet();
    peak_exact = 1'b1;
    for (int n = 0; n < 1500; n++)
      push_commands(OP_STATUS, 0, 0, OP_NOP, 0, 0, OP_NOP, 0, 0, OP_NOP, 0, 0);
    wait_quiet();
    peak_exact = 1'b0;
    settle_pool(1920);
    quiet_status();
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Reserved data bits of COUNTER_MODE
  // ------------------------------------------------------------------
  task automatic run_mode_reserved();
    push_width(16);
    push_stray(2);
    push_commands(OP_WRITE, REG_MODE, 2, OP_WRITE, REG_MODE, 'h80000001, OP_WRITE, REG_MODE, 3);
    quiet_status();
    push_stray(1);
    quiet_status();
    push_mode(1);
    push_stray(2);
    quiet_status();
    push_commands(OP_WRITE, REG_MODE, 2, OP_WRITE, REG_MODE, 'h100);
    push_stray(1);
    quiet_status();
    push_stray(4);
    quiet_status();
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Resets with a packet pending and the FIFO full
  // ------------------------------------------------------------------
  // A packet is formed into the held egress, so the S rows behind it back
  // up through the aligner and the splitter until the FIFO is full. Each
  // reset then meets the packet, a row in progress and a full FIFO. The
  // beat on offer stays through the reset, and a request and a mode write
  // are the first commands taken after it.
  task automatic wait_fifo_full();
    int stalled;
    stalled = 0;
    for (int i = 0; i < 4000 && stalled < 32; i++) begin
      @(posedge clk_ingress);
      stalled = (ingress_valid && !ingress_ready) ? stalled + 1 : 0;
    end
    if (stalled < 32)
      fail("the FIFO did not fill behind the held egress");
  endtask

  task automatic stop_sender();
    tx_hold = 1'b1;
    drop_queued(tx_accepted + tx_skipped + (tx_offered ? 1 : 0), tx_pushed);
  endtask

  // Beats held in the core and the packet at the reset
  function automatic void show_held(string what, longint hold_from);
    int pending;
    pending = 0;
    foreach (expected_status[i])
      if (!expected_status[i].may_lose)
        pending++;
    $display("MODE_RESETS: %s at %0.3f ns: %0d beats taken since the egress was held, FIFO full (%0d beats) with a beat on offer, %0d S beats taken and not yet sent, row in progress kind %0d camera %0d line %0d at beat %0d of %0d, %0d status packets pending with %0d beats sent",
             what, $realtime, tx_accepted - hold_from, FIFO_DEPTH, stamps.size(), row_kind, row_camera,
             row_line, row_count, row_beats, pending, rx_status_open);
    if (pending == 0)
      fail($sformatf("%s: no status packet pending", what));
    if (!row_active)
      fail($sformatf("%s: no row in progress", what));
  endfunction

  task automatic insert_first_commands(int opcode0, int address0, int data0,
                                       int opcode1, int address1, int data1);
    insert_front(command(opcode1, address1, data1), make_tag(KIND_CONFIG, 0, 0, 1'b0, 1'b1));
    insert_front(command(opcode0, address0, data0), make_tag(KIND_CONFIG, 0, 0, 1'b1, 1'b0));
  endtask

  task automatic run_mode_resets();
    longint hold_from;
    push_width(64);
    push_mode(1);
    for (int c = 0; c < 4; c++) begin
      void'(push_good_row(KIND_LONG, c, 0, 110));
      void'(push_good_row(KIND_MEDIUM, c, 0, 110));
    end
    settle_pool(64);
    quiet_status();

    // Core reset: the pending packet and the held beats are lost, and the
    // mode returns to 0
    hold_egress_packet();
    hold_from = tx_accepted;
    for (int c = 0; c < 4; c++)
      void'(push_good_row(KIND_SHORT, c, 0, 110));
    wait_fifo_full();
    stop_sender();
    show_held("core reset", hold_from);
    core_reset_pulse(30);
    merge_status = 1'b0;
    tx_width_register = 1920;
    insert_first_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 1);
    tx_hold = 1'b0;
    expect_ready_rise("a core reset with the FIFO full");
    rx_stop = 1'b0;
    wait_quiet();
    push_width(64);
    push_stagger(4'b1111, 16, 1, 0, 16 + 12, 120, 0);
    quiet_status();
    quiet_status();

    // Ingress reset: a 64-beat S row stands in the FIFO. The row is cut
    // and completed with fill beats, and the packet is sent in mode 1.
    push_width(256);
    push_line(0, 0, 130);
    void'(push_good_row(KIND_LONG, 0, 1, 130));
    void'(push_good_row(KIND_MEDIUM, 0, 1, 130));
    settle_pool(256);
    quiet_status();
    hold_egress_packet();
    hold_from = tx_accepted;
    void'(push_good_row(KIND_SHORT, 0, 1, 130));
    wait_fifo_full();
    stop_sender();
    show_held("ingress reset", hold_from);
    ingress_reset_pulse(16);
    wait_ready_low();
    insert_first_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 0);
    tx_hold = 1'b0;
    expect_ready_rise("an ingress reset with the FIFO full");
    release_egress();
    quiet_status();
    push_mode(1);
    quiet_status();
    quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Planned rows
  // ------------------------------------------------------------------
  // A row that does not leave in time ends the run, because the block is
  // then stuck and every later row would fail the same way.
  task automatic wait_rows_out(int core_cycles, string what);
    for (int i = 0; i < core_cycles; i++) begin
      if (tx_queue.size() == 0 && !tx_offered && expected.size() == 0 && !rx_row_open)
        return;
      @(posedge clk_core);
    end
    if (expected.size() == 0)
      fail($sformatf("%s: %0d beats not taken after %0d core cycles", what, tx_queue.size(),
                     core_cycles));
    else
      fail($sformatf("%s: %0d S rows not sent after %0d core cycles, the first camera %0d line %0d (%s)",
                     what, expected.size(), core_cycles, expected[0].camera, expected[0].line,
                     row_label.exists(expected[0].id) ? row_label[expected[0].id] : "unplanned"));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Rows accepted behind a higher line
  // ------------------------------------------------------------------
  // Rows 9 and 1 are dropped as out of order, and row 2 is stored behind
  // row 10 of the same frame. The drops flag the frame of both cameras.
  task automatic run_row_inversion();
    int order [5];
    int seed_long;
    int seed_medium;
    order = '{0, 9, 10, 1, 2};
    seed_long = 700;
    seed_medium = 710;
    plan_rows = 1'b1;
    push_width(16);

    // L rows out of order
    for (int n = 0; n < 3; n++)
      void'(push_good_row(KIND_MEDIUM, 1, n, seed_long));
    foreach (order[i])
      void'(push_good_row(KIND_LONG, 1, order[i], seed_long));
    for (int n = 0; n < 3; n++)
      void'(push_good_row(KIND_SHORT, 1, n, seed_long));
    plan_row(1, 0, seed_long, seed_long, 1, "S row 0 takes L row 0 and M row 0");
    plan_row(1, 1, MISSING, seed_long, 1, "S row 1 has no L row, since L row 1 was dropped");
    plan_row(1, 2, seed_long, seed_long, 1, "S row 2 takes L row 2, which is stored behind L row 10");
    wait_rows_out(4000, "L rows out of order");

    // M rows out of order
    for (int n = 0; n < 3; n++)
      void'(push_good_row(KIND_LONG, 2, n, seed_medium));
    foreach (order[i])
      void'(push_good_row(KIND_MEDIUM, 2, order[i], seed_medium));
    for (int n = 0; n < 3; n++)
      void'(push_good_row(KIND_SHORT, 2, n, seed_medium));
    plan_row(2, 0, seed_medium, seed_medium, 1, "S row 0 takes L row 0 and M row 0");
    plan_row(2, 1, seed_medium, MISSING, 1, "S row 1 has no M row, since M row 1 was dropped");
    plan_row(2, 2, seed_medium, seed_medium, 1, "S row 2 takes M row 2, which is stored behind M row 10");
    wait_rows_out(4000, "M rows out of order");

    // The first row 10 of each stream is still stored, so the S rows
    // stop at line 9, where the partner is not in doubt.
    for (int n = 3; n < 13; n++)
      for (int c = 1; c < 3; c++) begin
        void'(push_good_row(KIND_LONG, c, n, c == 1 ? seed_long : seed_medium));
        void'(push_good_row(KIND_MEDIUM, c, n, c == 1 ? seed_long : seed_medium));
        if (n < 10) begin
          void'(push_good_row(KIND_SHORT, c, n, c == 1 ? seed_long : seed_medium));
          plan_row(c, n, c == 1 ? seed_long : seed_medium, c == 1 ? seed_long : seed_medium, 1,
                   $sformatf("S row %0d takes the L and M rows of line %0d after the %s rows out of order",
                             n, n, c == 1 ? "L" : "M"));
        end
      end
    wait_rows_out(20000, "streams after the rows out of order");
  endtask

  // ------------------------------------------------------------------
  // Line 0 of one exposure lost
  // ------------------------------------------------------------------
  // Row 0 of the exposure named by +lost= or by the run's name
  // (lost_line_zero_long, _medium or _short) is not
  // sent in frame 2. Each frame has its own image seed, so a partner from
  // another frame shows in the pixels. In frame 2 an exposure may be
  // flagged missing, but never paired with a row of another frame. The
  // rows are planned here, so that the outcome is stated apart from the
  // splitter reference.
  task automatic run_lost_line_zero();
    string lost;
    string name;
    int    lost_kind;
    if (test_name.len() > 15)
      lost = test_name.substr(15, test_name.len() - 1);
    else if (!$value$plusargs("lost=%s", lost))
      lost = "long";
    case (lost)
      "long":   lost_kind = KIND_LONG;
      "medium": lost_kind = KIND_MEDIUM;
      "short":  lost_kind = KIND_SHORT;
      default: begin
        fail($sformatf("+lost=%s is not long, medium or short", lost));
        return;
      end
    endcase
    name = lost_kind == KIND_LONG ? "L" : lost_kind == KIND_MEDIUM ? "M" : "S";
    plan_rows = 1'b1;
    push_width(32);

    for (int f = 0; f < 5; f++)
      for (int n = 0; n < 4; n++) begin
        int  image_seed;
        bit  gone;
        image_seed = 800 + f;
        for (int e = 0; e < 3; e++)
          if (!(f == 2 && n == 0 && e == lost_kind))
            void'(push_good_row(e, 0, n, image_seed));
        gone = f == 2 && n == 0;
        if (f < 2)
          plan_row(0, n, image_seed, image_seed, 0,
                   $sformatf("frame %0d line %0d, before the loss, takes its own L and M rows", f, n));
        else if (f == 2 && !(gone && lost_kind == KIND_SHORT))
          plan_row(0, n, gone && lost_kind == KIND_LONG ? MISSING : image_seed,
                   gone && lost_kind == KIND_MEDIUM ? MISSING : image_seed, -1,
                   $sformatf("frame 2 line %0d, the frame of the lost %s row, takes rows of frame 2 or flags them missing",
                             n, name),
                   !(gone && lost_kind == KIND_LONG), !(gone && lost_kind == KIND_MEDIUM));
        else if (f > 2)
          plan_row(0, n, image_seed, image_seed, 0,
                   $sformatf("frame %0d line %0d, after the lost %s row 0 of frame 2, takes its own L and M rows",
                             f, n, name));
      end
    wait_rows_out(20000, $sformatf("frames around the lost %s row", name));

    // The same loss in staggered frames of 18 lines. The flags of frame 1
    // are left open here, because stagger_line_zero checks them.
    reset_between_cases();
    set_fault(lost_kind, 0, 2, 0, FAULT_LOST);
    push_width(28);
    for (int f = 0; f < 4; f++)
      for (int n = 0; n < 18; n++) begin
        int image_seed;
        image_seed = 860 + f;
        if (f == 0)
          plan_row(0, n, image_seed, image_seed, 0,
                   $sformatf("staggered frame 0 line %0d takes its own L and M rows", n));
        else if (f == 1)
          plan_row(0, n, image_seed, image_seed, -1,
                   $sformatf("staggered frame 1 line %0d, ahead of the lost %s row, takes its own L and M rows",
                             n, name));
        else if (f == 2 && !(n == 0 && lost_kind == KIND_SHORT))
          plan_row(0, n, image_seed, image_seed, -1,
                   $sformatf("staggered frame 2 line %0d, the frame of the lost %s row, takes rows of frame 2 or flags them missing",
                             n, name), 1'b1, 1'b1);
        else if (f == 3)
          plan_row(0, n, image_seed, image_seed, 0,
                   $sformatf("staggered frame 3 line %0d, after the lost %s row 0 of frame 2, takes its own L and M rows",
                             n, name));
      end
    push_stagger(4'b0001, 18, 4, 0, 4 * 18 + 12, 860, 0);
    wait_rows_out(20000, $sformatf("staggered frames around the lost %s row", name));
  endtask

  // ------------------------------------------------------------------
  // Dropped M row ahead of L row 0
  // ------------------------------------------------------------------
  // The flags are planned here, so that the outcome is stated apart from
  // the splitter reference.
  task automatic run_frame_error_order();
    int width;
    width = 32;
    plan_rows = 1'b1;
    push_width(width);

    void'(push_row(KIND_MEDIUM, 3, 0, 600, width / 8, width / 8 - 1));
    void'(push_good_row(KIND_LONG, 3, 0, 600));
    void'(push_good_row(KIND_SHORT, 3, 0, 600));
    plan_row(3, 0, 600, MISSING, 1, "frame_error after M row 0 was dropped ahead of L row 0");
    for (int n = 1; n < 3; n++) begin
      push_line(3, n, 600);
      plan_row(3, n, 600, 600, 1, "frame_error after M row 0 was dropped ahead of L row 0");
    end

    for (int n = 0; n < 3; n++) begin
      push_line(3, n, 601);
      plan_row(3, n, 601, 601, 0, "no frame_error in the frame after, which has no drop");
    end
    wait_rows_out(10000, "frames with and without a dropped M row 0");
  endtask

  // ------------------------------------------------------------------
  // Line-0 rows of two streams lost
  // ------------------------------------------------------------------
  // Camera 3 sends five frames of lines 0 to 3, each line as its L, M and
  // S rows. Frame 2 loses its S row 0 and the M row 0, in the next case
  // the S row 0 and the L row 0, and in the last case all its S rows and
  // the M row 0 of frame 3. A core reset comes between the cases. The rows
  // are planned here, so that the outcome is stated apart from the
  // splitter reference.
  task automatic run_double_line_zero();
    // Every case reports even when one before it fails
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 100000;
    plan_rows = 1'b1;
    lose_two_line_zero(KIND_MEDIUM, 820);
    reset_between_cases();
    lose_two_line_zero(KIND_LONG, 830);
    reset_between_cases();
    lose_short_frame(870);
  endtask

  task automatic lose_two_line_zero(int lost_kind, int seed_base);
    string name;
    name = lost_kind == KIND_LONG ? "L" : "M";
    push_width(20);
    for (int f = 0; f < 5; f++)
      for (int n = 0; n < 4; n++) begin
        int image_seed;
        bit gone;
        image_seed = seed_base + f;
        gone = f == 2 && n == 0;
        for (int e = 0; e < 3; e++)
          if (!(gone && (e == lost_kind || e == KIND_SHORT)))
            void'(push_good_row(e, 3, n, image_seed));
        if (f != 2)
          plan_row(3, n, image_seed, image_seed, 0,
                   $sformatf("S and %s row 0 of frame 2 lost: frame %0d line %0d takes its own L and M rows, unflagged",
                             name, f, n));
        else if (!gone)
          plan_row(3, n, image_seed, image_seed, -1,
                   $sformatf("S and %s row 0 of frame 2 lost: frame 2 line %0d takes rows of frame 2 or flags them missing",
                             name, n), 1'b1, 1'b1);
      end
    wait_rows_out(20000, $sformatf("frames around the lost S and %s rows 0", name));
  endtask

  // Frame 2 has no S rows and frame 3 loses its M row 0, so the S row 0 of
  // frame 3 finds the L stream two frames ahead and the M stream one ahead.
  task automatic lose_short_frame(int seed_base);
    push_width(20);
    for (int f = 0; f < 5; f++)
      for (int n = 0; n < 4; n++) begin
        int image_seed;
        image_seed = seed_base + f;
        void'(push_good_row(KIND_LONG, 3, n, image_seed));
        if (!(f == 3 && n == 0))
          void'(push_good_row(KIND_MEDIUM, 3, n, image_seed));
        if (f != 2)
          void'(push_good_row(KIND_SHORT, 3, n, image_seed));
        if (f == 3)
          plan_row(3, n, image_seed, image_seed, -1,
                   $sformatf("S rows of frame 2 and M row 0 of frame 3 lost: frame 3 line %0d takes rows of frame 3 or flags them missing",
                             n), 1'b1, 1'b1);
        else if (f != 2)
          plan_row(3, n, image_seed, image_seed, 0,
                   $sformatf("S rows of frame 2 and M row 0 of frame 3 lost: frame %0d line %0d takes its own L and M rows, unflagged",
                             f, n));
      end
    wait_rows_out(20000, "frames around the lost S frame and M row 0");
  endtask

  // ------------------------------------------------------------------
  // Line 0 of one partner lost in staggered frames
  // ------------------------------------------------------------------
  // Camera 1 sends three frames of 18 lines in the stagger, and frame 2
  // loses the L row 0, then after a core reset the M row 0. The next row
  // of that stream goes back behind the S stream of frame 1, so it starts
  // frame 2 and is dropped there. Every S row of frame 2 is flagged and
  // none of frame 1. The partners are left to the splitter reference.
  task automatic run_stagger_line_zero();
    // Both cases report even when the first fails
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 100000;
    plan_rows = 1'b1;
    lose_staggered_line_zero(KIND_LONG, 840);
    reset_between_cases();
    lose_staggered_line_zero(KIND_MEDIUM, 850);
  endtask

  task automatic lose_staggered_line_zero(int lost_kind, int seed_base);
    string name;
    name = lost_kind == KIND_LONG ? "L" : "M";
    fault_table.delete();
    set_fault(lost_kind, 1, 2, 0, FAULT_LOST);
    push_width(28);
    for (int f = 0; f < 3; f++)
      for (int n = 0; n < 18; n++) begin
        string outcome;
        if (f == 2)
          outcome = "has frame_error";
        else
          outcome = "has no frame_error";
        plan_row(1, n, FROM_MODEL, FROM_MODEL, f == 2,
                 $sformatf("%s row 0 of frame 2 lost: S row of frame %0d line %0d %s", name, f, n,
                           outcome));
      end
    push_stagger(4'b0010, 18, 3, 0, 3 * 18 + 12, seed_base, 0);
    wait_rows_out(20000, $sformatf("staggered frames around the lost %s row 0", name));
  endtask

  // ------------------------------------------------------------------
  // Rows lost across frames
  // ------------------------------------------------------------------
  // Each case loses rows through the fault table and states the outcome
  // of every S row sent from the rows sent. A partner is the row of its
  // own frame unless an outcome says it is missing, or that it may be
  // either.
  localparam int PARTNER_OWN     = 0;
  localparam int PARTNER_MISSING = 1;
  localparam int PARTNER_EITHER  = 2;

  int frame_lines [$];
  int partner_outcome [int];
  int error_outcome [int];
  bit discard_table [int];

  function automatic void start_case(int width);
    fault_table.delete();
    partner_outcome.delete();
    error_outcome.delete();
    discard_table.delete();
    frame_lines.delete();
    push_width(width);
  endfunction

  function automatic void equal_frames(int frames, int lines);
    repeat (frames)
      frame_lines.push_back(lines);
  endfunction

  function automatic void lose(int kind, int camera, int frame, int line);
    set_fault(kind, camera, frame, line, FAULT_LOST);
  endfunction

  function automatic bit row_lost(int kind, int camera, int frame, int line);
    return get_fault(kind, camera, frame, line) == FAULT_LOST;
  endfunction

  // A row that is sent but that the block discards, such as a row of a
  // stream that has not started a row of line 0 since the core reset
  function automatic void discard(int kind, int camera, int frame, int line);
    discard_table[fault_key(kind, camera, frame, line)] = 1'b1;
  endfunction

  function automatic bit row_left_out(int camera, int frame, int line);
    return row_lost(KIND_SHORT, camera, frame, line) ||
           discard_table.exists(fault_key(KIND_SHORT, camera, frame, line));
  endfunction

  function automatic void expect_partner(int kind, int camera, int frame, int line, int outcome);
    partner_outcome[fault_key(kind, camera, frame, line)] = outcome;
  endfunction

  function automatic void expect_error(int camera, int frame, int line, int value);
    error_outcome[fault_key(KIND_SHORT, camera, frame, line)] = value;
  endfunction

  function automatic string outcome_name(int outcome, string exposure);
    case (outcome)
      PARTNER_MISSING: return $sformatf("%s missing", exposure);
      PARTNER_EITHER:  return $sformatf("%s of its frame or missing", exposure);
      default:         return $sformatf("%s of its frame", exposure);
    endcase
  endfunction

  function automatic void plan_sent_row(int camera, int frame, int line, int image_seed,
                                        string label);
    int seeds [2];
    bit either [2];
    int outcome [2];
    int key;
    int error;
    for (int e = 0; e < 2; e++) begin
      key = fault_key(e, camera, frame, line);
      outcome[e] = partner_outcome.exists(key) ? partner_outcome[key] : PARTNER_OWN;
      seeds[e] = outcome[e] == PARTNER_MISSING ? MISSING : image_seed;
      either[e] = outcome[e] == PARTNER_EITHER;
    end
    key = fault_key(KIND_SHORT, camera, frame, line);
    error = error_outcome.exists(key) ? error_outcome[key] : 0;
    plan_row(camera, line, seeds[0], seeds[1], error,
             $sformatf("%s: camera %0d frame %0d line %0d takes %s, %s, frame_error %s", label,
                       camera, frame, line, outcome_name(outcome[0], "L"),
                       outcome_name(outcome[1], "M"), error < 0 ? "either" : $sformatf("%0d", error)),
             either[0], either[1]);
  endfunction

  // Lines sent L, M, S, one frame after the other
  task automatic send_frames(int camera, int seed_base, string label);
    foreach (frame_lines[f])
      for (int n = 0; n < frame_lines[f]; n++) begin
        for (int e = 0; e < 3; e++)
          if (!row_lost(e, camera, f, n))
            void'(push_good_row(e, camera, n, seed_base + f));
        if (!row_left_out(camera, f, n))
          plan_sent_row(camera, f, n, seed_base + f, label);
      end
    wait_rows_out(40000, label);
  endtask

  // Frames of equal length in the stagger
  task automatic send_staggered(int camera, int seed_base, string label);
    int lines;
    lines = frame_lines[0];
    foreach (frame_lines[f])
      for (int n = 0; n < lines; n++)
        if (!row_left_out(camera, f, n))
          plan_sent_row(camera, f, n, seed_base + f, label);
    push_stagger(1 << camera, lines, frame_lines.size(), 0, frame_lines.size() * lines + 12,
                 seed_base, 0);
    wait_rows_out(200000, label);
  endtask

  // ------------------------------------------------------------------
  // Lost S rows ahead of a lost S row 0
  // ------------------------------------------------------------------
  // No L or M row is lost, so every S row sent must take its own
  // partners with no flag.
  task automatic run_lost_short_rows();
    string label;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 100000;
    plan_rows = 1'b1;

    // Four lines
    label = "S rows 2 and 3 of frame 2 and S row 0 of frame 3 lost";
    start_case(20);
    equal_frames(5, 4);
    lose(KIND_SHORT, 2, 2, 2);
    lose(KIND_SHORT, 2, 2, 3);
    lose(KIND_SHORT, 2, 3, 0);
    send_frames(2, 900, label);

    // Three lines
    reset_between_cases();
    label = "S row 2 of frame 2 and S row 0 of frame 3 lost";
    start_case(36);
    equal_frames(5, 3);
    lose(KIND_SHORT, 2, 2, 2);
    lose(KIND_SHORT, 2, 3, 0);
    send_frames(2, 910, label);

    // No S row in frame 2
    reset_between_cases();
    label = "every S row of frame 2 and S row 0 of frame 3 lost";
    start_case(64);
    equal_frames(6, 3);
    for (int n = 0; n < 3; n++)
      lose(KIND_SHORT, 2, 2, n);
    lose(KIND_SHORT, 2, 3, 0);
    send_frames(2, 930, label);
  endtask

  // The same in staggered frames of 14 to 16 lines. Once the L or M row
  // of a line in frame 3 has started, no S row still to come can take
  // frame 2's row of that line, so frame 2's rows leave the partners'
  // rings and frame 3's rows find room.
  task automatic run_lost_short_rows_stagger();
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 100000;
    plan_rows = 1'b1;
    lose_short_rows_staggered(3, 20, 16, 920);
    reset_between_cases();
    lose_short_rows_staggered(3, 16, 14, 960);
    reset_between_cases();
    lose_short_rows_staggered(1, 36, 15, 1000);
  endtask

  task automatic lose_short_rows_staggered(int camera, int width, int lines, int seed_base);
    string label;
    label = $sformatf("staggered frames of %0d lines, S rows 2 to %0d of frame 2 and S row 0 of frame 3 lost",
                      lines, lines - 1);
    start_case(width);
    equal_frames(5, lines);
    for (int n = 2; n < lines; n++)
      lose(KIND_SHORT, camera, 2, n);
    lose(KIND_SHORT, camera, 3, 0);
    send_staggered(camera, seed_base, label);
  endtask

  // ------------------------------------------------------------------
  // Line 0 lost in the first frames after a core reset
  // ------------------------------------------------------------------
  // A stream that has not started a row of line 0 since the core reset
  // discards its other rows. It gives no bound, but it is brought forward
  // with the camera's other streams, so its first row of line 0 takes
  // their frame and every S row from then on takes the partners of its
  // own frame (Specification 2.2). The S rows of a stream that has not
  // started are sent but leave nothing, and the S rows beside a partner
  // stream that has not started take that partner as missing.
  task automatic run_restart_line_zero();
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 100000;
    plan_rows = 1'b1;
    reset_between_cases();
    restart_lost_zero(KIND_SHORT, 2, 36, 4, 5, 2, 1100);
    reset_between_cases();
    restart_lost_zero(KIND_SHORT, 1, 44, 3, 7, 3, 1110);
    reset_between_cases();
    restart_lost_zero(KIND_MEDIUM, 3, 52, 3, 6, 3, 1120);
    reset_between_cases();
    restart_lost_zero(KIND_MEDIUM, 3, 52, 3, 9, 7, 1130);
    reset_between_cases();
    restart_lost_zero(KIND_LONG, 0, 24, 5, 7, 4, 1140);
  endtask

  task automatic restart_lost_zero(int kind, int camera, int width, int lines, int frames,
                                   int lost, int seed_base);
    string label;
    label = $sformatf("%s row 0 lost in the first %0d frames after a core reset",
                      kind == KIND_SHORT ? "S" : (kind == KIND_MEDIUM ? "M" : "L"), lost);
    start_case(width);
    equal_frames(frames, lines);
    for (int f = 0; f < lost; f++) begin
      lose(kind, camera, f, 0);
      for (int n = 0; n < lines; n++)
        if (kind == KIND_SHORT)
          discard(kind, camera, f, n);
        else
          expect_partner(kind, camera, f, n, PARTNER_MISSING);
    end
    send_frames(camera, seed_base, label);
  endtask

  // ------------------------------------------------------------------
  // L and M rows bound each other
  // ------------------------------------------------------------------
  // After lines 0 to 2 of frame 1, the L row of line 1 starts frame 2 of
  // L and is dropped as out of order, and so is the L row of line 3. The
  // M row of line 3 follows M's line 2 and, with L at (2, 3), lies after
  // (1, 3), so it is frame 2's row and is accepted (Specification 2.2).
  // Its S row takes it, with the frame error and L missing.
  task automatic run_lm_bound();
    int widths [4];
    int image_seed;
    string label;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 100000;
    plan_rows = 1'b1;
    widths = '{16, 28, 44, 64};
    foreach (widths[i]) begin
      reset_between_cases();
      start_case(widths[i]);
      image_seed = 1200 + 10 * i;
      label = $sformatf("WIDTH %0d, L rows 1 and 3 out of order after line 2", widths[i]);
      for (int n = 0; n < 3; n++) begin
        for (int e = 0; e < 3; e++)
          void'(push_good_row(e, 3, n, image_seed));
        plan_row(3, n, image_seed, image_seed, 0,
                 $sformatf("%s: line %0d of frame 1 takes its own L and M rows", label, n));
      end
      void'(push_good_row(KIND_LONG, 3, 1, image_seed + 1));
      void'(push_good_row(KIND_LONG, 3, 3, image_seed + 1));
      void'(push_good_row(KIND_MEDIUM, 3, 3, image_seed + 1));
      void'(push_good_row(KIND_SHORT, 3, 3, image_seed + 1));
      plan_row(3, 3, MISSING, image_seed + 1, 1,
               $sformatf("%s: line 3 of frame 2 takes L missing, its own M row, frame_error 1", label));
      wait_rows_out(40000, label);
    end
  endtask

  // ------------------------------------------------------------------
  // Lost partner rows with a lost S row 0
  // ------------------------------------------------------------------
  // Row 2 of the exposure that lost rows 0 and 1 is usually dropped as
  // out of order, so its later lines may be flagged missing. The other
  // exposure lost nothing and must never be flagged.
  task automatic run_lost_partner_rows();
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 100000;
    plan_rows = 1'b1;
    lose_partner_rows(KIND_LONG, 5, 0, 940);
    reset_between_cases();
    lose_partner_rows(KIND_MEDIUM, 5, 0, 950);
    reset_between_cases();
    lose_partner_rows(KIND_LONG, 4, 1, 960);
  endtask

  task automatic lose_partner_rows(int lost_kind, int lines, bit medium_zero, int seed_base);
    string label;
    label = $sformatf("%s rows 0 and 1 and S row 0 of frame 2", lost_kind == KIND_LONG ? "L" : "M");
    if (medium_zero)
      label = {label, " and M row 0 of frame 3"};
    label = {label, " lost"};
    start_case(28);
    equal_frames(5, lines);
    lose(lost_kind, 0, 2, 0);
    lose(lost_kind, 0, 2, 1);
    lose(KIND_SHORT, 0, 2, 0);
    expect_partner(lost_kind, 0, 2, 1, PARTNER_MISSING);
    for (int n = 2; n < lines; n++) begin
      expect_partner(lost_kind, 0, 2, n, PARTNER_EITHER);
      expect_error(0, 2, n, -1);
    end

    // The S row of line 0 brings the M stream to frame 3, so M row 1
    // follows in order and is its own partner
    if (medium_zero) begin
      lose(KIND_MEDIUM, 0, 3, 0);
      expect_partner(KIND_MEDIUM, 0, 3, 0, PARTNER_MISSING);
      for (int n = 1; n < lines; n++) begin
        if (n > 1)
          expect_partner(KIND_MEDIUM, 0, 3, n, PARTNER_EITHER);
        expect_error(0, 3, n, -1);
      end
    end
    send_frames(0, seed_base, label);
  endtask

  // ------------------------------------------------------------------
  // Rows lost at random
  // ------------------------------------------------------------------
  // Each case seed gives one camera twelve frames of 3 to 6 lines sent
  // L, M, S, then after a core reset twelve staggered frames of 13 to 16
  // lines. From frame 2 on a row of line 0 is lost with a chance of 30%
  // and any other row with 10%. The draws come from the case seed alone,
  // so a case is the same alone and in a chain.
  localparam int LOSS_LINE_ZERO = 300;
  localparam int LOSS_OTHER     = 100;

  function automatic int draw(int case_seed, int salt, int range);
    return hash32(hash32(case_seed) ^ (salt * 32'h9E3779B9)) % range;
  endfunction

  function automatic bit frame_clean(int camera, int frame);
    if (frame < 0)
      return 1'b1;
    for (int n = 0; n < frame_lines[frame]; n++)
      for (int e = 0; e < 3; e++)
        if (row_lost(e, camera, frame, n))
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_lost_rows_random();
    int cases;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 100000;
    if (!$value$plusargs("loss_cases=%d", cases))
      cases = 16;
    plan_rows = 1'b1;
    for (int i = 0; i < cases; i++) begin
      if (i > 0)
        reset_between_cases();
      lose_rows_at_random(seed + i, 1'b0);
      reset_between_cases();
      lose_rows_at_random(seed + i, 1'b1);
    end
  endtask

  task automatic lose_rows_at_random(int case_seed, bit staggered);
    int camera;
    int seed_base;
    int lines;
    string label;
    camera = draw(case_seed, 1, 4);
    seed_base = 2000 + 40 * case_seed + (staggered ? 20 : 0);
    start_case(20 + 4 * draw(case_seed, 2 + staggered, 12));
    lines = 13 + draw(case_seed, 4, 4);
    for (int f = 0; f < 12; f++)
      frame_lines.push_back(staggered ? lines : 3 + draw(case_seed, 8 + f, 4));

    // Losses
    for (int f = 2; f < 12; f++)
      for (int n = 0; n < frame_lines[f]; n++)
        for (int e = 0; e < 3; e++)
          if (draw(case_seed, 2 * fault_key(e, camera, f, n) + staggered + 100, 1000) <
              (n == 0 ? LOSS_LINE_ZERO : LOSS_OTHER))
            lose(e, camera, f, n);

    // Outcomes
    for (int f = 2; f < 12; f++) begin
      bit clean;
      bit stale;
      clean = frame_clean(camera, f - 1) && frame_clean(camera, f);
      // The flag of a frame is cleared only by a line-0 row of the frame
      // two before it, so a drop four frames back stays set when that
      // frame lost all three rows of line 0.
      stale = f >= 4 && !frame_clean(camera, f - 4) && row_lost(KIND_LONG, camera, f - 2, 0) &&
              row_lost(KIND_MEDIUM, camera, f - 2, 0) && row_lost(KIND_SHORT, camera, f - 2, 0);
      for (int n = 0; n < frame_lines[f]; n++) begin
        for (int e = 0; e < 2; e++)
          if (row_lost(e, camera, f, n))
            expect_partner(e, camera, f, n, PARTNER_MISSING);
          else if (!clean)
            expect_partner(e, camera, f, n, PARTNER_EITHER);
        if (!clean || stale)
          expect_error(camera, f, n, -1);
      end
    end

    label = $sformatf("case seed %0d, %0d rows lost", case_seed, fault_table.size());
    if (staggered)
      label = {label, ", staggered"};
    if (verbose)
      $display("%s, camera %0d", label, camera);
    if (staggered)
      send_staggered(camera, seed_base, label);
    else
      send_frames(camera, seed_base, label);
  endtask

  // ------------------------------------------------------------------
  // Reset requests that meet a flush
  // ------------------------------------------------------------------
  // The first request of every point starts at the phase of the two
  // clocks that +overlap_at_ns has, a whole number of common periods
  // later, so that only the offset of the second request moves.
  longint overlap_at_ps;
  longint overlap_period_ps;
  longint port_release_edge;
  longint core_release_edge;
  bit     ready_watch = 1'b0;
  longint ready_rise_edge = -1;
  longint ready_fall_edge = -1;
  longint ready_rise_taken = 0;
  longint ready_fall_taken = 0;
  int     overlap_worst_port [2];
  int     overlap_worst_end [2];
  int     overlap_failed [2];
  int     overlap_points [2];

  always @(ingress_ready)
    if (verbose && test_name == "reset_overlap")
      $display("%0.3f ns: ingress_ready %b, rst_ingress_n %b, rst_core_n %b, %0d beats taken",
               $realtime, ingress_ready, rst_ingress_n, rst_core_n, tx_accepted);

  always @(ingress_ready)
    if (ready_watch) begin
      if (ingress_ready === 1'b1 && ready_rise_edge < 0) begin
        ready_rise_edge = ingress_edges;
        ready_rise_taken = tx_accepted;
      end else if (ingress_ready === 1'b0 && ready_rise_edge >= 0 && ready_fall_edge < 0 &&
                   rst_ingress_n && rst_core_n) begin
        ready_fall_edge = ingress_edges;
        ready_fall_taken = tx_accepted;
      end
    end

  // The simulator truncates $realtime to whole nanoseconds inside an
  // expression, so it is copied into a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until_ps(longint at_ps);
    longint now;
    now = now_ps();
    if (at_ps > now)
      #((at_ps - now) * 1ps);
  endtask

  function automatic longint overlap_start_after(longint after_ps);
    longint periods;
    if (after_ps <= overlap_at_ps)
      return overlap_at_ps - ((overlap_at_ps - after_ps) / overlap_period_ps) * overlap_period_ps;
    periods = (after_ps - overlap_at_ps + overlap_period_ps - 1) / overlap_period_ps;
    return overlap_at_ps + periods * overlap_period_ps;
  endfunction

  // A failed point leaves the block and the bench apart, so both are
  // brought back together by a core reset and one line of traffic.
  task automatic overlap_recover(int image_seed);
    stop_sender();
    core_reset_pulse(20);
    tx_hold = 1'b0;
    expect_ready_rise("the core reset after a failed point");
    tx_core_reset_shadow();
    push_width(16);
    push_line(2, 0, image_seed);
    wait_quiet();
  endtask

  task automatic overlap_point(int which, int offset_ps, int image_seed);
    longint start_ps;
    longint core_end_ps;
    longint end_edge;
    int     ingress_ps;
    int     core_ps;
    int     from_port;
    int     from_end;
    int     mark;
    bit     bad;
    string  where;
    string  outcome [2];
    outcome = '{"passed", "failed"};
    ingress_ps = $rtoi(ingress_period_ns * 1000.0 + 0.5);
    core_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    start_ps = overlap_start_after(now_ps() + 20000);
    if (which == 0)
      where = $sformatf("two ingress requests, the second %0.1f ns after the first", offset_ps / 1000.0);
    else if (offset_ps < 0)
      where = $sformatf("core and ingress request, the ingress one %0.1f ns before the end of the core one",
                        -offset_ps / 1000.0);
    else
      where = $sformatf("core and ingress request, the ingress one %0.1f ns after the end of the core one",
                        offset_ps / 1000.0);

    if (verbose)
      $display("%0.3f ns: first request at %0d ps, second offset %0d ps", $realtime, start_ps, offset_ps);
    if (which == 0) begin
      wait_until_ps(start_ps);
      ingress_reset_assert();
      wait_until_ps(start_ps + ingress_ps);
      ingress_reset_release();
      wait_until_ps(start_ps + offset_ps);
      ingress_reset_assert();
      wait_until_ps(start_ps + offset_ps + ingress_ps);
      ingress_reset_release();
      port_release_edge = ingress_edges;
      end_edge = port_release_edge;
    end else begin
      core_end_ps = start_ps + 16 * core_ps;
      fork
        begin
          wait_until_ps(start_ps);
          core_reset_assert();
          wait_until_ps(core_end_ps);
          core_reset_release();
          core_release_edge = ingress_edges;
        end
        begin
          wait_until_ps(core_end_ps + offset_ps);
          ingress_reset_assert();
          wait_until_ps(core_end_ps + offset_ps + ingress_ps);
          ingress_reset_release();
          port_release_edge = ingress_edges;
        end
      join
      end_edge = port_release_edge > core_release_edge ? port_release_edge : core_release_edge;
      tx_core_reset_shadow();
    end

    bad = 1'b0;
    if (ingress_ready) begin
      fail($sformatf("%s: ingress_ready high as the last request ends", where));
      bad = 1'b1;
    end
    ready_rise_edge = -1;
    ready_fall_edge = -1;
    ready_watch = 1'b1;
    mark = finished.size();
    push_width(16);
    push_line(2, 0, image_seed);
    for (int i = 0; i < 1500 && finished.size() == mark; i++)
      @(posedge clk_core);
    ready_watch = 1'b0;

    from_port = -1;
    from_end = -1;
    if (ready_rise_edge < 0) begin
      fail($sformatf("%s: ingress_ready did not rise", where));
      bad = 1'b1;
    end else begin
      from_port = ready_rise_edge - port_release_edge;
      from_end = ready_rise_edge - end_edge;
      if (from_port > overlap_worst_port[which])
        overlap_worst_port[which] = from_port;
      if (from_end > overlap_worst_end[which])
        overlap_worst_end[which] = from_end;
      if (from_end > READY_PORT_LIMIT) begin
        fail($sformatf("%s: ingress_ready rose %0d ingress cycles after the last request ended, over %0d",
                       where, from_end, READY_PORT_LIMIT));
        bad = 1'b1;
      end
    end
    if (ready_fall_edge >= 0) begin
      fail($sformatf("%s: ingress_ready fell again %0d ingress cycles after it rose, with no reset request, after taking %0d beats",
                     where, ready_fall_edge - ready_rise_edge, ready_fall_taken - ready_rise_taken));
      bad = 1'b1;
    end
    if (finished.size() == mark) begin
      fail($sformatf("%s: S row camera 2 line 0 not sent after 1500 core cycles", where));
      bad = 1'b1;
    end else if (finished[mark].bad || finished[mark].flags != 3'b000) begin
      fail($sformatf("%s: beats taken after ingress_ready rose were not all processed, S row camera %0d line %0d left with frame_error/long_missing/medium_missing %b%b%b",
                     where, finished[mark].camera, finished[mark].line, finished[mark].flags[2],
                     finished[mark].flags[1], finished[mark].flags[0]));
      bad = 1'b1;
    end
    $display("RESET_OVERLAP: %s: ingress_ready up %0d ingress cycles after rst_ingress_n rose, %0d after the last request ended, %s",
             where, from_port, from_end, outcome[bad]);
    overlap_points[which]++;
    if (bad) begin
      overlap_failed[which]++;
      overlap_recover(image_seed);
    end
  endtask

  task automatic run_reset_overlap();
    real    at_ns;
    int     step_ps;
    int     image_seed;
    int     core_ps;
    int     ingress_ps;
    longint a;
    longint b;
    string  case_names [2];
    case_names = '{"two ingress requests", "core and ingress request"};

    // A failed point of the core case can bring a cut S row of 480 fill
    // beats, each counted as an error.
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 1000000;
    if (!$value$plusargs("overlap_at_ns=%f", at_ns))
      at_ns = 3135.252;
    if (!$value$plusargs("overlap_step_ps=%d", step_ps))
      step_ps = 100;
    overlap_at_ps = longint'(at_ns * 1000.0);

    // Common period of both clocks
    core_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    ingress_ps = $rtoi(ingress_period_ns * 1000.0 + 0.5);
    a = core_ps;
    b = ingress_ps;
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    overlap_period_ps = core_ps / a * ingress_ps;

    image_seed = 900;
    push_width(16);
    for (int n = 0; n < 4; n++)
      push_line(2, n, image_seed);
    wait_quiet();

    for (int offset = 3400; offset <= 6900; offset += step_ps)
      overlap_point(0, offset, ++image_seed);
    for (int offset = -2400; offset <= 800; offset += step_ps)
      overlap_point(1, offset, ++image_seed);

    for (int which = 0; which < 2; which++)
      $display("RESET_OVERLAP: %s: %0d of %0d points failed, ingress_ready up at worst %0d ingress cycles after rst_ingress_n rose, %0d after the last request ended",
               case_names[which], overlap_failed[which], overlap_points[which],
               overlap_worst_port[which], overlap_worst_end[which]);
  endtask

  // ====================================================================
  // Chained runs
  // ====================================================================
  // Every run of a chain starts from the power-on state of the block and
  // of the bench, so it runs as it does alone. Only the random streams
  // and the phase of the two clocks at the reset differ.
  task automatic restart(string name);
    test_name = name;
    run_options();
    watchdog_end = $realtime + watchdog_us * 1000.0;

    rx_ready_percent = 100;
    rx_stop = 1'b0;
    merge_status = 1'b0;
    peak_exact = 1'b0;
    tx_hold = 1'b0;
    tx_idle_percent = 0;
    measure_on = 1'b0;
    latency_checked = 1'b0;
    status_settled = 1'b0;
    pool_retry = 1'b0;
    pool_mismatch = 1'b0;
    reference_status_valid = 1'b0;
    case_packets.delete();
    case_packets_seen = 0;
    fault_table.delete();
    overflow_plan.delete();
    reference_words.delete();
    stamps.delete();

    rows_received = 0;
    status_received = 0;
    packets_since_reset = 0;
    short_beats_taken = 0;
    worst_latency = 0;
    worst_first_latency = 0;
    row_failures = 0;
    late_row = 0;

    power_on_window = 1'b1;
    power_on_reset();
  endtask

  // ====================================================================
  // Watchdog and sequence
  // ====================================================================
  initial begin
    #0.5;
    watchdog_end = $realtime + watchdog_us * 1000.0;
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    fail($sformatf("watchdog: run %s still busy after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  task automatic end_of_run();
    wait_quiet();
    expect_no_status_pending();
    if (fakeram7_256x256_reads::unwritten != 0)
      fail($sformatf("%0d reads of macro words never written, the first %s",
                     fakeram7_256x256_reads::unwritten, fakeram7_256x256_reads::first_unwritten));
    if (expected.size() != 0)
      fail($sformatf("%0d triplet rows never left", expected.size()));
    $display("RUN %s: %0d rows, %0d status packets, %0d short beats, worst latency %0d core cycles, %0.1f us",
             test_name, rows_received, status_received, short_beats_taken, worst_latency, $realtime / 1000.0);
  endtask

  initial begin
    for (int s = 0; s < 12; s++)
      tx_stream_width[s] = 1920;
    model_core_reset();
    #2;
    power_on_reset();
    fakeram7_256x256_reads::checked = 1'b1;
    run_test();
    end_of_run();

    // Each run of the chain starts only if everything before it passed
    foreach (chain[i]) begin
      if (errors != 0)
        break;
      restart(chain[i]);
      run_test();
      end_of_run();
    end
    finish_run();
  end

endmodule
