// ======================================================================
// fakeram7_256x256.v    simulation model of the 256x256 fake RAM
// ======================================================================

module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0]   rd_out;
    input      [7:0]     addr_in;
    input                we_in;
    input      [255:0]   wd_in;
    input                clk;
    input                ce_in;

    reg [255:0] memory [0:255];

    // The read takes the old word on a write to the same address, and
    // rd_out keeps its value after a cycle without an enable.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in)
                memory[addr_in] <= wd_in;
        end
    end

endmodule
