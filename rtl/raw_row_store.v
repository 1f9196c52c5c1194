// ======================================================================
// raw_row_store.v    raw row slots, word assembly and encode scheduling
// ======================================================================

module raw_row_store #(
    parameter SLICES = 8
) (
    input  wire                    clk,
    input  wire                    reset,

    // Splitter beats
    input  wire                    raw_valid,
    output wire                    raw_ready,
    input  wire [2:0]              raw_stream,
    input  wire [10:0]             raw_line,
    input  wire [1:0]              raw_frame,
    input  wire                    raw_first,
    input  wire                    raw_last,
    input  wire                    raw_abort,
    input  wire                    raw_no_prev,
    input  wire [8:0]              raw_beats,
    input  wire [47:0]             raw_pixels,

    // Encoder slices
    output reg  [SLICES/2-1:0]     enc_start,
    output reg  [SLICES/2-1:0]     enc_no_prev,
    output reg  [9*SLICES/2-1:0]   enc_beats,
    output reg  [3*SLICES/2-1:0]   enc_stream,
    output reg  [4*SLICES/2-1:0]   enc_entry,
    output reg  [2*SLICES/2-1:0]   enc_frame,
    output wire [SLICES/2-1:0]     enc_word_valid,
    input  wire [SLICES/2-1:0]     enc_word_ready,
    output wire [252*SLICES/2-1:0] enc_cur_word,
    output wire [252*SLICES/2-1:0] enc_up_word,
    output reg  [SLICES/2-1:0]     enc_abort,
    input  wire [SLICES/2-1:0]     enc_done,
    input  wire [SLICES/2-1:0]     enc_dropped,

    // Row tracker
    output reg                     row_open,
    output reg  [2:0]              row_open_stream,
    output reg  [10:0]             row_open_line,
    output reg  [1:0]              row_open_frame,
    output reg  [8:0]              row_open_beats,
    output reg                     row_close,
    output reg  [2:0]              row_close_stream,
    output reg                     row_close_dropped,
    input  wire [7:0]              ring_full,
    input  wire [7:0]              ring_freeing,
    output reg                     probe_valid,
    output reg  [2:0]              probe_stream,
    output reg  [10:0]             probe_line,
    output reg  [1:0]              probe_frame,

    // Status events
    output reg                     event_raw_overflow,
    output reg  [1:0]              event_raw_camera,
    output reg  [1:0]              event_raw_frame
);

    localparam E       = SLICES / 2;
    localparam SLOTS   = 12;
    localparam STREAMS = 8;
    localparam MACROS  = 5;
    localparam COLUMNS = 2;
    localparam INDEX_BITS = (E > 4) ? 3 : (E > 2) ? 2 : 1;

    localparam PHASE_IDLE    = 3'd0;
    localparam PHASE_CHECK   = 3'd1;
    localparam PHASE_CURRENT = 3'd2;
    localparam PHASE_UPPER   = 3'd3;
    localparam PHASE_WAIT    = 3'd4;
    localparam PHASE_OFFER   = 3'd5;
    localparam PHASE_DRAIN   = 3'd6;

    integer i;
    integer j;
    integer m;
    integer s;
    integer c;

    // Slot placement: word 0 of slot s sits in macro s mod 5 at 19 s
    function [2:0] slot_macro;
        input [3:0] slot;
        begin
            case (slot)
                4'd0, 4'd5, 4'd10: slot_macro = 3'd0;
                4'd1, 4'd6, 4'd11: slot_macro = 3'd1;
                4'd2, 4'd7:        slot_macro = 3'd2;
                4'd3, 4'd8:        slot_macro = 3'd3;
                default:           slot_macro = 3'd4;
            endcase
        end
    endfunction

    function [7:0] slot_base;
        input [3:0] slot;
        begin
            slot_base = {slot, 4'b0000} + {3'b000, slot, 1'b0} + {4'b0000, slot};
        end
    endfunction

    // Words in a row of the given beats, 21 pixels a word
    function [6:0] row_words;
        input [8:0] beats;
        reg   [11:0] quotient;
        begin
            quotient = ({1'b0, beats, 2'b00} + 12'd20) / 12'd21;
            row_words = quotient[6:0];
        end
    endfunction

    // ==================================================================
    // State
    // ==================================================================

    // Slots
    reg [SLOTS-1:0] slot_busy;
    reg [SLOTS-1:0] slot_aborted;
    reg [SLOTS-1:0] slot_no_prev;
    reg [SLOTS-1:0] slot_complete;
    reg [6:0]       slot_written [0:SLOTS-1];
    reg [6:0]       slot_words   [0:SLOTS-1];
    reg [8:0]       slot_beats   [0:SLOTS-1];
    reg [1:0]       slot_frame   [0:SLOTS-1];
    reg [3:0]       slot_entry   [0:SLOTS-1];
    reg [3:0]       slot_next    [0:SLOTS-1];

    // Streams
    reg [3:0]         queue_head  [0:STREAMS-1];
    reg [3:0]         queue_tail  [0:STREAMS-1];
    reg [3:0]         queue_count [0:STREAMS-1];
    reg [3:0]         prev_slot   [0:STREAMS-1];
    reg [3:0]         open_count  [0:STREAMS-1];
    reg [STREAMS-1:0] prev_valid;
    reg [STREAMS-1:0] encoding;
    reg [STREAMS-1:0] force_no_prev;

    // Slices
    reg [E-1:0] slice_busy;
    reg [E-1:0] slice_up_valid;
    reg [E-1:0] slice_abort_sent;
    reg [E-1:0] slice_close;
    reg [E-1:0] slice_close_dropped;
    reg [2:0]   slice_phase       [0:E-1];
    reg [2:0]   slice_stream      [0:E-1];
    reg [3:0]   slice_slot        [0:E-1];
    reg [6:0]   slice_words       [0:E-1];
    reg [6:0]   slice_word        [0:E-1];
    reg [2:0]   slice_step        [0:E-1];
    reg [2:0]   current_macro     [0:E-1];
    reg [7:0]   current_address   [0:E-1];
    reg [2:0]   upper_macro       [0:E-1];
    reg [7:0]   upper_address     [0:E-1];
    reg [251:0] current_word      [0:E-1];
    reg [251:0] upper_word        [0:E-1];

    // ==================================================================
    // Beat input and word assembly
    // ==================================================================
    reg         in_active;
    reg         in_skip;
    reg         in_flush;
    reg         in_fresh;
    reg [3:0]   in_slot;
    reg [4:0]   in_position;
    reg [6:0]   in_word;
    reg [2:0]   in_step;
    reg [2:0]   in_macro;
    reg [7:0]   in_address;
    reg [35:0]  carry;
    reg [1:0]   first_gap;

    reg  [3:0]         free_slot;
    reg                free_any;

    always @(*) begin
        free_slot = 4'd0;
        free_any = 1'b0;
        for (j = SLOTS - 1; j >= 0; j = j - 1) begin
            if (~slot_busy[j]) begin
                free_slot = j[3:0];
                free_any = 1'b1;
            end
        end
    end

    // A first beat waits for a free slot and for the ring state of the
    // previous open to settle in the copy below, four cycles after it.
    wire in_row = in_active | in_skip;

    // The tracker's ring state comes from across the block and is
    // registered here once, so that no path from the tracker reaches the
    // splitter. An open shows in the copy four cycles after its first beat
    // is taken, when the first gap has run out.
    reg  [7:0] ring_full_copy;
    reg  [7:0] ring_freeing_copy;

    // A first beat that finds its stream's ring full waits while the
    // tracker can retire rows that no S row can take any more. The row has
    // started, so the S rows up to its line in the frame before have all
    // arrived or are lost. Its line and frame reach the tracker as a probe,
    // and the tracker's answer for it stands here in the beat's fifth
    // cycle. The row is dropped when the answer is that nothing can be
    // retired.
    reg  [2:0] probe_age;
    wire       first_waiting = raw_valid & raw_first & ~raw_abort & ~in_row;
    wire       full_hold     = raw_first & ring_full_copy[raw_stream]
                               & ((probe_age != 3'd4) | ring_freeing_copy[raw_stream]);

    assign raw_ready = ~reset & ~in_flush & (in_row | (free_any & (first_gap == 2'd0) & ~full_hold));

    wire beat_take  = raw_valid & raw_ready;
    wire take_abort = beat_take & raw_abort;
    wire take_first = beat_take & raw_first & ~raw_abort & ~in_row;
    wire take_drop  = take_first & ring_full_copy[raw_stream];
    wire take_open  = take_first & ~ring_full_copy[raw_stream];
    wire take_pixel = (take_open | (beat_take & in_active & ~raw_abort));

    // The word fields follow any first beat, so that the ring state only
    // gates the write. A dropped first beat takes no pixel and writes
    // nothing, and no beat is taken during a flush.
    wire [4:0] position  = take_first ? 5'd0 : in_position;
    wire       word_full = position >= 5'd17;
    wire       word_done = take_pixel & (word_full | raw_last);
    wire       leftover  = take_pixel & raw_last & (position >= 5'd18);

    wire [3:0] word_slot    = take_first ? free_slot : in_slot;
    wire [6:0] word_index   = take_first ? 7'd0 : in_word;
    wire [2:0] word_step    = take_first ? 3'd0 : in_step;
    wire [2:0] word_macro   = take_first ? slot_macro(free_slot) : in_macro;
    wire [7:0] word_address = take_first ? slot_base(free_slot) : in_address;

    // ------------------------------------------------------------------
    // Column write registers
    // ------------------------------------------------------------------
    // A word is assembled in place in the write register of its macro
    // column, so the register holds the whole word in the cycle after its
    // last pixels arrive, when the macro writes it. Pixels past the word
    // end wait in the carry register. The first pixels of a word clear the
    // rest of it, so a partial last word is zero beyond the row end.
    wire       fill_go      = take_pixel | in_flush;
    wire       fill_fresh   = take_open | in_fresh;
    wire [2:0] fill_macro   = in_flush ? in_macro : word_macro;
    wire [7:0] fill_address = in_flush ? in_address : word_address;
    wire       fill_column  = fill_macro >= 3'd3;
    wire       write_now    = word_done | in_flush;

    reg [251:0] fill_data;
    reg [20:0]  fill_enable;
    reg [35:0]  carried;

    always @(*) begin
        fill_data = 252'd0;
        carried = 36'd0;
        for (j = 0; j < 21; j = j + 1) begin
            fill_enable[j] = fill_fresh;
            if ((j < 3) && ({27'd0, position} > j))
                fill_data[12 * j +: 12] = carry[12 * (j % 3) +: 12];
            for (i = 0; i < 4; i = i + 1) begin
                if (take_pixel & ({27'd0, position} + i == j)) begin
                    fill_data[12 * j +: 12] = raw_pixels[12 * i +: 12];
                    fill_enable[j] = 1'b1;
                end
            end
        end
        for (j = 0; j < 3; j = j + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                if ({27'd0, position} + i == j + 21)
                    carried[12 * j +: 12] = raw_pixels[12 * i +: 12];
            end
        end
    end

    reg [251:0] column_write_data [0:COLUMNS-1];

    always @(posedge clk) begin
        for (c = 0; c < COLUMNS; c = c + 1) begin
            for (j = 0; j < 21; j = j + 1) begin
                if (fill_go & fill_enable[j] & (fill_column == c[0]))
                    column_write_data[c][12 * j +: 12] <= fill_data[12 * j +: 12];
            end
        end
    end

    // Written words, counted a cycle after the write request
    reg       write_valid;
    reg [3:0] write_slot;

    always @(posedge clk) begin
        if (reset) begin
            in_active <= 1'b0;
            in_skip <= 1'b0;
            in_flush <= 1'b0;
            in_fresh <= 1'b1;
            write_valid <= 1'b0;
            first_gap <= 2'd0;
        end else begin
            write_valid <= write_now;
            in_flush <= leftover;
            if (take_pixel)
                in_fresh <= word_done;

            if (take_first)
                first_gap <= 2'd3;
            else if (first_gap != 2'd0)
                first_gap <= first_gap - 2'd1;

            if (take_abort) begin
                in_active <= 1'b0;
                in_skip <= 1'b0;
            end else if (take_drop) begin
                in_skip <= ~raw_last;
            end else if (beat_take & in_skip) begin
                in_skip <= ~raw_last;
            end else if (take_pixel) begin
                in_active <= ~raw_last;
            end
        end
    end

    always @(posedge clk) begin
        if (take_pixel) begin
            in_slot <= word_slot;
            if (word_done) begin
                in_word <= word_index + 7'd1;
                in_macro <= (word_macro == 3'd4) ? 3'd0 : word_macro + 3'd1;
                in_step <= (word_step == 3'd4) ? 3'd0 : word_step + 3'd1;
                in_address <= word_address + {7'd0, word_step == 3'd4};
                in_position <= word_full ? position - 5'd17 : 5'd0;
            end else begin
                in_word <= word_index;
                in_macro <= word_macro;
                in_step <= word_step;
                in_address <= word_address;
                in_position <= position + 5'd4;
            end
        end

        if (word_done) begin
            write_slot <= word_slot;
            carry <= carried;
        end
    end

    // ==================================================================
    // Ring probe
    // ==================================================================
    always @(posedge clk) begin
        if (reset) begin
            ring_full_copy <= 8'd0;
            ring_freeing_copy <= 8'd0;
            probe_valid <= 1'b0;
            probe_age <= 3'd0;
        end else begin
            ring_full_copy <= ring_full;
            ring_freeing_copy <= ring_freeing;
            probe_valid <= first_waiting;
            if (~first_waiting | beat_take)
                probe_age <= 3'd0;
            else if (probe_age != 3'd4)
                probe_age <= probe_age + 3'd1;
        end
        probe_stream <= raw_stream;
        probe_line <= raw_line;
        probe_frame <= raw_frame;
    end

    // ==================================================================
    // Row open, ring-full drop and abort
    // ==================================================================
    always @(posedge clk) begin
        if (reset) begin
            row_open <= 1'b0;
            event_raw_overflow <= 1'b0;
        end else begin
            row_open <= take_open;
            event_raw_overflow <= take_drop;
        end
    end

    always @(posedge clk) begin
        if (take_first) begin
            row_open_stream <= raw_stream;
            row_open_line <= raw_line;
            row_open_frame <= raw_frame;
            row_open_beats <= raw_beats;
            event_raw_camera <= raw_stream[2:1];
            event_raw_frame <= raw_frame;
        end
    end

    // Row length in words
    reg       words_load;
    reg [3:0] words_slot;
    reg [8:0] words_beats;

    wire [6:0] words_count = row_words(words_beats);

    always @(posedge clk) begin
        if (reset)
            words_load <= 1'b0;
        else
            words_load <= take_open;
        if (take_open) begin
            words_slot <= free_slot;
            words_beats <= raw_beats;
        end
    end

    // ==================================================================
    // Macro arbitration
    // ==================================================================
    // The write goes first. One read is granted a cycle, to the lowest
    // slice whose macro is not being written, so all reads share one
    // return path into the word registers.
    wire [E-1:0]       request_valid;
    wire [3*E-1:0]     request_macro;
    wire [8*E-1:0]     request_address;
    reg  [E-1:0]       granted;
    reg                grant_any;
    reg  [INDEX_BITS-1:0] grant_slice;
    reg  [MACROS-1:0]  macro_take;
    reg  [MACROS-1:0]  macro_read;

    genvar index;
    generate
        for (index = 0; index < E; index = index + 1) begin : g_request
            wire upper = slice_phase[index] == PHASE_UPPER;
            assign request_valid[index] = ((slice_phase[index] == PHASE_CURRENT) | upper) &
                                          ~(write_now & (fill_macro == request_macro[3 * index +: 3]));
            assign request_macro[3 * index +: 3] = upper ? upper_macro[index] : current_macro[index];
            assign request_address[8 * index +: 8] = upper ? upper_address[index] : current_address[index];
        end
    endgenerate

    always @(*) begin
        grant_any = 1'b0;
        grant_slice = {INDEX_BITS{1'b0}};
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (request_valid[i]) begin
                grant_any = 1'b1;
                grant_slice = i[INDEX_BITS-1:0];
            end
        end

        granted = {E{1'b0}};
        if (grant_any)
            granted[grant_slice] = 1'b1;

        for (m = 0; m < MACROS; m = m + 1) begin
            macro_take[m] = write_now & (fill_macro == m[2:0]);
            macro_read[m] = grant_any & (request_macro[3 * grant_slice +: 3] == m[2:0]);
        end
    end

    // ------------------------------------------------------------------
    // Registers at the macro pins
    // ------------------------------------------------------------------
    reg [MACROS-1:0] memory_enable;
    reg [MACROS-1:0] memory_write;
    reg [7:0]        memory_address    [0:MACROS-1];
    wire [255:0]     memory_read_data  [0:MACROS-1];

    always @(posedge clk) begin
        if (reset) begin
            memory_enable <= {MACROS{1'b0}};
            memory_write <= {MACROS{1'b0}};
        end else begin
            memory_enable <= macro_take | macro_read;
            memory_write <= macro_take;
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < MACROS; m = m + 1) begin
            if (macro_take[m])
                memory_address[m] <= fill_address;
            else if (macro_read[m])
                memory_address[m] <= request_address[8 * grant_slice +: 8];
        end
    end

    generate
        for (index = 0; index < MACROS; index = index + 1) begin : g_macro
            sram_256x256 u_sram (
                .clk        (clk),
                .enable     (memory_enable[index]),
                .write      (memory_write[index]),
                .address    (memory_address[index]),
                .write_data ({4'b0000, column_write_data[index / 3]}),
                .read_data  (memory_read_data[index])
            );
        end
    endgenerate

    // ==================================================================
    // Read returns
    // ==================================================================
    reg                  return1_valid;
    reg                  return1_upper;
    reg                  return1_final;
    reg [INDEX_BITS-1:0] return1_slice;
    reg                  return2_valid;
    reg                  return2_upper;
    reg                  return2_final;
    reg [INDEX_BITS-1:0] return2_slice;
    reg [MACROS-1:0]     return_macro;

    always @(posedge clk) begin
        if (reset) begin
            return1_valid <= 1'b0;
            return2_valid <= 1'b0;
            return_macro <= {MACROS{1'b0}};
        end else begin
            return1_valid <= grant_any;
            return2_valid <= return1_valid;
            return_macro <= memory_enable & ~memory_write;
        end
    end

    always @(posedge clk) begin
        return1_upper <= slice_phase[grant_slice] == PHASE_UPPER;
        return1_final <= (slice_phase[grant_slice] == PHASE_UPPER) | ~slice_up_valid[grant_slice];
        return1_slice <= grant_slice;
        return2_upper <= return1_upper;
        return2_final <= return1_final;
        return2_slice <= return1_slice;
    end

    // Read data of the macro read in the cycle before
    reg [251:0] read_bus;

    always @(*) begin
        read_bus = 252'd0;
        for (m = 0; m < MACROS; m = m + 1) begin
            if (return_macro[m])
                read_bus = read_bus | memory_read_data[m][251:0];
        end
    end

    // Word pair offered to each slice
    always @(posedge clk) begin
        for (i = 0; i < E; i = i + 1) begin
            if (return2_valid & (return2_slice == i[INDEX_BITS-1:0]) & return2_upper)
                upper_word[i] <= read_bus;
            if (return2_valid & (return2_slice == i[INDEX_BITS-1:0]) & ~return2_upper)
                current_word[i] <= read_bus;
        end
    end

    generate
        for (index = 0; index < E; index = index + 1) begin : g_output
            assign enc_word_valid[index] = slice_phase[index] == PHASE_OFFER;
            assign enc_cur_word[252 * index +: 252] = current_word[index];
            assign enc_up_word[252 * index +: 252] = upper_word[index];
        end
    endgenerate

    // ==================================================================
    // Scheduling
    // ==================================================================

    // Head of each stream queue, one cycle old
    reg [STREAMS-1:0] head_ready;
    reg [STREAMS-1:0] head_aborted;
    reg [1:0]         cooldown;
    reg [2:0]         round_robin;

    always @(posedge clk) begin
        for (s = 0; s < STREAMS; s = s + 1) begin
            head_ready[s] <= (queue_count[s] != 4'd0) & ~encoding[s] &
                             ~slot_aborted[queue_head[s]] & (slot_written[queue_head[s]] != 7'd0);
            head_aborted[s] <= (queue_count[s] != 4'd0) & ~encoding[s] & slot_aborted[queue_head[s]];
        end
    end

    reg       free_slice_any;
    reg [INDEX_BITS-1:0] free_slice;
    reg       ready_any;
    reg [2:0] ready_stream;
    reg       aborted_any;
    reg [2:0] aborted_stream;
    reg       close_any;
    reg [INDEX_BITS-1:0] close_slice;

    always @(*) begin
        free_slice_any = 1'b0;
        free_slice = {INDEX_BITS{1'b0}};
        close_any = 1'b0;
        close_slice = {INDEX_BITS{1'b0}};
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (~slice_busy[i]) begin
                free_slice_any = 1'b1;
                free_slice = i[INDEX_BITS-1:0];
            end
            if (slice_close[i]) begin
                close_any = 1'b1;
                close_slice = i[INDEX_BITS-1:0];
            end
        end

        aborted_any = 1'b0;
        aborted_stream = 3'd0;
        for (s = STREAMS - 1; s >= 0; s = s - 1) begin
            if (head_aborted[s]) begin
                aborted_any = 1'b1;
                aborted_stream = s[2:0];
            end
        end

        // Round robin from the stream after the last start
        ready_any = 1'b0;
        ready_stream = 3'd0;
        for (s = STREAMS - 1; s >= 0; s = s - 1) begin
            if (head_ready[s]) begin
                ready_any = 1'b1;
                ready_stream = s[2:0];
            end
        end
        for (s = STREAMS - 1; s >= 0; s = s - 1) begin
            if (head_ready[s] & (s[2:0] >= round_robin)) begin
                ready_stream = s[2:0];
            end
        end
    end

    // The head status is one cycle old and the pick is acted on a cycle
    // later, so each pick is followed by two cycles without one, to avoid
    // a second pop from the same queue.
    reg                  pick_start;
    reg                  pick_abort;
    reg [2:0]            pick_stream;
    reg [INDEX_BITS-1:0] pick_slice;

    wire pick_start_now = (cooldown == 2'd0) & ready_any & free_slice_any;
    wire pick_abort_now = (cooldown == 2'd0) & ~pick_start_now & aborted_any;

    wire start_go = pick_start;
    wire abort_go = pick_abort & ~close_any;

    wire [2:0] pop_stream = pick_stream;
    wire [3:0] pop_slot   = queue_head[pop_stream];
    wire [3:0] pop_prev   = prev_slot[pop_stream];
    wire       start_no_prev = slot_no_prev[pop_slot] | ~prev_valid[pop_stream];

    // Close of a finished row
    wire       close_go      = close_any | abort_go;
    wire [2:0] close_stream  = close_any ? slice_stream[close_slice] : pop_stream;
    wire [3:0] close_slot    = close_any ? slice_slot[close_slice] : pop_slot;
    wire       close_dropped = close_any ? slice_close_dropped[close_slice] : 1'b1;

    always @(posedge clk) begin
        if (reset) begin
            cooldown <= 2'd0;
            round_robin <= 3'd0;
            row_close <= 1'b0;
            pick_start <= 1'b0;
            pick_abort <= 1'b0;
        end else begin
            if (pick_start_now | pick_abort_now)
                cooldown <= 2'd2;
            else if (cooldown != 2'd0)
                cooldown <= cooldown - 2'd1;
            if (pick_start_now)
                round_robin <= ready_stream + 3'd1;
            pick_start <= pick_start_now;
            pick_abort <= pick_abort_now;
            row_close <= close_go;
        end
        pick_stream <= pick_start_now ? ready_stream : aborted_stream;
        pick_slice <= free_slice;
        if (close_go) begin
            row_close_stream <= close_stream;
            row_close_dropped <= close_dropped;
        end
    end

    // ==================================================================
    // Slot, queue and stream state
    // ==================================================================
    reg [SLOTS-1:0] release_mask;

    always @(*) begin
        release_mask = {SLOTS{1'b0}};
        if (close_go) begin
            if (close_dropped)
                release_mask[close_slot] = 1'b1;
            if (prev_valid[close_stream])
                release_mask[prev_slot[close_stream]] = 1'b1;
        end
        if (start_go & start_no_prev & prev_valid[pop_stream])
            release_mask[pop_prev] = 1'b1;
    end

    wire [2:0] push_stream = raw_stream;
    wire       pop_go = start_go | abort_go;

    always @(posedge clk) begin
        if (reset) begin
            slot_busy <= {SLOTS{1'b0}};
            prev_valid <= {STREAMS{1'b0}};
            encoding <= {STREAMS{1'b0}};
            force_no_prev <= {STREAMS{1'b0}};
            for (s = 0; s < STREAMS; s = s + 1) begin
                queue_count[s] <= 4'd0;
                open_count[s] <= 4'd0;
            end
        end else begin
            slot_busy <= (slot_busy & ~release_mask) | ({SLOTS{take_open}} & (12'd1 << free_slot));

            // Ring-full drops
            if (take_drop)
                force_no_prev[push_stream] <= 1'b1;
            else if (take_open)
                force_no_prev[push_stream] <= 1'b0;

            if (take_open)
                open_count[push_stream] <= open_count[push_stream] + 4'd1;

            // Queue count
            for (s = 0; s < STREAMS; s = s + 1) begin
                if ((take_open & (push_stream == s[2:0])) & ~(pop_go & (pop_stream == s[2:0])))
                    queue_count[s] <= queue_count[s] + 4'd1;
                else if (~(take_open & (push_stream == s[2:0])) & (pop_go & (pop_stream == s[2:0])))
                    queue_count[s] <= queue_count[s] - 4'd1;
            end

            // Stream previous row and encoding flag
            if (start_go) begin
                encoding[pop_stream] <= 1'b1;
                if (start_no_prev)
                    prev_valid[pop_stream] <= 1'b0;
            end
            if (close_go) begin
                if (close_any)
                    encoding[close_stream] <= 1'b0;
                prev_valid[close_stream] <= ~close_dropped;
            end
        end
    end

    always @(posedge clk) begin
        if (close_go & ~close_dropped)
            prev_slot[close_stream] <= close_slot;

        // Queue links
        if (pop_go)
            queue_head[pop_stream] <= slot_next[pop_slot];
        if (take_open) begin
            if ((queue_count[push_stream] == 4'd0) |
                ((queue_count[push_stream] == 4'd1) & pop_go & (pop_stream == push_stream)))
                queue_head[push_stream] <= free_slot;
            else
                slot_next[queue_tail[push_stream]] <= free_slot;
            queue_tail[push_stream] <= free_slot;
        end
    end

    // Slot records
    always @(posedge clk) begin
        if (reset) begin
            slot_aborted <= {SLOTS{1'b0}};
            slot_complete <= {SLOTS{1'b0}};
        end else begin
            if (take_open)
                slot_aborted[free_slot] <= 1'b0;
            if (take_abort & in_active)
                slot_aborted[in_slot] <= 1'b1;
            if (take_open)
                slot_complete[free_slot] <= 1'b0;
            if (take_pixel & raw_last)
                slot_complete[word_slot] <= 1'b1;
        end

        if (take_open) begin
            slot_written[free_slot] <= 7'd0;
            slot_no_prev[free_slot] <= raw_no_prev | force_no_prev[push_stream];
            slot_beats[free_slot] <= raw_beats;
            slot_frame[free_slot] <= raw_frame;
            slot_entry[free_slot] <= open_count[push_stream];
        end
        if (write_valid)
            slot_written[write_slot] <= slot_written[write_slot] + 7'd1;
        if (words_load)
            slot_words[words_slot] <= words_count;
    end

    // ==================================================================
    // Slices
    // ==================================================================
    always @(posedge clk) begin
        if (reset) begin
            enc_start <= {E{1'b0}};
            enc_abort <= {E{1'b0}};
            slice_busy <= {E{1'b0}};
            slice_close <= {E{1'b0}};
            for (i = 0; i < E; i = i + 1)
                slice_phase[i] <= PHASE_IDLE;
        end else begin
            for (i = 0; i < E; i = i + 1) begin
                enc_start[i] <= start_go & (pick_slice == i[INDEX_BITS-1:0]);
                enc_abort[i] <= 1'b0;

                if (start_go & (pick_slice == i[INDEX_BITS-1:0])) begin
                    slice_busy[i] <= 1'b1;
                    slice_phase[i] <= PHASE_CHECK;
                end else if (close_any & (close_slice == i[INDEX_BITS-1:0])) begin
                    slice_busy[i] <= 1'b0;
                    slice_close[i] <= 1'b0;
                end else if (slice_busy[i] & ~slice_close[i]) begin
                    if (enc_done[i]) begin
                        slice_close[i] <= 1'b1;
                        slice_phase[i] <= PHASE_IDLE;
                    end else if (slot_aborted[slice_slot[i]] & ~slice_abort_sent[i]) begin
                        enc_abort[i] <= 1'b1;
                        slice_phase[i] <= PHASE_DRAIN;
                    end else begin
                        case (slice_phase[i])
                            // The last word of a row waits for its last beat, so
                            // that an abort at the final beat reaches the encoder
                            // before the row can close.
                            PHASE_CHECK:
                                if ((slot_written[slice_slot[i]] > slice_word[i]) &
                                    (slot_complete[slice_slot[i]] | (slice_word[i] + 7'd1 != slice_words[i])))
                                    slice_phase[i] <= PHASE_CURRENT;
                            PHASE_CURRENT:
                                if (granted[i])
                                    slice_phase[i] <= slice_up_valid[i] ? PHASE_UPPER : PHASE_WAIT;
                            PHASE_UPPER:
                                if (granted[i])
                                    slice_phase[i] <= PHASE_WAIT;
                            PHASE_WAIT:
                                if (return2_valid & return2_final & (return2_slice == i[INDEX_BITS-1:0]))
                                    slice_phase[i] <= PHASE_OFFER;
                            PHASE_OFFER:
                                if (enc_word_ready[i])
                                    slice_phase[i] <= (slice_word[i] + 7'd1 == slice_words[i]) ? PHASE_DRAIN : PHASE_CHECK;
                            default:
                                slice_phase[i] <= slice_phase[i];
                        endcase
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < E; i = i + 1) begin
            if (start_go & (pick_slice == i[INDEX_BITS-1:0])) begin
                slice_stream[i] <= pop_stream;
                slice_slot[i] <= pop_slot;
                slice_up_valid[i] <= ~start_no_prev;
                slice_abort_sent[i] <= 1'b0;
                slice_words[i] <= slot_words[pop_slot];
                slice_word[i] <= 7'd0;
                slice_step[i] <= 3'd0;
                current_macro[i] <= slot_macro(pop_slot);
                current_address[i] <= slot_base(pop_slot);
                upper_macro[i] <= slot_macro(pop_prev);
                upper_address[i] <= slot_base(pop_prev);
                enc_no_prev[i] <= start_no_prev;
                enc_beats[9 * i +: 9] <= slot_beats[pop_slot];
                enc_stream[3 * i +: 3] <= pop_stream;
                enc_entry[4 * i +: 4] <= slot_entry[pop_slot];
                enc_frame[2 * i +: 2] <= slot_frame[pop_slot];
            end else begin
                if (slice_busy[i] & ~slice_close[i] & enc_done[i])
                    slice_close_dropped[i] <= enc_dropped[i] | slot_aborted[slice_slot[i]];
                if (slice_busy[i] & ~slice_close[i] & ~enc_done[i] &
                    slot_aborted[slice_slot[i]] & ~slice_abort_sent[i])
                    slice_abort_sent[i] <= 1'b1;

                // Next word
                if ((slice_phase[i] == PHASE_OFFER) & enc_word_ready[i]) begin
                    slice_word[i] <= slice_word[i] + 7'd1;
                    slice_step[i] <= (slice_step[i] == 3'd4) ? 3'd0 : slice_step[i] + 3'd1;
                    current_macro[i] <= (current_macro[i] == 3'd4) ? 3'd0 : current_macro[i] + 3'd1;
                    upper_macro[i] <= (upper_macro[i] == 3'd4) ? 3'd0 : upper_macro[i] + 3'd1;
                    current_address[i] <= current_address[i] + {7'd0, slice_step[i] == 3'd4};
                    upper_address[i] <= upper_address[i] + {7'd0, slice_step[i] == 3'd4};
                end
            end
        end
    end

endmodule
