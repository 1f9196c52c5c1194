// ======================================================================
// sync_cell.v    multi-flop synchronizer for one bit
// ======================================================================

module sync_cell #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    // The stages carry no reset, so that a reset request can pass
    // through them and no reset tree reaches a first stage.
    reg stage1;
    reg stage2;

    wire [STAGES:1] chain;

    always @(posedge clk) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign chain[1] = stage1;
    assign chain[2] = stage2;

    // Further stages
    genvar index;
    generate
        for (index = 3; index <= STAGES; index = index + 1) begin : g_stage
            reg stage;

            always @(posedge clk) begin
                stage <= chain[index-1];
            end

            assign chain[index] = stage;
        end
    endgenerate

    assign data_out = chain[STAGES];

endmodule
