// ======================================================================
// decoded_row_store.v    row tracker, rebuild scheduler, decoded slots
// ======================================================================

module decoded_row_store #(
    parameter SLICES = 8
) (
    input  wire                    clk,
    input  wire                    reset,

    input  wire                    row_open,
    input  wire [2:0]              row_open_stream,
    input  wire [10:0]             row_open_line,
    input  wire [1:0]              row_open_frame,
    input  wire [8:0]              row_open_beats,
    input  wire                    row_close,
    input  wire [2:0]              row_close_stream,
    input  wire                    row_close_dropped,
    output reg  [7:0]              ring_full,
    output reg  [7:0]              ring_freeing,
    input  wire                    probe_valid,
    input  wire [2:0]              probe_stream,
    input  wire [10:0]             probe_line,
    input  wire [1:0]              probe_frame,
    input  wire [3:0]              short_waiting,

    output reg                     fetch_valid,
    input  wire                    fetch_ready,
    output reg  [2:0]              fetch_slice,
    output reg  [2:0]              fetch_stream,
    output reg  [3:0]              fetch_entry,
    input  wire                    fetch_info_valid,
    input  wire [2:0]              fetch_info_slice,
    input  wire                    fetch_info_no_prev,
    input  wire [7:0]              fetch_info_words,

    output reg  [SLICES/2-1:0]     dec_start,
    output reg  [SLICES/2-1:0]     dec_no_prev,
    output wire [9*SLICES/2-1:0]   dec_beats,
    output wire [SLICES/2-1:0]     dec_up_valid,
    input  wire [SLICES/2-1:0]     dec_up_ready,
    output wire [252*SLICES/2-1:0] dec_up_word,
    input  wire [SLICES/2-1:0]     dec_out_valid,
    output wire [SLICES/2-1:0]     dec_out_ready,
    input  wire [252*SLICES/2-1:0] dec_out_word,
    input  wire [SLICES/2-1:0]     dec_done,

    input  wire                    find_valid,
    output wire                    find_ready,
    input  wire [1:0]              find_camera,
    input  wire [10:0]             find_line,
    input  wire [1:0]              find_frame,
    input  wire [8:0]              find_beats,
    output wire                    found_valid,
    output wire [3:0]              found_long_slot,
    output wire                    found_long_missing,
    output wire [3:0]              found_medium_slot,
    output wire                    found_medium_missing,

    input  wire                    read_valid,
    output wire                    read_ready,
    input  wire [3:0]              read_long_slot,
    input  wire [3:0]              read_medium_slot,
    input  wire [6:0]              read_word,
    input  wire                    read_long_enable,
    input  wire                    read_medium_enable,
    output wire                    read_data_valid,
    output wire [251:0]            read_long_data,
    output wire [251:0]            read_medium_data,

    input  wire                    row_finished,
    input  wire [1:0]              row_finished_camera,

    output wire [7:0]              next_valid,
    output wire [87:0]             next_line,
    output wire [15:0]             next_frame,
    output wire [31:0]             next_slot,
    output wire [7:0]              next_word0_ready
);

    localparam E = SLICES / 2;

    function integer index_bits;
        input integer count;
        begin
            index_bits = 1;
            while ((1 << index_bits) < count) begin
                index_bits = index_bits + 1;
            end
        end
    endfunction

    localparam SB = index_bits(E);

    localparam [1:0] RECEIVING = 2'd0;
    localparam [1:0] STORED    = 2'd1;
    localparam [1:0] DROPPED   = 2'd2;
    localparam [1:0] DECODING  = 2'd3;

    integer s;
    integer i;
    integer d;
    integer m;

    // ------------------------------------------------------------------
    // Ring state
    // ------------------------------------------------------------------
    // Entry {stream, index} of each 16-entry ring. Pointers carry a wrap
    // bit so that a full ring differs from an empty one.
    reg [10:0] entry_line  [0:127];
    reg [1:0]  entry_frame [0:127];
    reg [1:0]  entry_state [0:127];

    // Every row of a stream and frame number has the same width, so the
    // width is kept once for each of them rather than in every entry.
    reg [8:0]  frame_beats [0:31];

    reg [4:0]  write_pointer  [0:7];
    reg [4:0]  close_pointer  [0:7];
    reg [4:0]  decode_pointer [0:7];
    reg [4:0]  align_pointer  [0:7];

    // ------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------
    // Slot 2s + half belongs to stream s. A slot is freed once it is
    // decoded, retired by the aligner and no longer the previous line
    // of a row still to be rebuilt.
    reg [15:0] slot_busy;
    reg [15:0] slot_decoded;
    reg [15:0] slot_retired;
    reg [15:0] slot_keep;
    reg [3:0]  slot_entry [0:15];
    reg [6:0]  slot_words [0:15];

    // ------------------------------------------------------------------
    // Head copies
    // ------------------------------------------------------------------
    // The entry at each align pointer is copied into flops every cycle,
    // so that a lookup compares against registers only. The copy follows
    // the ring one cycle late, which at worst delays an answer.
    reg [7:0]  head_exists;
    reg [10:0] head_line  [0:7];
    reg [1:0]  head_frame [0:7];
    reg [1:0]  head_state [0:7];
    reg [7:0]  head_half;
    reg [8:0]  head_beats [0:7];
    reg [7:0]  head_word0;
    reg [7:0]  matched;

    // ------------------------------------------------------------------
    // Decoder slices
    // ------------------------------------------------------------------
    reg [E-1:0] slice_busy;
    reg [E-1:0] slice_prev_ok;
    reg [3:0]   slice_slot      [0:E-1];
    reg [3:0]   slice_prev_slot [0:E-1];
    reg [8:0]   slice_row_beats [0:E-1];

    reg [2:0]   out_macro [0:E-1];
    reg [2:0]   out_phase [0:E-1];
    reg [3:0]   out_row   [0:E-1];

    reg [E-1:0] up_active;
    reg [E-1:0] up_pending;
    reg [E-1:0] up_missed;
    reg [E-1:0] up_ready_seen;
    reg [E-1:0] up_arrival;
    reg [E-1:0] up_take;
    reg [4:0]   up_wait  [0:E-1];
    reg [6:0]   up_index [0:E-1];
    reg [2:0]   up_macro [0:E-1];
    reg [2:0]   up_phase [0:E-1];
    reg [3:0]   up_row   [0:E-1];

    // ------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------
    reg [5:0]   macro_enable;
    reg [5:0]   macro_write;
    reg [7:0]   macro_address    [0:5];
    reg [251:0] column_write_data [0:1];
    wire [255:0] macro_read_data [0:7];

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------
    function [2:0] slot_macro;
        input [3:0] slot;
        reg   [3:0] remainder;
        begin
            remainder  = slot % 4'd6;
            slot_macro = remainder[2:0];
        end
    endfunction

    function [2:0] add_mod6;
        input [2:0] first;
        input [2:0] second;
        reg   [3:0] sum;
        begin
            sum = first + second;
            if (sum >= 4'd6) begin
                sum      = sum - 4'd6;
                add_mod6 = sum[2:0];
            end else begin
                add_mod6 = sum[2:0];
            end
        end
    endfunction

    function [1:0] add_mod3;
        input [1:0] first;
        input [1:0] second;
        reg   [2:0] sum;
        begin
            sum = first + second;
            if (sum >= 3'd3) begin
                sum = sum - 3'd3;
            end
            add_mod3 = sum[1:0];
        end
    endfunction

    function [1:0] mod3_of_slot;
        input [3:0] slot;
        reg   [3:0] remainder;
        begin
            remainder    = slot % 4'd3;
            mod3_of_slot = remainder[1:0];
        end
    endfunction

    // Bits of even weight count 1 and bits of odd weight count 2.
    function [1:0] mod3_of_word;
        input [6:0] word;
        reg   [3:0] sum;
        reg   [3:0] remainder;
        begin
            sum          = {3'd0, word[0]} + {3'd0, word[2]} + {3'd0, word[4]} + {3'd0, word[6]} + {2'd0, word[1], 1'b0} + {2'd0, word[3], 1'b0} + {2'd0, word[5], 1'b0};
            remainder    = sum % 4'd3;
            mod3_of_word = remainder[1:0];
        end
    endfunction

    function [2:0] next_mod6;
        input [2:0] value;
        begin
            if (value == 3'd5) begin
                next_mod6 = 3'd0;
            end else begin
                next_mod6 = value + 3'd1;
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Row events
    // ------------------------------------------------------------------
    // Opens and closes arrive from across the pool and are registered
    // once before they touch the rings.
    reg        open_event;
    reg [2:0]  open_stream;
    reg [10:0] open_line;
    reg [1:0]  open_frame;
    reg [8:0]  open_beats;
    reg        close_event;
    reg [2:0]  close_stream;
    reg        close_dropped;

    always @(posedge clk) begin
        if (reset) begin
            open_event  <= 1'b0;
            close_event <= 1'b0;
        end else begin
            open_event  <= row_open;
            close_event <= row_close;
        end
        open_stream   <= row_open_stream;
        open_line     <= row_open_line;
        open_frame    <= row_open_frame;
        open_beats    <= row_open_beats;
        close_stream  <= row_close_stream;
        close_dropped <= row_close_dropped;
    end

    // ------------------------------------------------------------------
    // Ring occupancy
    // ------------------------------------------------------------------
    reg [4:0] decode_distance [0:7];
    reg [4:0] align_distance  [0:7];

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            decode_distance[s] = write_pointer[s] - decode_pointer[s];
            align_distance[s]  = write_pointer[s] - align_pointer[s];
        end
    end

    // An entry passed by both pointers stays taken while its row is being
    // rebuilt, since the rebuild still belongs to it. A stream rebuilds
    // one row at a time, held in the slot that is busy and not decoded.
    reg [7:0] rebuilding;
    reg [3:0] rebuild_entry [0:7];
    reg [7:0] rebuild_blocks;

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            rebuilding[s]     = (slot_busy[2*s] & ~slot_decoded[2*s]) | (slot_busy[2*s+1] & ~slot_decoded[2*s+1]);
            rebuild_entry[s]  = (slot_busy[2*s] & ~slot_decoded[2*s]) ? slot_entry[2*s] : slot_entry[2*s+1];
            rebuild_blocks[s] = rebuilding[s] & ((write_pointer[s][3:0] == rebuild_entry[s]) | (open_event & (open_stream == s[2:0]) & (write_pointer[s][3:0] + 4'd1 == rebuild_entry[s])));
        end
    end

    // The full flags are registered, so that the pointer arithmetic stays
    // off the route to the raw row store. An open shows here within two
    // cycles, before the raw store takes its next first beat. A freed
    // entry shows a cycle late, which can only drop a row that arrives in
    // that cycle as an overflow.
    reg [7:0] ring_full_now;

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            ring_full_now[s] = decode_distance[s][4] | align_distance[s][4] | rebuild_blocks[s] | (open_event & (open_stream == s[2:0]) & ((decode_distance[s] == 5'd15) | (align_distance[s] == 5'd15)));
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ring_full <= 8'd0;
        end else begin
            ring_full <= ring_full_now;
        end
    end

    // ------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------
    wire [2:0] find_long_stream   = {find_camera, 1'b0};
    wire [2:0] find_medium_stream = {find_camera, 1'b1};

    reg       look_older    [0:1];
    reg       look_match    [0:1];
    reg       look_waiting  [0:1];
    reg       look_missing  [0:1];
    reg       look_answered [0:1];
    reg       look_skip     [0:1];
    reg [2:0] look_stream   [0:1];
    reg [1:0] look_distance [0:1];

    // Search of the entries behind the head, formed in the cycle before
    reg [1:0]  behind_match;
    reg [1:0]  behind_fresh;
    reg [1:0]  behind_camera;
    reg [10:0] behind_line;
    reg [1:0]  behind_frame;

    wire behind_key = (behind_camera == find_camera) & (behind_line == find_line) & (behind_frame == find_frame);

    integer e;

    // A head newer than the key is passed over when a later entry has the
    // key, because accepted rows can go back in line within a frame. It is
    // answered missing only by a search that is current.
    always @* begin
        look_stream[0] = find_long_stream;
        look_stream[1] = find_medium_stream;
        for (e = 0; e < 2; e = e + 1) begin
            look_distance[e] = head_frame[look_stream[e]] - find_frame;
            look_match[e]    = head_exists[look_stream[e]] & (look_distance[e] == 2'd0) & (head_line[look_stream[e]] == find_line);
            look_older[e]    = head_exists[look_stream[e]] & (look_distance[e][1] | ((look_distance[e] == 2'd0) & (head_line[look_stream[e]] < find_line)));
            look_waiting[e]  = look_match[e] & ((head_state[look_stream[e]] == RECEIVING) | (head_state[look_stream[e]] == STORED));
            look_missing[e]  = ~look_match[e] | (head_state[look_stream[e]] == DROPPED) | (head_beats[look_stream[e]] != find_beats);
            look_answered[e] = ~head_exists[look_stream[e]] | look_match[e] | (behind_fresh[e] & behind_key & ~behind_match[e]);
            look_skip[e]     = head_exists[look_stream[e]] & ~look_match[e] & ~look_older[e] & behind_fresh[e] & behind_key & behind_match[e];
        end
    end

    // A lookup waits while a finish of the same camera is applied, while
    // an older or passed-over row is retired, while the search behind a
    // newer head is not current, and while a partner is RECEIVING or
    // STORED. Such a row has no decoded slot yet, and a RECEIVING row
    // can still be dropped.
    wire find_blocked = row_finished & (row_finished_camera == find_camera);

    reg [7:0] head_settled;

    assign find_ready = ~find_blocked & head_settled[find_long_stream] & head_settled[find_medium_stream] & ~look_older[0] & ~look_older[1] & ~look_waiting[0] & ~look_waiting[1] & look_answered[0] & look_answered[1];
    assign found_valid = find_valid & find_ready;

    assign found_long_slot      = {find_long_stream, head_half[find_long_stream]};
    assign found_medium_slot    = {find_medium_stream, head_half[find_medium_stream]};
    assign found_long_missing   = look_missing[0];
    assign found_medium_missing = look_missing[1];

    // ------------------------------------------------------------------
    // Align pointers
    // ------------------------------------------------------------------
    reg [7:0] align_step;

    // An older or passed-over row found by a lookup is retired one cycle
    // later, which keeps the lookup off the head copies. Such rows are
    // only found after a lost S row or a row out of order, so the extra
    // cycles cost nothing in normal operation.
    reg [7:0] retire_request;

    // Rows are also retired by the order of the rows alone. Once the L or
    // M row of (f, n) has started, the S row of (f - 1, n) has arrived or
    // is lost (section 2.2 of the specification), so no S row still to
    // come can take a row of (f - 1, n) or older. A row at the head that
    // lies there is retired once the camera has no S row on its way,
    // since only such a row could still take it. The bound comes from the
    // last row opened on the stream and from the probe of a first beat
    // that waits in the raw row store.
    reg        probe_held;
    reg [2:0]  probe_held_stream;
    reg [10:0] probe_held_line;
    reg [1:0]  probe_held_frame;
    reg [7:0]  opened;
    reg [10:0] opened_line  [0:7];
    reg [1:0]  opened_frame [0:7];

    always @(posedge clk) begin
        if (reset) begin
            probe_held <= 1'b0;
        end else begin
            probe_held <= probe_valid;
        end
        probe_held_stream <= probe_stream;
        probe_held_line   <= probe_line;
        probe_held_frame  <= probe_frame;
    end

    always @(posedge clk) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (reset) begin
                opened[s] <= 1'b0;
            end else if (open_event & (open_stream == s[2:0])) begin
                opened[s] <= 1'b1;
            end
            if (open_event & (open_stream == s[2:0])) begin
                opened_line[s]  <= open_line;
                opened_frame[s] <= open_frame;
            end
        end
    end

    // A row of (frame, line) lies at or before (bound frame - 1, bound
    // line). A row two or three frames before the bound frame is taken as
    // not passed, since a partner stream's head one frame ahead of the
    // bound reads the same modulo 4.
    function passed_by;
        input [1:0]  frame;
        input [10:0] line;
        input [1:0]  bound_frame;
        input [10:0] bound_line;
        reg   [1:0]  distance;
        begin
            distance  = bound_frame - 2'd1 - frame;
            passed_by = (distance == 2'd1) | ((distance == 2'd0) & (line <= bound_line));
        end
    endfunction

    reg [7:0] probe_passed;
    reg [7:0] order_passed;
    reg [7:0] order_retire;

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            probe_passed[s] = probe_held & (probe_held_stream[2:1] == s[2:1])
                            & passed_by(head_frame[s], head_line[s], probe_held_frame, probe_held_line);
            order_passed[s] = probe_passed[s]
                            | (opened[s] & passed_by(head_frame[s], head_line[s], opened_frame[s], opened_line[s]));
            order_retire[s] = head_exists[s] & head_settled[s] & order_passed[s] & ~short_waiting[s[2:1]]
                            & ~(find_valid & (s[2:1] == find_camera))
                            & ~(row_finished & (s[2:1] == row_finished_camera));
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (reset) begin
                retire_request[s] <= 1'b0;
            end else begin
                retire_request[s] <= ((find_valid & ~find_blocked & (s[2:1] == find_camera) & (look_older[s[0]] | look_skip[s[0]]))
                                      | order_retire[s]) & head_settled[s] & ~retire_request[s];
            end
        end
    end

    // A first beat that finds the ring full waits while this is set. A
    // head that has just moved counts as freeing until its copy settles.
    always @(posedge clk) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (reset) begin
                ring_freeing[s] <= 1'b0;
            end else begin
                ring_freeing[s] <= ~head_settled[s] | retire_request[s] | (head_exists[s] & probe_passed[s]);
            end
        end
    end

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            align_step[s] = retire_request[s] | (row_finished & (s[2:1] == row_finished_camera) & matched[s]);
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (reset) begin
                align_pointer[s] <= 5'd0;
                matched[s]       <= 1'b0;
            end else begin
                if (align_step[s]) begin
                    align_pointer[s] <= align_pointer[s] + 5'd1;
                end
                if (row_finished & (s[2:1] == row_finished_camera)) begin
                    matched[s] <= 1'b0;
                end else if (found_valid & (s[2:1] == find_camera)) begin
                    matched[s] <= look_match[s[0]];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Search behind the head
    // ------------------------------------------------------------------
    // Entries after the align pointer and before the write pointer of
    // both streams of the find camera are compared with the find key. The
    // result is registered to keep the compares off find_ready, and it is
    // current only while the key and both pointers stay as they were.
    reg [1:0] behind_match_now;
    reg [3:0] behind_offset;
    reg [6:0] behind_index;

    integer b;
    integer k;

    always @* begin
        for (b = 0; b < 2; b = b + 1) begin
            behind_match_now[b] = 1'b0;
            for (k = 0; k < 16; k = k + 1) begin
                behind_offset = k[3:0] - align_pointer[look_stream[b]][3:0];
                behind_index  = {look_stream[b], k[3:0]};
                if ((behind_offset != 4'd0) & ({1'b0, behind_offset} < align_distance[look_stream[b]])
                    & (entry_line[behind_index] == find_line) & (entry_frame[behind_index] == find_frame)) begin
                    behind_match_now[b] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 2; b = b + 1) begin
            if (reset) begin
                behind_fresh[b] <= 1'b0;
            end else begin
                behind_fresh[b] <= ~align_step[look_stream[b]] & ~(open_event & (open_stream == look_stream[b]));
            end
        end
        behind_match  <= behind_match_now;
        behind_camera <= find_camera;
        behind_line   <= find_line;
        behind_frame  <= find_frame;
    end

    // The slot of a rebuilt entry is the busy slot of its stream that
    // holds the entry. Only one can, because a slot is released before
    // the ring comes round to the same entry again.
    reg [6:0] head_index [0:7];
    reg [7:0] head_slot_half;

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            head_index[s]     = {s[2:0], align_pointer[s][3:0]};
            head_slot_half[s] = slot_busy[2*s+1] & (slot_entry[2*s+1] == align_pointer[s][3:0]);
        end
    end

    // The copy reads the entry at the registered align pointer only, so
    // it still shows the passed entry in the cycle after a step. Lookups
    // and head loads skip that cycle.
    always @(posedge clk) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (reset) begin
                head_exists[s]  <= 1'b0;
                head_word0[s]   <= 1'b0;
                head_settled[s] <= 1'b0;
            end else begin
                head_exists[s]  <= ~align_step[s] & (align_pointer[s] != write_pointer[s]);
                head_word0[s]   <= ~align_step[s] & (slot_words[{s[2:0], head_slot_half[s]}] != 7'd0);
                head_settled[s] <= ~align_step[s];
            end

            head_line[s]  <= entry_line[head_index[s]];
            head_frame[s] <= entry_frame[head_index[s]];
            head_state[s] <= entry_state[head_index[s]];
            head_half[s]  <= head_slot_half[s];
            head_beats[s] <= frame_beats[{s[2:0], entry_frame[head_index[s]]}];
        end
    end

    genvar stream_index;

    generate
        for (stream_index = 0; stream_index < 8; stream_index = stream_index + 1) begin : g_next
            assign next_valid[stream_index]                          = head_exists[stream_index] & (head_state[stream_index] == DECODING);
            assign next_line[11*stream_index+10:11*stream_index]     = head_line[stream_index];
            assign next_frame[2*stream_index+1:2*stream_index]       = head_frame[stream_index];
            assign next_slot[4*stream_index+3:4*stream_index]        = {stream_index[2:0], head_half[stream_index]};
            assign next_word0_ready[stream_index]                    = head_word0[stream_index];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Rebuild scheduling
    // ------------------------------------------------------------------
    // A stream rebuilds one row at a time, so the previous line is
    // always complete in the other slot when a row starts.
    reg [7:0] stream_skip;
    reg [7:0] stream_ready;
    reg [7:0] stream_half;

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            stream_skip[s]  = 1'b0;
            stream_ready[s] = 1'b0;
            stream_half[s]  = slot_busy[2*s];
            if (decode_pointer[s] != close_pointer[s]) begin
                stream_skip[s]  = entry_state[{s[2:0], decode_pointer[s][3:0]}] == DROPPED;
                stream_ready[s] = (entry_state[{s[2:0], decode_pointer[s][3:0]}] == STORED) & ~(slot_busy[2*s] & slot_busy[2*s+1]) & ~(slot_busy[2*s] & ~slot_decoded[2*s]) & ~(slot_busy[2*s+1] & ~slot_decoded[2*s+1]);
            end
        end
    end

    // Readiness is registered to keep the ring and slot decode off the
    // issue path. Only an issue can make a ready stream unready, so the
    // stream issued last is masked for the one cycle it is stale.
    reg [7:0] ready_registered;
    reg [7:0] issued_mask;

    reg [2:0]    round_robin;
    reg          issue;
    reg [2:0]    issue_stream;
    reg [SB-1:0] issue_slice;
    reg          slice_found;
    reg [2:0]    candidate;
    reg [7:0]    ready_now;

    always @* begin
        slice_found = 1'b0;
        issue_slice = {SB{1'b0}};
        for (d = E - 1; d >= 0; d = d - 1) begin
            if (~slice_busy[d]) begin
                slice_found = 1'b1;
                issue_slice = d[SB-1:0];
            end
        end

        ready_now    = ready_registered & ~issued_mask;
        issue        = 1'b0;
        issue_stream = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            candidate = round_robin + i[2:0];
            if (ready_now[candidate]) begin
                issue        = 1'b1;
                issue_stream = candidate;
            end
        end
        issue = issue & slice_found & (~fetch_valid | fetch_ready);
    end

    always @(posedge clk) begin
        if (reset) begin
            ready_registered <= 8'd0;
            issued_mask      <= 8'd0;
        end else begin
            ready_registered <= stream_ready;
            for (s = 0; s < 8; s = s + 1) begin
                issued_mask[s] <= issue & (issue_stream == s[2:0]);
            end
        end
    end

    wire [3:0] issue_entry = decode_pointer[issue_stream][3:0];
    wire [7:0] issue_slice_full = {{(8-SB){1'b0}}, issue_slice};
    wire [2:0] issue_slice_wide = issue_slice_full[2:0];
    wire [3:0] issue_slot  = {issue_stream, stream_half[issue_stream]};
    wire [3:0] issue_prev  = {issue_stream, ~stream_half[issue_stream]};

    // The row is already retired when the align pointer has passed it,
    // or passes it in this cycle.
    reg [7:0] align_passed;
    reg [7:0] align_at_decode;

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            align_passed[s]    = decode_distance[s] > align_distance[s];
            align_at_decode[s] = align_pointer[s] == decode_pointer[s];
        end
    end

    wire issue_retired = align_passed[issue_stream] | (align_at_decode[issue_stream] & align_step[issue_stream]);

    always @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            round_robin <= 3'd0;
        end else if (issue) begin
            fetch_valid <= 1'b1;
            round_robin <= issue_stream + 3'd1;
        end else if (fetch_ready) begin
            fetch_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            fetch_slice  <= issue_slice_wide;
            fetch_stream <= issue_stream;
            fetch_entry  <= issue_entry;
        end
    end

    // ------------------------------------------------------------------
    // Ring pointers and entries
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        for (s = 0; s < 8; s = s + 1) begin
            if (reset) begin
                write_pointer[s]  <= 5'd0;
                close_pointer[s]  <= 5'd0;
                decode_pointer[s] <= 5'd0;
            end else begin
                if (open_event & (open_stream == s[2:0])) begin
                    write_pointer[s] <= write_pointer[s] + 5'd1;
                end
                if (close_event & (close_stream == s[2:0])) begin
                    close_pointer[s] <= close_pointer[s] + 5'd1;
                end
                if (stream_skip[s] | (issue & (issue_stream == s[2:0]))) begin
                    decode_pointer[s] <= decode_pointer[s] + 5'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (open_event) begin
            entry_line[{open_stream, write_pointer[open_stream][3:0]}]  <= open_line;
            entry_frame[{open_stream, write_pointer[open_stream][3:0]}] <= open_frame;
            frame_beats[{open_stream, open_frame}]                      <= open_beats;
        end
    end

    // Open, close and rebuild never meet on one entry, because a row is
    // closed after it opens and rebuilt after it closes.
    always @(posedge clk) begin
        if (open_event) begin
            entry_state[{open_stream, write_pointer[open_stream][3:0]}] <= RECEIVING;
        end
        if (close_event) begin
            entry_state[{close_stream, close_pointer[close_stream][3:0]}] <= close_dropped ? DROPPED : STORED;
        end
        if (issue) begin
            entry_state[{issue_stream, issue_entry}] <= DECODING;
        end
    end

    // ------------------------------------------------------------------
    // Aligner reads
    // ------------------------------------------------------------------
    wire long_written   = slot_words[read_long_slot] > read_word;
    wire medium_written = slot_words[read_medium_slot] > read_word;

    assign read_ready = (~read_long_enable | long_written) & (~read_medium_enable | medium_written);

    wire       read_take    = read_valid & read_ready;
    wire       long_take    = read_take & read_long_enable;
    wire       medium_take  = read_take & read_medium_enable;
    wire [6:0] word_remainder = read_word % 7'd6;
    wire [6:0] word_quotient  = read_word / 7'd6;
    wire [2:0] word_phase     = word_remainder[2:0];
    wire [3:0] word_row       = word_quotient[3:0];
    wire [2:0] long_macro     = add_mod6(slot_macro(read_long_slot), word_phase);
    wire [2:0] medium_macro   = add_mod6(slot_macro(read_medium_slot), word_phase);

    // The macro choice on the handshake path is made from the residues
    // modulo 2 and 3, which are much shallower than a full modulo 6.
    wire [1:0] word_mod3   = mod3_of_word(read_word);
    wire [1:0] long_mod3   = add_mod3(mod3_of_slot(read_long_slot), word_mod3);
    wire [1:0] medium_mod3 = add_mod3(mod3_of_slot(read_medium_slot), word_mod3);
    wire       long_mod2   = read_long_slot[0] ^ read_word[0];
    wire       medium_mod2 = read_medium_slot[0] ^ read_word[0];

    // ------------------------------------------------------------------
    // Macro arbitration
    // ------------------------------------------------------------------
    // One decoder write and one previous-line read are chosen from
    // registers alone, lower slices first, on different macros. The
    // aligner then takes its macros over them, and an access that lost
    // is repeated later. A decoder access must not simply avoid the
    // macros that the aligner asks for, because a waiting aligner read
    // can need exactly the word being written there.
    reg [7:0]    long_on;
    reg [7:0]    medium_on;
    reg [7:0]    aligner_use;
    reg [7:0]    write_on;
    reg [7:0]    up_on;
    reg [7:0]    decoder_use;
    reg          write_grant;
    reg [SB-1:0] write_slice;
    reg          up_grant;
    reg [SB-1:0] up_slice;
    reg [E-1:0]  up_request;
    reg [E-1:0]  up_more;
    reg          booked;
    reg [E-1:0]  booked_mask;
    reg [3:0]    booked_slot;

    always @* begin
        for (m = 0; m < 8; m = m + 1) begin
            long_on[m]      = (m < 6) & (long_mod2 == m[0]) & (long_mod3 == mod3_of_slot(m[3:0]));
            medium_on[m]    = (m < 6) & (medium_mod2 == m[0]) & (medium_mod3 == mod3_of_slot(m[3:0]));
            aligner_use[m]  = (long_take & long_on[m]) | (medium_take & medium_on[m]);
        end

        write_grant = 1'b0;
        write_slice = {SB{1'b0}};
        for (d = E - 1; d >= 0; d = d - 1) begin
            if (dec_out_valid[d] & ~booked_mask[d]) begin
                write_grant = 1'b1;
                write_slice = d[SB-1:0];
            end
        end

        for (m = 0; m < 8; m = m + 1) begin
            write_on[m] = write_grant & (out_macro[write_slice] == m[2:0]);
        end

        up_grant = 1'b0;
        up_slice = {SB{1'b0}};
        for (d = E - 1; d >= 0; d = d - 1) begin
            up_request[d] = up_active[d] & ~up_pending[d] & up_more[d] & (up_wait[d] == 5'd0) & (~up_missed[d] | up_ready_seen[d]);
            if (up_request[d] & ~write_on[up_macro[d]]) begin
                up_grant = 1'b1;
                up_slice = d[SB-1:0];
            end
        end

        for (m = 0; m < 8; m = m + 1) begin
            up_on[m]       = up_grant & (up_macro[up_slice] == m[2:0]);
            decoder_use[m] = write_on[m] | up_on[m];
        end
    end

    // A finished write is booked one cycle later, which keeps the late
    // aligner handshake off the counters. The slice is not granted
    // again while its booking is pending.
    wire write_done = write_grant & ~aligner_use[out_macro[write_slice]];
    wire up_done    = up_grant & ~aligner_use[up_macro[up_slice]];

    always @(posedge clk) begin
        if (reset) begin
            booked <= 1'b0;
        end else begin
            booked <= write_done;
        end
        for (d = 0; d < E; d = d + 1) begin
            if (reset) begin
                booked_mask[d] <= 1'b0;
            end else begin
                booked_mask[d] <= write_done & (write_slice == d[SB-1:0]);
            end
        end
        booked_slot  <= slice_slot[write_slice];
    end

    // ------------------------------------------------------------------
    // Macro input registers
    // ------------------------------------------------------------------
    wire [251:0] write_word = dec_out_word[252*write_slice +: 252];
    wire [7:0]   write_address = {slice_slot[write_slice], out_row[write_slice]};
    wire [7:0]   up_address    = {slice_prev_slot[up_slice], up_row[up_slice]};
    wire [7:0]   long_address  = {read_long_slot, word_row};
    wire [7:0]   medium_address = {read_medium_slot, word_row};

    always @(posedge clk) begin
        for (m = 0; m < 6; m = m + 1) begin
            if (reset) begin
                macro_enable[m] <= 1'b0;
                macro_write[m]  <= 1'b0;
            end else begin
                macro_enable[m] <= aligner_use[m] | decoder_use[m];
                macro_write[m]  <= write_on[m] & ~aligner_use[m];
            end

            if (aligner_use[m]) begin
                macro_address[m] <= (long_take & long_on[m]) ? long_address : medium_address;
            end else if (decoder_use[m]) begin
                macro_address[m] <= write_on[m] ? write_address : up_address;
            end
        end
    end

    // Write data is held once for each column of three macros, macros 0
    // to 2 in the west column and 3 to 5 in the east one. Only one word is
    // written in a cycle.
    wire [1:0] column_write = {write_grant & (out_macro[write_slice] >= 3'd3), write_grant & (out_macro[write_slice] < 3'd3)};

    always @(posedge clk) begin
        if (column_write[0]) begin
            column_write_data[0] <= write_word;
        end
        if (column_write[1]) begin
            column_write_data[1] <= write_word;
        end
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------
    genvar macro_index;
    generate
        for (macro_index = 0; macro_index < 6; macro_index = macro_index + 1) begin : g_macro
            sram_256x256 u_sram (
                .clk        (clk),
                .enable     (macro_enable[macro_index]),
                .write      (macro_write[macro_index]),
                .address    (macro_address[macro_index]),
                .write_data ({4'd0, column_write_data[macro_index / 3]}),
                .read_data  (macro_read_data[macro_index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------
    // Read data is valid two cycles after the grant, once the macro has
    // sampled its registered inputs, and only in that cycle. Users take
    // it straight from the macro outputs.
    reg       aligner_issued;
    reg [2:0] long_issued_macro;
    reg [2:0] medium_issued_macro;
    reg       aligner_sampled;
    reg [2:0] long_sampled_macro;
    reg [2:0] medium_sampled_macro;
    reg       up_issued;
    reg [SB-1:0] up_issued_slice;
    reg [2:0] up_issued_macro;
    reg       up_sampled;
    reg [SB-1:0] up_sampled_slice;
    reg [2:0] up_sampled_macro;

    always @(posedge clk) begin
        if (reset) begin
            aligner_issued  <= 1'b0;
            aligner_sampled <= 1'b0;
            up_issued       <= 1'b0;
            up_sampled      <= 1'b0;
        end else begin
            aligner_issued  <= read_take;
            aligner_sampled <= aligner_issued;
            up_issued       <= up_done;
            up_sampled      <= up_issued;
        end
        long_issued_macro    <= long_macro;
        medium_issued_macro  <= medium_macro;
        long_sampled_macro   <= long_issued_macro;
        medium_sampled_macro <= medium_issued_macro;
        up_issued_slice      <= up_slice;
        up_issued_macro      <= up_macro[up_slice];
        up_sampled_slice     <= up_issued_slice;
        up_sampled_macro     <= up_issued_macro;
    end

    assign macro_read_data[6] = 256'd0;
    assign macro_read_data[7] = 256'd0;

    wire [255:0] long_read_word   = macro_read_data[long_sampled_macro];
    wire [255:0] medium_read_word = macro_read_data[medium_sampled_macro];
    wire [255:0] up_read_word     = macro_read_data[up_sampled_macro];

    assign read_data_valid  = aligner_sampled;
    assign read_long_data   = long_read_word[251:0];
    assign read_medium_data = medium_read_word[251:0];

    // ------------------------------------------------------------------
    // Slice control
    // ------------------------------------------------------------------
    // A slice pops its last word only after the word has been written,
    // so its done pulse finishes the row.
    wire [E-1:0] slice_finish = dec_done & slice_busy;

    wire issue_prev_ok = slot_busy[issue_prev] & slot_keep[issue_prev];

    always @(posedge clk) begin
        for (d = 0; d < E; d = d + 1) begin
            if (reset) begin
                slice_busy[d] <= 1'b0;
                dec_start[d]  <= 1'b0;
                up_active[d]  <= 1'b0;
            end else begin
                dec_start[d] <= fetch_info_valid & (fetch_info_slice == d[2:0]);
                if (issue & (issue_slice == d[SB-1:0])) begin
                    slice_busy[d] <= 1'b1;
                end else if (slice_finish[d]) begin
                    slice_busy[d] <= 1'b0;
                end
                if (fetch_info_valid & (fetch_info_slice == d[2:0])) begin
                    up_active[d] <= ~fetch_info_no_prev & slice_prev_ok[d];
                end else if (slice_finish[d]) begin
                    up_active[d] <= 1'b0;
                end
            end

            if (issue & (issue_slice == d[SB-1:0])) begin
                slice_slot[d]      <= issue_slot;
                slice_prev_slot[d] <= issue_prev;
                slice_prev_ok[d]   <= issue_prev_ok;
            end

            if (fetch_info_valid & (fetch_info_slice == d[2:0])) begin
                dec_no_prev[d] <= fetch_info_no_prev | ~slice_prev_ok[d];
            end
        end
    end

    // The width of an issued row is looked up from the fetch request in
    // the cycle after the issue, which keeps the entry and frame lookups
    // off the issue path. The decoder starts three cycles later at the
    // earliest.
    reg issued_row;

    always @(posedge clk) begin
        if (reset) begin
            issued_row <= 1'b0;
        end else begin
            issued_row <= issue;
        end
    end

    wire [1:0] fetch_frame = entry_frame[{fetch_stream, fetch_entry}];

    always @(posedge clk) begin
        for (d = 0; d < E; d = d + 1) begin
            if (issued_row & (fetch_slice == d[2:0])) begin
                slice_row_beats[d] <= frame_beats[{fetch_stream, fetch_frame}];
            end
        end
    end

    // ------------------------------------------------------------------
    // Rebuilt words
    // ------------------------------------------------------------------
    // A rebuilt word stays in the slice's output register until it has
    // been written. The slice is released one cycle after the write.
    always @(posedge clk) begin
        for (d = 0; d < E; d = d + 1) begin
            if (issue & (issue_slice == d[SB-1:0])) begin
                out_macro[d] <= slot_macro(issue_slot);
                out_phase[d] <= 3'd0;
                out_row[d]   <= 4'd0;
            end else if (booked_mask[d]) begin
                out_macro[d] <= next_mod6(out_macro[d]);
                out_phase[d] <= next_mod6(out_phase[d]);
                if (out_phase[d] == 3'd5) begin
                    out_row[d] <= out_row[d] + 4'd1;
                end
            end
        end
    end

    generate
        for (stream_index = 0; stream_index < E; stream_index = stream_index + 1) begin : g_slice
            assign dec_out_ready[stream_index]                           = booked_mask[stream_index];
            assign dec_beats[9*stream_index+8:9*stream_index]            = slice_row_beats[stream_index];
            assign dec_up_valid[stream_index]                            = up_arrival[stream_index];
            assign dec_up_word[252*stream_index+251:252*stream_index]    = up_read_word[251:0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Previous-line words
    // ------------------------------------------------------------------
    // A previous-line word goes from the macro straight into the slice's
    // own buffer and is offered for one cycle only. The slice pushes at
    // most one pixel a cycle, so it can take the next word 21 cycles after
    // the last one at the earliest, and the read is timed to arrive then.
    // A word that the slice does not take is read again once the slice
    // has shown that it is ready.
    localparam [4:0] UP_WAIT = 5'd18;

    always @* begin
        for (d = 0; d < E; d = d + 1) begin
            up_arrival[d] = up_sampled & (up_sampled_slice == d[SB-1:0]) & up_active[d];
            up_take[d]    = up_arrival[d] & dec_up_ready[d];
        end
    end

    // Whether words are left is registered. The next request of a slice
    // comes at least three cycles after the index moved, so the flag is
    // always current when it is used.
    always @(posedge clk) begin
        for (d = 0; d < E; d = d + 1) begin
            up_more[d] <= up_index[d] < slot_words[slice_prev_slot[d]];
        end
    end

    always @(posedge clk) begin
        for (d = 0; d < E; d = d + 1) begin
            if (reset) begin
                up_pending[d]    <= 1'b0;
                up_missed[d]     <= 1'b0;
                up_ready_seen[d] <= 1'b0;
                up_wait[d]       <= 5'd0;
            end else begin
                if (up_done & (up_slice == d[SB-1:0])) begin
                    up_pending[d] <= 1'b1;
                end else if (up_sampled & (up_sampled_slice == d[SB-1:0])) begin
                    up_pending[d] <= 1'b0;
                end
                if (issue & (issue_slice == d[SB-1:0])) begin
                    up_missed[d] <= 1'b0;
                end else if (up_arrival[d]) begin
                    up_missed[d] <= ~dec_up_ready[d];
                end
                up_ready_seen[d] <= dec_up_ready[d];
                if (issue & (issue_slice == d[SB-1:0])) begin
                    up_wait[d] <= 5'd0;
                end else if (up_take[d]) begin
                    up_wait[d] <= UP_WAIT;
                end else if (up_wait[d] != 5'd0) begin
                    up_wait[d] <= up_wait[d] - 5'd1;
                end
            end

            if (issue & (issue_slice == d[SB-1:0])) begin
                up_index[d] <= 7'd0;
                up_macro[d] <= slot_macro(issue_prev);
                up_phase[d] <= 3'd0;
                up_row[d]   <= 4'd0;
            end else if (up_take[d]) begin
                up_index[d] <= up_index[d] + 7'd1;
                up_macro[d] <= next_mod6(up_macro[d]);
                up_phase[d] <= next_mod6(up_phase[d]);
                if (up_phase[d] == 3'd5) begin
                    up_row[d] <= up_row[d] + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Slot bookkeeping
    // ------------------------------------------------------------------
    reg [15:0] slot_finish;
    reg [15:0] slot_write;
    reg [15:0] slot_release;
    reg [15:0] slot_retire;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            slot_finish[i] = 1'b0;
            for (d = 0; d < E; d = d + 1) begin
                if (slice_finish[d] & (slice_slot[d] == i[3:0])) begin
                    slot_finish[i] = 1'b1;
                end
            end
            slot_write[i]   = booked & (booked_slot == i[3:0]);
            slot_retire[i]  = align_step[i / 2] & slot_busy[i] & (slot_entry[i] == align_pointer[i / 2][3:0]);
            slot_release[i] = slot_busy[i] & slot_decoded[i] & slot_retired[i] & ~slot_keep[i];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            if (reset) begin
                slot_busy[i]    <= 1'b0;
                slot_decoded[i] <= 1'b0;
                slot_retired[i] <= 1'b0;
                slot_keep[i]    <= 1'b0;
            end else if (issue & (issue_slot == i[3:0])) begin
                slot_busy[i]    <= 1'b1;
                slot_decoded[i] <= 1'b0;
                slot_retired[i] <= issue_retired;
                slot_keep[i]    <= 1'b0;
            end else begin
                if (slot_release[i]) begin
                    slot_busy[i] <= 1'b0;
                end
                if (slot_finish[i]) begin
                    slot_decoded[i] <= 1'b1;
                end
                if (slot_retire[i]) begin
                    slot_retired[i] <= 1'b1;
                end
                if (slot_finish[i]) begin
                    slot_keep[i] <= 1'b1;
                end else if (slot_finish[i ^ 1] | stream_skip[i / 2]) begin
                    slot_keep[i] <= 1'b0;
                end
            end

            if (issue & (issue_slot == i[3:0])) begin
                slot_entry[i] <= issue_entry;
                slot_words[i] <= 7'd0;
            end else if (slot_write[i]) begin
                slot_words[i] <= slot_words[i] + 7'd1;
            end
        end
    end

endmodule
