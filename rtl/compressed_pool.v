// ======================================================================
// compressed_pool.v    twelve pool macros behind one write and one read bus
// ======================================================================

module compressed_pool #(
    parameter TAG_BITS = 3
) (
    input  wire                clk,
    input  wire                reset,

    input  wire                write_valid,
    input  wire [3:0]          write_macro,
    input  wire [7:0]          write_address,
    input  wire [255:0]        write_data,

    input  wire                read_valid,
    output wire                read_ready,
    input  wire [3:0]          read_macro,
    input  wire [7:0]          read_address,
    input  wire [TAG_BITS-1:0] read_tag,

    output wire                read_data_valid,
    output wire [TAG_BITS-1:0] read_data_tag,
    output wire [255:0]        read_data
);

    localparam COLUMNS = 4;
    localparam MACROS  = 12;

    // ------------------------------------------------------------------
    // Bus decode
    // ------------------------------------------------------------------
    // A read waits only for a write to its own macro. The other two macros
    // of a column can be read while one is written, because each column
    // keeps its own read and write address registers.
    assign read_ready = ~(write_valid & (write_macro == read_macro));

    wire read_taken = read_valid & read_ready;

    wire [1:0] write_column;
    wire [1:0] read_column;
    wire [1:0] read_row;

    assign write_column = (write_macro >= 4'd9) ? 2'd3 :
                          (write_macro >= 4'd6) ? 2'd2 :
                          (write_macro >= 4'd3) ? 2'd1 : 2'd0;
    assign read_column  = (read_macro >= 4'd9) ? 2'd3 :
                          (read_macro >= 4'd6) ? 2'd2 :
                          (read_macro >= 4'd3) ? 2'd1 : 2'd0;
    assign read_row     = read_macro[1:0] - {read_column[0], 1'b0} - read_column;

    // ------------------------------------------------------------------
    // Column input registers
    // ------------------------------------------------------------------
    reg [7:0]   column_write_address [0:COLUMNS-1];
    reg [255:0] column_write_data    [0:COLUMNS-1];
    reg [7:0]   column_read_address  [0:COLUMNS-1];
    reg [MACROS-1:0] macro_enable;
    reg [MACROS-1:0] macro_write;

    integer column;
    integer macro;

    always @(posedge clk) begin
        for (column = 0; column < COLUMNS; column = column + 1) begin
            if (write_valid & (write_column == column[1:0])) begin
                column_write_address[column] <= write_address;
                column_write_data[column] <= write_data;
            end
            if (read_taken & (read_column == column[1:0]))
                column_read_address[column] <= read_address;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            macro_enable <= {MACROS{1'b0}};
            macro_write <= {MACROS{1'b0}};
        end else begin
            for (macro = 0; macro < MACROS; macro = macro + 1) begin
                macro_write[macro] <= write_valid & (write_macro == macro[3:0]);
                macro_enable[macro] <= (write_valid & (write_macro == macro[3:0])) |
                                       (read_taken & (read_macro == macro[3:0]));
            end
        end
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------
    wire [255:0] macro_read_data [0:MACROS-1];

    genvar index;
    generate
        for (index = 0; index < MACROS; index = index + 1) begin : g_macro
            wire [7:0] address = macro_write[index] ? column_write_address[index / 3]
                                                    : column_read_address[index / 3];

            sram_256x256 u_sram (
                .clk        (clk),
                .enable     (macro_enable[index]),
                .write      (macro_write[index]),
                .address    (address),
                .write_data (column_write_data[index / 3]),
                .read_data  (macro_read_data[index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Read data path
    // ------------------------------------------------------------------
    // Stage 1 holds the read while the macro samples its inputs, stage 2
    // while the data passes the column multiplexer into the column
    // register. In stage 3 the column select drives the bus, and the
    // reader's own word register ends the path.
    reg                stage1_valid;
    reg [1:0]          stage1_column;
    reg [1:0]          stage1_row;
    reg [TAG_BITS-1:0] stage1_tag;
    reg                stage2_valid;
    reg [1:0]          stage2_column;
    reg [1:0]          stage2_row;
    reg [TAG_BITS-1:0] stage2_tag;
    reg                stage3_valid;
    reg [1:0]          stage3_column;
    reg [TAG_BITS-1:0] stage3_tag;
    reg [255:0]        column_read_data [0:COLUMNS-1];

    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= read_taken;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        stage1_column <= read_column;
        stage1_row <= read_row;
        stage1_tag <= read_tag;
        stage2_column <= stage1_column;
        stage2_row <= stage1_row;
        stage2_tag <= stage1_tag;
        stage3_column <= stage2_column;
        stage3_tag <= stage2_tag;
    end

    always @(posedge clk) begin
        for (column = 0; column < COLUMNS; column = column + 1) begin
            if (stage2_valid & (stage2_column == column[1:0])) begin
                case (stage2_row)
                    2'd0:    column_read_data[column] <= macro_read_data[3 * column];
                    2'd1:    column_read_data[column] <= macro_read_data[3 * column + 1];
                    default: column_read_data[column] <= macro_read_data[3 * column + 2];
                endcase
            end
        end
    end

    assign read_data_valid = stage3_valid;
    assign read_data_tag   = stage3_tag;
    assign read_data       = column_read_data[stage3_column];

endmodule
