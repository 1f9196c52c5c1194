// ======================================================================
// encoder_slice_env.v    encoder slice under the raw row store's rules
// ======================================================================

module encoder_slice_env (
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
    output wire         enc_done,
    output wire         enc_dropped,

    output wire         code_valid,
    input  wire         code_ready,
    output wire [255:0] code_word,
    output wire         code_last,
    output wire         code_abort,
    input  wire         code_overflow,
    input  wire         code_closed
);

    // ------------------------------------------------------------------
    // Row in progress
    // ------------------------------------------------------------------
    // A row starts only on an idle slice and brings ceil(width / 21)
    // words, where width is four pixels a beat.
    reg       row_busy;
    reg [6:0] words_left;

    wire        row_start  = enc_start & (~row_busy | enc_done);
    wire [10:0] row_pixels = {enc_beats, 2'b00};
    wire [6:0]  row_words  = (row_pixels + 11'd20) / 11'd21;
    wire        word_valid = enc_word_valid & row_busy & (words_left != 7'd0);

    always @(posedge clk) begin
        if (reset) begin
            row_busy   <= 1'b0;
            words_left <= 7'd0;
        end else if (row_start) begin
            row_busy   <= 1'b1;
            words_left <= row_words;
        end else begin
            if (enc_done)
                row_busy <= 1'b0;
            if (word_valid & enc_word_ready)
                words_left <= words_left - 7'd1;
        end
    end

    encoder_slice u_encoder (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .enc_start      (row_start),
        .enc_no_prev    (enc_no_prev),
        .enc_beats      (enc_beats),
        .enc_word_valid (word_valid),
        .enc_word_ready (enc_word_ready),
        .enc_cur_word   (enc_cur_word),
        .enc_up_word    (enc_up_word),
        .enc_abort      (enc_abort),
        .enc_done       (enc_done),
        .enc_dropped    (enc_dropped),
        .code_valid     (code_valid),
        .code_ready     (code_ready),
        .code_word      (code_word),
        .code_last      (code_last),
        .code_abort     (code_abort),
        .code_overflow  (code_overflow),
        .code_closed    (code_closed)
    );

endmodule
