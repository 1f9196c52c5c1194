// ======================================================================
// fakeram7_256x256.v    simulation model of the 256x256 fake RAM
// ======================================================================

// ----------------------------------------------------------------------
// Read record
// ----------------------------------------------------------------------
// The bench sets checked once the core reset has acted, because a
// random start can enable any macro before that.
package fakeram7_256x256_reads;
    bit          checked = 1'b0;
    int unsigned unwritten = 0;
    string       first_unwritten = "";
endpackage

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
    reg [255:0] written = 256'd0;

    // The read takes the old word on a write to the same address, and
    // rd_out keeps its value after a cycle without an enable.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
                written[addr_in] <= 1'b1;
            end else if (fakeram7_256x256_reads::checked && !written[addr_in]) begin
                if (fakeram7_256x256_reads::unwritten == 0)
                    fakeram7_256x256_reads::first_unwritten = $sformatf("%m address %0d at %0t", addr_in, $time);
                fakeram7_256x256_reads::unwritten++;
            end
        end
    end

endmodule
