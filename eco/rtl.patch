diff -ru a/rtl/hdr_deinterleaver.v b/rtl/hdr_deinterleaver.v
--- a/rtl/hdr_deinterleaver.v	2026-12-23 18:17:03.052685241 +0000
+++ b/rtl/hdr_deinterleaver.v	2026-12-23 18:17:03.054296352 +0000
@@ -194,6 +194,8 @@
     wire         event_config_write;
     wire         event_status_request;
     wire         event_clear_counters;
+    wire         event_mode_write;
+    wire         event_mode_value;
     wire         event_ingress_reset;
     wire         event_splitter_drop;
     wire         event_frame_start;
@@ -271,6 +273,8 @@
         .event_config_write    (event_config_write),
         .event_status_request  (event_status_request),
         .event_clear_counters  (event_clear_counters),
+        .event_mode_write      (event_mode_write),
+        .event_mode_value      (event_mode_value),
         .event_splitter_drop   (event_splitter_drop),
         .event_frame_start     (event_frame_start),
         .event_splitter_camera (event_splitter_camera),
@@ -289,6 +293,8 @@
         .event_config_write    (event_config_write),
         .event_status_request  (event_status_request),
         .event_clear_counters  (event_clear_counters),
+        .event_mode_write      (event_mode_write),
+        .event_mode_value      (event_mode_value),
         .event_splitter_drop   (event_splitter_drop),
         .event_frame_start     (event_frame_start),
         .event_splitter_camera (event_splitter_camera),
diff -ru a/rtl/status_unit.v b/rtl/status_unit.v
--- a/rtl/status_unit.v	2026-12-23 18:17:03.052914255 +0000
+++ b/rtl/status_unit.v	2026-12-23 18:17:03.054472962 +0000
@@ -16,6 +16,8 @@
     input  wire         event_config_write,
     input  wire         event_status_request,
     input  wire         event_clear_counters,
+    input  wire         event_mode_write,
+    input  wire         event_mode_value,
     input  wire         event_splitter_drop,
     input  wire         event_frame_start,
     input  wire [1:0]   event_splitter_camera,
@@ -56,7 +58,10 @@
     // Counters
     // ==================================================================
     // Every counter saturates at 65535. A clear wins over an event of
-    // the same cycle.
+    // the same cycle. In clear-on-read mode a beat's counters restart when
+    // the beat is loaded, and an event of that cycle is kept for the next
+    // packet. The read selects last, because beat 1's read follows
+    // egress_ready late in the cycle.
     reg [15:0] long_rows;
     reg [15:0] medium_rows;
     reg [15:0] short_rows;
@@ -76,6 +81,10 @@
 
     wire clear = core_reset || event_clear_counters;
 
+    // Reads of a clear-on-read packet, from the packet control below
+    wire read_first;
+    wire read_second;
+
     function [15:0] saturate_add;
         input [15:0] count;
         input [1:0]  step;
@@ -106,21 +115,21 @@
             config_writes   <= 16'd0;
             status_requests <= 16'd0;
         end else begin
