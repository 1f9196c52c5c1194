// ======================================================================
// sram_256x256.v    wrapper of the 256 x 256 single-port RAM
// ======================================================================

module sram_256x256 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    fakeram7_256x256 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
