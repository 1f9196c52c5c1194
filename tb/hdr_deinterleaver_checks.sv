// ======================================================================
// hdr_deinterleaver_checks.sv    unit interface checks bound into the RTL
// ======================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------
// Encoder slice to pool allocator
// ----------------------------------------------------------------------
module encoder_slice_checks (
    input wire clk,
    input wire reset,
    input wire enc_start,
    input wire code_valid,
    input wire code_ready,
    input wire code_last
);

    reg row_sent = 1'b0;

    always @(posedge clk) begin
        if (reset | enc_start)
            row_sent <= 1'b0;
        else if (code_valid & code_ready & code_last)
            row_sent <= 1'b1;

        if (~reset & row_sent & code_valid)
            $error("%m: a word is offered after the last word of the row");
    end

endmodule

// ----------------------------------------------------------------------
// Decoded row store to decoder slice
// ----------------------------------------------------------------------
module decoded_row_store_checks #(
    parameter E = 4
) (
    input wire         clk,
    input wire         reset,
    input wire [E-1:0] dec_start,
    input wire [E-1:0] dec_no_prev,
    input wire [E-1:0] dec_up_valid,
    input wire [E-1:0] dec_done
);

    reg [E-1:0] without_prev = {E{1'b0}};
    integer d;

    always @(posedge clk) begin
        for (d = 0; d < E; d = d + 1) begin
            if (reset | dec_done[d])
                without_prev[d] <= 1'b0;
            else if (dec_start[d])
                without_prev[d] <= dec_no_prev[d];

            if (~reset & without_prev[d] & dec_up_valid[d])
                $error("%m: decoder slice %0d is offered a previous-row word for a row without one", d);
        end
    end

endmodule

bind encoder_slice encoder_slice_checks u_checks (.*);
bind decoded_row_store decoded_row_store_checks #(.E(SLICES / 2)) u_checks (.*);
