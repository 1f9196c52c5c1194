// ======================================================================
// pool_allocator.v    block chains, free list, descriptors and rebuild fetch
// ======================================================================

module pool_allocator #(
    parameter SLICES = 8
) (
    input  wire                    clk,
    input  wire                    reset,

    // Rows started by the raw row store
    input  wire [SLICES/2-1:0]     enc_start,
    input  wire [3*SLICES/2-1:0]   enc_stream,
    input  wire [SLICES/2-1:0]     enc_no_prev,
    input  wire [9*SLICES/2-1:0]   enc_beats,
    input  wire [4*SLICES/2-1:0]   enc_entry,
    input  wire [2*SLICES/2-1:0]   enc_frame,

    // Compressed words from the encoder slices
    input  wire [SLICES/2-1:0]     code_valid,
    output reg  [SLICES/2-1:0]     code_ready,
    input  wire [256*SLICES/2-1:0] code_word,
    input  wire [SLICES/2-1:0]     code_last,
    input  wire [SLICES/2-1:0]     code_abort,
    output reg  [SLICES/2-1:0]     code_overflow,
    output reg  [SLICES/2-1:0]     code_closed,

    // Compressed pool
    output wire                    write_valid,
    output wire [3:0]              write_macro,
    output wire [7:0]              write_address,
    output wire [255:0]            write_data,
    output reg                     read_valid,
    input  wire                    read_ready,
    output reg  [3:0]              read_macro,
    output reg  [7:0]              read_address,
    output reg  [2:0]              read_tag,
    input  wire                    read_data_valid,
    input  wire [2:0]              read_data_tag,
    input  wire [255:0]            read_data,

    // Rebuild requests
    input  wire                    fetch_valid,
    output wire                    fetch_ready,
    input  wire [2:0]              fetch_slice,
    input  wire [2:0]              fetch_stream,
    input  wire [3:0]              fetch_entry,
    output reg                     fetch_info_valid,
    output reg  [2:0]              fetch_info_slice,
    output reg                     fetch_info_no_prev,
    output reg  [7:0]              fetch_info_words,
    output wire [SLICES/2-1:0]     dec_code_valid,
    input  wire [SLICES/2-1:0]     dec_code_ready,
    output wire [256*SLICES/2-1:0] dec_code_word,

    // Status
    output reg  [7:0]              free_blocks,
    output reg                     event_pool_overflow,
    output reg  [1:0]              event_pool_camera,
    output reg  [1:0]              event_pool_frame
);

    localparam E       = SLICES / 2;
    localparam STREAMS = 8;
    localparam INDEX_BITS = (E > 4) ? 3 : (E > 2) ? 2 : 1;

    integer c;
    integer r;

    // ==================================================================
    // Free blocks
    // ==================================================================
    // Untouched blocks come from the fresh counter, returned ones from a
    // list linked through the block-link macro. The spare is the block
    // that the next allocation takes.
    reg       spare_valid;
    reg [6:0] spare_block;
    reg [7:0] fresh_next;
    reg [6:0] list_head;
    reg [6:0] list_tail;
    reg [7:0] list_count;
    reg       head_pending;

    wire fresh_left = ~fresh_next[7];
    wire free_none  = ~spare_valid & ~fresh_left & (list_count == 8'd0);

    // Link table requests
    reg         push_chain;
    reg [E-1:0] push_free;
    reg [E-1:0] push_cut;
    reg         push_any;
    reg [6:0]   push_first;
    reg [6:0]   push_last;
    reg [7:0]   push_count;
    reg         pop_go;
    reg [E-1:0] lookup_go;
    reg [E-1:0] lookup_want;

    // ==================================================================
    // Write side contexts, one for each encoder slice
    // ==================================================================
    reg [E-1:0] context_active;
    reg [E-1:0] context_no_prev;
    reg [E-1:0] context_started;
    reg [E-1:0] context_tail_valid;
    reg [E-1:0] context_saved_valid;
    reg [2:0]   context_stream      [0:E-1];
    reg [8:0]   context_beats       [0:E-1];
    reg [3:0]   context_entry       [0:E-1];
    reg [1:0]   context_frame       [0:E-1];
    reg [6:0]   context_tail_block  [0:E-1];
    reg [4:0]   context_tail_word   [0:E-1];
    reg [6:0]   context_saved_block [0:E-1];
    reg [4:0]   context_saved_word  [0:E-1];
    reg [6:0]   context_start_block [0:E-1];
    reg [4:0]   context_start_word  [0:E-1];
    reg [7:0]   context_length      [0:E-1];
    reg [3:0]   context_new_count   [0:E-1];
    reg [6:0]   context_first_new   [0:E-1];

    // Chain end of each stream
    reg [STREAMS-1:0] stream_tail_valid;
    reg [6:0]         stream_tail_block [0:STREAMS-1];
    reg [4:0]         stream_tail_word  [0:STREAMS-1];

    // Returned chains waiting for the link table
    reg [E-1:0] cut_valid;
    reg [6:0]   cut_first [0:E-1];
    reg [6:0]   cut_last  [0:E-1];
    reg [3:0]   cut_count [0:E-1];

    // Chain link waiting for the link table
    reg       chain_valid;
    reg [6:0] chain_from;
    reg [6:0] chain_to;

    // ------------------------------------------------------------------
    // Word acceptance
    // ------------------------------------------------------------------
    // A word that needs a block waits while the spare is being refilled
    // and overflows only when no block is free at all.
    reg [E-1:0] needs_block;
    reg [E-1:0] eligible;
    reg [INDEX_BITS-1:0] take_pointer;
    reg         take_valid;
    reg [INDEX_BITS-1:0] take_context;

    always @(*) begin
        for (c = 0; c < E; c = c + 1) begin
            needs_block[c] = ~context_tail_valid[c] | (context_tail_word[c] == 5'd24);
            eligible[c] = context_active[c] & code_valid[c] & ~code_abort[c] &
                          ~(needs_block[c] & ~spare_valid & ~free_none);
        end

        take_valid = 1'b0;
        take_context = {INDEX_BITS{1'b0}};
        for (c = E - 1; c >= 0; c = c - 1) begin
            if (eligible[c]) begin
                take_valid = 1'b1;
                take_context = c[INDEX_BITS-1:0];
            end
        end
        for (c = E - 1; c >= 0; c = c - 1) begin
            if (eligible[c] & (c[INDEX_BITS-1:0] >= take_pointer))
                take_context = c[INDEX_BITS-1:0];
        end

        code_ready = {E{1'b0}};
        if (take_valid)
            code_ready[take_context] = 1'b1;
    end

    wire       take_need     = needs_block[take_context];
    wire       take_overflow = take_valid & take_need & ~spare_valid;
    wire       take_store    = take_valid & ~take_overflow;
    wire       take_last     = code_last[take_context];
    wire [2:0] take_stream   = context_stream[take_context];
    wire [6:0] take_block    = take_need ? spare_block : context_tail_block[take_context];
    wire [4:0] take_word     = take_need ? 5'd0 : context_tail_word[take_context];
    wire       take_link     = take_need & context_started[take_context];
    wire [7:0] take_length   = context_length[take_context] + 8'd1;
    wire       spare_taken   = take_store & take_need;

    wire [6:0] row_start_block = context_started[take_context] ? context_start_block[take_context] : take_block;
    wire [4:0] row_start_word  = context_started[take_context] ? context_start_word[take_context] : take_word;

    // Cut-back on overflow or abort
    reg [E-1:0] cut_now;

    always @(*) begin
        for (c = 0; c < E; c = c + 1)
            cut_now[c] = (take_overflow & (take_context == c[INDEX_BITS-1:0])) | (context_active[c] & code_abort[c]);
    end

    always @(posedge clk) begin
        if (reset) begin
            context_active <= {E{1'b0}};
            code_overflow <= {E{1'b0}};
            code_closed <= {E{1'b0}};
            stream_tail_valid <= {STREAMS{1'b0}};
            cut_valid <= {E{1'b0}};
            take_pointer <= {INDEX_BITS{1'b0}};
            event_pool_overflow <= 1'b0;
        end else begin
            event_pool_overflow <= take_overflow;
            // Past the last context the pointer selects nobody, so the
            // lowest requester wins the next round.
            if (take_valid)
                take_pointer <= take_context + 1'b1;

            for (c = 0; c < E; c = c + 1) begin
                code_overflow[c] <= take_overflow & (take_context == c[INDEX_BITS-1:0]);
                code_closed[c] <= take_store & take_last & (take_context == c[INDEX_BITS-1:0]);

                if (enc_start[c]) begin
                    context_active[c] <= 1'b1;
                end else if (cut_now[c]) begin
                    context_active[c] <= 1'b0;
                    stream_tail_valid[context_stream[c]] <= context_saved_valid[c];
                end else if (take_store & take_last & (take_context == c[INDEX_BITS-1:0])) begin
                    context_active[c] <= 1'b0;
                    stream_tail_valid[context_stream[c]] <= 1'b1;
                end

                if (cut_now[c] & (context_new_count[c] != 4'd0))
                    cut_valid[c] <= 1'b1;
                else if (push_cut[c])
                    cut_valid[c] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (c = 0; c < E; c = c + 1) begin
            if (enc_start[c]) begin
                context_stream[c] <= enc_stream[3 * c +: 3];
                context_no_prev[c] <= enc_no_prev[c];
                context_beats[c] <= enc_beats[9 * c +: 9];
                context_entry[c] <= enc_entry[4 * c +: 4];
                context_frame[c] <= enc_frame[2 * c +: 2];
                context_tail_valid[c] <= stream_tail_valid[enc_stream[3 * c +: 3]];
                context_tail_block[c] <= stream_tail_block[enc_stream[3 * c +: 3]];
                context_tail_word[c] <= stream_tail_word[enc_stream[3 * c +: 3]];
                context_saved_valid[c] <= stream_tail_valid[enc_stream[3 * c +: 3]];
                context_saved_block[c] <= stream_tail_block[enc_stream[3 * c +: 3]];
                context_saved_word[c] <= stream_tail_word[enc_stream[3 * c +: 3]];
                context_started[c] <= 1'b0;
                context_length[c] <= 8'd0;
                context_new_count[c] <= 4'd0;
            end else if (take_store & (take_context == c[INDEX_BITS-1:0])) begin
                context_started[c] <= 1'b1;
                context_start_block[c] <= row_start_block;
                context_start_word[c] <= row_start_word;
                context_length[c] <= take_length;
                context_tail_valid[c] <= 1'b1;
                context_tail_block[c] <= take_block;
                context_tail_word[c] <= take_word + 5'd1;
                if (take_need) begin
                    context_new_count[c] <= context_new_count[c] + 4'd1;
                    if (context_new_count[c] == 4'd0)
                        context_first_new[c] <= spare_block;
                end
            end

            if (cut_now[c]) begin
                stream_tail_block[context_stream[c]] <= context_saved_block[c];
                stream_tail_word[context_stream[c]] <= context_saved_word[c];
                cut_first[c] <= context_first_new[c];
                cut_last[c] <= context_tail_block[c];
                cut_count[c] <= context_new_count[c];
            end else if (take_store & take_last & (take_context == c[INDEX_BITS-1:0])) begin
                stream_tail_block[context_stream[c]] <= take_block;
                stream_tail_word[context_stream[c]] <= take_word + 5'd1;
            end
        end

        if (take_overflow) begin
            event_pool_camera <= take_stream[2:1];
            event_pool_frame <= context_frame[take_context];
        end
    end

    // ------------------------------------------------------------------
    // Pool write, chain link and descriptor requests
    // ------------------------------------------------------------------
    reg        descriptor_write;
    reg [6:0]  descriptor_write_address;
    reg [63:0] descriptor_write_data;

    // The pool registers the write at its column pins, so the word goes
    // onto the write bus in the cycle it is taken.
    assign write_valid   = take_store;
    assign write_macro   = (take_word >= 5'd12) ? take_word[3:0] - 4'd12 : take_word[3:0];
    assign write_address = {take_block, take_word >= 5'd12};
    assign write_data    = code_word[256 * take_context +: 256];

    always @(posedge clk) begin
        if (reset) begin
            chain_valid <= 1'b0;
            descriptor_write <= 1'b0;
        end else begin
            descriptor_write <= take_store & take_last;
            if (take_store & take_link)
                chain_valid <= 1'b1;
            else if (push_chain)
                chain_valid <= 1'b0;
        end

        if (take_store & take_link) begin
            chain_from <= context_tail_block[take_context];
            chain_to <= spare_block;
        end
        if (take_store & take_last) begin
            descriptor_write_address <= {take_stream, context_entry[take_context]};
            descriptor_write_data <= {34'd0,
                                      context_no_prev[take_context],
                                      context_beats[take_context],
                                      take_length,
                                      row_start_word,
                                      row_start_block};
        end
    end

    // ==================================================================
    // Read side contexts, one for each decoder slice
    // ==================================================================
    reg [E-1:0] reader_active;
    reg [E-1:0] reader_next_valid;
    reg [E-1:0] reader_next_pending;
    reg [E-1:0] free_valid;
    reg [E-1:0] reader_credit;
    reg [E-1:0] output_pop;
    reg [E-1:0] output_push;
    reg [2:0]   reader_stream    [0:E-1];
    reg [6:0]   reader_block     [0:E-1];
    reg [4:0]   reader_word      [0:E-1];
    reg [7:0]   reader_remaining [0:E-1];
    reg [6:0]   reader_next      [0:E-1];
    reg [6:0]   free_block       [0:E-1];

    // ------------------------------------------------------------------
    // Link table
    // ------------------------------------------------------------------
    // One access a cycle: a chain link, then returned blocks, cut-back
    // chains, the spare refill and the readers' next-block lookups.

    // A reader returns a block only once its read of word 23 has left
    // the read register for the pool, so a later write to the block can
    // never pass that read.
    wire read_slot_open = ~read_valid | read_ready;

    reg        link_enable;
    reg        link_write;
    reg [6:0]  link_address;
    reg [63:0] link_write_data;
    wire [63:0] link_read_data;

    // Read returns: the pop or a reader lookup, two cycles after issue
    reg       link_stage1_valid;
    reg       link_stage1_pop;
    reg [INDEX_BITS-1:0] link_stage1_reader;
    reg       link_stage2_valid;
    reg       link_stage2_pop;
    reg [INDEX_BITS-1:0] link_stage2_reader;

    reg [INDEX_BITS-1:0] lookup_reader;

    // The link read of a refill returns the next free-list head. It is
    // used as the head in the cycle it arrives, so a pop or a push in that
    // cycle never sees the old head, which has just become the spare.
    wire       head_return = link_stage2_valid & link_stage2_pop;
    wire [6:0] head_block  = head_return ? link_read_data[6:0] : list_head;
    wire       head_known  = ~head_pending | head_return;

    reg       free_pick_valid;
    reg [INDEX_BITS-1:0] free_pick;
    reg       cut_pick_valid;
    reg [INDEX_BITS-1:0] cut_pick;

    always @(*) begin
        free_pick_valid = 1'b0;
        free_pick = {INDEX_BITS{1'b0}};
        cut_pick_valid = 1'b0;
        cut_pick = {INDEX_BITS{1'b0}};
        for (r = E - 1; r >= 0; r = r - 1) begin
            lookup_want[r] = reader_active[r] & ~reader_next_valid[r] & ~reader_next_pending[r] &
                             (reader_remaining[r] > (8'd24 - {3'd0, reader_word[r]}));
            if (free_valid[r] & read_slot_open) begin
                free_pick_valid = 1'b1;
                free_pick = r[INDEX_BITS-1:0];
            end
            if (cut_valid[r]) begin
                cut_pick_valid = 1'b1;
                cut_pick = r[INDEX_BITS-1:0];
            end
        end

        push_chain = chain_valid;
        push_free = {E{1'b0}};
        push_cut = {E{1'b0}};
        push_any = 1'b0;
        push_first = free_block[free_pick];
        push_last = free_block[free_pick];
        push_count = 8'd1;
        pop_go = 1'b0;
        lookup_go = {E{1'b0}};

        if (chain_valid) begin
            push_chain = 1'b1;
        end else if (free_pick_valid) begin
            push_any = 1'b1;
            push_free[free_pick] = 1'b1;
        end else if (cut_pick_valid) begin
            push_any = 1'b1;
            push_cut[cut_pick] = 1'b1;
            push_first = cut_first[cut_pick];
            push_last = cut_last[cut_pick];
            push_count = {4'd0, cut_count[cut_pick]};
        end else if (~spare_valid & ~fresh_left & (list_count != 8'd0) & head_known) begin
            pop_go = 1'b1;
        end else begin
            for (r = E - 1; r >= 0; r = r - 1)
                if (lookup_want[r])
                    lookup_go = {{(E-1){1'b0}}, 1'b1} << r;
        end
    end

    always @(*) begin
        lookup_reader = {INDEX_BITS{1'b0}};
        for (r = E - 1; r >= 0; r = r - 1)
            if (lookup_go[r])
                lookup_reader = r[INDEX_BITS-1:0];
    end

    wire push_write = push_any & (list_count != 8'd0);

    always @(posedge clk) begin
        if (reset) begin
            link_enable <= 1'b0;
            link_write <= 1'b0;
            link_stage1_valid <= 1'b0;
            link_stage2_valid <= 1'b0;
        end else begin
            link_enable <= push_chain | push_write | (pop_go & (list_count >= 8'd2)) | (lookup_go != {E{1'b0}});
            link_write <= push_chain | push_write;
            link_stage1_valid <= (pop_go & (list_count >= 8'd2)) | (lookup_go != {E{1'b0}});
            link_stage2_valid <= link_stage1_valid;
        end

        if (push_chain) begin
            link_address <= chain_from;
            link_write_data <= {57'd0, chain_to};
        end else if (push_any) begin
            link_address <= list_tail;
            link_write_data <= {57'd0, push_first};
        end else if (pop_go) begin
            link_address <= head_block;
        end else begin
            link_address <= reader_block[lookup_reader];
        end

        link_stage1_pop <= pop_go;
        link_stage1_reader <= lookup_reader;
        link_stage2_pop <= link_stage1_pop;
        link_stage2_reader <= link_stage1_reader;
    end

    sram_128x64 u_links (
        .clk        (clk),
        .enable     (link_enable),
        .write      (link_write),
        .address    (link_address),
        .write_data (link_write_data),
        .read_data  (link_read_data)
    );

    // ------------------------------------------------------------------
    // Free list and spare
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            spare_valid <= 1'b0;
            fresh_next <= 8'd0;
            list_count <= 8'd0;
            head_pending <= 1'b0;
        end else begin
            if (~spare_valid & fresh_left) begin
                spare_valid <= 1'b1;
                spare_block <= fresh_next[6:0];
                fresh_next <= fresh_next + 8'd1;
            end else if (pop_go) begin
                spare_valid <= 1'b1;
                spare_block <= head_block;
            end else if (spare_taken) begin
                spare_valid <= 1'b0;
            end

            if (head_return)
                list_head <= link_read_data[6:0];

            if (push_any & ~push_chain) begin
                if (list_count == 8'd0)
                    list_head <= push_first;
                list_tail <= push_last;
                list_count <= list_count + push_count;
            end else if (pop_go) begin
                list_count <= list_count - 8'd1;
            end

            if (pop_go)
                head_pending <= list_count >= 8'd2;
            else if (head_return)
                head_pending <= 1'b0;
        end

        free_blocks <= {7'd0, spare_valid} + (8'd128 - fresh_next) + list_count;
    end

    // ==================================================================
    // Rebuild fetch
    // ==================================================================
    reg       fetch_held;
    reg       fetch_issued;
    reg [2:0] fetch_held_slice;
    reg [2:0] fetch_held_stream;
    reg [3:0] fetch_held_entry;
    reg       descriptor_stage1;
    reg       descriptor_stage2;

    reg stream_reading;

    always @(*) begin
        stream_reading = 1'b0;
        for (r = 0; r < E; r = r + 1)
            if (reader_active[r] & (reader_stream[r] == fetch_stream))
                stream_reading = 1'b1;
    end

    // A row of a stream is streamed only after every word of the stream's
    // previous row has been read. Two rows can share a block, and the
    // later row returns it once it has read word 23.
    assign fetch_ready = ~reset & ~fetch_held & ~reader_active[fetch_slice[INDEX_BITS-1:0]] & ~stream_reading;

    wire fetch_take = fetch_valid & fetch_ready;
    wire descriptor_read = fetch_held & ~fetch_issued & ~descriptor_write;

    reg        descriptor_enable;
    reg        descriptor_pin_write;
    reg [6:0]  descriptor_address;
    reg [63:0] descriptor_pin_data;
    wire [63:0] descriptor_read_data;

    always @(posedge clk) begin
        if (reset) begin
            descriptor_enable <= 1'b0;
            descriptor_pin_write <= 1'b0;
        end else begin
            descriptor_enable <= descriptor_write | descriptor_read;
            descriptor_pin_write <= descriptor_write;
        end
        if (descriptor_write) begin
            descriptor_address <= descriptor_write_address;
            descriptor_pin_data <= descriptor_write_data;
        end else if (descriptor_read) begin
            descriptor_address <= {fetch_held_stream, fetch_held_entry};
        end
    end

    sram_128x64 u_descriptors (
        .clk        (clk),
        .enable     (descriptor_enable),
        .write      (descriptor_pin_write),
        .address    (descriptor_address),
        .write_data (descriptor_pin_data),
        .read_data  (descriptor_read_data)
    );

    wire [6:0] descriptor_start_block = descriptor_read_data[6:0];
    wire [4:0] descriptor_start_word  = descriptor_read_data[11:7];
    wire [7:0] descriptor_words       = descriptor_read_data[19:12];
    wire       descriptor_no_prev     = descriptor_read_data[29];

    always @(posedge clk) begin
        if (reset) begin
            fetch_held <= 1'b0;
            fetch_issued <= 1'b0;
            descriptor_stage1 <= 1'b0;
            descriptor_stage2 <= 1'b0;
            fetch_info_valid <= 1'b0;
        end else begin
            descriptor_stage1 <= descriptor_read;
            descriptor_stage2 <= descriptor_stage1;
            fetch_info_valid <= descriptor_stage2;
            if (fetch_take)
                fetch_held <= 1'b1;
            else if (descriptor_stage2)
                fetch_held <= 1'b0;
            if (fetch_take)
                fetch_issued <= 1'b0;
            else if (descriptor_read)
                fetch_issued <= 1'b1;
        end
        if (fetch_take) begin
            fetch_held_slice <= fetch_slice;
            fetch_held_stream <= fetch_stream;
            fetch_held_entry <= fetch_entry;
        end
        if (descriptor_stage2) begin
            fetch_info_slice <= fetch_held_slice;
            fetch_info_no_prev <= descriptor_no_prev;
            fetch_info_words <= descriptor_words;
        end
    end

    // ------------------------------------------------------------------
    // Pool reads
    // ------------------------------------------------------------------
    reg [E-1:0] read_eligible;
    reg         issue_valid;
    reg [INDEX_BITS-1:0] issue_reader;
    reg [INDEX_BITS-1:0] issue_pointer;

    always @(*) begin
        for (r = 0; r < E; r = r + 1)
            read_eligible[r] = reader_active[r] & (~reader_credit[r] | output_pop[r]) &
                               ~((reader_word[r] == 5'd23) &
                                 (free_valid[r] | ((reader_remaining[r] != 8'd1) & ~reader_next_valid[r])));

        issue_valid = 1'b0;
        issue_reader = {INDEX_BITS{1'b0}};
        if (read_slot_open) begin
            for (r = E - 1; r >= 0; r = r - 1) begin
                if (read_eligible[r]) begin
                    issue_valid = 1'b1;
                    issue_reader = r[INDEX_BITS-1:0];
                end
            end
            for (r = E - 1; r >= 0; r = r - 1) begin
                if (read_eligible[r] & (r[INDEX_BITS-1:0] >= issue_pointer))
                    issue_reader = r[INDEX_BITS-1:0];
            end
        end
    end

    wire [4:0] issue_word = reader_word[issue_reader];
    wire [6:0] issue_block = reader_block[issue_reader];

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            issue_pointer <= {INDEX_BITS{1'b0}};
        end else begin
            if (issue_valid)
                read_valid <= 1'b1;
            else if (read_ready)
                read_valid <= 1'b0;
            if (issue_valid)
                issue_pointer <= issue_reader + 1'b1;
        end
        if (issue_valid) begin
            read_macro <= (issue_word >= 5'd12) ? issue_word[3:0] - 4'd12 : issue_word[3:0];
            read_address <= {issue_block, issue_word >= 5'd12};
            read_tag <= {{(3-INDEX_BITS){1'b0}}, issue_reader};
        end
    end

    // ------------------------------------------------------------------
    // Reader state
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            reader_active <= {E{1'b0}};
            reader_next_valid <= {E{1'b0}};
            reader_next_pending <= {E{1'b0}};
            free_valid <= {E{1'b0}};
            reader_credit <= {E{1'b0}};
        end else begin
            for (r = 0; r < E; r = r + 1) begin
                reader_credit[r] <= (reader_credit[r] & ~output_pop[r]) | (issue_valid & (issue_reader == r[INDEX_BITS-1:0]));

                if (push_free[r])
                    free_valid[r] <= 1'b0;

                if (lookup_go[r])
                    reader_next_pending[r] <= 1'b1;
                if (link_stage2_valid & ~link_stage2_pop & (link_stage2_reader == r[INDEX_BITS-1:0])) begin
                    reader_next_pending[r] <= 1'b0;
                    reader_next_valid[r] <= 1'b1;
                end

                if (descriptor_stage2 & (fetch_held_slice == r[2:0])) begin
                    reader_active[r] <= 1'b1;
                    reader_next_valid[r] <= 1'b0;
                    reader_next_pending[r] <= 1'b0;
                end else if (issue_valid & (issue_reader == r[INDEX_BITS-1:0])) begin
                    if (reader_remaining[r] == 8'd1)
                        reader_active[r] <= 1'b0;
                    if (reader_word[r] == 5'd23) begin
                        free_valid[r] <= 1'b1;
                        reader_next_valid[r] <= 1'b0;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < E; r = r + 1) begin
            if (link_stage2_valid & ~link_stage2_pop & (link_stage2_reader == r[INDEX_BITS-1:0]))
                reader_next[r] <= link_read_data[6:0];

            if (descriptor_stage2 & (fetch_held_slice == r[2:0])) begin
                reader_stream[r] <= fetch_held_stream;
                reader_block[r] <= descriptor_start_block;
                reader_word[r] <= descriptor_start_word;
                reader_remaining[r] <= descriptor_words;
            end else if (issue_valid & (issue_reader == r[INDEX_BITS-1:0])) begin
                reader_remaining[r] <= reader_remaining[r] - 8'd1;
                if (reader_word[r] == 5'd23) begin
                    free_block[r] <= reader_block[r];
                    reader_block[r] <= reader_next[r];
                    reader_word[r] <= 5'd0;
                end else begin
                    reader_word[r] <= reader_word[r] + 5'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Output word, one a decoder slice
    // ------------------------------------------------------------------
    // A reader has one word in flight or waiting here. The decoder takes
    // a word at least eight cycles after the one before, which covers the
    // read latency, so its own buffer never runs dry.
    reg [E-1:0] output_valid;
    reg [255:0] output_word [0:E-1];

    always @(*) begin
        for (r = 0; r < E; r = r + 1) begin
            output_pop[r] = output_valid[r] & dec_code_ready[r];
            output_push[r] = read_data_valid & (read_data_tag == r[2:0]);
        end
    end

    always @(posedge clk) begin
        if (reset)
            output_valid <= {E{1'b0}};
        else
            output_valid <= output_push | (output_valid & ~output_pop);

        for (r = 0; r < E; r = r + 1) begin
            if (output_push[r])
                output_word[r] <= read_data;
        end
    end

    genvar index;
    generate
        for (index = 0; index < E; index = index + 1) begin : g_output
            assign dec_code_valid[index] = output_valid[index];
            assign dec_code_word[256 * index +: 256] = output_word[index];
        end
    endgenerate

endmodule