-            long_rows       <= saturate_add(long_rows,       {1'b0, event_long_row});
-            medium_rows     <= saturate_add(medium_rows,     {1'b0, event_medium_row});
-            short_rows      <= saturate_add(short_rows,      {1'b0, event_short_row});
-            overflow_drops  <= saturate_add(overflow_drops,  overflow_step);
-            length_errors   <= saturate_add(length_errors,   {1'b0, event_length_error});
-            order_errors    <= saturate_add(order_errors,    {1'b0, event_order_error});
-            filled_rows     <= saturate_add(filled_rows,     {1'b0, event_filled_row});
-            long_missing    <= saturate_add(long_missing,    {1'b0, event_long_missing});
-            medium_missing  <= saturate_add(medium_missing,  {1'b0, event_medium_missing});
-            discarded_beats <= saturate_add(discarded_beats, {1'b0, event_discarded_beat});
-            config_errors   <= saturate_add(config_errors,   {1'b0, event_config_error});
-            ingress_resets  <= saturate_add(ingress_resets,  {1'b0, event_ingress_reset});
-            frames          <= saturate_add(frames,          {1'b0, event_frame});
-            config_writes   <= saturate_add(config_writes,   {1'b0, event_config_write});
-            status_requests <= saturate_add(status_requests, {1'b0, event_status_request});
+            long_rows       <= read_first ? {15'd0, event_long_row} : saturate_add(long_rows, {1'b0, event_long_row});
+            medium_rows     <= read_first ? {15'd0, event_medium_row} : saturate_add(medium_rows, {1'b0, event_medium_row});
+            short_rows      <= read_first ? {15'd0, event_short_row} : saturate_add(short_rows, {1'b0, event_short_row});
+            overflow_drops  <= read_first ? {14'd0, overflow_step} : saturate_add(overflow_drops, overflow_step);
+            length_errors   <= read_first ? {15'd0, event_length_error} : saturate_add(length_errors, {1'b0, event_length_error});
+            order_errors    <= read_first ? {15'd0, event_order_error} : saturate_add(order_errors, {1'b0, event_order_error});
+            filled_rows     <= read_first ? {15'd0, event_filled_row} : saturate_add(filled_rows, {1'b0, event_filled_row});
+            long_missing    <= read_first ? {15'd0, event_long_missing} : saturate_add(long_missing, {1'b0, event_long_missing});
+            medium_missing  <= read_first ? {15'd0, event_medium_missing} : saturate_add(medium_missing, {1'b0, event_medium_missing});
+            discarded_beats <= read_second ? {15'd0, event_discarded_beat} : saturate_add(discarded_beats, {1'b0, event_discarded_beat});
+            config_errors   <= read_second ? {15'd0, event_config_error} : saturate_add(config_errors, {1'b0, event_config_error});
+            ingress_resets  <= read_second ? {15'd0, event_ingress_reset} : saturate_add(ingress_resets, {1'b0, event_ingress_reset});
+            frames          <= read_second ? {15'd0, event_frame} : saturate_add(frames, {1'b0, event_frame});
+            config_writes   <= read_second ? {15'd0, event_config_write} : saturate_add(config_writes, {1'b0, event_config_write});
+            status_requests <= read_second ? {15'd0, event_status_request} : saturate_add(status_requests, {1'b0, event_status_request});
         end
     end
 
@@ -130,6 +139,8 @@
     always @(posedge clk) begin
         if (clear) begin
             peak_blocks <= 8'd0;
+        end else if (read_second) begin
+            peak_blocks <= blocks_used;
         end else if (blocks_used > peak_blocks) begin
             peak_blocks <= blocks_used;
         end
@@ -163,15 +174,41 @@
     // A packet is sent once its beat 0 has been taken. A request that
     // arrives while beat 0 still waits is answered by that packet, because
     // beat 1, which carries status_requests, is loaded only after it.
+    //
+    // COUNTER_MODE is taken with each request, in stream order, and a
+    // packet keeps the mode of its requests for both beats. A request
+    // joins the packet whose beat 0 is being loaded or waits only if it
+    // has that packet's mode and no request waits behind the packet;
+    // otherwise it waits for the next packet, and requests merged there
+    // take the mode of the last of them.
     reg        request_pending;
     reg        second_beat;
     reg [10:0] packet_number;
+    reg        counter_mode;
+    reg        pending_mode;
+    reg        packet_mode;
 
     wire load_first   = request_pending && !status_valid;
     wire first_taken  = status_valid && status_ready && !second_beat;
     wire last_taken   = status_valid && status_ready && second_beat;
     wire first_waits  = status_valid && !second_beat && !status_ready;
 
+    wire joined_mode  = load_first ? pending_mode : packet_mode;
+    wire joins_packet = (load_first || (first_waits && !request_pending))
+                        && (counter_mode == joined_mode);
+    wire queue_request = event_status_request && !joins_packet;
+
+    assign read_first  = load_first && pending_mode;
+    assign read_second = first_taken && packet_mode;
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            counter_mode <= 1'b0;
+        end else if (event_mode_write) begin
+            counter_mode <= event_mode_value;
+        end
+    end
+
     wire [143:0] beat0_pixels = {medium_missing, long_missing, filled_rows,
                                  order_errors, length_errors, overflow_drops,
                                  short_rows, medium_rows, long_rows};
@@ -182,10 +219,12 @@
     always @(posedge clk) begin
         if (core_reset) begin
             request_pending <= 1'b0;
+            pending_mode    <= 1'b0;
+        end else if (queue_request) begin
+            request_pending <= 1'b1;
+            pending_mode    <= counter_mode;
         end else if (load_first) begin
             request_pending <= 1'b0;
-        end else if (event_status_request && !first_waits) begin
-            request_pending <= 1'b1;
         end
     end
 
@@ -194,9 +233,11 @@
             status_valid  <= 1'b0;
             second_beat   <= 1'b0;
             packet_number <= 11'd0;
+            packet_mode   <= 1'b0;
         end else if (load_first) begin
             status_valid <= 1'b1;
             second_beat  <= 1'b0;
+            packet_mode  <= pending_mode;
         end else if (first_taken) begin
             second_beat <= 1'b1;
         end else if (last_taken) begin
diff -ru a/rtl/tag_splitter.v b/rtl/tag_splitter.v
--- a/rtl/tag_splitter.v	2026-12-23 18:17:03.052979364 +0000
+++ b/rtl/tag_splitter.v	2026-12-23 18:17:03.054500975 +0000
@@ -47,6 +47,8 @@
     output reg         event_config_write,
     output reg         event_status_request,
     output reg         event_clear_counters,
+    output reg         event_mode_write,
+    output reg         event_mode_value,
     output reg         event_splitter_drop,
     output reg         event_frame_start,
     output reg  [1:0]  event_splitter_camera,
@@ -72,6 +74,7 @@
 
     localparam [7:0] ADDRESS_WIDTH   = 8'h00;
     localparam [7:0] ADDRESS_CONTROL = 8'h01;
+    localparam [7:0] ADDRESS_MODE    = 8'h02;
 
     localparam [8:0] RESET_BEATS = 9'd480;
 
@@ -200,9 +203,12 @@
     wire command_write   = config_beat && (command_opcode == OPCODE_WRITE);
     wire write_width     = command_write && (command_address == ADDRESS_WIDTH) && width_legal;
     wire write_control   = command_write && (command_address == ADDRESS_CONTROL);
+    // COUNTER_MODE: bit 0 alone; a reserved data bit makes the write an error
+    wire write_mode      = command_write && (command_address == ADDRESS_MODE)
+                           && (command_data[31:1] == 31'd0);
     wire command_request = config_beat && (command_opcode == OPCODE_REQUEST);
     wire command_bad     = config_beat && !(command_opcode == OPCODE_NOP) && !command_request
-                           && !write_width && !write_control;
+                           && !write_width && !write_control && !write_mode;
 
     // Aborts and drops
     wire send_abort = cut_lm || lm_extra || lm_early;
@@ -442,6 +448,8 @@
             event_config_write   <= 1'b0;
             event_status_request <= 1'b0;
             event_clear_counters <= 1'b0;
+            event_mode_write     <= 1'b0;
+            event_mode_value     <= 1'b0;
             event_splitter_drop  <= 1'b0;
             event_frame_start    <= 1'b0;
         end else begin
@@ -451,9 +459,11 @@
             event_order_error    <= lm_order || short_order;
             event_discarded_beat <= count_discard;
             event_config_error   <= command_bad;
-            event_config_write   <= write_width || write_control;
+            event_config_write   <= write_width || write_control || write_mode;
             event_status_request <= command_request;
             event_clear_counters <= write_control && command_data[0];
+            event_mode_write     <= write_mode;
+            event_mode_value     <= write_mode && command_data[0];
             event_splitter_drop  <= drop_row;
             event_frame_start    <= frame_start;
         end
