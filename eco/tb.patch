diff -ruN a/tb/hdr_deinterleaver_checks.sv b/tb/hdr_deinterleaver_checks.sv
--- a/tb/hdr_deinterleaver_checks.sv	2026-12-23 23:09:47.385981267 +0000
+++ b/tb/hdr_deinterleaver_checks.sv	2026-12-23 23:09:47.394581562 +0000
@@ -61,5 +61,333 @@
 
 endmodule
 
+// ----------------------------------------------------------------------
+// Status unit, counters and packets cycle by cycle
+// ----------------------------------------------------------------------
+// Word i of the model is counter i of the status packet, beat 0 first.
+// The levels (words 12 and 14) are taken from the ports when a beat is
+// loaded.
+module status_unit_checks (
+    input wire         clk,
+    input wire         core_reset,
+    input wire         event_long_row,
+    input wire         event_medium_row,
+    input wire         event_length_error,
+    input wire         event_order_error,
+    input wire         event_discarded_beat,
+    input wire         event_config_error,
+    input wire         event_config_write,
+    input wire         event_status_request,
+    input wire         event_clear_counters,
+    input wire         event_mode_write,
+    input wire         event_mode_value,
+    input wire         event_ingress_reset,
+    input wire         event_raw_overflow,
+    input wire         event_pool_overflow,
+    input wire [7:0]   free_blocks,
+    input wire         event_short_row,
+    input wire         event_filled_row,
+    input wire         event_long_missing,
+    input wire         event_medium_missing,
+    input wire         event_frame,
+    input wire [15:0]  frame_error,
+    input wire         status_valid,
+    input wire         status_ready,
+    input wire [143:0] status_pixels,
+    input wire [19:0]  status_tag
+);
+
+    localparam int WORDS      = 18;
+    localparam int FREE_WORD  = 12;
+    localparam int PEAK_WORD  = 13;
+    localparam int FRAME_WORD = 14;
+
+    bit        started = 1'b0;
+    int        count [WORDS];
+    int        other [WORDS];
+    bit        mode;
+    bit        pending;
+    bit        pending_mode;
+    bit        in_flight;
+    bit        second;
+    bit        packet_mode;
+    int        packet_number;
+
+    // Beat loaded at the last edge, checked at this one
+    bit        check_beat0 = 1'b0;
+    bit        check_beat1 = 1'b0;
+    int        loaded [WORDS];
+    int        loaded_other [WORDS];
+    bit        loaded_mode;
+    int        loaded_number;
+    int        failures = 0;
+
+    // Coverage of the run in progress
+    string     run_name = "";
+    int        packets [2];
+    int        load0_events;
+    int        load1_events;
+    int        load0_clears;
+    int        load1_clears;
+    int        waiting_mode_writes;
+    int        queued_requests;
+    int        saturated_reads;
+    int        peak_restarts;
+    int        peak_falls;
+    int        restart_used = -1;
+
+    function automatic bit beat0_word(int i);
+        return i < 9;
+    endfunction
+
+    function automatic bit level_word(int i);
+        return i == FREE_WORD || i == PEAK_WORD || i == FRAME_WORD;
+    endfunction
+
+    function automatic int add(int value, int step);
+        return (value + step > 65535) ? 65535 : value + step;
+    endfunction
+
+    function automatic void report(string message);
+        failures++;
+        if (failures <= 10)
+            $error("%s", message);
+    endfunction
+
+    // A beat whose counters match the other mode was read in two modes
+    function automatic void compare(bit beat, int first, int last);
+        bit matched;
+        bit other_matched;
+        matched = 1'b1;
+        other_matched = 1'b1;
+        for (int i = first; i <= last; i++) begin
+            int seen;
+            seen = status_pixels[16 * (i - first) +: 16];
+            if (seen != loaded[i])
+                matched = 1'b0;
+            if (!level_word(i) && seen != loaded_other[i])
+                other_matched = 1'b0;
+        end
+        if (status_tag !== {1'b1, 2'd0, loaded_number[10:0], !beat, beat, 4'd0})
+            report($sformatf("beat %0d of packet %0d has tag %h", beat, loaded_number, status_tag));
+        if (matched)
+            return;
+        if (other_matched)
+            report($sformatf("beat %0d of packet %0d: the last read of its counters was made in mode %0d, not in the packet mode", beat, loaded_number, !loaded_mode));
+        for (int i = first; i <= last; i++)
+            if (status_pixels[16 * (i - first) +: 16] != loaded[i])
+                report($sformatf("beat %0d of packet %0d (mode %0d), word %0d: %0d, expected %0d", beat,
+                                 loaded_number, loaded_mode, i - first,
+                                 status_pixels[16 * (i - first) +: 16], loaded[i]));
+    endfunction
+
+    function automatic void clear_coverage();
+        packets = '{0, 0};
+        load0_events = 0;
+        load1_events = 0;
+        load0_clears = 0;
+        load1_clears = 0;
+        waiting_mode_writes = 0;
+        queued_requests = 0;
+        saturated_reads = 0;
+        peak_restarts = 0;
+        peak_falls = 0;
+    endfunction
+
+    // Runs that are there to reach a case must reach it
+    function automatic void judge_run(string name);
+        bit missed;
+        $display("- status unit, run %s: %0d packets in mode 0, %0d in mode 1, events in the load cycle %0d (beat 0) %0d (beat 1), clears in the load cycle %0d (beat 0) %0d (beat 1), mode writes while beat 0 waits %0d, queued requests %0d, saturated reads %0d, peak restarts below the peak %0d, falls after a restart %0d",
+                 name, packets[0], packets[1], load0_events, load1_events, load0_clears, load1_clears,
+                 waiting_mode_writes, queued_requests, saturated_reads, peak_restarts, peak_falls);
+        case (name)
+            "load_cycle_events": missed = load0_events == 0 || load1_events == 0;
+            "control_read":      missed = load0_clears == 0 || load1_clears == 0;
+            "mode_waiting":      missed = waiting_mode_writes == 0 || queued_requests == 0;
+            "saturation_mode1":  missed = saturated_reads == 0;
+            "peak_restart":      missed = peak_restarts == 0 || peak_falls == 0;
+            default:             missed = 1'b0;
+        endcase
+        if (missed)
+            $error("%m: run %s did not reach the case it is written for", name);
+    endfunction
+
+    always @(posedge clk) begin
+        int  step [WORDS];
+        bit  load_first;
+        bit  first_taken;
+        bit  last_taken;
+        bit  first_waits;
+        bit  joins;
+        bit  clear;
+        int  used;
+
+        // A chain of runs is judged run by run. The bench names the next run
+        // before it resets the block, so no event of that run counts here.
+        if (hdr_bench_run::name != run_name) begin
+            if (run_name != "")
+                judge_run(run_name);
+            clear_coverage();
+            run_name = hdr_bench_run::name;
+        end
+
+        // Beats loaded at the last edge
+        if (started && check_beat0)
+            compare(1'b0, 0, 8);
+        if (started && check_beat1)
+            compare(1'b1, 9, 17);
+        check_beat0 = 1'b0;
+        check_beat1 = 1'b0;
+
+        if (core_reset) begin
+            started = 1'b1;
+            for (int i = 0; i < WORDS; i++) begin
+                count[i] = 0;
+                other[i] = 0;
+            end
+            mode = 1'b0;
+            pending = 1'b0;
+            pending_mode = 1'b0;
+            in_flight = 1'b0;
+            second = 1'b0;
+            packet_mode = 1'b0;
+            packet_number = 0;
+        end else if (started) begin
+            if (status_valid !== in_flight)
+                report($sformatf("status_valid %b, expected %b", status_valid, in_flight));
+
+            step = '{event_long_row, event_medium_row, event_short_row,
+                     int'(event_raw_overflow) + int'(event_pool_overflow), event_length_error,
+                     event_order_error, event_filled_row, event_long_missing,
+                     event_medium_missing, event_discarded_beat, event_config_error,
+                     event_ingress_reset, 0, 0, 0, event_frame, event_config_write,
+                     event_status_request};
+            used = 128 - free_blocks;
+            clear = event_clear_counters;
+
+            // A restart from 0 differs from one from the blocks in use only
+            // when the use falls in the next cycle
+            if (restart_used >= 0 && used < restart_used && !clear)
+                peak_falls++;
+            restart_used = -1;
+
+            load_first  = pending && !in_flight;
+            first_taken = in_flight && status_ready && !second;
+            last_taken  = in_flight && status_ready && second;
+            first_waits = in_flight && !second && !status_ready;
+            joins = (load_first && mode == pending_mode) ||
+                    (first_waits && !pending && mode == packet_mode);
+
+            if (event_mode_write && first_waits)
+                waiting_mode_writes++;
+            if (event_status_request && !joins && (in_flight || pending))
+                queued_requests++;
+
+            // Beat 0
+            if (load_first) begin
+                for (int i = 0; i < WORDS; i++) begin
+                    loaded[i] = count[i];
+                    loaded_other[i] = other[i];
+                end
+                loaded_mode = pending_mode;
+                loaded_number = packet_number;
+                check_beat0 = 1'b1;
+                packets[pending_mode]++;
+                if (pending_mode && !clear)
+                    for (int i = 0; i < 9; i++)
+                        if (step[i] != 0)
+                            load0_events++;
+                if (clear)
+                    load0_clears++;
+            end
+
+            // Beat 1
+            if (first_taken) begin
+                for (int i = 9; i < WORDS; i++) begin
+                    loaded[i] = count[i];
+                    loaded_other[i] = other[i];
+                end
+                loaded[FREE_WORD] = free_blocks;
+                loaded[FRAME_WORD] = frame_error;
+                loaded_mode = packet_mode;
+                loaded_number = packet_number;
+                check_beat1 = 1'b1;
+                if (packet_mode && !clear)
+                    for (int i = 9; i < WORDS; i++)
+                        if (step[i] != 0)
+                            load1_events++;
+                if (clear)
+                    load1_clears++;
+                if (packet_mode && count[PEAK_WORD] != used)
+                    peak_restarts++;
+                if (packet_mode && !clear)
+                    restart_used = used;
+            end
+
+            // Counters, and the same had the last read been in the other mode
+            for (int i = 0; i < WORDS; i++) begin
+                bit read;
+                bit read_mode;
+                int kept;
+                if (level_word(i))
+                    continue;
+                read = beat0_word(i) ? load_first : first_taken;
+                read_mode = beat0_word(i) ? pending_mode : packet_mode;
+                kept = count[i];
+                if ((read && read_mode && kept == 65535) && !clear)
+                    saturated_reads++;
+                if (clear) begin
+                    count[i] = 0;
+                    other[i] = 0;
+                end else if (read) begin
+                    count[i] = add(read_mode ? 0 : kept, step[i]);
+                    other[i] = add(read_mode ? kept : 0, step[i]);
+                end else begin
+                    count[i] = add(count[i], step[i]);
+                    other[i] = add(other[i], step[i]);
+                end
+            end
+            if (clear) begin
+                count[PEAK_WORD] = 0;
+                other[PEAK_WORD] = 0;
+            end else if (first_taken) begin
+                other[PEAK_WORD] = packet_mode ? (used > count[PEAK_WORD] ? used : count[PEAK_WORD]) : used;
+                count[PEAK_WORD] = packet_mode ? used : (used > count[PEAK_WORD] ? used : count[PEAK_WORD]);
+            end else begin
+                if (used > count[PEAK_WORD])
+                    count[PEAK_WORD] = used;
+                if (used > other[PEAK_WORD])
+                    other[PEAK_WORD] = used;
+            end
+
+            // Requests and packet
+            if (event_status_request && !joins) begin
+                pending = 1'b1;
+                pending_mode = mode;
+            end else if (load_first) begin
+                pending = 1'b0;
+            end
+            if (load_first) begin
+                in_flight = 1'b1;
+                second = 1'b0;
+                packet_mode = pending_mode;
+            end else if (first_taken) begin
+                second = 1'b1;
+            end else if (last_taken) begin
+                in_flight = 1'b0;
+                second = 1'b0;
+                packet_number = (packet_number + 1) % 2048;
+            end
+            if (event_mode_write)
+                mode = event_mode_value;
+        end
+    end
+
+    final
+        judge_run(run_name);
+
+endmodule
+
 bind encoder_slice encoder_slice_checks u_checks (.*);
 bind decoded_row_store decoded_row_store_checks #(.E(SLICES / 2)) u_checks (.*);
+bind status_unit status_unit_checks u_checks (.*);
diff -ruN a/tb/hdr_deinterleaver_tb.sv b/tb/hdr_deinterleaver_tb.sv
--- a/tb/hdr_deinterleaver_tb.sv	2026-12-23 23:09:47.386176643 +0000
+++ b/tb/hdr_deinterleaver_tb.sv	2026-12-23 23:10:38.275614196 +0000
@@ -4,6 +4,11 @@
 
 `timescale 1ns/1ps
 
+// Run in progress, by which the unit checks judge their coverage
+package hdr_bench_run;
+  string name = "";
+endpackage
+
 module hdr_deinterleaver_tb;
 
   import hdr_image_pkg::*;
@@ -21,6 +26,7 @@
   localparam int OP_STATUS   = 2;
   localparam int REG_WIDTH   = 0;
   localparam int REG_CONTROL = 1;
+  localparam int REG_MODE    = 2;
 
   // Status counters, beat 0 then beat 1
   localparam int LONG_ROWS       = 0;
@@ -71,24 +77,54 @@
   int     lines;
   bit     verbose;
   real    watchdog_us;
+  realtime watchdog_end;
+  string  chain [$];
 
   // Simulated time allowed for each run, about twice what it needs
   function automatic real default_watchdog(string name);
     case (name)
-      "overflow":      return 400.0;
-      "workload":      return 250.0;
-      "config_status": return 200.0;
-      "lost_late":     return 160.0;
-      "capacity":      return 100.0;
-      "random":        return 150.0;
-      "handshake":     return 60.0;
-      default:         return 50.0;
+      "overflow":          return 400.0;
+      "workload":          return 250.0;
+      "config_status":     return 200.0;
+      "lost_late":         return 160.0;
+      "capacity":          return 100.0;
+      "random":            return 150.0;
+      "handshake":         return 60.0;
+      "saturation_mode1":  return 200.0;
+      "peak_restart":      return 100.0;
+      default:             return 50.0;
     endcase
   endfunction
 
+  // Runs that +then=counter_mode chains after the run of +test
+  function automatic void read_chain();
+    string group;
+    if (!$value$plusargs("then=%s", group))
+      return;
+    if (group == "counter_mode")
+      chain = '{"clear_on_read", "load_cycle_events", "mode_in_packet", "mode_waiting",
+                "control_read", "saturation_mode1", "peak_restart", "mode_reserved", "mode_resets"};
+    else
+      fail($sformatf("unknown chain %s", group));
+  endfunction
+
+  // Options that depend on the run, read again for every run of a chain
+  function automatic void run_options();
+    hdr_bench_run::name = test_name;
+    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
+      watchdog_us = default_watchdog(test_name);
+    // The lost_late run needs rows whose compressed size falls from line 0
+    // to line 1, so its images are noisier at line 0.
+    if (!$value$plusargs("amp_base=%d", amp_base))
+      amp_base = (test_name == "lost_late") ? 600 : 10;
+    if (!$value$plusargs("amp_step=%d", amp_step))
+      amp_step = (test_name == "lost_late") ? -190 : 4;
+  endfunction
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "basic";
+    read_chain();
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period_ns))
@@ -98,14 +134,7 @@
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("lines=%d", lines))
       lines = 0;
-    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
-      watchdog_us = default_watchdog(test_name);
-    // The lost_late run needs rows whose compressed size falls from line 0
-    // to line 1, so its images are noisier at line 0.
-    if (!$value$plusargs("amp_base=%d", amp_base))
-      amp_base = (test_name == "lost_late") ? 600 : 10;
-    if (!$value$plusargs("amp_step=%d", amp_step))
-      amp_step = (test_name == "lost_late") ? -190 : 4;
+    run_options();
     void'($urandom(seed));
   end
 
@@ -448,13 +477,27 @@
     logic [47:0] pixels;
   } stamp_t;
 
+  // A packet that a CONTROL clear met while pending may be formed on
+  // either side of the clear, so it keeps the counts before the clear as
+  // its ceiling and may go down to zero.
   typedef struct {
     int       low [COUNTERS];
+    int       at_request [COUNTERS];
+    int       ceiling [COUNTERS];
     int       frame_or;
     int       frame_and;
     bit       may_lose;
+    bit       mode;
+    bit       queued;
+    bit       formed;
+    bit       met_clear;
   } expected_status_t;
 
+  typedef struct {
+    int       mode;
+    int       values [15];
+  } case_packet_t;
+
   // Splitter view
   bit       stream_open [12];
   int       stream_line [12];
@@ -496,10 +539,20 @@
   int       next_row_id = 1;
   bit       merge_status = 1'b0;
 
+  // COUNTER_MODE as the stream sets it, and the floor of peak_blocks that
+  // the last clear-on-read packet left
+  bit       counter_mode = 1'b0;
+  int       peak_floor = 0;
+  bit       peak_floor_valid = 1'b0;
+  bit       peak_exact = 1'b0;
+
   // Pending reset effects
   bit       core_reset_pending = 1'b0;
   bit       ingress_cut_pending = 1'b0;
 
+  // Accepted beat that last carried first, counted from 0
+  longint   last_first_index = -1;
+
   // Figures
   int       worst_latency = 0;
   int       worst_first_latency = 0;
@@ -523,6 +576,9 @@
     end
     width_register = 1920;
     peak_cleared = 1'b0;
+    counter_mode = 1'b0;
+    peak_floor = 0;
+    peak_floor_valid = 1'b0;
     row_active = 1'b0;
     row_discarding = 1'b0;
     frame_error_flags = '0;
@@ -748,8 +804,14 @@
     if (opcode == OP_STATUS) begin
       bump(STATUS_REQUESTS);
       if (merge_status && expected_status.size() > 0 && !expected_status[$].may_lose)
-        return;
-      push_expected_status();
+        merge_request();
+      else
+        push_expected_status();
+      return;
+    end
+    if (opcode == OP_WRITE && address == REG_MODE && data[31:1] == 0) begin
+      counter_mode = data[0];
+      bump(CONFIG_WRITES);
       return;
     end
     if (opcode == OP_WRITE && address == REG_WIDTH && width_legal(data)) begin
@@ -759,6 +821,7 @@
     end
     if (opcode == OP_WRITE && address == REG_CONTROL) begin
       if (data[0]) begin
+        clear_pending_status();
         for (int i = 0; i < COUNTERS; i++)
           if (i != FREE_BLOCKS && i != PEAK_BLOCKS && i != FRAME_ERRORS) begin
             count[i] = 0;
@@ -770,6 +833,7 @@
         // and peak_blocks may restart from zero with blocks in use.
         slack_low[CONFIG_WRITES] = 1;
         peak_cleared = 1'b1;
+        peak_floor_valid = 1'b0;
       end
       bump(CONFIG_WRITES);
       return;
@@ -777,10 +841,43 @@
     bump(CONFIG_ERRORS);
   endfunction
 
+  // Marks the packets that a CONTROL clear meets before they are formed
+  function automatic void clear_pending_status();
+    for (int p = 0; p < expected_status.size(); p++) begin
+      if (expected_status[p].may_lose)
+        continue;
+      expected_status[p].met_clear = 1'b1;
+      for (int i = 0; i < COUNTERS; i++)
+        if (saturate(count[i] + slack_high[i]) > expected_status[p].ceiling[i])
+          expected_status[p].ceiling[i] = saturate(count[i] + slack_high[i]);
+    end
+  endfunction
+
+  // With the egress held, a request joins the packet whose beat 0 waits
+  // only in that packet's mode and with no request queued behind it.
+  // Requests queued behind it form one packet in the mode of the last.
+  function automatic void merge_request();
+    if (expected_status[$].formed) begin
+      push_expected_status();
+    end else if (expected_status[$].queued) begin
+      expected_status[$].mode = counter_mode;
+    end else if (expected_status[$].mode != counter_mode) begin
+      push_expected_status();
+      expected_status[$].queued = 1'b1;
+    end
+  endfunction
+
   function automatic void push_expected_status();
     expected_status_t status;
-    for (int i = 0; i < COUNTERS; i++)
+    for (int i = 0; i < COUNTERS; i++) begin
       status.low[i] = count[i];
+      status.at_request[i] = count[i];
+      status.ceiling[i] = 0;
+    end
+    status.mode = counter_mode;
+    status.queued = 1'b0;
+    status.formed = 1'b0;
+    status.met_clear = 1'b0;
     foreach (status.low[i])
       if (i == SHORT_ROWS || i == FILLED_ROWS || i == LONG_MISSING || i == MEDIUM_MISSING ||
           i == FRAMES)
@@ -811,6 +908,7 @@
       return;
 
     if (first) begin
+      last_first_index = tx_accepted;
       if (verbose)
         $display("%0.3f ns: row kind %0d camera %0d line %0d%s", $realtime, kind, camera, line,
                  row_active ? ", cutting the row in progress" : "");
@@ -1177,8 +1275,10 @@
       end
       low = saturate(status.low[i] - slack_low[i]);
       high = saturate(count[i] + slack_high[i]);
-      if (low < 0)
+      if (low < 0 || status.met_clear)
         low = 0;
+      if (status.ceiling[i] > high)
+        high = status.ceiling[i];
       if (seen < low || seen > high)
         fail($sformatf("status %s %0d, expected %0d to %0d", names[i], seen, low, high));
     end
@@ -1191,6 +1291,12 @@
                          reference_status[i]));
     end
 
+    if (case_packets.size() > 0)
+      check_case_packet(status, names);
+    check_peak_floor(status);
+    if (status.mode)
+      clear_on_read(status);
+
     // Pool levels
     used = blocks_in_use();
     if (rx_status_words[FREE_BLOCKS] > POOL_BLOCKS || rx_status_words[PEAK_BLOCKS] > POOL_BLOCKS)
@@ -1205,6 +1311,82 @@
                      POOL_BLOCKS - used));
   endfunction
 
+  // ------------------------------------------------------------------
+  // Clear-on-read packets
+  // ------------------------------------------------------------------
+  // A packet in mode 1 clears what it reports, so the counts are moved
+  // down by the values seen. A saturated counter restarted at its load,
+  // somewhere between the request and now.
+  function automatic void clear_on_read(expected_status_t status);
+    for (int i = 0; i < COUNTERS; i++) begin
+      int seen;
+      int after;
+      if (i == FREE_BLOCKS || i == PEAK_BLOCKS || i == FRAME_ERRORS)
+        continue;
+      seen = rx_status_words[i];
+      if (status.met_clear) begin
+        slack_low[i] += seen;
+      end else if (seen == 65535) begin
+        after = count[i] - status.at_request[i];
+        if (after < 0)
+          after = 0;
+        count[i] = after;
+        sent_count[i] = 0;
+        slack_low[i] += after;
+        for (int p = 0; p < expected_status.size(); p++) begin
+          expected_status[p].low[i] = 0;
+          expected_status[p].at_request[i] = 0;
+        end
+      end else begin
+        count[i] -= seen;
+        sent_count[i] -= seen;
+        for (int p = 0; p < expected_status.size(); p++) begin
+          expected_status[p].low[i] -= seen;
+          expected_status[p].at_request[i] -= seen;
+        end
+      end
+    end
+  endfunction
+
+  // A packet in mode 1 restarts peak_blocks from the blocks in use when
+  // its beat 1 is loaded, which are the blocks its free_blocks reports.
+  // With no block taken since, the next packet reports exactly those.
+  function automatic void check_peak_floor(expected_status_t status);
+    int peak;
+    peak = rx_status_words[PEAK_BLOCKS];
+    if (peak_floor_valid && !status.met_clear) begin
+      if (peak < peak_floor)
+        fail($sformatf("status peak_blocks %0d below the %0d blocks in use at the last read", peak,
+                       peak_floor));
+      else if (peak_exact && peak != peak_floor)
+        fail($sformatf("status peak_blocks %0d, expected the %0d blocks in use at the last read",
+                       peak, peak_floor));
+    end
+    peak_floor_valid = status.mode && !status.met_clear;
+    peak_floor = POOL_BLOCKS - rx_status_words[FREE_BLOCKS];
+  endfunction
+
+  // Packets of the clear-on-read case, event counters in model order
+  case_packet_t case_packets [$];
+  int           case_packets_seen = 0;
+
+  function automatic void check_case_packet(expected_status_t status, string names [COUNTERS]);
+    int index [15];
+    case_packet_t reference;
+    index = '{LONG_ROWS, MEDIUM_ROWS, SHORT_ROWS, OVERFLOW_DROPS, LENGTH_ERRORS, ORDER_ERRORS,
+              FILLED_ROWS, LONG_MISSING, MEDIUM_MISSING, DISCARDED_BEATS, CONFIG_ERRORS,
+              INGRESS_RESETS, FRAMES, CONFIG_WRITES, STATUS_REQUESTS};
+    reference = case_packets.pop_front();
+    if (reference.mode != status.mode)
+      fail($sformatf("case packet %0d: bench mode %0d, model mode %0d", case_packets_seen,
+                     status.mode, reference.mode));
+    for (int k = 0; k < 15; k++)
+      if (rx_status_words[index[k]] != reference.values[k])
+        fail($sformatf("case packet %0d: %s %0d, model %0d", case_packets_seen, names[index[k]],
+                       rx_status_words[index[k]], reference.values[k]));
+    case_packets_seen++;
+  endfunction
+
   // The pool level is exact only when nothing has been sent for a while
   bit status_settled = 1'b0;
   bit pool_mismatch = 1'b0;
@@ -1266,9 +1448,21 @@
     end
   end
 
+  // While the egress is held, the core may keep beats for any time: the
+  // FIFO full and one more waiting in the splitter (Specification, section
+  // 7). Any of them may be discarded, so only the row in progress may own
+  // them. A row or packet that starts among them is not predicted.
   function automatic void apply_ingress_cut();
     int flushed_max;
-    flushed_max = (ingress_edges - last_accept_edge > FIFO_DEPTH + 4) ? 0 : FIFO_DEPTH;
+    bit held;
+    held = rx_stop || rx_ready_percent < 100;
+    flushed_max = (ingress_edges - last_accept_edge > FIFO_DEPTH + 4 && !held) ? 0 : FIFO_DEPTH;
+    if (held) begin
+      flushed_max = FIFO_DEPTH + 1;
+      if (last_first_index >= tx_accepted - flushed_max)
+        fail($sformatf("ingress reset: a row or packet starts at beat %0d, among the last %0d beats taken, which the core may still hold",
+                       last_first_index, flushed_max));
+    end
     if (row_active)
       cut_row(flushed_max);
     row_active = 1'b0;
@@ -1522,19 +1716,28 @@
   // ====================================================================
   task automatic run_test();
     case (test_name)
-      "basic":         run_basic();
-      "handshake":     run_handshake();
-      "row_errors":    run_row_errors();
-      "overflow":      run_overflow();
-      "config_status": run_config_status();
-      "core_reset":    run_core_reset();
-      "ingress_reset": run_ingress_reset();
-      "latency":       run_latency();
-      "workload":      run_workload();
-      "capacity":      run_capacity();
-      "lost_late":     run_lost_late();
-      "random":        run_random();
-      default:         fail($sformatf("unknown run %s", test_name));
+      "basic":             run_basic();
+      "handshake":         run_handshake();
+      "row_errors":        run_row_errors();
+      "overflow":          run_overflow();
+      "config_status":     run_config_status();
+      "core_reset":        run_core_reset();
+      "ingress_reset":     run_ingress_reset();
+      "latency":           run_latency();
+      "workload":          run_workload();
+      "capacity":          run_capacity();
+      "lost_late":         run_lost_late();
+      "random":            run_random();
+      "clear_on_read":     run_clear_on_read();
+      "load_cycle_events": run_load_cycle_events();
+      "mode_in_packet":    run_mode_in_packet();
+      "mode_waiting":      run_mode_waiting();
+      "control_read":      run_control_read();
+      "saturation_mode1":  run_saturation_mode1();
+      "peak_restart":      run_peak_restart();
+      "mode_reserved":     run_mode_reserved();
+      "mode_resets":       run_mode_resets();
+      default:             fail($sformatf("unknown run %s", test_name));
     endcase
   endtask
 
@@ -2372,23 +2575,491 @@
   endtask
 
   // ====================================================================
+  // Clear-on-read runs
+  // ====================================================================
+  function automatic void push_commands(int opcode0, int address0, int data0,
+                                        int opcode1 = -1, int address1 = 0, int data1 = 0,
+                                        int opcode2 = -1, int address2 = 0, int data2 = 0,
+                                        int opcode3 = -1, int address3 = 0, int data3 = 0);
+    logic [47:0] commands [$];
+    commands.push_back(command(opcode0, address0, data0));
+    if (opcode1 >= 0)
+      commands.push_back(command(opcode1, address1, data1));
+    if (opcode2 >= 0)
+      commands.push_back(command(opcode2, address2, data2));
+    if (opcode3 >= 0)
+      commands.push_back(command(opcode3, address3, data3));
+    push_config(commands);
+  endfunction
+
+  function automatic void push_mode(int value);
+    push_commands(OP_WRITE, REG_MODE, value);
+  endfunction
+
+  // Beats without first outside a row, one discarded beat each
+  function automatic void push_stray(int beats);
+    void'(push_row(KIND_LONG, 3, 1, 0, beats, -1, 1'b1));
+  endfunction
+
+  // ------------------------------------------------------------------
+  // Reference model's clear-on-read case
+  // ------------------------------------------------------------------
+  task automatic run_clear_on_read();
+    int steps [7 * 128];
+    int packets [1 + 16 * 17];
+    logic [47:0] commands [$];
+    int count_packets;
+    $readmemh("tests/cases/clear_on_read_steps.hex", steps);
+    $readmemh("tests/cases/clear_on_read_packets.hex", packets);
+    count_packets = packets[0];
+    if (count_packets < 2 || count_packets > 16) begin
+      fail($sformatf("clear-on-read case holds %0d packets", count_packets));
+      return;
+    end
+    for (int p = 0; p < count_packets; p++) begin
+      case_packet_t reference;
+      reference.mode = packets[1 + 16 * p];
+      for (int k = 0; k < 15; k++)
+        reference.values[k] = packets[2 + 16 * p + k];
+      case_packets.push_back(reference);
+    end
+
+    for (int n = 0; n < 128; n++) begin
+      int field [7];
+      for (int k = 0; k < 7; k++)
+        field[k] = steps[7 * n + k];
+      if (field[0] == 0)
+        break;
+      case (field[0])
+        1: begin
+          commands.push_back(command(field[2], field[3], field[4]));
+          if (field[1] != 0) begin
+            push_config(commands);
+            commands.delete();
+          end
+        end
+        2: void'(push_row(field[1], field[2], field[3], 60, field[4],
+                          field[5] == 'hffff ? -1 : field[5], field[6] != 0));
+        3: begin
+          wait_quiet();
+          repeat (3 * widest_stream() + 200)
+            @(posedge clk_core);
+        end
+        4: begin
+          wait_sent();
+          while (tx_offered)
+            @(posedge clk_ingress);
+          repeat (FIFO_DEPTH + 10)
+            @(posedge clk_ingress);
+          ingress_reset_pulse(1);
+          wait_ready_low();
+          expect_ready_rise("an ingress reset of the clear-on-read case");
+        end
+        default: fail($sformatf("clear-on-read case step %0d of kind %0d", n, field[0]));
+      endcase
+    end
+    wait_quiet();
+    if (case_packets_seen != count_packets)
+      fail($sformatf("%0d of the %0d packets of the clear-on-read case seen", case_packets_seen,
+                     count_packets));
+    case_packets.delete();
+    quiet_status();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Events in the load cycle of each beat
+  // ------------------------------------------------------------------
+  // One-beat L rows of camera 0 that jump between lines 5 and 7 give an
+  // order error and a discarded beat in most core cycles, so the load
+  // cycles of both beats meet events. The egress is ready at random, so
+  // beat 1 is loaded in cycles of every phase.
+  task automatic run_load_cycle_events();
+    push_width(16);
+    push_mode(1);
+    void'(push_good_row(KIND_LONG, 0, 0, 20));
+    quiet_status();
+    rx_ready_percent = 50;
+    for (int n = 0; n < 60; n++) begin
+      for (int b = 0; b < 12 + n % 5; b++)
+        void'(push_row(KIND_LONG, 0, (b % 2) ? 7 : 5, 20, 1, 0));
+      push_status_request();
+    end
+    for (int b = 0; b < 12; b++)
+      void'(push_row(KIND_LONG, 0, (b % 2) ? 7 : 5, 20, 1, 0));
+    wait_quiet();
+    rx_ready_percent = 100;
+    quiet_status();
+    quiet_status();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Mode writes before and after a request in one packet
+  // ------------------------------------------------------------------
+  task automatic run_mode_in_packet();
+    push_width(16);
+    push_line(0, 0, 30);
+    push_stray(3);
+    quiet_status();
+
+    // The request takes mode 1, the write after it does not reach it
+    push_commands(OP_WRITE, REG_MODE, 1, OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 0, OP_NOP, 0, 0);
+    wait_quiet();
+    push_line(0, 1, 30);
+    push_stray(2);
+    quiet_status();
+    quiet_status();
+
+    // And the other way round
+    push_commands(OP_NOP, 0, 0, OP_WRITE, REG_MODE, 0, OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 1);
+    wait_quiet();
+    push_line(0, 2, 30);
+    quiet_status();
+    push_stray(4);
+    quiet_status();
+    push_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 0);
+    wait_quiet();
+    push_stray(1);
+    quiet_status();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Mode writes while beat 0 waits, merged requests around them
+  // ------------------------------------------------------------------
+  // A first packet fills both egress entries while the egress is held, so
+  // beat 0 of the next packet waits on egress_ready.
+  task automatic hold_egress_packet();
+    rx_stop = 1'b1;
+    push_status_request();
+    wait_sent();
+    repeat (60)
+      @(posedge clk_core);
+    expected_status[$].formed = 1'b1;
+    merge_status = 1'b1;
+  endtask
+
+  task automatic release_egress();
+    repeat (60)
+      @(posedge clk_core);
+    merge_status = 1'b0;
+    rx_stop = 1'b0;
+    wait_quiet();
+  endtask
+
+  task automatic run_mode_waiting();
+    longint target;
+    push_width(16);
+    push_line(1, 0, 40);
+    quiet_status();
+
+    // Packet of mode 0 waits. Mode 1 is written, two requests of mode 1
+    // queue behind it, then one of mode 0 joins them: three packets, the
+    // last in mode 0.
+    target = status_received + 3;
+    hold_egress_packet();
+    push_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 1, OP_STATUS, 0, 0, OP_STATUS, 0, 0);
+    push_commands(OP_WRITE, REG_MODE, 0, OP_STATUS, 0, 0);
+    wait_sent();
+    release_egress();
+    if (status_received != target)
+      fail($sformatf("%0d packets, expected 3 around a mode write while beat 0 waits",
+                     status_received - target + 3));
+    push_stray(5);
+    quiet_status();
+
+    // Packet of mode 1 waits. A request of the same mode joins it, then
+    // mode 0 and a request that queues, then mode 1 and a request that
+    // joins the queue: three packets, the last in mode 1.
+    push_mode(1);
+    quiet_status();
+    push_line(1, 1, 40);
+    wait_quiet();
+    target = status_received + 3;
+    hold_egress_packet();
+    push_commands(OP_STATUS, 0, 0, OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 0, OP_STATUS, 0, 0);
+    push_commands(OP_WRITE, REG_MODE, 1, OP_STATUS, 0, 0);
+    wait_sent();
+    release_egress();
+    if (status_received != target)
+      fail($sformatf("%0d packets, expected 3 around mode writes while a mode-1 packet waits",
+                     status_received - target + 3));
+    push_stray(2);
+    quiet_status();
+    quiet_status();
+
+    // A mode write alone while beat 0 waits keeps the packet's mode
+    push_mode(0);
+    quiet_status();
+    push_stray(3);
+    target = status_received + 2;
+    hold_egress_packet();
+    push_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 1, OP_NOP, 0, 0);
+    wait_sent();
+    release_egress();
+    if (status_received != target)
+      fail("a mode write alone while beat 0 waits changed the number of packets");
+    push_stray(1);
+    quiet_status();
+    quiet_status();
+  endtask
+
+  // ------------------------------------------------------------------
+  // CONTROL clear in the load cycle of a beat
+  // ------------------------------------------------------------------
+  // A CONTROL write one or two commands behind a request reaches the
+  // status unit in the load cycle of beat 0 or of beat 1, depending on the
+  // phase of the two clocks and on egress_ready.
+  task automatic run_control_read();
+    push_width(16);
+    push_mode(1);
+    push_line(2, 0, 50);
+    quiet_status();
+    for (int n = 0; n < 48; n++) begin
+      rx_ready_percent = (n % 3 == 2) ? 50 : 100;
+      push_stray(2 + n % 4);
+      if (n % 2 == 0)
+        push_commands(OP_STATUS, 0, 0, OP_WRITE, REG_CONTROL, 1);
+      else
+        push_commands(OP_STATUS, 0, 0, OP_NOP, 0, 0, OP_WRITE, REG_CONTROL, 1);
+      push_stray(1);
+      wait_quiet();
+    end
+    rx_ready_percent = 100;
+    push_stray(3);
+    quiet_status();
+    quiet_status();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Saturation between two reads in mode 1
+  // ------------------------------------------------------------------
+  task automatic run_saturation_mode1();
+    push_mode(1);
+    push_stray(7);
+    quiet_status();
+    push_stray(65536 + 4);
+    quiet_status();
+    push_stray(3);
+    quiet_status();
+    quiet_status();
+  endtask
+
+  // ------------------------------------------------------------------
+  // peak_blocks restart
+  // ------------------------------------------------------------------
+  // Wide L rows of lines 0 to 3 are stored, and rows 0 and 1 are rebuilt
+  // at once. Narrow S rows of lines 0 and 1 retire them and leave at once,
+  // and rows 2 and 3 are then rebuilt and free their blocks with nothing
+  // taken, while requests follow each other. Each packet must then report
+  // the blocks in use when the one before it loaded beat 1.
+  task automatic run_peak_restart();
+    amp_base = 400;
+    amp_step = 0;
+    push_mode(1);
+    push_width(1920);
+    for (int c = 0; c < 4; c++)
+      for (int n = 0; n < 4; n++)
+        void'(push_good_row(KIND_LONG, c, n, 70));
+    settle_pool(1920);
+    quiet_status();
+
+    push_width(16);
+    for (int c = 0; c < 4; c++)
+      void'(push_good_row(KIND_SHORT, c, 0, 70));
+    for (int c = 0; c < 4; c++)
+      void'(push_good_row(KIND_SHORT, c, 1, 70));
+    wait_quiet();
+    peak_exact = 1'b1;
+    for (int n = 0; n < 1500; n++)
+      push_commands(OP_STATUS, 0, 0, OP_NOP, 0, 0, OP_NOP, 0, 0, OP_NOP, 0, 0);
+    wait_quiet();
+    peak_exact = 1'b0;
+    settle_pool(1920);
+    quiet_status();
+    quiet_status();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Reserved data bits of COUNTER_MODE
+  // ------------------------------------------------------------------
+  task automatic run_mode_reserved();
+    push_width(16);
+    push_stray(2);
+    push_commands(OP_WRITE, REG_MODE, 2, OP_WRITE, REG_MODE, 'h80000001, OP_WRITE, REG_MODE, 3);
+    quiet_status();
+    push_stray(1);
+    quiet_status();
+    push_mode(1);
+    push_stray(2);
+    quiet_status();
+    push_commands(OP_WRITE, REG_MODE, 2, OP_WRITE, REG_MODE, 'h100);
+    push_stray(1);
+    quiet_status();
+    push_stray(4);
+    quiet_status();
+    quiet_status();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Resets with a packet pending and the FIFO full
+  // ------------------------------------------------------------------
+  // A packet is formed into the held egress, so the S rows behind it back
+  // up through the aligner and the splitter until the FIFO is full. Each
+  // reset then meets the packet, a row in progress and a full FIFO. The
+  // beat on offer stays through the reset, and a request and a mode write
+  // are the first commands taken after it.
+  task automatic wait_fifo_full();
+    int stalled;
+    stalled = 0;
+    for (int i = 0; i < 4000 && stalled < 32; i++) begin
+      @(posedge clk_ingress);
+      stalled = (ingress_valid && !ingress_ready) ? stalled + 1 : 0;
+    end
+    if (stalled < 32)
+      fail("the FIFO did not fill behind the held egress");
+  endtask
+
+  task automatic stop_sender();
+    tx_hold = 1'b1;
+    drop_queued(tx_accepted + tx_skipped + (tx_offered ? 1 : 0), tx_pushed);
+  endtask
+
+  // Beats held in the core and the packet at the reset
+  function automatic void show_held(string what, longint hold_from);
+    int pending;
+    pending = 0;
+    foreach (expected_status[i])
+      if (!expected_status[i].may_lose)
+        pending++;
+    $display("MODE_RESETS: %s at %0.3f ns: %0d beats taken since the egress was held, FIFO full (%0d beats) with a beat on offer, %0d S beats taken and not yet sent, row in progress kind %0d camera %0d line %0d at beat %0d of %0d, %0d status packets pending with %0d beats sent",
+             what, $realtime, tx_accepted - hold_from, FIFO_DEPTH, stamps.size(), row_kind, row_camera,
+             row_line, row_count, row_beats, pending, rx_status_open);
+    if (pending == 0)
+      fail($sformatf("%s: no status packet pending", what));
+    if (!row_active)
+      fail($sformatf("%s: no row in progress", what));
+  endfunction
+
+  task automatic insert_first_commands(int opcode0, int address0, int data0,
+                                       int opcode1, int address1, int data1);
+    insert_front(command(opcode1, address1, data1), make_tag(KIND_CONFIG, 0, 0, 1'b0, 1'b1));
+    insert_front(command(opcode0, address0, data0), make_tag(KIND_CONFIG, 0, 0, 1'b1, 1'b0));
+  endtask
+
+  task automatic run_mode_resets();
+    longint hold_from;
+    push_width(64);
+    push_mode(1);
+    for (int c = 0; c < 4; c++) begin
+      void'(push_good_row(KIND_LONG, c, 0, 110));
+      void'(push_good_row(KIND_MEDIUM, c, 0, 110));
+    end
+    settle_pool(64);
+    quiet_status();
+
+    // Core reset: the pending packet and the held beats are lost, and the
+    // mode returns to 0
+    hold_egress_packet();
+    hold_from = tx_accepted;
+    for (int c = 0; c < 4; c++)
+      void'(push_good_row(KIND_SHORT, c, 0, 110));
+    wait_fifo_full();
+    stop_sender();
+    show_held("core reset", hold_from);
+    core_reset_pulse(30);
+    merge_status = 1'b0;
+    tx_width_register = 1920;
+    insert_first_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 1);
+    tx_hold = 1'b0;
+    expect_ready_rise("a core reset with the FIFO full");
+    rx_stop = 1'b0;
+    wait_quiet();
+    push_width(64);
+    push_stagger(4'b1111, 16, 1, 0, 16 + 12, 120, 0);
+    quiet_status();
+    quiet_status();
+
+    // Ingress reset: a 64-beat S row stands in the FIFO. The row is cut
+    // and completed with fill beats, and the packet is sent in mode 1.
+    push_width(256);
+    push_line(0, 0, 130);
+    void'(push_good_row(KIND_LONG, 0, 1, 130));
+    void'(push_good_row(KIND_MEDIUM, 0, 1, 130));
+    settle_pool(256);
+    quiet_status();
+    hold_egress_packet();
+    hold_from = tx_accepted;
+    void'(push_good_row(KIND_SHORT, 0, 1, 130));
+    wait_fifo_full();
+    stop_sender();
+    show_held("ingress reset", hold_from);
+    ingress_reset_pulse(16);
+    wait_ready_low();
+    insert_first_commands(OP_STATUS, 0, 0, OP_WRITE, REG_MODE, 0);
+    tx_hold = 1'b0;
+    expect_ready_rise("an ingress reset with the FIFO full");
+    release_egress();
+    quiet_status();
+    push_mode(1);
+    quiet_status();
+    quiet_status();
+  endtask
+
+  // ====================================================================
+  // Chained runs
+  // ====================================================================
+  // Every run of a chain starts from the power-on state of the block and
+  // of the bench, so it runs as it does alone. Only the random streams
+  // and the phase of the two clocks at the reset differ.
+  task automatic restart(string name);
+    test_name = name;
+    run_options();
+    watchdog_end = $realtime + watchdog_us * 1000.0;
+
+    rx_ready_percent = 100;
+    rx_stop = 1'b0;
+    merge_status = 1'b0;
+    peak_exact = 1'b0;
+    tx_hold = 1'b0;
+    tx_idle_percent = 0;
+    measure_on = 1'b0;
+    latency_checked = 1'b0;
+    status_settled = 1'b0;
+    pool_retry = 1'b0;
+    pool_mismatch = 1'b0;
+    reference_status_valid = 1'b0;
+    case_packets.delete();
+    case_packets_seen = 0;
+    fault_table.delete();
+    overflow_plan.delete();
+    reference_words.delete();
+    stamps.delete();
+
+    rows_received = 0;
+    status_received = 0;
+    packets_since_reset = 0;
+    short_beats_taken = 0;
+    worst_latency = 0;
+    worst_first_latency = 0;
+    row_failures = 0;
+    late_row = 0;
+
+    power_on_window = 1'b1;
+    power_on_reset();
+  endtask
+
+  // ====================================================================
   // Watchdog and sequence
   // ====================================================================
   initial begin
     #0.5;
-    #(watchdog_us * 1000.0);
+    watchdog_end = $realtime + watchdog_us * 1000.0;
+    while ($realtime < watchdog_end)
+      #(watchdog_end - $realtime);
     fail($sformatf("watchdog: run %s still busy after %0.1f us", test_name, watchdog_us));
     finish_run();
   end
 
-  initial begin
-    for (int s = 0; s < 12; s++)
-      tx_stream_width[s] = 1920;
-    model_core_reset();
-    #2;
-    power_on_reset();
-    fakeram7_256x256_reads::checked = 1'b1;
-    run_test();
+  task automatic end_of_run();
     wait_quiet();
     expect_no_status_pending();
     if (fakeram7_256x256_reads::unwritten != 0)
@@ -2398,6 +3069,26 @@
       fail($sformatf("%0d triplet rows never left", expected.size()));
     $display("RUN %s: %0d rows, %0d status packets, %0d short beats, worst latency %0d core cycles, %0.1f us",
              test_name, rows_received, status_received, short_beats_taken, worst_latency, $realtime / 1000.0);
+  endtask
+
+  initial begin
+    for (int s = 0; s < 12; s++)
+      tx_stream_width[s] = 1920;
+    model_core_reset();
+    #2;
+    power_on_reset();
+    fakeram7_256x256_reads::checked = 1'b1;
+    run_test();
+    end_of_run();
+
+    // Each run of the chain starts only if everything before it passed
+    foreach (chain[i]) begin
+      if (errors != 0)
+        break;
+      restart(chain[i]);
+      run_test();
+      end_of_run();
+    end
     finish_run();
   end
 
