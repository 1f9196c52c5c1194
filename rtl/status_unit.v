// ======================================================================
// status_unit.v    status counters, frame flags and status packets
// ======================================================================

module status_unit (
    input  wire         clk,
    input  wire         core_reset,

    // Splitter events
    input  wire         event_long_row,
    input  wire         event_medium_row,
    input  wire         event_length_error,
    input  wire         event_order_error,
    input  wire         event_discarded_beat,
    input  wire         event_config_error,
    input  wire         event_config_write,
    input  wire         event_status_request,
    input  wire         event_clear_counters,
    input  wire         event_mode_write,
    input  wire         event_mode_value,
    input  wire         event_splitter_drop,
    input  wire         event_frame_start,
    input  wire [1:0]   event_splitter_camera,
    input  wire [1:0]   event_splitter_frame,

    // FIFO event
    input  wire         event_ingress_reset,

    // Raw row store and pool allocator events
    input  wire         event_raw_overflow,
    input  wire [1:0]   event_raw_camera,
    input  wire [1:0]   event_raw_frame,
    input  wire         event_pool_overflow,
    input  wire [1:0]   event_pool_camera,
    input  wire [1:0]   event_pool_frame,
    input  wire [7:0]   free_blocks,

    // Aligner events
    input  wire         event_short_row,
    input  wire         event_filled_row,
    input  wire         event_long_missing,
    input  wire         event_medium_missing,
    input  wire         event_frame,

    // Frame flags, bit 4 c + f
    output reg  [15:0]  frame_error,

    // Status packet
    output reg          status_valid,
    input  wire         status_ready,
    output reg  [143:0] status_pixels,
    output reg  [19:0]  status_tag
);

    localparam [7:0] POOL_BLOCKS = 8'd128;

    // ==================================================================
    // Counters
    // ==================================================================
    // Every counter saturates at 65535. A clear wins over an event of
    // the same cycle. In clear-on-read mode a beat's counters restart when
    // the beat is loaded, and an event of that cycle is kept for the next
    // packet. The read selects last, because beat 1's read follows
    // egress_ready late in the cycle.
    reg [15:0] long_rows;
    reg [15:0] medium_rows;
    reg [15:0] short_rows;
    reg [15:0] overflow_drops;
    reg [15:0] length_errors;
    reg [15:0] order_errors;
    reg [15:0] filled_rows;
    reg [15:0] long_missing;
    reg [15:0] medium_missing;
    reg [15:0] discarded_beats;
    reg [15:0] config_errors;
    reg [15:0] ingress_resets;
    reg [7:0]  peak_blocks;
    reg [15:0] frames;
    reg [15:0] config_writes;
    reg [15:0] status_requests;

    wire clear = core_reset || event_clear_counters;

    // Reads of a clear-on-read packet, from the packet control below
    wire read_first;
    wire read_second;

    function [15:0] saturate_add;
        input [15:0] count;
        input [1:0]  step;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {15'd0, step};
            saturate_add = sum[16] ? 16'hffff : sum[15:0];
        end
    endfunction

    wire [1:0] overflow_step = {1'b0, event_raw_overflow} + {1'b0, event_pool_overflow};

    always @(posedge clk) begin
        if (clear) begin
            long_rows       <= 16'd0;
            medium_rows     <= 16'd0;
            short_rows      <= 16'd0;
            overflow_drops  <= 16'd0;
            length_errors   <= 16'd0;
            order_errors    <= 16'd0;
            filled_rows     <= 16'd0;
            long_missing    <= 16'd0;
            medium_missing  <= 16'd0;
            discarded_beats <= 16'd0;
            config_errors   <= 16'd0;
            ingress_resets  <= 16'd0;
            frames          <= 16'd0;
            config_writes   <= 16'd0;
            status_requests <= 16'd0;
        end else begin
            long_rows       <= read_first ? {15'd0, event_long_row} : saturate_add(long_rows, {1'b0, event_long_row});
            medium_rows     <= read_first ? {15'd0, event_medium_row} : saturate_add(medium_rows, {1'b0, event_medium_row});
            short_rows      <= read_first ? {15'd0, event_short_row} : saturate_add(short_rows, {1'b0, event_short_row});
            overflow_drops  <= read_first ? {14'd0, overflow_step} : saturate_add(overflow_drops, overflow_step);
            length_errors   <= read_first ? {15'd0, event_length_error} : saturate_add(length_errors, {1'b0, event_length_error});
            order_errors    <= read_first ? {15'd0, event_order_error} : saturate_add(order_errors, {1'b0, event_order_error});
            filled_rows     <= read_first ? {15'd0, event_filled_row} : saturate_add(filled_rows, {1'b0, event_filled_row});
            long_missing    <= read_first ? {15'd0, event_long_missing} : saturate_add(long_missing, {1'b0, event_long_missing});
            medium_missing  <= read_first ? {15'd0, event_medium_missing} : saturate_add(medium_missing, {1'b0, event_medium_missing});
            discarded_beats <= read_second ? {15'd0, event_discarded_beat} : saturate_add(discarded_beats, {1'b0, event_discarded_beat});
            config_errors   <= read_second ? {15'd0, event_config_error} : saturate_add(config_errors, {1'b0, event_config_error});
            ingress_resets  <= read_second ? {15'd0, event_ingress_reset} : saturate_add(ingress_resets, {1'b0, event_ingress_reset});
            frames          <= read_second ? {15'd0, event_frame} : saturate_add(frames, {1'b0, event_frame});
            config_writes   <= read_second ? {15'd0, event_config_write} : saturate_add(config_writes, {1'b0, event_config_write});
            status_requests <= read_second ? {15'd0, event_status_request} : saturate_add(status_requests, {1'b0, event_status_request});
        end
    end

    // Peak pool use
    wire [7:0] blocks_used = POOL_BLOCKS - free_blocks;

    always @(posedge clk) begin
        if (clear) begin
            peak_blocks <= 8'd0;
        end else if (read_second) begin
            peak_blocks <= blocks_used;
        end else if (blocks_used > peak_blocks) begin
            peak_blocks <= blocks_used;
        end
    end

    // ==================================================================
    // Frame flags
    // ==================================================================
    // A frame start clears the flag of the frame two apart, never its own.
    // A row of the new frame can be dropped before the L row of line 0
    // arrives, and no live row can still flag the frame two apart.
    wire [1:0]  distant_frame = event_splitter_frame + 2'd2;

    wire [15:0] splitter_bit = 16'd1 << {event_splitter_camera, event_splitter_frame};
    wire [15:0] distant_bit  = 16'd1 << {event_splitter_camera, distant_frame};
    wire [15:0] raw_bit      = 16'd1 << {event_raw_camera, event_raw_frame};
    wire [15:0] pool_bit     = 16'd1 << {event_pool_camera, event_pool_frame};

    wire [15:0] flag_set   = (event_splitter_drop ? splitter_bit : 16'd0)
                             | (event_raw_overflow ? raw_bit : 16'd0)
                             | (event_pool_overflow ? pool_bit : 16'd0);
    wire [15:0] flag_clear = event_frame_start ? distant_bit : 16'd0;

    always @(posedge clk) begin
        if (core_reset) begin
            frame_error <= 16'd0;
        end else begin
            frame_error <= (frame_error & ~flag_clear) | flag_set;
        end
    end

    // ==================================================================
    // Status packet
    // ==================================================================
    // A packet is sent once its beat 0 has been taken. A request that
    // arrives while beat 0 still waits is answered by that packet, because
    // beat 1, which carries status_requests, is loaded only after it.
    //
    // COUNTER_MODE is taken with each request, in stream order, and a
    // packet keeps the mode of its requests for both beats. A request
    // joins the packet whose beat 0 is being loaded or waits only if it
    // has that packet's mode and no request waits behind the packet;
    // otherwise it waits for the next packet, and requests merged there
    // take the mode of the last of them.
    reg        request_pending;
    reg        second_beat;
    reg [10:0] packet_number;
    reg        counter_mode;
    reg        pending_mode;
    reg        packet_mode;

    wire load_first   = request_pending && !status_valid;
    wire first_taken  = status_valid && status_ready && !second_beat;
    wire last_taken   = status_valid && status_ready && second_beat;
    wire first_waits  = status_valid && !second_beat && !status_ready;

    wire joined_mode  = load_first ? pending_mode : packet_mode;
    wire joins_packet = (load_first || (first_waits && !request_pending))
                        && (counter_mode == joined_mode);
    wire queue_request = event_status_request && !joins_packet;

    assign read_first  = load_first && pending_mode;
    assign read_second = first_taken && packet_mode;

    always @(posedge clk) begin
        if (core_reset) begin
            counter_mode <= 1'b0;
        end else if (event_mode_write) begin
            counter_mode <= event_mode_value;
        end
    end

    wire [143:0] beat0_pixels = {medium_missing, long_missing, filled_rows,
                                 order_errors, length_errors, overflow_drops,
                                 short_rows, medium_rows, long_rows};
    wire [143:0] beat1_pixels = {status_requests, config_writes, frames,
                                 frame_error, {8'd0, peak_blocks}, {8'd0, free_blocks},
                                 ingress_resets, config_errors, discarded_beats};

    always @(posedge clk) begin
        if (core_reset) begin
            request_pending <= 1'b0;
            pending_mode    <= 1'b0;
        end else if (queue_request) begin
            request_pending <= 1'b1;
            pending_mode    <= counter_mode;
        end else if (load_first) begin
            request_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            status_valid  <= 1'b0;
            second_beat   <= 1'b0;
            packet_number <= 11'd0;
            packet_mode   <= 1'b0;
        end else if (load_first) begin
            status_valid <= 1'b1;
            second_beat  <= 1'b0;
            packet_mode  <= pending_mode;
        end else if (first_taken) begin
            second_beat <= 1'b1;
        end else if (last_taken) begin
            status_valid  <= 1'b0;
            second_beat   <= 1'b0;
            packet_number <= packet_number + 11'd1;
        end
    end

    // Tag: kind 1, camera 0, packet number, first, last, no flags
    always @(posedge clk) begin
        if (load_first) begin
            status_pixels <= beat0_pixels;
            status_tag    <= {1'b1, 2'd0, packet_number, 1'b1, 1'b0, 4'd0};
        end else if (first_taken) begin
            status_pixels <= beat1_pixels;
            status_tag    <= {1'b1, 2'd0, packet_number, 1'b0, 1'b1, 4'd0};
        end
    end

endmodule
