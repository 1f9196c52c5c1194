// ======================================================================
// hdr_deinterleaver_tb.sv    self-checking top-level testbench
// ======================================================================

`timescale 1ns/1ps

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

  // Simulated time allowed for each run, about twice what it needs
  function automatic real default_watchdog(string name);
    case (name)
      "overflow":      return 400.0;
      "workload":      return 250.0;
      "config_status": return 200.0;
      "lost_late":     return 160.0;
      "capacity":      return 100.0;
      "random":        return 150.0;
      "handshake":     return 60.0;
      default:         return 50.0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    if (!$value$plusargs("ingress_ns=%f", ingress_period_ns))
      ingress_period_ns = 1.428;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("lines=%d", lines))
      lines = 0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = default_watchdog(test_name);
    // The lost_late run needs rows whose compressed size falls from line 0
    // to line 1, so its images are noisier at line 0.
    if (!$value$plusargs("amp_base=%d", amp_base))
      amp_base = (test_name == "lost_late") ? 600 : 10;
    if (!$value$plusargs("amp_step=%d", amp_step))
      amp_step = (test_name == "lost_late") ? -190 : 4;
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

  initial
    void'($value$plusargs("error_limit=%d", error_limit));

  // Two messages a row are enough to locate a fault
  function automatic void row_fail(string message);
    row_failures++;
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
  } expected_row_t;

  typedef struct {
    longint   cycle;
    realtime  accepted_at;
    int       row;
    logic [47:0] pixels;
  } stamp_t;

  typedef struct {
    int       low [COUNTERS];
    int       frame_or;
    int       frame_and;
    bit       may_lose;
  } expected_status_t;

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

  // Pending reset effects
  bit       core_reset_pending = 1'b0;
  bit       ingress_cut_pending = 1'b0;

  // Figures
  int       worst_latency = 0;
  int       worst_first_latency = 0;
  bit       latency_checked = 1'b0;
  longint   short_beats_taken = 0;

  function automatic void model_core_reset();
    for (int s = 0; s < 12; s++) begin
      stream_open[s] = 1'b0;
      stream_line[s] = 0;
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
  function automatic bit frame_older(bit [1:0] row_frame, int line, bit [1:0] frame, int s_line);
    bit [1:0] distance;
    distance = frame - row_frame;
    if (distance == 2'd1 || distance == 2'd2)
      return 1'b1;
    if (distance == 2'd3)
      return 1'b0;
    return line < s_line;
  endfunction

  function automatic void drop_long_medium(int stream);
    int camera;
    camera = stream / 2;
    set_frame_flag(camera, stream_frame[stream], 1'b1);
    stream_last_dropped[stream] = 1'b1;
    if (!row_unopened && records[stream].size() > 0 && !records[stream][$].dropped) begin
      records[stream][$].dropped = 1'b1;
      stream_words[stream] -= records[stream][$].words;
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

  function automatic void start_short_row(int camera, int line, int image_seed);
    expected_row_t row;
    int stream;
    stream = stream_of(KIND_SHORT, camera);
    row.id = next_row_id++;
    row.camera = camera;
    row.line = line;
    row.beats = row_beats;
    row.frame_error = frame_error_flags[4 * camera + stream_frame[stream]];
    row.accepted = 0;
    row.real_min = row_beats;
    row.real_max = row_beats;
    row.closed = 1'b0;
    row.may_lose = 1'b0;
    for (int e = 0; e < 2; e++) begin
      int partner;
      bit found;
      int found_seed;
      partner = 2 * camera + e;
      found = 1'b0;
      found_seed = 0;
      for (int i = records[partner].size() - 1; i >= 0; i--)
        if (frame_older(records[partner][i].frame, records[partner][i].line, stream_frame[stream], line))
          retire(partner, i);
      for (int i = 0; i < records[partner].size(); i++)
        if (records[partner][i].line == line && records[partner][i].frame == stream_frame[stream] &&
            !records[partner][i].dropped && records[partner][i].width == stream_width[stream]) begin
          found = 1'b1;
          found_seed = records[partner][i].image_seed;
        end

      // The partner's slot is freed once this S row has left the aligner,
      // so a repeated S row of the same line finds it gone.
      for (int i = records[partner].size() - 1; i >= 0; i--)
        if (records[partner][i].line == line && records[partner][i].frame == stream_frame[stream])
          retire(partner, i);
      if (e == 0) begin
        row.long_missing = !found;
        row.long_seed = found_seed;
      end else begin
        row.medium_missing = !found;
        row.medium_seed = found_seed;
      end
    end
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
    // Rows are retired only by S rows, so a stream without them fills its
    // ring. A row that finds it full is never opened and counts as an
    // overflow drop.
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
        return;
      push_expected_status();
      return;
    end
    if (opcode == OP_WRITE && address == REG_WIDTH && width_legal(data)) begin
      width_register = data;
      bump(CONFIG_WRITES);
      return;
    end
    if (opcode == OP_WRITE && address == REG_CONTROL) begin
      if (data[0]) begin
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
      end
      bump(CONFIG_WRITES);
      return;
    end
    bump(CONFIG_ERRORS);
  endfunction

  function automatic void push_expected_status();
    expected_status_t status;
    for (int i = 0; i < COUNTERS; i++)
      status.low[i] = count[i];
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
        end else if (line == 0) begin
          stream_open[stream] = 1'b1;
          stream_frame[stream] = stream_frame[stream] + 2'd1;
          stream_width[stream] = width_register;
          stream_line[stream] = 0;
          if (kind == KIND_LONG)
            set_frame_flag(camera, stream_frame[stream], 1'b0);
        end else if (line != stream_line[stream] + 1) begin
          bump(ORDER_ERRORS);
          stream_line[stream] = line;
          if (kind != KIND_SHORT) begin
            set_frame_flag(camera, stream_frame[stream], 1'b1);
            stream_last_dropped[stream] = 1'b1;
            stream_has_prev[stream] = 1'b1;
            stream_prev_line[stream] = line;
            row_discarding = 1'b1;
          end
        end else begin
          stream_line[stream] = line;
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
          drop_long_medium(stream);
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
      if (low < 0)
        low = 0;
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

  function automatic void apply_ingress_cut();
    int flushed_max;
    flushed_max = (ingress_edges - last_accept_edge > FIFO_DEPTH + 4) ? 0 : FIFO_DEPTH;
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
      "basic":         run_basic();
      "handshake":     run_handshake();
      "row_errors":    run_row_errors();
      "overflow":      run_overflow();
      "config_status": run_config_status();
      "core_reset":    run_core_reset();
      "ingress_reset": run_ingress_reset();
      "latency":       run_latency();
      "workload":      run_workload();
      "capacity":      run_capacity();
      "lost_late":     run_lost_late();
      "random":        run_random();
      default:         fail($sformatf("unknown run %s", test_name));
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
  // Watchdog and sequence
  // ====================================================================
  initial begin
    #0.5;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still busy after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    for (int s = 0; s < 12; s++)
      tx_stream_width[s] = 1920;
    model_core_reset();
    #2;
    power_on_reset();
    run_test();
    wait_quiet();
    expect_no_status_pending();
    if (expected.size() != 0)
      fail($sformatf("%0d triplet rows never left", expected.size()));
    $display("RUN %s: %0d rows, %0d status packets, %0d short beats, worst latency %0d core cycles, %0.1f us",
             test_name, rows_received, status_received, short_beats_taken, worst_latency, $realtime / 1000.0);
    finish_run();
  end

endmodule
