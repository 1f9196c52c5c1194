// ======================================================================
// ingress_fifo.v    asynchronous ingress FIFO and reset sequencer
// ======================================================================

module ingress_fifo (
    input  wire        clk_ingress,
    input  wire        clk_core,
    input  wire        rst_ingress_n,
    input  wire        rst_core_n,

    input  wire        ingress_valid,
    output wire        ingress_ready,
    input  wire [47:0] ingress_pixels,
    input  wire [16:0] ingress_tag,

    output wire        core_reset,
    output wire        egress_hold,
    output wire        ingress_cut,
    output wire        event_ingress_reset,

    output wire        fifo_valid,
    input  wire        fifo_ready,
    output wire [64:0] fifo_beat
);

    // Next value of a 4-bit Gray count
    function [3:0] gray_step;
        input [3:0] gray;
        reg   [3:0] binary;
        begin
            binary[3] = gray[3];
            binary[2] = binary[3] ^ gray[2];
            binary[1] = binary[2] ^ gray[1];
            binary[0] = binary[1] ^ gray[0];
            binary    = binary + 4'd1;
            gray_step = binary ^ {1'b0, binary[3:1]};
        end
    endfunction

    // ==================================================================
    // Ingress domain
    // ==================================================================

    // Reset and flush request synchronizers
    wire ingress_reset_n_synced;
    wire flush_seen;

    sync_cell u_reset_ingress_sync (
        .clk      (clk_ingress),
        .data_in  (rst_ingress_n),
        .data_out (ingress_reset_n_synced)
    );

    wire ingress_reset = !ingress_reset_n_synced;

    // Read pointer and served count into the ingress domain
    wire [4:0] read_gray;
    wire [4:0] read_gray_synced;
    wire [3:0] served_gray;
    wire [3:0] served_gray_synced;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_read_pointer
            sync_cell u_read_pointer_sync (
                .clk      (clk_ingress),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_synced[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_served_count
            sync_cell u_served_count_sync (
                .clk      (clk_ingress),
                .data_in  (served_gray[bit_index]),
                .data_out (served_gray_synced[bit_index])
            );
        end
    endgenerate

    // Write pointer
    // Only the Gray pointer is stored, and the binary count is derived
    // from it, so both sides agree whatever value the pointers wake up in.
    reg  [4:0] write_gray;
    wire [4:0] write_binary;

    assign write_binary[4] = write_gray[4];
    assign write_binary[3] = write_binary[4] ^ write_gray[3];
    assign write_binary[2] = write_binary[3] ^ write_gray[2];
    assign write_binary[1] = write_binary[2] ^ write_gray[1];
    assign write_binary[0] = write_binary[1] ^ write_gray[0];

    reg  ready_register;
    reg  acknowledge;

    wire write_enable = ingress_valid && ready_register;

    // Both outcomes of the full test are prepared from registers, so the
    // late ingress_valid only selects between them.
    wire [4:0] write_binary_step = write_binary + 5'd1;
    wire [4:0] write_gray_step   = write_binary_step ^ {1'b0, write_binary_step[4:1]};
    wire [4:0] full_pattern      = {~read_gray_synced[4:3], read_gray_synced[2:0]};
    wire       full_after_write  = (write_gray_step == full_pattern);
    wire       full_after_idle   = (write_gray == full_pattern);
    wire       full_next         = write_enable ? full_after_write : full_after_idle;

    always @(posedge clk_ingress) begin
        if (write_enable) begin
            write_gray <= write_gray_step;
        end
    end

    // Storage
    reg [64:0] storage [0:15];

    always @(posedge clk_ingress) begin
        if (write_enable) begin
            storage[write_binary[3:0]] <= {ingress_tag, ingress_pixels};
        end
    end

    // Reset request count
    // Each synchronized reset advances the Gray count once, in its first
    // cycle. The request stays open until the core returns the same count
    // as served, so a flush raised for an earlier request cannot reopen
    // ready for a later one.
    reg  [3:0] request_gray;
    reg        reset_previous;

    wire request_start   = ingress_reset && !reset_previous;
    wire ingress_pending = (request_gray != served_gray_synced);

    always @(posedge clk_ingress) begin
        reset_previous <= ingress_reset;
        if (request_start) begin
            request_gray <= gray_step(request_gray);
        end
    end

    // Ready and acknowledge
    always @(posedge clk_ingress) begin
        ready_register <= !ingress_reset && !ingress_pending && !flush_seen && !full_next;
        acknowledge    <= flush_seen && !ready_register;
    end

    assign ingress_ready = ready_register;

    // ==================================================================
    // Core domain
    // ==================================================================

    // Synchronizers into the core
    // rst_ingress_n is sampled here as well as in its own domain, so that
    // a core reset completes while clk_ingress is stopped.
    wire core_reset_n_synced;
    wire ingress_port_n_synced;
    wire acknowledge_seen;
    reg  flush_request;

    sync_cell u_reset_core_sync (
        .clk      (clk_core),
        .data_in  (rst_core_n),
        .data_out (core_reset_n_synced)
    );

    sync_cell u_reset_ingress_core_sync (
        .clk      (clk_core),
        .data_in  (rst_ingress_n),
        .data_out (ingress_port_n_synced)
    );

    sync_cell u_acknowledge_sync (
        .clk      (clk_core),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    sync_cell u_flush_request_sync (
        .clk      (clk_ingress),
        .data_in  (flush_request),
        .data_out (flush_seen)
    );

    wire [4:0] write_gray_synced;
    wire [3:0] request_gray_synced;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_write_pointer
            sync_cell u_write_pointer_sync (
                .clk      (clk_core),
                .data_in  (write_gray[bit_index]),
                .data_out (write_gray_synced[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_request_count
            sync_cell u_request_count_sync (
                .clk      (clk_core),
                .data_in  (request_gray[bit_index]),
                .data_out (request_gray_synced[bit_index])
            );
        end
    endgenerate

    wire core_request     = !core_reset_n_synced;
    wire ingress_low      = !ingress_port_n_synced;
    wire request_unserved = (request_gray_synced != served_gray);
    wire ingress_request  = ingress_low || request_unserved;

    // Read pointer
    reg  [4:0] read_gray_register;
    wire [4:0] read_binary;

    assign read_gray = read_gray_register;

    assign read_binary[4] = read_gray_register[4];
    assign read_binary[3] = read_binary[4] ^ read_gray_register[3];
    assign read_binary[2] = read_binary[3] ^ read_gray_register[2];
    assign read_binary[1] = read_binary[2] ^ read_gray_register[1];
    assign read_binary[0] = read_binary[1] ^ read_gray_register[0];

    wire fifo_empty = (read_gray_register == write_gray_synced);

    // Sequencer state
    reg       core_reset_register;
    reg [1:0] reset_count;
    reg       reset_pending;
    reg       ingress_hold;
    reg       cut_register;
    reg [3:0] low_count;

    wire low_long   = low_count[3];
    wire reset_exit = core_reset_register && (reset_count == 2'd0) && !core_request;

    // Entry needs the acknowledge of the current request, or an ingress
    // port held low long enough that its clock may be stopped.
    wire reset_entry = !core_reset_register && reset_pending
                       && ((flush_request && acknowledge_seen) || low_long);

    // A new request waits until the last acknowledge has fallen, so that
    // a stale acknowledge is never taken for the new one.
    wire flush_raise = !flush_request && !acknowledge_seen
                       && (core_request || reset_pending || ingress_request || ingress_hold);

    // The request falls in the same cycle as the core leaves reset, which
    // keeps the first ingress cycle after a one-cycle reset within budget.
    wire flush_drop = flush_request && acknowledge_seen && fifo_empty
                      && !core_request && !ingress_request
                      && (!reset_pending || reset_exit);

    always @(posedge clk_core) begin
        if (!ingress_low) begin
            low_count <= 4'd0;
        end else if (!low_long) begin
            low_count <= low_count + 4'd1;
        end
    end

    always @(posedge clk_core) begin
        reset_pending <= core_request || (reset_pending && !reset_exit);
        ingress_hold  <= ingress_request || (ingress_hold && !flush_drop);
        cut_register  <= ingress_request && !ingress_hold;
    end

    always @(posedge clk_core) begin
        if (flush_raise) begin
            flush_request <= 1'b1;
        end else if (flush_drop) begin
            flush_request <= 1'b0;
        end
    end

    // Served count
    // The count steps only while the flush is acknowledged, when the
    // ingress side keeps ready low whatever value it sees, and the drop
    // waits until it has caught up. It moves one Gray step a cycle, so
    // the ingress side never samples a mix of two counts.
    reg [3:0] served_gray_register;

    assign served_gray = served_gray_register;

    always @(posedge clk_core) begin
        if (flush_request && acknowledge_seen && request_unserved) begin
            served_gray_register <= gray_step(served_gray_register);
        end
    end

    always @(posedge clk_core) begin
        if (reset_entry) begin
            core_reset_register <= 1'b1;
            reset_count         <= 2'd3;
        end else if (core_reset_register && (reset_count != 2'd0)) begin
            reset_count <= reset_count - 2'd1;
        end else if (reset_exit) begin
            core_reset_register <= 1'b0;
        end
    end

    // Read and discard
    // Entries are discarded one at a time while a reset is pending, so
    // the Gray pointer never moves by more than one step.
    wire read_block  = flush_request || reset_pending || ingress_hold || core_request;
    wire read_enable = !fifo_empty && (read_block || fifo_ready);

    wire [4:0] read_binary_next = read_binary + 5'd1;

    always @(posedge clk_core) begin
        if (read_enable) begin
            read_gray_register <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
        end
    end

    assign fifo_valid = !fifo_empty && !read_block;
    assign fifo_beat  = storage[read_binary[3:0]];

    // Outputs
    assign core_reset          = core_reset_register;
    assign egress_hold         = core_request || reset_pending;
    assign ingress_cut         = cut_register;
    assign event_ingress_reset = cut_register;

endmodule
