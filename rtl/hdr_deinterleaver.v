// ======================================================================
// hdr_deinterleaver.v    top level of the HDR deinterleaver
// ======================================================================

module hdr_deinterleaver #(
    parameter SLICES = 8
) (
    input  wire         clk_core,
    input  wire         clk_ingress,
    input  wire         rst_core_n,
    input  wire         rst_ingress_n,

    input  wire         ingress_valid,
    output wire         ingress_ready,
    input  wire [47:0]  ingress_pixels,
    input  wire [16:0]  ingress_tag,

    output wire         egress_valid,
    input  wire         egress_ready,
    output wire [143:0] egress_pixels,
    output wire [19:0]  egress_tag,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam E = SLICES / 2;

    // ==================================================================
    // Nets
    // ==================================================================

    // FIFO to splitter
    wire         core_reset;
    wire         egress_hold;
    wire         ingress_cut;
    wire         fifo_valid;
    wire         fifo_ready;
    wire [64:0]  fifo_beat;

    // Splitter to raw row store
    wire         raw_valid;
    wire         raw_ready;
    wire [2:0]   raw_stream;
    wire [10:0]  raw_line;
    wire [1:0]   raw_frame;
    wire         raw_first;
    wire         raw_last;
    wire         raw_abort;
    wire         raw_no_prev;
    wire [8:0]   raw_beats;
    wire [47:0]  raw_pixels;

    // Splitter to aligner
    wire         short_valid;
    wire         short_ready;
    wire [1:0]   short_camera;
    wire [10:0]  short_line;
    wire [1:0]   short_frame;
    wire         short_first;
    wire         short_last;
    wire         short_fill;
    wire [8:0]   short_beats;
    wire [47:0]  short_pixels;

    // Raw row store to encoder slices
    wire [E-1:0]     enc_start;
    wire [E-1:0]     enc_no_prev;
    wire [9*E-1:0]   enc_beats;
    wire [3*E-1:0]   enc_stream;
    wire [4*E-1:0]   enc_entry;
    wire [2*E-1:0]   enc_frame;
    wire [E-1:0]     enc_word_valid;
    wire [E-1:0]     enc_word_ready;
    wire [252*E-1:0] enc_cur_word;
    wire [252*E-1:0] enc_up_word;
    wire [E-1:0]     enc_abort;
    wire [E-1:0]     enc_done;
    wire [E-1:0]     enc_dropped;

    // Encoder slices to pool allocator
    wire [E-1:0]     code_valid;
    wire [E-1:0]     code_ready;
    wire [256*E-1:0] code_word;
    wire [E-1:0]     code_last;
    wire [E-1:0]     code_abort;
    wire [E-1:0]     code_overflow;
    wire [E-1:0]     code_closed;

    // Row events
    wire         row_open;
    wire [2:0]   row_open_stream;
    wire [10:0]  row_open_line;
    wire [1:0]   row_open_frame;
    wire [8:0]   row_open_beats;
    wire         row_close;
    wire [2:0]   row_close_stream;
    wire         row_close_dropped;
    wire [7:0]   ring_full;
    wire [7:0]   ring_freeing;
    wire         probe_valid;
    wire [2:0]   probe_stream;
    wire [10:0]  probe_line;
    wire [1:0]   probe_frame;
    wire [3:0]   short_waiting;

    // Rebuild requests
    wire         fetch_valid;
    wire         fetch_ready;
    wire [2:0]   fetch_slice;
    wire [2:0]   fetch_stream;
    wire [3:0]   fetch_entry;
    wire         fetch_info_valid;
    wire [2:0]   fetch_info_slice;
    wire         fetch_info_no_prev;
    wire [7:0]   fetch_info_words;
    wire [E-1:0]     dec_code_valid;
    wire [E-1:0]     dec_code_ready;
    wire [256*E-1:0] dec_code_word;

    // Decoder slices and decoded row store
    wire [E-1:0]     dec_start;
    wire [E-1:0]     dec_no_prev;
    wire [9*E-1:0]   dec_beats;
    wire [E-1:0]     dec_up_valid;
    wire [E-1:0]     dec_up_ready;
    wire [252*E-1:0] dec_up_word;
    wire [E-1:0]     dec_out_valid;
    wire [E-1:0]     dec_out_ready;
    wire [252*E-1:0] dec_out_word;
    wire [E-1:0]     dec_done;

    // Pool allocator and compressed pool
    wire         pool_write_valid;
    wire [3:0]   pool_write_macro;
    wire [7:0]   pool_write_address;
    wire [255:0] pool_write_data;
    wire         pool_read_valid;
    wire         pool_read_ready;
    wire [3:0]   pool_read_macro;
    wire [7:0]   pool_read_address;
    wire [2:0]   pool_read_tag;
    wire         pool_read_data_valid;
    wire [2:0]   pool_read_data_tag;
    wire [255:0] pool_read_data;

    // Aligner and decoded row store
    wire         find_valid;
    wire         find_ready;
    wire [1:0]   find_camera;
    wire [10:0]  find_line;
    wire [1:0]   find_frame;
    wire [8:0]   find_beats;
    wire         found_valid;
    wire [3:0]   found_long_slot;
    wire         found_long_missing;
    wire [3:0]   found_medium_slot;
    wire         found_medium_missing;
    wire         read_valid;
    wire         read_ready;
    wire [3:0]   read_long_slot;
    wire [3:0]   read_medium_slot;
    wire [6:0]   read_word;
    wire         read_long_enable;
    wire         read_medium_enable;
    wire         read_data_valid;
    wire [251:0] read_long_data;
    wire [251:0] read_medium_data;
    wire         row_finished;
    wire [1:0]   row_finished_camera;
    wire [7:0]   next_valid;
    wire [87:0]  next_line;
    wire [15:0]  next_frame;
    wire [31:0]  next_slot;
    wire [7:0]   next_word0_ready;

    // Aligner to egress stage
    wire         triplet_valid;
    wire         triplet_ready;
    wire [143:0] triplet_pixels;
    wire [19:0]  triplet_tag;
    wire         triplet_in_row;

    // Status unit to egress stage
    wire         status_valid;
    wire         status_ready;
    wire [143:0] status_pixels;
    wire [19:0]  status_tag;

    // Events
    wire         event_long_row;
    wire         event_medium_row;
    wire         event_length_error;
    wire         event_order_error;
    wire         event_discarded_beat;
    wire         event_config_error;
    wire         event_config_write;
    wire         event_status_request;
    wire         event_clear_counters;
    wire         event_mode_write;
    wire         event_mode_value;
    wire         event_ingress_reset;
    wire         event_splitter_drop;
    wire         event_frame_start;
    wire [1:0]   event_splitter_camera;
    wire [1:0]   event_splitter_frame;
    wire         event_raw_overflow;
    wire [1:0]   event_raw_camera;
    wire [1:0]   event_raw_frame;
    wire         event_pool_overflow;
    wire [1:0]   event_pool_camera;
    wire [1:0]   event_pool_frame;
    wire [7:0]   free_blocks;
    wire         event_short_row;
    wire         event_filled_row;
    wire         event_long_missing;
    wire         event_medium_missing;
    wire         event_frame;
    wire [15:0]  frame_error;

    // ==================================================================
    // Ingress
    // ==================================================================
    ingress_fifo u_ingress_fifo (
        .clk_ingress         (clk_ingress),
        .clk_core            (clk_core),
        .rst_ingress_n       (rst_ingress_n),
        .rst_core_n          (rst_core_n),
        .ingress_valid       (ingress_valid),
        .ingress_ready       (ingress_ready),
        .ingress_pixels      (ingress_pixels),
        .ingress_tag         (ingress_tag),
        .core_reset          (core_reset),
        .egress_hold         (egress_hold),
        .ingress_cut         (ingress_cut),
        .event_ingress_reset (event_ingress_reset),
        .fifo_valid          (fifo_valid),
        .fifo_ready          (fifo_ready),
        .fifo_beat           (fifo_beat)
    );

    tag_splitter u_splitter (
        .clk                   (clk_core),
        .core_reset            (core_reset),
        .fifo_valid            (fifo_valid),
        .fifo_ready            (fifo_ready),
        .fifo_beat             (fifo_beat),
        .ingress_cut           (ingress_cut),
        .raw_valid             (raw_valid),
        .raw_ready             (raw_ready),
        .raw_stream            (raw_stream),
        .raw_line              (raw_line),
        .raw_frame             (raw_frame),
        .raw_first             (raw_first),
        .raw_last              (raw_last),
        .raw_abort             (raw_abort),
        .raw_no_prev           (raw_no_prev),
        .raw_beats             (raw_beats),
        .raw_pixels            (raw_pixels),
        .short_valid           (short_valid),
        .short_ready           (short_ready),
        .short_camera          (short_camera),
        .short_line            (short_line),
        .short_frame           (short_frame),
        .short_first           (short_first),
        .short_last            (short_last),
        .short_fill            (short_fill),
        .short_beats           (short_beats),
        .short_pixels          (short_pixels),
        .event_long_row        (event_long_row),
        .event_medium_row      (event_medium_row),
        .event_length_error    (event_length_error),
        .event_order_error     (event_order_error),
        .event_discarded_beat  (event_discarded_beat),
        .event_config_error    (event_config_error),
        .event_config_write    (event_config_write),
        .event_status_request  (event_status_request),
        .event_clear_counters  (event_clear_counters),
        .event_mode_write      (event_mode_write),
        .event_mode_value      (event_mode_value),
        .event_splitter_drop   (event_splitter_drop),
        .event_frame_start     (event_frame_start),
        .event_splitter_camera (event_splitter_camera),
        .event_splitter_frame  (event_splitter_frame)
    );

    status_unit u_status (
        .clk                   (clk_core),
        .core_reset            (core_reset),
        .event_long_row        (event_long_row),
        .event_medium_row      (event_medium_row),
        .event_length_error    (event_length_error),
        .event_order_error     (event_order_error),
        .event_discarded_beat  (event_discarded_beat),
        .event_config_error    (event_config_error),
        .event_config_write    (event_config_write),
        .event_status_request  (event_status_request),
        .event_clear_counters  (event_clear_counters),
        .event_mode_write      (event_mode_write),
        .event_mode_value      (event_mode_value),
        .event_splitter_drop   (event_splitter_drop),
        .event_frame_start     (event_frame_start),
        .event_splitter_camera (event_splitter_camera),
        .event_splitter_frame  (event_splitter_frame),
        .event_ingress_reset   (event_ingress_reset),
        .event_raw_overflow    (event_raw_overflow),
        .event_raw_camera      (event_raw_camera),
        .event_raw_frame       (event_raw_frame),
        .event_pool_overflow   (event_pool_overflow),
        .event_pool_camera     (event_pool_camera),
        .event_pool_frame      (event_pool_frame),
        .free_blocks           (free_blocks),
        .event_short_row       (event_short_row),
        .event_filled_row      (event_filled_row),
        .event_long_missing    (event_long_missing),
        .event_medium_missing  (event_medium_missing),
        .event_frame           (event_frame),
        .frame_error           (frame_error),
        .status_valid          (status_valid),
        .status_ready          (status_ready),
        .status_pixels         (status_pixels),
        .status_tag            (status_tag)
    );

    // ==================================================================
    // Encoding path
    // ==================================================================
    raw_row_store #(
        .SLICES (SLICES)
    ) u_raw_store (
        .clk                (clk_core),
        .reset              (core_reset),
        .raw_valid          (raw_valid),
        .raw_ready          (raw_ready),
        .raw_stream         (raw_stream),
        .raw_line           (raw_line),
        .raw_frame          (raw_frame),
        .raw_first          (raw_first),
        .raw_last           (raw_last),
        .raw_abort          (raw_abort),
        .raw_no_prev        (raw_no_prev),
        .raw_beats          (raw_beats),
        .raw_pixels         (raw_pixels),
        .enc_start          (enc_start),
        .enc_no_prev        (enc_no_prev),
        .enc_beats          (enc_beats),
        .enc_stream         (enc_stream),
        .enc_entry          (enc_entry),
        .enc_frame          (enc_frame),
        .enc_word_valid     (enc_word_valid),
        .enc_word_ready     (enc_word_ready),
        .enc_cur_word       (enc_cur_word),
        .enc_up_word        (enc_up_word),
        .enc_abort          (enc_abort),
        .enc_done           (enc_done),
        .enc_dropped        (enc_dropped),
        .row_open           (row_open),
        .row_open_stream    (row_open_stream),
        .row_open_line      (row_open_line),
        .row_open_frame     (row_open_frame),
        .row_open_beats     (row_open_beats),
        .row_close          (row_close),
        .row_close_stream   (row_close_stream),
        .row_close_dropped  (row_close_dropped),
        .ring_full          (ring_full),
        .ring_freeing       (ring_freeing),
        .probe_valid        (probe_valid),
        .probe_stream       (probe_stream),
        .probe_line         (probe_line),
        .probe_frame        (probe_frame),
        .event_raw_overflow (event_raw_overflow),
        .event_raw_camera   (event_raw_camera),
        .event_raw_frame    (event_raw_frame)
    );

    genvar slice;
    generate
        for (slice = 0; slice < E; slice = slice + 1) begin : g_encoder
            encoder_slice u_encoder (
                .clk            (clk_core),
                .reset          (core_reset),
                .scan_en        (scan_en),
                .enc_start      (enc_start[slice]),
                .enc_no_prev    (enc_no_prev[slice]),
                .enc_beats      (enc_beats[9*slice +: 9]),
                .enc_word_valid (enc_word_valid[slice]),
                .enc_word_ready (enc_word_ready[slice]),
                .enc_cur_word   (enc_cur_word[252*slice +: 252]),
                .enc_up_word    (enc_up_word[252*slice +: 252]),
                .enc_abort      (enc_abort[slice]),
                .enc_done       (enc_done[slice]),
                .enc_dropped    (enc_dropped[slice]),
                .code_valid     (code_valid[slice]),
                .code_ready     (code_ready[slice]),
                .code_word      (code_word[256*slice +: 256]),
                .code_last      (code_last[slice]),
                .code_abort     (code_abort[slice]),
                .code_overflow  (code_overflow[slice]),
                .code_closed    (code_closed[slice])
            );
        end
    endgenerate

    // ==================================================================
    // Pool
    // ==================================================================
    pool_allocator #(
        .SLICES (SLICES)
    ) u_pool_allocator (
        .clk                 (clk_core),
        .reset               (core_reset),
        .enc_start           (enc_start),
        .enc_stream          (enc_stream),
        .enc_no_prev         (enc_no_prev),
        .enc_beats           (enc_beats),
        .enc_entry           (enc_entry),
        .enc_frame           (enc_frame),
        .code_valid          (code_valid),
        .code_ready          (code_ready),
        .code_word           (code_word),
        .code_last           (code_last),
        .code_abort          (code_abort),
        .code_overflow       (code_overflow),
        .code_closed         (code_closed),
        .fetch_valid         (fetch_valid),
        .fetch_ready         (fetch_ready),
        .fetch_slice         (fetch_slice),
        .fetch_stream        (fetch_stream),
        .fetch_entry         (fetch_entry),
        .fetch_info_valid    (fetch_info_valid),
        .fetch_info_slice    (fetch_info_slice),
        .fetch_info_no_prev  (fetch_info_no_prev),
        .fetch_info_words    (fetch_info_words),
        .dec_code_valid      (dec_code_valid),
        .dec_code_ready      (dec_code_ready),
        .dec_code_word       (dec_code_word),
        .write_valid         (pool_write_valid),
        .write_macro         (pool_write_macro),
        .write_address       (pool_write_address),
        .write_data          (pool_write_data),
        .read_valid          (pool_read_valid),
        .read_ready          (pool_read_ready),
        .read_macro          (pool_read_macro),
        .read_address        (pool_read_address),
        .read_tag            (pool_read_tag),
        .read_data_valid     (pool_read_data_valid),
        .read_data_tag       (pool_read_data_tag),
        .read_data           (pool_read_data),
        .free_blocks         (free_blocks),
        .event_pool_overflow (event_pool_overflow),
        .event_pool_camera   (event_pool_camera),
        .event_pool_frame    (event_pool_frame)
    );

    compressed_pool u_pool (
        .clk             (clk_core),
        .reset           (core_reset),
        .write_valid     (pool_write_valid),
        .write_macro     (pool_write_macro),
        .write_address   (pool_write_address),
        .write_data      (pool_write_data),
        .read_valid      (pool_read_valid),
        .read_ready      (pool_read_ready),
        .read_macro      (pool_read_macro),
        .read_address    (pool_read_address),
        .read_tag        (pool_read_tag),
        .read_data_valid (pool_read_data_valid),
        .read_data_tag   (pool_read_data_tag),
        .read_data       (pool_read_data)
    );

    // ==================================================================
    // Rebuild path
    // ==================================================================
    generate
        for (slice = 0; slice < E; slice = slice + 1) begin : g_decoder
            decoder_slice u_decoder (
                .clk            (clk_core),
                .reset          (core_reset),
                .scan_en        (scan_en),
                .dec_code_valid (dec_code_valid[slice]),
                .dec_code_ready (dec_code_ready[slice]),
                .dec_code_word  (dec_code_word[256*slice +: 256]),
                .dec_start      (dec_start[slice]),
                .dec_no_prev    (dec_no_prev[slice]),
                .dec_beats      (dec_beats[9*slice +: 9]),
                .dec_up_valid   (dec_up_valid[slice]),
                .dec_up_ready   (dec_up_ready[slice]),
                .dec_up_word    (dec_up_word[252*slice +: 252]),
                .dec_out_valid  (dec_out_valid[slice]),
                .dec_out_ready  (dec_out_ready[slice]),
                .dec_out_word   (dec_out_word[252*slice +: 252]),
                .dec_done       (dec_done[slice])
            );
        end
    endgenerate

    decoded_row_store #(
        .SLICES (SLICES)
    ) u_decoded_store (
        .clk                  (clk_core),
        .reset                (core_reset),
        .row_open             (row_open),
        .row_open_stream      (row_open_stream),
        .row_open_line        (row_open_line),
        .row_open_frame       (row_open_frame),
        .row_open_beats       (row_open_beats),
        .row_close            (row_close),
        .row_close_stream     (row_close_stream),
        .row_close_dropped    (row_close_dropped),
        .ring_full            (ring_full),
        .ring_freeing         (ring_freeing),
        .probe_valid          (probe_valid),
        .probe_stream         (probe_stream),
        .probe_line           (probe_line),
        .probe_frame          (probe_frame),
        .short_waiting        (short_waiting),
        .fetch_valid          (fetch_valid),
        .fetch_ready          (fetch_ready),
        .fetch_slice          (fetch_slice),
        .fetch_stream         (fetch_stream),
        .fetch_entry          (fetch_entry),
        .fetch_info_valid     (fetch_info_valid),
        .fetch_info_slice     (fetch_info_slice),
        .fetch_info_no_prev   (fetch_info_no_prev),
        .fetch_info_words     (fetch_info_words),
        .dec_start            (dec_start),
        .dec_no_prev          (dec_no_prev),
        .dec_beats            (dec_beats),
        .dec_up_valid         (dec_up_valid),
        .dec_up_ready         (dec_up_ready),
        .dec_up_word          (dec_up_word),
        .dec_out_valid        (dec_out_valid),
        .dec_out_ready        (dec_out_ready),
        .dec_out_word         (dec_out_word),
        .dec_done             (dec_done),
        .find_valid           (find_valid),
        .find_ready           (find_ready),
        .find_camera          (find_camera),
        .find_line            (find_line),
        .find_frame           (find_frame),
        .find_beats           (find_beats),
        .found_valid          (found_valid),
        .found_long_slot      (found_long_slot),
        .found_long_missing   (found_long_missing),
        .found_medium_slot    (found_medium_slot),
        .found_medium_missing (found_medium_missing),
        .read_valid           (read_valid),
        .read_ready           (read_ready),
        .read_long_slot       (read_long_slot),
        .read_medium_slot     (read_medium_slot),
        .read_word            (read_word),
        .read_long_enable     (read_long_enable),
        .read_medium_enable   (read_medium_enable),
        .read_data_valid      (read_data_valid),
        .read_long_data       (read_long_data),
        .read_medium_data     (read_medium_data),
        .row_finished         (row_finished),
        .row_finished_camera  (row_finished_camera),
        .next_valid           (next_valid),
        .next_line            (next_line),
        .next_frame           (next_frame),
        .next_slot            (next_slot),
        .next_word0_ready     (next_word0_ready)
    );

    // ==================================================================
    // Alignment and egress
    // ==================================================================
    aligner u_aligner (
        .clk                  (clk_core),
        .reset                (core_reset),
        .short_valid          (short_valid),
        .short_ready          (short_ready),
        .short_camera         (short_camera),
        .short_line           (short_line),
        .short_frame          (short_frame),
        .short_first          (short_first),
        .short_last           (short_last),
        .short_fill           (short_fill),
        .short_beats          (short_beats),
        .short_pixels         (short_pixels),
        .find_valid           (find_valid),
        .find_ready           (find_ready),
        .find_camera          (find_camera),
        .find_line            (find_line),
        .find_frame           (find_frame),
        .find_beats           (find_beats),
        .found_valid          (found_valid),
        .found_long_slot      (found_long_slot),
        .found_long_missing   (found_long_missing),
        .found_medium_slot    (found_medium_slot),
        .found_medium_missing (found_medium_missing),
        .read_valid           (read_valid),
        .read_ready           (read_ready),
        .read_long_slot       (read_long_slot),
        .read_medium_slot     (read_medium_slot),
        .read_word            (read_word),
        .read_long_enable     (read_long_enable),
        .read_medium_enable   (read_medium_enable),
        .read_data_valid      (read_data_valid),
        .read_long_data       (read_long_data),
        .read_medium_data     (read_medium_data),
        .row_finished         (row_finished),
        .row_finished_camera  (row_finished_camera),
        .short_waiting        (short_waiting),
        .next_valid           (next_valid),
        .next_line            (next_line),
        .next_frame           (next_frame),
        .next_slot            (next_slot),
        .next_word0_ready     (next_word0_ready),
        .frame_error          (frame_error),
        .triplet_valid        (triplet_valid),
        .triplet_ready        (triplet_ready),
        .triplet_pixels       (triplet_pixels),
        .triplet_tag          (triplet_tag),
        .triplet_in_row       (triplet_in_row),
        .event_short_row      (event_short_row),
        .event_filled_row     (event_filled_row),
        .event_long_missing   (event_long_missing),
        .event_medium_missing (event_medium_missing),
        .event_frame          (event_frame)
    );

    egress_stage u_egress (
        .clk            (clk_core),
        .reset          (core_reset),
        .egress_hold    (egress_hold),
        .triplet_valid  (triplet_valid),
        .triplet_ready  (triplet_ready),
        .triplet_pixels (triplet_pixels),
        .triplet_tag    (triplet_tag),
        .triplet_in_row (triplet_in_row),
        .status_valid   (status_valid),
        .status_ready   (status_ready),
        .status_pixels  (status_pixels),
        .status_tag     (status_tag),
        .egress_valid   (egress_valid),
        .egress_ready   (egress_ready),
        .egress_pixels  (egress_pixels),
        .egress_tag     (egress_tag)
    );

    // ==================================================================
    // Test
    // ==================================================================
    // The chains are stitched in the layout, so the outputs stay low in
    // the RTL and the inputs have no load until then.
    assign scan_out = 16'd0;

endmodule
