// ======================================================================
// decoder_slice.v    Rice decoder and MED rebuild for one row
// ======================================================================

module decoder_slice (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         dec_start,
    input  wire         dec_no_prev,
    input  wire [8:0]   dec_beats,

    input  wire         dec_code_valid,
    output wire         dec_code_ready,
    input  wire [255:0] dec_code_word,

    input  wire         dec_up_valid,
    output wire         dec_up_ready,
    input  wire [251:0] dec_up_word,

    output wire         dec_out_valid,
    input  wire         dec_out_ready,
    output wire [251:0] dec_out_word,
    output reg          dec_done
);

    integer i;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------
    // The gate stays open in the cycle after the row ends, so that the
    // done pulse can fall.
    reg  busy;
    wire gated_clk;
    wire clock_enable = reset | dec_start | busy | dec_done;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------
    // Row control
    // ------------------------------------------------------------------
    reg        no_prev;
    reg [10:0] codes_left;
    reg        output_valid;
    reg        output_last;

    wire start = dec_start & ~busy;
    wire decoding = busy & (codes_left != 11'd0);
    wire output_pop = output_valid & dec_out_ready;
    wire row_end = busy & output_pop & output_last;

    always @(posedge gated_clk) begin
        if (reset) begin
            busy <= 1'b0;
            no_prev <= 1'b0;
            dec_done <= 1'b0;
        end else begin
            dec_done <= row_end;
            if (start) begin
                busy <= 1'b1;
                no_prev <= dec_no_prev;
            end else if (row_end) begin
                busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Code word buffer and chunk register
    // ------------------------------------------------------------------
    reg [255:0] word_buffer;
    reg         word_loaded;
    reg [2:0]   chunk_index;
    reg [31:0]  chunk;
    reg         chunk_loaded;
    reg [79:0]  window_bits;
    reg [6:0]   window_fill;

    wire insert = chunk_loaded & (window_fill < 7'd48);
    wire chunk_take = word_loaded & (~chunk_loaded | insert);
    wire word_used = chunk_take & (chunk_index == 3'd7);

    assign dec_code_ready = decoding & (~word_loaded | word_used);
    wire word_take = dec_code_ready & dec_code_valid;

    always @(posedge gated_clk) begin
        if (reset | ~busy) begin
            word_loaded <= 1'b0;
            chunk_index <= 3'd0;
            chunk_loaded <= 1'b0;
        end else begin
            if (word_take)
                word_loaded <= 1'b1;
            else if (word_used)
                word_loaded <= 1'b0;
            if (chunk_take)
                chunk_index <= chunk_index + 3'd1;
            chunk_loaded <= chunk_take | (chunk_loaded & ~insert);
        end
    end

    // Wide registers load through clock gates of their own, which stand
    // in for the enable multiplexers.
    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_take),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_buffer <= dec_code_word;
    end

    always @(posedge gated_clk) begin
        if (chunk_take)
            chunk <= word_buffer[chunk_index * 32 +: 32];
    end

    // ------------------------------------------------------------------
    // Bit-pointer loop
    // ------------------------------------------------------------------
    // The window holds the stream from the current code on, with zeros
    // above window_fill. A chunk is merged in while the fill is below 48,
    // so that a code of up to 24 bits is in the register at every decode.
    // The code is read from the register alone, which keeps the merge
    // shifter out of the trailing-zero path.
    reg  [3:0]  parameter_k;

    wire [79:0] inserted = insert ? ({48'd0, chunk} << window_fill[5:0]) : 80'd0;
    wire [79:0] merged = window_bits | inserted;
    wire [6:0]  available = insert ? window_fill + 7'd32 : window_fill;
    wire [11:0] head = window_bits[11:0];
    wire        escape = head == 12'd0;

    reg  [11:0] first_one;
    reg         lower_seen;

    always @* begin
        lower_seen = 1'b0;
        for (i = 0; i < 12; i = i + 1) begin
            first_one[i] = head[i] & ~lower_seen;
            lower_seen = lower_seen | head[i];
        end
    end

    // Code length, one-hot
    // k is known a cycle early, so each length line is a small AND-OR of
    // the zero count and k, and the window moves by a single 24-way select.
    reg  [11:0] k_select;
    reg  [24:1] length_select;
    integer     zeros;

    always @* begin
        for (i = 0; i < 12; i = i + 1) begin
            k_select[i] = parameter_k == i[3:0];
        end
    end

    always @* begin
        length_select = 24'd0;
        for (zeros = 0; zeros < 12; zeros = zeros + 1) begin
            for (i = 0; i < 12; i = i + 1) begin
                length_select[zeros + i + 1] = length_select[zeros + i + 1] | (first_one[zeros] & k_select[i]);
            end
        end
        length_select[24] = length_select[24] | escape;
    end

    reg [79:0] next_window;

    always @* begin
        next_window = 80'd0;
        for (i = 1; i < 25; i = i + 1) begin
            next_window = next_window | ({80{length_select[i]}} & (merged >> i));
        end
    end

    // Fill after the code
    wire [6:0] fill_base = available - {3'd0, parameter_k} - 7'd1;
    reg  [6:0] remaining;

    always @* begin
        remaining = escape ? available - 7'd24 : 7'd0;
        for (i = 0; i < 12; i = i + 1) begin
            remaining = remaining | ({7{first_one[i]}} & (fill_base - i[6:0]));
        end
    end

    // Mapped value
    reg  [11:0] after_one;
    reg  [11:0] quotient_bits;
    wire [11:0] remainder_mask = ~(12'hfff << parameter_k);

    always @* begin
        after_one = 12'd0;
        quotient_bits = 12'd0;
        for (i = 0; i < 12; i = i + 1) begin
            after_one = after_one | ({12{first_one[i]}} & window_bits[i + 1 +: 12]);
            quotient_bits = quotient_bits | ({12{first_one[i]}} & (i[11:0] << parameter_k));
        end
    end

    wire [11:0] mapped = escape ? window_bits[23:12] : quotient_bits | (after_one & remainder_mask);

    // Code fits in the window
    // The fill drops below 24 bits only at the row end or while words are
    // late, and the one bit must then lie below window_fill - k.
    wire [7:0]  fit_limit = {1'b0, window_fill} - {4'd0, parameter_k};
    reg  [11:0] fit_mask;

    always @* begin
        for (i = 0; i < 12; i = i + 1) begin
            fit_mask[i] = ~fit_limit[7] & (fit_limit[6:0] > i[6:0]);
        end
    end

    wire fits = (window_fill >= 7'd24) | ((head & fit_mask) != 12'd0);

    // Room downstream
    // A code is decoded only when its pixel is sure to find its up pixel
    // and a free assembly slot, so no stage behind the loop ever stalls.
    reg  [1:0] queue_count;
    reg        code_fresh;
    reg        prep_valid;
    reg        pixel_valid;
    reg [4:0]  assembly_position;
    reg        assembly_full;

    wire [1:0] in_flight = {1'b0, code_fresh} + {1'b0, prep_valid} + {1'b0, pixel_valid};
    wire [5:0] slots_needed = {1'b0, assembly_position} + {4'd0, in_flight};
    wire       output_room = ~output_valid | (~assembly_full & (slots_needed < 6'd21));
    wire       up_room = no_prev | (queue_count != 2'd0);
    wire       advance = decoding & fits & up_room & output_room;

    always @(posedge gated_clk) begin
        if (reset | ~busy) begin
            window_bits <= 80'd0;
            window_fill <= 7'd0;
        end else if (advance) begin
            window_bits <= next_window;
            window_fill <= remaining;
        end else begin
            window_bits <= merged;
            window_fill <= available;
        end
    end

    always @(posedge gated_clk) begin
        if (reset)
            codes_left <= 11'd0;
        else if (start)
            codes_left <= {dec_beats, 2'b00};
        else if (advance)
            codes_left <= codes_left - 11'd1;
    end

    // ------------------------------------------------------------------
    // Rice parameter
    // ------------------------------------------------------------------
    // On each advance the parameter of the code after next is formed from
    // the mapped value of the last code and the one before it.
    reg  [11:0] code_mapped;
    reg  [11:0] history;
    wire [12:0] history_sum = {1'b0, code_mapped} + {1'b0, history};
    reg  [3:0]  next_k;

    always @* begin
        casez (history_sum)
            13'b1????????????: next_k = 4'd11;
            13'b01???????????: next_k = 4'd10;
            13'b001??????????: next_k = 4'd9;
            13'b0001?????????: next_k = 4'd8;
            13'b00001????????: next_k = 4'd7;
            13'b000001???????: next_k = 4'd6;
            13'b0000001??????: next_k = 4'd5;
            13'b00000001?????: next_k = 4'd4;
            13'b000000001????: next_k = 4'd3;
            13'b0000000001???: next_k = 4'd2;
            13'b00000000001??: next_k = 4'd1;
            default:           next_k = 4'd0;
        endcase
    end

    always @(posedge gated_clk) begin
        if (reset | ~busy) begin
            parameter_k <= 4'd0;
            history <= 12'd0;
        end else if (advance) begin
            parameter_k <= next_k;
            history <= code_mapped;
        end
    end

    // ------------------------------------------------------------------
    // Previous row
    // ------------------------------------------------------------------
    // Up pixels wait in a queue of two. The queue is refilled from the
    // word buffer whenever it is not full, so the word handshake does not
    // depend on the loop.
    reg [251:0] up_buffer;
    reg         up_loaded;
    reg [4:0]   up_position;
    reg [10:0]  up_left;
    reg [11:0]  queue_head;
    reg [11:0]  queue_tail;

    wire queue_push = up_loaded & (queue_count != 2'd2);
    wire queue_pop = advance & ~no_prev;
    wire up_end = (up_position == 5'd20) | (up_left == 11'd1);
    wire up_used = queue_push & up_end;
    wire [11:0] up_next = up_buffer[up_position * 12 +: 12];

    assign dec_up_ready = busy & ~no_prev & (up_left != 11'd0) & (~up_loaded | up_used);
    wire up_take = dec_up_ready & dec_up_valid;

    always @(posedge gated_clk) begin
        if (reset) begin
            up_loaded <= 1'b0;
            up_position <= 5'd0;
            up_left <= 11'd0;
            queue_count <= 2'd0;
        end else if (start) begin
            up_loaded <= 1'b0;
            up_position <= 5'd0;
            up_left <= {dec_beats, 2'b00};
            queue_count <= 2'd0;
        end else begin
            if (up_take)
                up_loaded <= 1'b1;
            else if (up_used)
                up_loaded <= 1'b0;
            if (queue_push) begin
                up_position <= up_end ? 5'd0 : up_position + 5'd1;
                up_left <= up_left - 11'd1;
            end
            if (queue_push & ~queue_pop)
                queue_count <= queue_count + 2'd1;
            else if (queue_pop & ~queue_push)
                queue_count <= queue_count - 2'd1;
        end
    end

    wire up_clk;

    clock_gate u_up_gate (
        .clk         (clk),
        .enable      (up_take),
        .test_enable (scan_en),
        .gated_clk   (up_clk)
    );

    always @(posedge up_clk) begin
        up_buffer <= dec_up_word;
    end

    always @(posedge gated_clk) begin
        if (queue_pop & (queue_count == 2'd2))
            queue_head <= queue_tail;
        else if (queue_push & (queue_count == 2'd0 | queue_pop))
            queue_head <= up_next;
        if (queue_push & (queue_count == 2'd1) & ~queue_pop)
            queue_tail <= up_next;
    end

    // ------------------------------------------------------------------
    // Code register
    // ------------------------------------------------------------------
    reg        code_last;
    reg        code_first;
    reg [11:0] code_up;
    reg [11:0] code_up_left;
    reg        code_up_above;
    reg [11:0] code_up_difference;
    reg        first_pixel;

    wire [11:0] up_pixel = no_prev ? 12'd0 : queue_head;
    wire [11:0] up_left_pixel = first_pixel ? up_pixel : code_up;

    always @(posedge gated_clk) begin
        if (reset | ~busy) begin
            code_fresh <= 1'b0;
            code_mapped <= 12'd0;
            first_pixel <= 1'b1;
        end else begin
            code_fresh <= advance;
            if (advance) begin
                code_mapped <= mapped;
                first_pixel <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (advance) begin
            code_last <= codes_left == 11'd1;
            code_first <= first_pixel;
            code_up <= up_pixel;
            code_up_left <= up_left_pixel;
            code_up_above <= up_pixel >= up_left_pixel;
            code_up_difference <= up_pixel - up_left_pixel;
        end
    end

    // ------------------------------------------------------------------
    // Prediction terms
    // ------------------------------------------------------------------
    wire [11:0] residual = code_mapped[0] ? {1'b1, ~code_mapped[11:1]} : {1'b0, code_mapped[11:1]};

    reg        prep_last;
    reg        prep_first;
    reg        prep_up_above;
    reg [11:0] prep_min;
    reg [11:0] prep_max;
    reg [11:0] prep_gradient;
    reg [11:0] prep_up_sum;
    reg [11:0] prep_residual;

    always @(posedge gated_clk) begin
        if (reset | ~busy)
            prep_valid <= 1'b0;
        else
            prep_valid <= code_fresh;
    end

    always @(posedge gated_clk) begin
        if (code_fresh) begin
            prep_last <= code_last;
            prep_first <= code_first;
            prep_up_above <= code_up_above;
            prep_min <= code_up_above ? code_up_left : code_up;
            prep_max <= code_up_above ? code_up : code_up_left;
            prep_gradient <= code_up_difference + residual;
            prep_up_sum <= code_up + residual;
            prep_residual <= residual;
        end
    end

    // ------------------------------------------------------------------
    // Reconstruction loop
    // ------------------------------------------------------------------
    reg [11:0] pixel;
    reg        pixel_last;

    wire at_max = pixel >= prep_max;
    wire at_min = pixel <= prep_min;
    wire take_left = prep_up_above ? at_max : at_min;
    wire take_gradient = prep_up_above ? at_min : at_max;
    wire [11:0] left_sum = pixel + prep_residual;
    wire [11:0] gradient_sum = pixel + prep_gradient;
    wire [11:0] rebuilt = prep_first ? prep_up_sum :
                          take_left ? left_sum :
                          take_gradient ? gradient_sum : prep_up_sum;

    always @(posedge gated_clk) begin
        if (reset | ~busy)
            pixel_valid <= 1'b0;
        else
            pixel_valid <= prep_valid;
    end

    // The assembly slots take their own copy of the pixel, so that the
    // loop register drives the reconstruction logic alone.
    reg [11:0] pixel_copy;

    always @(posedge gated_clk) begin
        if (prep_valid) begin
            pixel <= rebuilt;
            pixel_copy <= rebuilt;
            pixel_last <= prep_last;
        end
    end

    // ------------------------------------------------------------------
    // Word assembly and output register
    // ------------------------------------------------------------------
    wire [251:0] assembly;
    reg         assembly_last;
    reg [20:0]  assembly_slots;
    reg [251:0] output_bits;
    reg [251:0] slot_mask;
    reg [20:0]  written_slots;

    wire assembly_end = (assembly_position == 5'd20) | pixel_last;
    wire transfer = assembly_full & ~output_valid;

    always @* begin
        for (i = 0; i < 21; i = i + 1) begin
            written_slots[i] = i[4:0] <= assembly_position;
            slot_mask[12 * i +: 12] = {12{assembly_slots[i]}};
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < 21; slot = slot + 1) begin : assembly_slot
            wire slot_clk;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (pixel_valid & (assembly_position == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [11:0] value;

            always @(posedge slot_clk) begin
                value <= pixel_copy;
            end

            assign assembly[12 * slot +: 12] = value;
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (reset | ~busy) begin
            assembly_position <= 5'd0;
            assembly_full <= 1'b0;
            assembly_last <= 1'b0;
        end else begin
            if (pixel_valid)
                assembly_position <= assembly_end ? 5'd0 : assembly_position + 5'd1;
            if (pixel_valid & assembly_end) begin
                assembly_full <= 1'b1;
                assembly_last <= pixel_last;
                assembly_slots <= written_slots;
            end else if (transfer) begin
                assembly_full <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (reset | ~busy)
            output_valid <= 1'b0;
        else if (transfer)
            output_valid <= 1'b1;
        else if (output_pop)
            output_valid <= 1'b0;
    end

    // Slots past the row end still hold pixels of the previous word, so
    // they are cleared on the way out.
    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        output_bits <= assembly & slot_mask;
        output_last <= assembly_last;
    end

    assign dec_out_valid = output_valid;
    assign dec_out_word = output_bits;

endmodule
