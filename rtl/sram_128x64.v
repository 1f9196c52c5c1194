// ======================================================================
// sram_128x64.v    wrapper of the 128 x 64 single-port RAM
// ======================================================================

module sram_128x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram7_128x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
