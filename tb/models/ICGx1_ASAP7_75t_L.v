// ======================================================================
// ICGx1_ASAP7_75t_L.v    behavioural clock gate for simulation
// ======================================================================

module ICGx1_ASAP7_75t_L (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    // Enable latch, open while the clock is low
    reg enable_latch;

    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
