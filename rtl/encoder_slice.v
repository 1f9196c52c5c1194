// ======================================================================
// encoder_slice.v    MED prediction and Rice coder for one row
// ======================================================================

module encoder_slice (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         enc_start,
    input  wire         enc_no_prev,
    input  wire [8:0]   enc_beats,
    input  wire         enc_word_valid,
    output wire         enc_word_ready,
    input  wire [251:0] enc_cur_word,
    input  wire [251:0] enc_up_word,
    input  wire         enc_abort,
    output reg          enc_done,
    output reg          enc_dropped,

    output wire         code_valid,
    input  wire         code_ready,
    output wire [255:0] code_word,
    output wire         code_last,
    output reg          code_abort,
    input  wire         code_overflow,
    input  wire         code_closed
);

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------
    // The gate stays open in the cycle after the row ends, so that the
    // done pulse can fall.
    reg  busy;
    wire gated_clk;
    wire clock_enable = reset | enc_start | busy | enc_done;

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
    reg        dropping;
    reg        closed_seen;
    reg        last_sent;
    reg [10:0] fetch_left;
    reg [4:0]  fetch_position;
    reg        word_loaded;
    reg        first_pixel;

    wire start = enc_start & ~busy;

    reg [251:0] cur_buffer;
    reg [251:0] up_buffer;

    // Pipeline stall
    // Set while a finished word waits behind a full output register.
    wire stall;

    wire word_end = (fetch_position == 5'd20) | (fetch_left == 11'd1);
    wire fetch = busy & word_loaded & ~dropping & ~stall;
    wire skip = busy & word_loaded & dropping;
    wire word_used = (fetch & word_end) | skip;

    assign enc_word_ready = busy & (fetch_left != 11'd0) & (~word_loaded | word_used);
    wire word_take = enc_word_ready & enc_word_valid;

    wire [4:0]  skip_count = 5'd21 - fetch_position;
    wire [10:0] skip_left = (fetch_left > {6'd0, skip_count}) ? fetch_left - {6'd0, skip_count} : 11'd0;

    wire output_pop;
    wire output_last_pop;
    reg  output_valid;
    reg  output_last;

    assign output_pop = output_valid & code_ready;
    assign output_last_pop = output_pop & output_last;

    // An abort is refused once the last word has been handed over, since
    // the allocator may already be writing the descriptor.
    wire abort_taken = busy & enc_abort & ~last_sent & ~output_last_pop;
    wire drop_finish = busy & dropping & (fetch_left == 11'd0) & ~word_loaded;
    wire close_finish = busy & last_sent & closed_seen & ~dropping;
    wire finish = abort_taken | drop_finish | close_finish;

    // Pipeline flush
    wire flush = reset | ~busy | dropping;

    always @(posedge gated_clk) begin
        if (reset) begin
            busy <= 1'b0;
            enc_done <= 1'b0;
            enc_dropped <= 1'b0;
            code_abort <= 1'b0;
            no_prev <= 1'b0;
            dropping <= 1'b0;
            closed_seen <= 1'b0;
            last_sent <= 1'b0;
            fetch_left <= 11'd0;
            fetch_position <= 5'd0;
            word_loaded <= 1'b0;
            first_pixel <= 1'b0;
        end else begin
            enc_done <= finish;
            enc_dropped <= abort_taken | drop_finish;
            code_abort <= abort_taken & ~dropping & ~code_overflow;

            if (start) begin
                busy <= 1'b1;
                no_prev <= enc_no_prev;
                dropping <= 1'b0;
                closed_seen <= 1'b0;
                last_sent <= 1'b0;
                fetch_left <= {enc_beats, 2'b00};
                fetch_position <= 5'd0;
                word_loaded <= 1'b0;
                first_pixel <= 1'b1;
            end else if (finish) begin
                busy <= 1'b0;
                word_loaded <= 1'b0;
            end else if (busy) begin
                if (code_overflow)
                    dropping <= 1'b1;
                if (code_closed)
                    closed_seen <= 1'b1;
                if (output_last_pop)
                    last_sent <= 1'b1;

                if (fetch) begin
                    fetch_left <= fetch_left - 11'd1;
                    fetch_position <= word_end ? 5'd0 : fetch_position + 5'd1;
                    first_pixel <= 1'b0;
                end else if (skip) begin
                    fetch_left <= skip_left;
                    fetch_position <= 5'd0;
                end

                if (word_take)
                    word_loaded <= 1'b1;
                else if (word_used)
                    word_loaded <= 1'b0;
            end
        end
    end

    // The word registers load through a clock gate of their own, which
    // stands in for 504 enable multiplexers.
    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_take),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        cur_buffer <= enc_cur_word;
        up_buffer <= enc_up_word;
    end

    // ------------------------------------------------------------------
    // Stage 1: pixel fetch
    // ------------------------------------------------------------------
    wire [11:0] fetch_pixel = cur_buffer[fetch_position * 12 +: 12];
    wire [11:0] fetch_up = no_prev ? 12'd0 : up_buffer[fetch_position * 12 +: 12];

    reg        s1_valid;
    reg        s1_last;
    reg [11:0] s1_pixel;
    reg [11:0] s1_left;
    reg [11:0] s1_up;
    reg [11:0] s1_up_left;
    reg [11:0] s1_pixel_up_left;
    reg [11:0] s1_left_up;
    reg [11:0] previous_pixel;
    reg [11:0] previous_up;

    wire [11:0] next_left    = first_pixel ? fetch_up : previous_pixel;
    wire [11:0] next_up_left = first_pixel ? fetch_up : previous_up;

    always @(posedge gated_clk) begin
        if (flush)
            s1_valid <= 1'b0;
        else if (~stall)
            s1_valid <= fetch;
    end

    always @(posedge gated_clk) begin
        if (fetch) begin
            s1_last <= fetch_left == 11'd1;
            s1_pixel <= fetch_pixel;
            s1_up <= fetch_up;
            s1_left <= next_left;
            s1_up_left <= next_up_left;
            s1_pixel_up_left <= fetch_pixel + next_up_left;
            s1_left_up <= next_left + fetch_up;
            previous_pixel <= fetch_pixel;
            previous_up <= fetch_up;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: prediction and mapping
    // ------------------------------------------------------------------
    // The comparisons and the three candidate residuals are formed side
    // by side, and the residual is chosen last. The up-left pixel is at
    // or above both neighbours, at or below both, or between them. The
    // two sums of the gradient residual come from stage 1.
    wire left_above = s1_left > s1_up;
    wire at_top     = (s1_up_left >= s1_left) & (s1_up_left >= s1_up);
    wire at_bottom  = (s1_up_left <= s1_left) & (s1_up_left <= s1_up);
    wire use_left   = at_top ? ~left_above : (at_bottom & left_above);
    wire use_up     = at_top ? left_above : (at_bottom & ~left_above);

    wire [11:0] residual_left     = s1_pixel - s1_left;
    wire [11:0] residual_up       = s1_pixel - s1_up;
    wire [11:0] residual_gradient = s1_pixel_up_left - s1_left_up;
    wire [11:0] residual = use_left ? residual_left : (use_up ? residual_up : residual_gradient);
    wire [11:0] mapped = residual[11] ? {~residual[10:0], 1'b1} : {residual[10:0], 1'b0};

    reg        s2_valid;
    reg        s2_last;
    reg [11:0] s2_mapped;

    always @(posedge gated_clk) begin
        if (flush)
            s2_valid <= 1'b0;
        else if (~stall)
            s2_valid <= s1_valid;
    end

    always @(posedge gated_clk) begin
        if (~stall) begin
            s2_last <= s1_last;
            s2_mapped <= mapped;
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: Rice parameter
    // ------------------------------------------------------------------
    // Previous mapped values
    reg [11:0] history_1;
    reg [11:0] history_2;
    reg [11:0] history_3;

    wire [12:0] history_sum = {1'b0, history_2} + {1'b0, history_3};
    reg  [3:0]  parameter_k;

    always @* begin
        casez (history_sum)
            13'b1????????????: parameter_k = 4'd11;
            13'b01???????????: parameter_k = 4'd10;
            13'b001??????????: parameter_k = 4'd9;
            13'b0001?????????: parameter_k = 4'd8;
            13'b00001????????: parameter_k = 4'd7;
            13'b000001???????: parameter_k = 4'd6;
            13'b0000001??????: parameter_k = 4'd5;
            13'b00000001?????: parameter_k = 4'd4;
            13'b000000001????: parameter_k = 4'd3;
            13'b0000000001???: parameter_k = 4'd2;
            13'b00000000001??: parameter_k = 4'd1;
            default:           parameter_k = 4'd0;
        endcase
    end

    reg        s3_valid;
    reg        s3_last;
    reg [11:0] s3_mapped;
    reg [3:0]  s3_k;

    always @(posedge gated_clk) begin
        if (flush)
            s3_valid <= 1'b0;
        else if (~stall)
            s3_valid <= s2_valid;
    end

    always @(posedge gated_clk) begin
        if (~busy) begin
            history_1 <= 12'd0;
            history_2 <= 12'd0;
            history_3 <= 12'd0;
        end else if (~stall & s2_valid) begin
            history_1 <= s2_mapped;
            history_2 <= history_1;
            history_3 <= history_2;
        end
    end

    always @(posedge gated_clk) begin
        if (~stall) begin
            s3_last <= s2_last;
            s3_mapped <= s2_mapped;
            s3_k <= parameter_k;
        end
    end

    // ------------------------------------------------------------------
    // Stage 4: code and length
    // ------------------------------------------------------------------
    wire [11:0] quotient = s3_mapped >> s3_k;
    wire        escape = quotient > 12'd11;
    wire [10:0] low_mask = ~(11'h7ff << s3_k);
    wire [11:0] remainder_bits = {s3_mapped[10:0] & low_mask, 1'b1};
    wire [23:0] rice_code = {12'd0, remainder_bits} << quotient[3:0];
    wire [23:0] code_bits = escape ? {s3_mapped, 12'd0} : rice_code;
    wire [4:0]  code_length = escape ? 5'd24 : {1'b0, quotient[3:0]} + {1'b0, s3_k} + 5'd1;

    reg        s4_valid;
    reg        s4_last;
    reg [23:0] s4_code;
    reg [4:0]  s4_length;

    always @(posedge gated_clk) begin
        if (flush)
            s4_valid <= 1'b0;
        else if (~stall)
            s4_valid <= s3_valid;
    end

    always @(posedge gated_clk) begin
        if (~stall) begin
            s4_last <= s3_last;
            s4_code <= code_bits;
            s4_length <= code_length;
        end
    end

    // ------------------------------------------------------------------
    // Stage 5: word packing
    // ------------------------------------------------------------------
    // A complete word waits in the packer until the output register is
    // free. Bits past the word end wait in the carry register meanwhile.
    reg [255:0] packer;
    reg [7:0]   packer_fill;
    reg         packer_full;
    reg         packer_final;
    reg [22:0]  carry;
    reg [4:0]   carry_fill;
    reg         carry_final;

    assign stall = packer_full & output_valid;

    wire        transfer = busy & packer_full & ~output_valid;
    wire        place = s4_valid & ~stall;
    wire [255:0] base_bits = packer_full ? {233'd0, carry} : packer;
    wire [7:0]   base_fill = packer_full ? {3'd0, carry_fill} : packer_fill;
    wire [278:0] placed = {255'd0, s4_code} << base_fill;
    wire [8:0]   next_fill = {1'b0, base_fill} + {4'd0, s4_length};
    wire         crossing = next_fill[8];

    always @(posedge gated_clk) begin
        if (flush) begin
            packer <= 256'd0;
            packer_fill <= 8'd0;
            packer_full <= 1'b0;
            packer_final <= 1'b0;
            carry_fill <= 5'd0;
            carry_final <= 1'b0;
        end else if (place) begin
            packer <= base_bits | placed[255:0];
            if (crossing) begin
                packer_full <= 1'b1;
                packer_final <= s4_last & (next_fill[7:0] == 8'd0);
                carry <= placed[278:256];
                carry_fill <= next_fill[4:0];
                carry_final <= s4_last & (next_fill[7:0] != 8'd0);
            end else begin
                packer_fill <= next_fill[7:0];
                packer_full <= s4_last;
                packer_final <= s4_last;
                carry_fill <= 5'd0;
                carry_final <= 1'b0;
            end
        end else if (transfer) begin
            packer <= {233'd0, carry};
            packer_fill <= {3'd0, carry_fill};
            packer_full <= carry_final;
            packer_final <= carry_final;
            carry_fill <= 5'd0;
            carry_final <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------
    reg [255:0] output_bits;

    always @(posedge gated_clk) begin
        if (flush | abort_taken | (busy & code_overflow))
            output_valid <= 1'b0;
        else if (transfer)
            output_valid <= 1'b1;
        else if (output_pop)
            output_valid <= 1'b0;
    end

    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        output_bits <= packer;
        output_last <= packer_final;
    end

    assign code_valid = output_valid;
    assign code_word = output_bits;
    assign code_last = output_last;

endmodule
