// ======================================================================
// clock_gate.v    integrated clock gate wrapper
// ======================================================================

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L u_cell (
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
