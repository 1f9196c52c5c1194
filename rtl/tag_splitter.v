// ======================================================================
// tag_splitter.v    row checks, steering and configuration decode
// ======================================================================

module tag_splitter (
    input  wire        clk,
    input  wire        core_reset,

    // Beats from the FIFO
    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [64:0] fifo_beat,
    input  wire        ingress_cut,

    // L/M beats to the raw row store
    output reg         raw_valid,
    input  wire        raw_ready,
    output reg  [2:0]  raw_stream,
    output reg  [10:0] raw_line,
    output reg  [1:0]  raw_frame,
    output reg         raw_first,
    output reg         raw_last,
    output reg         raw_abort,
    output reg         raw_no_prev,
    output reg  [8:0]  raw_beats,
    output reg  [47:0] raw_pixels,

    // S beats to the aligner
    output reg         short_valid,
    input  wire        short_ready,
    output reg  [1:0]  short_camera,
    output reg  [10:0] short_line,
    output reg  [1:0]  short_frame,
    output reg         short_first,
    output reg         short_last,
    output reg         short_fill,
    output reg  [8:0]  short_beats,
    output reg  [47:0] short_pixels,

    // Events
    output reg         event_long_row,
    output reg         event_medium_row,
    output reg         event_length_error,
    output reg         event_order_error,
    output reg         event_discarded_beat,
    output reg         event_config_error,
    output reg         event_config_write,
    output reg         event_status_request,
    output reg         event_clear_counters,
    output reg         event_mode_write,
    output reg         event_mode_value,
    output reg         event_splitter_drop,
    output reg         event_frame_start,
    output reg  [1:0]  event_splitter_camera,
    output reg  [1:0]  event_splitter_frame
);

    // ==================================================================
    // Encodings
    // ==================================================================
    localparam [2:0] MODE_IDLE   = 3'd0;
    localparam [2:0] MODE_LM     = 3'd1;
    localparam [2:0] MODE_SHORT  = 3'd2;
    localparam [2:0] MODE_CONFIG = 3'd3;
    localparam [2:0] MODE_SKIP   = 3'd4;

    localparam [1:0] KIND_SHORT  = 2'd2;
    localparam [1:0] KIND_CONFIG = 2'd3;

    localparam [7:0] OPCODE_NOP     = 8'd0;
    localparam [7:0] OPCODE_WRITE   = 8'd1;
    localparam [7:0] OPCODE_REQUEST = 8'd2;

    localparam [7:0] ADDRESS_WIDTH   = 8'h00;
    localparam [7:0] ADDRESS_CONTROL = 8'h01;
    localparam [7:0] ADDRESS_MODE    = 8'h02;

    localparam [8:0] RESET_BEATS = 9'd480;

    // ==================================================================
    // Input register
    // ==================================================================
    reg        input_valid;
    reg [64:0] input_beat;

    wire [47:0] beat_pixels = input_beat[47:0];
    wire [1:0]  beat_kind   = input_beat[64:63];
    wire [1:0]  beat_camera = input_beat[62:61];
    wire [10:0] beat_line   = input_beat[60:50];
    wire        beat_first  = input_beat[49];
    wire        beat_last   = input_beat[48];

    // ==================================================================
    // State
    // ==================================================================

    // Row in progress
    reg [2:0]  mode;
    reg [1:0]  row_camera;
    reg        row_exposure;
    reg [10:0] row_line;
    reg [1:0]  row_frame;
    reg [8:0]  row_count;
    reg [8:0]  row_beats;
    reg        fill_active;
    reg        cut_pending;

    // Stream table, L/M streams 0 to 7 and S streams 8 to 11
    reg [10:0] next_line    [0:11];
    reg [1:0]  frame_number [0:11];
    reg [8:0]  width_beats  [0:11];
    reg [11:0] synced;
    reg [7:0]  previous_bad;

    // WIDTH register, held as beats
    reg [8:0] width_register;

    // ==================================================================
    // Decode of the waiting beat
    // ==================================================================
    wire [3:0] stream_index = (beat_kind == KIND_SHORT) ? {2'b10, beat_camera}
                                                        : {1'b0, beat_camera, beat_kind[0]};
    wire [2:0] lm_stream    = {beat_camera, beat_kind[0]};

    wire        stream_synced = synced[stream_index];
    wire [10:0] stream_next   = next_line[stream_index];
    wire [1:0]  stream_frame  = frame_number[stream_index];
    wire [8:0]  stream_width  = width_beats[stream_index];

    wire       line_zero   = (beat_line == 11'd0);
    wire       in_order    = stream_synced && (beat_line == stream_next);

    // Frame of a row. The order of the rows bounds the frame of each row
    // from below by where the camera's two other streams stand, and the
    // row takes the lowest frame that every bound allows. A stream that
    // lost rows, its line 0 among them, so joins the frame of the others.
    wire        short_kind  = (beat_kind == KIND_SHORT);
    wire [3:0]  long_index   = {1'b0, beat_camera, 1'b0};
    wire [3:0]  medium_index = {1'b0, beat_camera, 1'b1};
    wire [3:0]  short_index  = {2'b10, beat_camera};

    // Other two streams of the camera
    wire [3:0]  other_a = short_kind ? long_index : short_index;
    wire [3:0]  other_b = (short_kind || !beat_kind[0]) ? medium_index : long_index;

    // Frame relative to the waiting beat's stream, -1 to +2
    function [2:0] relative_frame;
        input [1:0] frame;
        input [1:0] own;
        reg   [1:0] distance;
        begin
            distance = frame - own;
            relative_frame = (distance == 2'd3) ? 3'b111 : {1'b0, distance};
        end
    endfunction

    // After the S row of (f, n) an L or M row lies above (f, n), and after
    // the L or M row of (f, n) any other row of the camera lies above
    // (f - 1, n).
    function signed [3:0] frame_bound;
        input [2:0]  relative;
        input [10:0] other_next;
        input [10:0] line;
        input        other_short;
        reg          reached;
        begin
            reached = (line <= other_next - 11'd1);
            if (other_short)
                frame_bound = $signed({relative[2], relative}) + (reached ? 4'sd1 : 4'sd0);
            else
                frame_bound = $signed({relative[2], relative}) - (reached ? 4'sd0 : 4'sd1);
        end
    endfunction

    wire [2:0] relative_a = relative_frame(frame_number[other_a], stream_frame);
    wire [2:0] relative_b = relative_frame(frame_number[other_b], stream_frame);
    wire signed [3:0] bound_own = line_zero ? 4'sd1 : 4'sd0;
    wire signed [3:0] bound_a   = synced[other_a]
                                ? frame_bound(relative_a, next_line[other_a], beat_line, !short_kind)
                                : 4'sd0;
    wire signed [3:0] bound_b   = synced[other_b]
                                ? frame_bound(relative_b, next_line[other_b], beat_line, 1'b0)
                                : 4'sd0;
    wire signed [3:0] bound_ab  = (bound_a > bound_b) ? bound_a : bound_b;
    wire signed [3:0] bound_all = (bound_ab > bound_own) ? bound_ab : bound_own;

    // Step of 0 to 3 frames
    wire [1:0] frame_step  = bound_all[1:0];
    wire       frame_new   = (frame_step != 2'd0);
    wire [1:0] start_frame = stream_frame + frame_step;

    // A stream below the bound that the row sets for it is brought to the
    // bound, so that no stream falls behind by more than the 2-bit frame
    // numbers can tell. This holds for a stream that has not started since
    // the core reset as well: it gives no bound, but its frame number
    // keeps up with the camera's other streams.
    wire signed [3:0] behind_a = $signed({relative_a[2], relative_a}) - $signed({2'b00, frame_step});
    wire signed [3:0] behind_b = $signed({relative_b[2], relative_b}) - $signed({2'b00, frame_step});
    wire       forward_a = short_kind ? (behind_a < 4'sd0) : (behind_a < -4'sd1);
    wire       forward_b = short_kind ? (behind_b < 4'sd0) : (behind_b < -4'sd1);
    wire [1:0] forward_frame = short_kind ? start_frame : start_frame - 2'd1;

    // New frame, new width
    wire [8:0] start_beats = frame_new ? width_register : stream_width;

    wire [8:0] row_count_next = row_count + 9'd1;
    wire       row_full       = (row_count == row_beats);
    wire       row_ends       = (row_count_next == row_beats);

    wire raw_space   = !raw_valid || raw_ready;
    wire short_space = !short_valid || short_ready;

    // ==================================================================
    // Steps
    // ==================================================================
    // One step is taken a cycle: a cut, a fill beat, a cut of the row in
    // progress, or the waiting beat. A new first beat inside a row waits
    // while the row is cut, and a beat is taken only when the output it
    // could go to has room, whatever the row checks decide.
    wire cut_here   = beat_first && ((mode == MODE_LM) || (mode == MODE_SHORT));
    wire wants_raw  = beat_first ? !beat_kind[1] : (mode == MODE_LM);
    wire wants_short = beat_first ? (beat_kind == KIND_SHORT) : (mode == MODE_SHORT);
    wire space_ok   = (!wants_raw || raw_space) && (!wants_short || short_space);

    wire step_open = !ingress_cut && !fill_active;

    wire fill_go    = !ingress_cut && fill_active && short_space;
    wire row_cut_go = step_open && (cut_pending || (input_valid && cut_here))
                      && ((mode != MODE_LM) || raw_space);
    wire beat_go    = step_open && !cut_pending && input_valid && !cut_here && space_ok;

    assign fifo_ready = step_open && (!input_valid || beat_go);

    // Row starts
    wire config_beat  = beat_go && (beat_first ? (beat_kind == KIND_CONFIG) : (mode == MODE_CONFIG));
    wire start_row    = beat_go && beat_first && (beat_kind != KIND_CONFIG);
    wire start_ignore = start_row && !stream_synced && !line_zero;
    wire start_valid  = start_row && !start_ignore;
    wire start_accept = start_valid && (line_zero || in_order);

    wire lm_start      = start_valid && !beat_kind[1];
    wire lm_open       = lm_start && start_accept && !beat_last;
    wire lm_first_last = lm_start && start_accept && beat_last;
    wire lm_order      = lm_start && !start_accept;
    wire short_start   = start_valid && beat_kind[1];
    wire short_order   = short_start && !start_accept;

    // Beats inside a row
    wire lm_continue    = beat_go && !beat_first && (mode == MODE_LM);
    wire lm_extra       = lm_continue && row_full;
    wire lm_early       = lm_continue && !row_full && beat_last && !row_ends;
    wire lm_forward     = lm_continue && !row_full && !lm_early;
    wire lm_complete    = lm_forward && row_ends && beat_last;
    wire short_continue = beat_go && !beat_first && (mode == MODE_SHORT);
    wire short_extra    = short_continue && row_full;
    wire short_forward  = short_continue && !row_full;
    wire short_early    = short_forward && beat_last && !row_ends;

    wire outside_row = beat_go && !beat_first && ((mode == MODE_IDLE) || (mode == MODE_SKIP));

    // Cut of the row in progress
    wire cut_lm    = row_cut_go && (mode == MODE_LM);
    wire cut_short = row_cut_go && (mode == MODE_SHORT);

    // Configuration command
    wire [7:0]  command_opcode  = beat_pixels[47:40];
    wire [7:0]  command_address = beat_pixels[39:32];
    wire [31:0] command_data    = beat_pixels[31:0];

    wire width_legal = (command_data >= 32'd16) && (command_data <= 32'd1920)
                       && (command_data[1:0] == 2'b00);

    wire command_write   = config_beat && (command_opcode == OPCODE_WRITE);
    wire write_width     = command_write && (command_address == ADDRESS_WIDTH) && width_legal;
    wire write_control   = command_write && (command_address == ADDRESS_CONTROL);
    // COUNTER_MODE: bit 0 alone; a reserved data bit makes the write an error
    wire write_mode      = command_write && (command_address == ADDRESS_MODE)
                           && (command_data[31:1] == 31'd0);
    wire command_request = config_beat && (command_opcode == OPCODE_REQUEST);
    wire command_bad     = config_beat && !(command_opcode == OPCODE_NOP) && !command_request
                           && !write_width && !write_control && !write_mode;

    // Aborts and drops
    wire send_abort = cut_lm || lm_extra || lm_early;
    wire drop_row   = send_abort || lm_order || lm_first_last;

    // ==================================================================
    // Input register
    // ==================================================================
    always @(posedge clk) begin
        if (core_reset || ingress_cut) begin
            input_valid <= 1'b0;
        end else if (fifo_valid && fifo_ready) begin
            input_valid <= 1'b1;
        end else if (beat_go) begin
            input_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fifo_valid && fifo_ready) begin
            input_beat <= fifo_beat;
        end
    end

    // ==================================================================
    // Row in progress
    // ==================================================================
    always @(posedge clk) begin
        if (core_reset) begin
            mode        <= MODE_IDLE;
            fill_active <= 1'b0;
            cut_pending <= 1'b0;
        end else if (ingress_cut) begin
            cut_pending <= 1'b1;
        end else if (fill_go) begin
            if (row_ends) begin
                fill_active <= 1'b0;
                mode        <= MODE_IDLE;
            end
        end else if (row_cut_go) begin
            cut_pending <= 1'b0;
            if (cut_short && !row_full) begin
                fill_active <= 1'b1;
            end else begin
                mode <= MODE_IDLE;
            end
        end else if (beat_go) begin
            if (config_beat) begin
                mode <= beat_last ? MODE_IDLE : MODE_CONFIG;
            end else if (start_ignore || lm_order || lm_extra || short_extra) begin
                mode <= beat_last ? MODE_IDLE : MODE_SKIP;
            end else if (lm_open) begin
                mode <= MODE_LM;
            end else if (short_start) begin
                mode <= MODE_SHORT;
                fill_active <= beat_last;
            end else if (lm_first_last || lm_early || lm_complete) begin
                mode <= MODE_IDLE;
            end else if (short_forward) begin
                if (row_ends && beat_last) begin
                    mode <= MODE_IDLE;
                end
                fill_active <= short_early;
            end else if (outside_row && beat_last) begin
                mode <= MODE_IDLE;
            end
        end
    end

    always @(posedge clk) begin
        if (lm_open || short_start) begin
            row_camera   <= beat_camera;
            row_exposure <= beat_kind[0];
            row_line     <= beat_line;
            row_frame    <= start_frame;
            row_beats    <= start_beats;
        end
    end

    always @(posedge clk) begin
        if (lm_open || short_start) begin
            row_count <= 9'd1;
        end else if (lm_forward || short_forward || fill_go) begin
            row_count <= row_count_next;
        end
    end

    // ==================================================================
    // Stream table
    // ==================================================================
    integer entry;

    always @(posedge clk) begin
        if (core_reset) begin
            for (entry = 0; entry < 12; entry = entry + 1) begin
                next_line[entry]    <= 11'd0;
                frame_number[entry] <= 2'd0;
                width_beats[entry]  <= RESET_BEATS;
            end
            synced <= 12'd0;
        end else if (start_valid) begin
            next_line[stream_index]    <= beat_line + 11'd1;
            frame_number[stream_index] <= start_frame;
            if (frame_new) begin
                width_beats[stream_index] <= width_register;
            end
            if (line_zero) begin
                synced[stream_index] <= 1'b1;
            end
            if (forward_a) begin
                next_line[other_a]    <= beat_line + 11'd1;
                frame_number[other_a] <= forward_frame;
                width_beats[other_a]  <= width_register;
            end
            if (forward_b) begin
                next_line[other_b]    <= beat_line + 11'd1;
                frame_number[other_b] <= forward_frame;
                width_beats[other_b]  <= width_register;
            end
        end
    end

    // A stream's next row is coded without the previous line unless the
    // row before it ended with raw_last.
    always @(posedge clk) begin
        if (core_reset) begin
            previous_bad <= 8'hff;
        end else if (lm_start) begin
            previous_bad[lm_stream] <= 1'b1;
        end else if (lm_complete) begin
            previous_bad[{row_camera, row_exposure}] <= 1'b0;
        end
    end

    // ==================================================================
    // Registers
    // ==================================================================
    always @(posedge clk) begin
        if (core_reset) begin
            width_register <= RESET_BEATS;
        end else if (write_width) begin
            width_register <= command_data[10:2];
        end
    end

    // ==================================================================
    // Raw row store output
    // ==================================================================
    always @(posedge clk) begin
        if (core_reset) begin
            raw_valid <= 1'b0;
        end else if (send_abort || lm_open || lm_forward) begin
            raw_valid <= 1'b1;
        end else if (raw_ready) begin
            raw_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (lm_open) begin
            raw_stream  <= lm_stream;
            raw_line    <= beat_line;
            raw_frame   <= start_frame;
            raw_first   <= 1'b1;
            raw_last    <= 1'b0;
            raw_abort   <= 1'b0;
            raw_no_prev <= line_zero || previous_bad[lm_stream];
            raw_beats   <= start_beats;
            raw_pixels  <= beat_pixels;
        end else if (lm_forward) begin
            raw_stream  <= {row_camera, row_exposure};
            raw_line    <= row_line;
            raw_frame   <= row_frame;
            raw_first   <= 1'b0;
            raw_last    <= lm_complete;
            raw_abort   <= 1'b0;
            raw_no_prev <= 1'b0;
            raw_beats   <= row_beats;
            raw_pixels  <= beat_pixels;
        end else if (send_abort) begin
            raw_stream  <= {row_camera, row_exposure};
            raw_line    <= row_line;
            raw_frame   <= row_frame;
            raw_first   <= 1'b0;
            raw_last    <= 1'b0;
            raw_abort   <= 1'b1;
            raw_no_prev <= 1'b0;
            raw_beats   <= row_beats;
            raw_pixels  <= 48'd0;
        end
    end

    // ==================================================================
    // Aligner output
    // ==================================================================
    always @(posedge clk) begin
        if (core_reset) begin
            short_valid <= 1'b0;
        end else if (fill_go || short_start || short_forward) begin
            short_valid <= 1'b1;
        end else if (short_ready) begin
            short_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (short_start) begin
            short_camera <= beat_camera;
            short_line   <= beat_line;
            short_frame  <= start_frame;
            short_first  <= 1'b1;
            short_last   <= (start_beats == 9'd1);
            short_fill   <= 1'b0;
            short_beats  <= start_beats;
            short_pixels <= beat_pixels;
        end else if (short_forward || fill_go) begin
            short_camera <= row_camera;
            short_line   <= row_line;
            short_frame  <= row_frame;
            short_first  <= 1'b0;
            short_last   <= row_ends;
            short_fill   <= fill_go;
            short_beats  <= row_beats;
            short_pixels <= fill_go ? 48'd0 : beat_pixels;
        end
    end

    // ==================================================================
    // Events
    // ==================================================================
    wire count_discard = (ingress_cut && input_valid)
                         || start_ignore || lm_order || lm_first_last
                         || lm_extra || lm_early || short_extra || outside_row;

    wire count_length = cut_lm || cut_short || lm_first_last || lm_extra || lm_early
                        || (short_start && beat_last) || short_early || short_extra;

    wire frame_start = start_valid && line_zero;

    always @(posedge clk) begin
        if (core_reset) begin
            event_long_row       <= 1'b0;
            event_medium_row     <= 1'b0;
            event_length_error   <= 1'b0;
            event_order_error    <= 1'b0;
            event_discarded_beat <= 1'b0;
            event_config_error   <= 1'b0;
            event_config_write   <= 1'b0;
            event_status_request <= 1'b0;
            event_clear_counters <= 1'b0;
            event_mode_write     <= 1'b0;
            event_mode_value     <= 1'b0;
            event_splitter_drop  <= 1'b0;
            event_frame_start    <= 1'b0;
        end else begin
            event_long_row       <= lm_complete && !row_exposure;
            event_medium_row     <= lm_complete && row_exposure;
            event_length_error   <= count_length;
            event_order_error    <= lm_order || short_order;
            event_discarded_beat <= count_discard;
            event_config_error   <= command_bad;
            event_config_write   <= write_width || write_control || write_mode;
            event_status_request <= command_request;
            event_clear_counters <= write_control && command_data[0];
            event_mode_write     <= write_mode;
            event_mode_value     <= write_mode && command_data[0];
            event_splitter_drop  <= drop_row;
            event_frame_start    <= frame_start;
        end
    end

    // Drop and frame start never come from different rows in one cycle.
    // An abort belongs to the row in progress and never meets a row start,
    // while a drop at a row start and its frame start name the same frame.
    always @(posedge clk) begin
        if (send_abort) begin
            event_splitter_camera <= row_camera;
            event_splitter_frame  <= row_frame;
        end else if (start_valid) begin
            event_splitter_camera <= beat_camera;
            event_splitter_frame  <= start_frame;
        end
    end

endmodule
