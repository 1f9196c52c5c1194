// ======================================================================
// scan_shift_tb.v    scan shift through every chain of the netlist
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS     = 16;
    localparam MAX_LENGTH = 8192;
    localparam EXTRA      = 64;
    localparam PERIOD     = 10.0;

    // ==================================================================
    // Chain table
    // ==================================================================
    // One line a chain: index, flop count and inversion parity, as traced
    // from the netlist.
    integer length [0:CHAINS-1];
    reg     parity [0:CHAINS-1];
    integer longest;

    reg [1023:0] table_path;
    integer      table_file;
    integer      fields;
    integer      chain;
    integer      index;
    integer      count;
    integer      inverted;

    initial begin
        if (!$value$plusargs("chains=%s", table_path)) begin
            $fatal(1, "scan shift: no chain table given (+chains=FILE)");
        end
        table_file = $fopen(table_path, "r");
        if (table_file == 0) begin
            $fatal(1, "scan shift: cannot open %0s", table_path);
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            fields = $fscanf(table_file, "%d %d %d\n", index, count, inverted);
            if (fields != 3 || index < 0 || index >= CHAINS) begin
                $fatal(1, "scan shift: line %0d of the chain table does not parse", chain + 1);
            end
            length[index] = count;
            parity[index] = inverted[0];
        end
        $fclose(table_file);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "scan shift: chain %0d has no usable length (%0d)", chain, length[chain]);
            end
            if (length[chain] > longest) longest = length[chain];
        end
    end

    // ==================================================================
    // Block under test
    // ==================================================================
    reg         clock = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    hdr_deinterleaver u_dut (
        .clk_core       (clock),
        .clk_ingress    (clock),
        .rst_core_n     (1'b1),
        .rst_ingress_n  (1'b1),
        .ingress_valid  (1'b0),
        .ingress_ready  (),
        .ingress_pixels (48'd0),
        .ingress_tag    (17'd0),
        .egress_valid   (),
        .egress_ready   (1'b0),
        .egress_pixels  (),
        .egress_tag     (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(PERIOD / 2) clock = !clock;

    // ==================================================================
    // Shift and compare
    // ==================================================================
    // Each chain gets its own 16-bit LFSR stream. Bit k is driven before
    // rising edge k + 1, so after edge n the last flop of a chain of
    // length L holds bit n - L.
    reg [15:0] lfsr [0:CHAINS-1];
    reg        sent [0:CHAINS*(MAX_LENGTH+EXTRA)-1];
    integer    cycle;
    integer    checked [0:CHAINS-1];
    integer    wrong [0:CHAINS-1];
    integer    unknown [0:CHAINS-1];
    integer    total_checked;
    integer    total_wrong;
    reg        expected;

    initial begin
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain]    = 16'hace1 ^ (chain * 16'h1f35);
            checked[chain] = 0;
            wrong[chain]   = 0;
            unknown[chain] = 0;
        end

        for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
            @(negedge clock);

            // Outputs after rising edge cycle
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain*(MAX_LENGTH+EXTRA) + cycle - length[chain]] ^ parity[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                            unknown[chain] = unknown[chain] + 1;
                        end
                        if (wrong[chain] < 3) begin
                            $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                        end
                        wrong[chain] = wrong[chain] + 1;
                    end
                end
            end

            // Next input bit
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                // The first four bits are 0, 0, 1, 1 on every chain so that
                // both values pass through even a stuck LFSR start.
                if (cycle < 4) begin
                    scan_in[chain] = cycle[1];
                end else begin
                    scan_in[chain] = lfsr[chain][0];
                    lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
                end
                sent[chain*(MAX_LENGTH+EXTRA) + cycle] = scan_in[chain];
            end
        end

        // Summary
        total_checked = 0;
        total_wrong   = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan shift: chain %2d  length %5d  %s  bits %5d  wrong %5d  unknown %5d",
                     chain, length[chain], parity[chain] ? "inverting" : "true     ",
                     checked[chain], wrong[chain], unknown[chain]);
            total_checked = total_checked + checked[chain];
            total_wrong   = total_wrong + wrong[chain];
        end
        if (total_wrong != 0) begin
            $error("scan shift: FAIL, %0d of %0d bits wrong", total_wrong, total_checked);
        end else begin
            $display("scan shift: PASS, %0d bits through %0d chains", total_checked, CHAINS);
        end
        $finish;
    end

endmodule
