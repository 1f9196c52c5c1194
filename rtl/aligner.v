// ======================================================================
// aligner.v    L/M/S triplet beats from S rows and rebuilt rows
// ======================================================================

module aligner (
    input  wire         clk,
    input  wire         reset,

    input  wire         short_valid,
    output wire         short_ready,
    input  wire [1:0]   short_camera,
    input  wire [10:0]  short_line,
    input  wire [1:0]   short_frame,
    input  wire         short_first,
    input  wire         short_last,
    input  wire         short_fill,
    input  wire [8:0]   short_beats,
    input  wire [47:0]  short_pixels,

    input  wire [15:0]  frame_error,

    output wire         find_valid,
    input  wire         find_ready,
    output wire [1:0]   find_camera,
    output wire [10:0]  find_line,
    output wire [1:0]   find_frame,
    output wire [8:0]   find_beats,
    input  wire         found_valid,
    input  wire [3:0]   found_long_slot,
    input  wire         found_long_missing,
    input  wire [3:0]   found_medium_slot,
    input  wire         found_medium_missing,

    output reg          read_valid,
    input  wire         read_ready,
    output reg  [3:0]   read_long_slot,
    output reg  [3:0]   read_medium_slot,
    output reg  [6:0]   read_word,
    output reg          read_long_enable,
    output reg          read_medium_enable,
    input  wire         read_data_valid,
    input  wire [251:0] read_long_data,
    input  wire [251:0] read_medium_data,

    output reg          row_finished,
    output reg  [1:0]   row_finished_camera,
    output reg  [3:0]   short_waiting,

    input  wire [7:0]   next_valid,
    input  wire [87:0]  next_line,
    input  wire [15:0]  next_frame,
    input  wire [31:0]  next_slot,
    input  wire [7:0]   next_word0_ready,

    output reg          triplet_valid,
    input  wire         triplet_ready,
    output reg  [143:0] triplet_pixels,
    output reg  [19:0]  triplet_tag,
    output reg          triplet_in_row,

    output reg          event_short_row,
    output reg          event_filled_row,
    output reg          event_long_missing,
    output reg          event_medium_missing,
    output reg          event_frame
);

    integer k;
    integer g;

    // ------------------------------------------------------------------
    // Beat input
    // ------------------------------------------------------------------
    // The splitter stands at the west end of the block. Its S beats enter
    // a two-entry register here whose ready is a flop, so that no path
    // from the aligner's logic crosses the block.
    wire [74:0] short_beat = {short_camera, short_line, short_frame, short_first, short_last, short_fill, short_beats, short_pixels};
    wire        in_ready;
    reg         in_valid;
    reg  [74:0] in_beat;
    reg         spare_valid;
    reg  [74:0] spare_beat;

    assign short_ready = ~spare_valid;

    wire in_free = ~in_valid | in_ready;

    always @(posedge clk) begin
        if (reset) begin
            in_valid    <= 1'b0;
            spare_valid <= 1'b0;
        end else if (in_free) begin
            in_valid    <= spare_valid | short_valid;
            spare_valid <= 1'b0;
        end else if (short_valid) begin
            spare_valid <= 1'b1;
        end

        if (in_free) begin
            in_beat <= spare_valid ? spare_beat : short_beat;
        end
        if (~spare_valid) begin
            spare_beat <= short_beat;
        end
    end

    wire [1:0]  in_camera = in_beat[74:73];
    wire [10:0] in_line   = in_beat[72:62];
    wire [1:0]  in_frame  = in_beat[61:60];
    wire        in_first  = in_beat[59];
    wire        in_last   = in_beat[58];
    wire        in_fill   = in_beat[57];
    wire [8:0]  in_beats  = in_beat[56:48];
    wire [47:0] in_pixels = in_beat[47:0];

    // ------------------------------------------------------------------
    // Row state
    // ------------------------------------------------------------------
    reg        active;
    reg [1:0]  row_camera;
    reg [10:0] row_line;
    reg [10:0] row_pixels;
    reg        row_long_missing;
    reg        row_medium_missing;
    reg        row_frame_error;
    reg        row_filled;
    reg [4:0]  position;
    reg [3:0]  row_long_slot;
    reg [3:0]  row_medium_slot;

    // Words of the row in order: queue 0 holds the word of the current
    // beat and queue 1 the word after it.
    reg [1:0]   held;
    reg [251:0] long_queue   [0:1];
    reg [251:0] medium_queue [0:1];
    reg [10:0]  request_pixel;
    reg [6:0]   request_word;
    reg [1:0]   row_in_flight;

    // ------------------------------------------------------------------
    // S rows of each camera on their way
    // ------------------------------------------------------------------
    // A camera has an S row on its way from the splitter's output register
    // until the row has left the aligner. While it has one, the row
    // tracker retires no row of that camera by the order of the rows
    // alone, since the S row may still take it.
    wire [1:0] spare_camera = spare_beat[74:73];
    wire [1:0] held_camera  = in_beat[74:73];

    integer w;

    always @(posedge clk) begin
        for (w = 0; w < 4; w = w + 1) begin
            if (reset) begin
                short_waiting[w] <= 1'b0;
            end else begin
                short_waiting[w] <= (short_valid & (short_camera == w[1:0]))
                                  | (spare_valid & (spare_camera == w[1:0]))
                                  | (in_valid & (held_camera == w[1:0]))
                                  | (active & (row_camera == w[1:0]));
            end
        end
    end

    // ------------------------------------------------------------------
    // Head words
    // ------------------------------------------------------------------
    // Word 0 of the row at each align pointer, by stream 2c + exposure,
    // with the line, frame and slot it was read from.
    reg [251:0] head_word  [0:7];
    reg [7:0]   head_valid;
    reg [7:0]   head_loading;
    reg [10:0]  head_line  [0:7];
    reg [1:0]   head_frame [0:7];
    reg [3:0]   head_slot  [0:7];

    reg [7:0]   head_current;

    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            head_current[k] = next_valid[k] & (head_line[k] == next_line[11*k +: 11]) & (head_frame[k] == next_frame[2*k +: 2]) & (head_slot[k] == next_slot[4*k +: 4]);
        end
    end

    // ------------------------------------------------------------------
    // Row start
    // ------------------------------------------------------------------
    wire [2:0] short_long_stream   = {in_camera, 1'b0};
    wire [2:0] short_medium_stream = {in_camera, 1'b1};

    wire long_head_hit   = head_valid[short_long_stream] & (head_line[short_long_stream] == in_line) & (head_frame[short_long_stream] == in_frame);
    wire medium_head_hit = head_valid[short_medium_stream] & (head_line[short_medium_stream] == in_line) & (head_frame[short_medium_stream] == in_frame);

    wire head_ready   = (found_long_missing | long_head_hit) & (found_medium_missing | medium_head_hit);
    wire output_space = ~triplet_valid | triplet_ready;

    assign find_valid  = ~active & in_valid & in_first;
    assign find_camera = in_camera;
    assign find_line   = in_line;
    assign find_frame  = in_frame;
    assign find_beats  = in_beats;

    wire row_start  = ~active & found_valid;
    wire first_fast = row_start & head_ready & output_space;

    // ------------------------------------------------------------------
    // Beat acceptance
    // ------------------------------------------------------------------
    // A late partner holds the beat until its words are in the queue. A
    // missing partner needs no word. A beat outside a row is dropped.
    wire       words_needed = ~row_long_missing | ~row_medium_missing;
    wire       straddle     = position >= 5'd18;
    wire       words_held   = ~words_needed | ((held != 2'd0) & (~straddle | (held >= 2'd2)));
    wire       beat_ready   = output_space & words_held;
    wire       stray_beat   = ~active & ~in_first;

    assign in_ready = active ? beat_ready : (first_fast | stray_beat);

    wire beat_take  = in_valid & active & beat_ready;
    wire load_beat  = beat_take | (in_valid & first_fast);
    wire row_ending = load_beat & in_last;

    wire [4:0] position_base = active ? position : 5'd0;
    wire [5:0] position_sum  = {1'b0, position_base} + 6'd4;
    wire       word_used     = beat_take & words_needed & (position_sum >= 6'd21);
    wire [4:0] position_next = (position_sum >= 6'd21) ? position_sum[4:0] - 5'd21 : position_sum[4:0];

    // ------------------------------------------------------------------
    // Pixel selection
    // ------------------------------------------------------------------
    wire [503:0] long_window   = {long_queue[1], long_queue[0]};
    wire [503:0] medium_window = {medium_queue[1], medium_queue[0]};
    wire [251:0] long_head     = head_word[short_long_stream];
    wire [251:0] medium_head   = head_word[short_medium_stream];

    wire [47:0] long_from_queue   = long_window[12*position +: 48];
    wire [47:0] medium_from_queue = medium_window[12*position +: 48];

    wire        long_missing_now   = active ? row_long_missing : found_long_missing;
    wire        medium_missing_now = active ? row_medium_missing : found_medium_missing;
    wire [47:0] long_pixels        = long_missing_now ? 48'd0 : (active ? long_from_queue : long_head[47:0]);
    wire [47:0] medium_pixels      = medium_missing_now ? 48'd0 : (active ? medium_from_queue : medium_head[47:0]);

    wire        frame_error_now = active ? row_frame_error : frame_error[{in_camera, in_frame}];
    wire [1:0]  camera_now      = active ? row_camera : in_camera;
    wire [10:0] line_now        = active ? row_line : in_line;

    reg [143:0] beat_pixels;

    always @* begin
        for (g = 0; g < 4; g = g + 1) begin
            beat_pixels[36*g +: 36] = {in_pixels[12*g +: 12], medium_pixels[12*g +: 12], long_pixels[12*g +: 12]};
        end
    end

    wire [19:0] beat_tag = {1'b0, camera_now, line_now, in_first, in_last, frame_error_now, long_missing_now, medium_missing_now, in_fill};

    // ------------------------------------------------------------------
    // Triplet register
    // ------------------------------------------------------------------
    wire triplet_take = triplet_valid & triplet_ready;

    always @(posedge clk) begin
        if (reset) begin
            triplet_valid  <= 1'b0;
            triplet_in_row <= 1'b0;
        end else begin
            if (load_beat) begin
                triplet_valid <= 1'b1;
            end else if (triplet_ready) begin
                triplet_valid <= 1'b0;
            end
            if (load_beat & in_first) begin
                triplet_in_row <= 1'b1;
            end else if (triplet_take & triplet_tag[4]) begin
                triplet_in_row <= 1'b0;
            end
        end
        if (load_beat) begin
            triplet_pixels <= beat_pixels;
            triplet_tag    <= beat_tag;
        end
    end

    // ------------------------------------------------------------------
    // Row context
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
        end else if (row_start) begin
            active <= ~(first_fast & in_valid & in_last);
        end else if (row_ending) begin
            active <= 1'b0;
        end

        if (row_start) begin
            row_camera         <= in_camera;
            row_line           <= in_line;
            row_pixels         <= {in_beats, 2'b00};
            row_long_missing   <= found_long_missing;
            row_medium_missing <= found_medium_missing;
            row_frame_error    <= frame_error[{in_camera, in_frame}];
            row_long_slot      <= found_long_slot;
            row_medium_slot    <= found_medium_slot;
        end

        if (row_start) begin
            row_filled <= first_fast & in_fill;
        end else if (beat_take & in_fill) begin
            row_filled <= 1'b1;
        end

        if (row_start) begin
            position <= first_fast ? 5'd4 : 5'd0;
        end else if (beat_take) begin
            position <= position_next;
        end
    end

    // ------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------
    // Row words go ahead of head loads. A row whose head words are in
    // place asks for word 1 at its start, and any other row for word 0.
    // The queue holds two words, and a word asked for one cycle after
    // the queue frees arrives in time for the earliest beat that
    // straddles it.
    reg        tag_head      [0:3];
    reg [1:0]  tag_camera    [0:3];
    reg        tag_long      [0:3];
    reg        tag_medium    [0:3];
    reg [1:0]  tag_write;
    reg [1:0]  tag_read;
    reg        request_head;
    reg [1:0]  request_camera;

    wire [2:0] queue_total  = {1'b0, held} + {1'b0, row_in_flight};
    wire       row_wants    = active & words_needed & (request_pixel < row_pixels) & (queue_total < 3'd2);
    wire       start_wants  = row_start & (~found_long_missing | ~found_medium_missing) & (~head_ready | ({in_beats, 2'b00} > 11'd21));
    wire       request_free = ~read_valid | read_ready;

    // Head loads are chosen from registered needs. A load that has just
    // been issued is excluded by its loading flag, and one that has just
    // arrived by its valid flag.
    reg [7:0]  head_needed;
    reg [7:0]  head_wants;
    reg        head_any;
    reg [1:0]  head_camera;

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (reset) begin
                head_needed[k] <= 1'b0;
            end else begin
                head_needed[k] <= next_valid[k] & next_word0_ready[k] & ~(head_valid[k] & head_current[k]);
            end
        end
    end

    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            head_wants[k] = head_needed[k] & next_valid[k] & next_word0_ready[k] & ~head_loading[k] & ~head_valid[k] & ~(active & (row_camera == k[2:1]));
        end
        head_any    = 1'b0;
        head_camera = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (head_wants[2*k] | head_wants[2*k+1]) begin
                head_any    = 1'b1;
                head_camera = k[1:0];
            end
        end
    end

    wire       row_request   = request_free & row_wants;
    wire       start_request = request_free & start_wants;
    wire       head_request  = request_free & ~row_wants & ~find_valid & head_any;
    wire [2:0] head_long     = {head_camera, 1'b0};
    wire [2:0] head_medium   = {head_camera, 1'b1};

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else if (start_request | row_request | head_request) begin
            read_valid <= 1'b1;
        end else if (read_ready) begin
            read_valid <= 1'b0;
        end

        if (start_request) begin
            read_long_slot     <= found_long_slot;
            read_medium_slot   <= found_medium_slot;
            read_word          <= head_ready ? 7'd1 : 7'd0;
            read_long_enable   <= ~found_long_missing;
            read_medium_enable <= ~found_medium_missing;
            request_head       <= 1'b0;
        end else if (row_request) begin
            read_long_slot     <= row_long_slot;
            read_medium_slot   <= row_medium_slot;
            read_word          <= request_word;
            read_long_enable   <= ~row_long_missing;
            read_medium_enable <= ~row_medium_missing;
            request_head       <= 1'b0;
        end else if (head_request) begin
            read_long_slot     <= next_slot[4*head_long +: 4];
            read_medium_slot   <= next_slot[4*head_medium +: 4];
            read_word          <= 7'd0;
            read_long_enable   <= head_wants[head_long];
            read_medium_enable <= head_wants[head_medium];
            request_head       <= 1'b1;
            request_camera     <= head_camera;
        end
    end

    // The word after the last one asked for at the row start
    wire [10:0] start_pixel = head_ready ? 11'd21 : 11'd0;
    wire [6:0]  start_word  = head_ready ? 7'd1 : 7'd0;

    always @(posedge clk) begin
        if (row_start) begin
            request_pixel <= start_request ? start_pixel + 11'd21 : start_pixel;
            request_word  <= start_request ? start_word + 7'd1 : start_word;
        end else if (row_request) begin
            request_pixel <= request_pixel + 11'd21;
            request_word  <= request_word + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Read tags
    // ------------------------------------------------------------------
    wire read_take   = read_valid & read_ready;
    wire tag_is_head = tag_head[tag_read];
    wire row_arrival = read_data_valid & ~tag_is_head;

    always @(posedge clk) begin
        if (reset) begin
            tag_write <= 2'd0;
            tag_read  <= 2'd0;
        end else begin
            if (read_take) begin
                tag_write <= tag_write + 2'd1;
            end
            if (read_data_valid) begin
                tag_read <= tag_read + 2'd1;
            end
        end
        if (read_take) begin
            tag_head[tag_write]   <= request_head;
            tag_camera[tag_write] <= request_camera;
            tag_long[tag_write]   <= read_long_enable;
            tag_medium[tag_write] <= read_medium_enable;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            row_in_flight <= 2'd0;
        end else if (row_start) begin
            row_in_flight <= start_request ? 2'd1 : 2'd0;
        end else begin
            row_in_flight <= row_in_flight + {1'b0, row_request} - {1'b0, row_arrival};
        end
    end

    // ------------------------------------------------------------------
    // Word queue
    // ------------------------------------------------------------------
    // Read data comes straight from the macro outputs and is valid for
    // one cycle only.
    wire arrival_first  = row_arrival & (held == {1'b0, word_used});
    wire arrival_second = row_arrival & ~arrival_first;

    always @(posedge clk) begin
        if (reset) begin
            held <= 2'd0;
        end else if (row_start) begin
            held <= head_ready ? 2'd1 : 2'd0;
        end else if (row_ending) begin
            held <= 2'd0;
        end else begin
            held <= held - {1'b0, word_used} + {1'b0, row_arrival};
        end

        if (row_start) begin
            long_queue[0]   <= long_head;
            medium_queue[0] <= medium_head;
        end else if (arrival_first) begin
            long_queue[0]   <= read_long_data;
            medium_queue[0] <= read_medium_data;
        end else if (word_used) begin
            long_queue[0]   <= long_queue[1];
            medium_queue[0] <= medium_queue[1];
        end

        if (arrival_second) begin
            long_queue[1]   <= read_long_data;
            medium_queue[1] <= read_medium_data;
        end
    end

    // ------------------------------------------------------------------
    // Head loads
    // ------------------------------------------------------------------
    wire head_arrival = read_data_valid & tag_is_head;

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (reset) begin
                head_valid[k]   <= 1'b0;
                head_loading[k] <= 1'b0;
            end else begin
                if (head_arrival & (tag_camera[tag_read] == k[2:1]) & (k[0] ? tag_medium[tag_read] : tag_long[tag_read])) begin
                    head_valid[k]   <= 1'b1;
                    head_loading[k] <= 1'b0;
                end else if (head_request & (head_camera == k[2:1]) & head_wants[k]) begin
                    head_valid[k]   <= 1'b0;
                    head_loading[k] <= 1'b1;
                end else if (~head_current[k]) begin
                    head_valid[k] <= 1'b0;
                end
            end

            if (head_request & (head_camera == k[2:1]) & head_wants[k]) begin
                head_line[k]  <= next_line[11*k +: 11];
                head_frame[k] <= next_frame[2*k +: 2];
                head_slot[k]  <= next_slot[4*k +: 4];
            end

            if (head_arrival & (tag_camera[tag_read] == k[2:1]) & (k[0] ? tag_medium[tag_read] : tag_long[tag_read])) begin
                head_word[k] <= k[0] ? read_medium_data : read_long_data;
            end
        end
    end

    // ------------------------------------------------------------------
    // Row end
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            row_finished         <= 1'b0;
            event_short_row      <= 1'b0;
            event_filled_row     <= 1'b0;
            event_long_missing   <= 1'b0;
            event_medium_missing <= 1'b0;
            event_frame          <= 1'b0;
        end else begin
            row_finished         <= row_ending;
            event_short_row      <= row_ending;
            event_filled_row     <= row_ending & (row_filled | in_fill);
            event_long_missing   <= row_ending & long_missing_now;
            event_medium_missing <= row_ending & medium_missing_now;
            event_frame          <= row_ending & (line_now == 11'd0);
        end
        row_finished_camera <= camera_now;
    end

endmodule
