// ======================================================================
// egress_stage.v    two-entry output buffer and port multiplexer
// ======================================================================

module egress_stage (
    input  wire         clk,
    input  wire         reset,
    input  wire         egress_hold,

    input  wire         triplet_valid,
    output wire         triplet_ready,
    input  wire [143:0] triplet_pixels,
    input  wire [19:0]  triplet_tag,
    input  wire         triplet_in_row,

    input  wire         status_valid,
    output wire         status_ready,
    input  wire [143:0] status_pixels,
    input  wire [19:0]  status_tag,

    output wire         egress_valid,
    input  wire         egress_ready,
    output wire [143:0] egress_pixels,
    output wire [19:0]  egress_tag
);

    localparam WIDTH  = 164;
    localparam GROUP  = 20;
    localparam COPIES = (WIDTH + GROUP - 1) / GROUP;

    // ------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------
    // Only read_select, not_empty and full see egress_ready, so that the
    // late port input reaches about a dozen flops. The select is copied
    // once for every group of output pins and the copies must not be
    // merged.
    (* keep *) reg [COPIES-1:0] read_select;
    reg                         not_empty;
    reg                         full;
    reg                         write_select;
    reg [WIDTH-145:0]           entry0_tag;
    reg [WIDTH-145:0]           entry1_tag;
    reg [143:0]                 entry0_pixels;
    reg [143:0]                 entry1_pixels;
    reg                         packet_active;

    // ------------------------------------------------------------------
    // Row and packet arbitration
    // ------------------------------------------------------------------
    // A packet starts only while no triplet row is offered or open, and
    // a row beat is refused while a packet is open. During egress_hold
    // both inputs are taken and dropped so that nothing upstream waits
    // on the port.
    wire status_allowed  = packet_active | ~(triplet_in_row | triplet_valid);
    wire triplet_allowed = ~packet_active;

    assign triplet_ready = egress_hold | (~full & triplet_allowed);
    assign status_ready  = egress_hold | (~full & status_allowed);

    // The entries load whatever is offered while the fill level is
    // cleared during egress_hold, which keeps the hold input off the
    // wide load enables.
    wire take_triplet = triplet_valid & ~full & triplet_allowed;
    wire take_status  = status_valid & ~full & status_allowed;
    wire take_input   = take_triplet | take_status;

    wire [WIDTH-1:0] input_beat = take_status ? {status_tag, status_pixels} : {triplet_tag, triplet_pixels};

    always @(posedge clk) begin
        if (reset | egress_hold) begin
            packet_active <= 1'b0;
        end else if (take_status) begin
            packet_active <= ~status_tag[4];
        end
    end

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------
    // The tags are reset so that egress_tag is known while no beat is
    // offered; the pixels need no reset.
    always @(posedge clk) begin
        if (reset) begin
            entry0_tag <= {(WIDTH - 144){1'b0}};
            entry1_tag <= {(WIDTH - 144){1'b0}};
        end else begin
            if (take_input & ~write_select) begin
                entry0_tag <= input_beat[WIDTH-1:144];
            end
            if (take_input & write_select) begin
                entry1_tag <= input_beat[WIDTH-1:144];
            end
        end
    end

    always @(posedge clk) begin
        if (take_input & ~write_select) begin
            entry0_pixels <= input_beat[143:0];
        end
        if (take_input & write_select) begin
            entry1_pixels <= input_beat[143:0];
        end
    end

    wire [WIDTH-1:0] entry0 = {entry0_tag, entry0_pixels};
    wire [WIDTH-1:0] entry1 = {entry1_tag, entry1_pixels};

    always @(posedge clk) begin
        if (reset | egress_hold) begin
            write_select <= 1'b0;
        end else if (take_input) begin
            write_select <= ~write_select;
        end
    end

    // ------------------------------------------------------------------
    // Fill level
    // ------------------------------------------------------------------
    // Each flop that egress_ready reaches chooses between two prepared
    // values, so the late port input passes one multiplexer only. The
    // prepared values are kept apart from the choice.
    wire clear = reset | egress_hold;

    (* keep *) wire [COPIES-1:0] select_stay    = clear ? {COPIES{1'b0}} : read_select;
    (* keep *) wire [COPIES-1:0] select_advance = clear ? {COPIES{1'b0}} : (read_select ^ {COPIES{not_empty}});
    (* keep *) wire              filled_stay    = ~clear & (take_input | not_empty);
    (* keep *) wire              filled_advance = ~clear & (take_input | full);
    (* keep *) wire              full_stay      = ~clear & (full | (not_empty & take_input));

    always @(posedge clk) begin
        read_select <= egress_ready ? select_advance : select_stay;
        not_empty   <= egress_ready ? filled_advance : filled_stay;
        full        <= ~egress_ready & full_stay;
    end

    // ------------------------------------------------------------------
    // Port multiplexer
    // ------------------------------------------------------------------
    wire [WIDTH-1:0] port_beat;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_port
            assign port_beat[bit_index] = read_select[bit_index / GROUP] ? entry1[bit_index] : entry0[bit_index];
        end
    endgenerate

    assign egress_valid  = not_empty;
    assign egress_pixels = port_beat[143:0];
    assign egress_tag    = port_beat[163:144];

endmodule
