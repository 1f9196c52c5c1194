// ======================================================================
// xcheck_tb.v    unknown control outputs after reset
// ======================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam RESET_CYCLES = 16;
    localparam CHECK_FROM   = 0;
    localparam DRAIN_CYCLES = 400;
    localparam WAIT_LIMIT   = 200;
    localparam WIDTH        = 16;

    // ==================================================================
    // Clocks and resets
    // ==================================================================
    // 909 ps and 1428 ps, with the ingress clock started out of phase
    reg clk_core      = 1'b0;
    reg clk_ingress   = 1'b0;
    reg rst_core_n    = 1'b0;
    reg rst_ingress_n = 1'b0;

    always begin
        #0.455 clk_core = 1'b1;
        #0.454 clk_core = 1'b0;
    end

    // With +ingress_stopped, clk_ingress stays low at power-on while
    // rst_core_n is pulsed, as when the receiver has not yet started its
    // clock, and starts only afterwards.
    reg ingress_stopped    = 1'b0;
    reg ingress_clock_on   = 1'b1;

    initial begin
        if ($test$plusargs("ingress_stopped")) begin
            ingress_stopped  = 1'b1;
            ingress_clock_on = 1'b0;
        end
        #0.3;
        forever begin
            wait (ingress_clock_on);
            #0.714 clk_ingress = 1'b1;
            #0.714 clk_ingress = 1'b0;
        end
    end

    // ==================================================================
    // Block under test
    // ==================================================================
    reg          ingress_valid  = 1'b0;
    reg  [47:0]  ingress_pixels = 48'd0;
    reg  [16:0]  ingress_tag    = 17'd0;
    reg          egress_ready   = 1'b1;
    wire         ingress_ready;
    wire         egress_valid;
    wire [143:0] egress_pixels;
    wire [19:0]  egress_tag;
    wire [15:0]  scan_out;

    hdr_deinterleaver u_dut (
        .clk_core       (clk_core),
        .clk_ingress    (clk_ingress),
        .rst_core_n     (rst_core_n),
        .rst_ingress_n  (rst_ingress_n),
        .ingress_valid  (ingress_valid),
        .ingress_ready  (ingress_ready),
        .ingress_pixels (ingress_pixels),
        .ingress_tag    (ingress_tag),
        .egress_valid   (egress_valid),
        .egress_ready   (egress_ready),
        .egress_pixels  (egress_pixels),
        .egress_tag     (egress_tag),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Start state
    // ==================================================================
    // The FIFO pointers and the reset sequencer are never reset, so the
    // run must start them from known values and everything else unknown.
    // Both are confirmed here, so that a run without that start cannot
    // pass for a clean one.
    integer seed;
    integer failures = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        $display("xcheck: ingress_fifo starts from random two-state values (seed %0d), every other flop starts unknown", seed);
        #0.001;
        if ((^u_dut.u_ingress_fifo.write_gray) === 1'bx) begin
            $error("xcheck: the FIFO write pointer starts unknown, so the two-state start was not applied");
            failures = failures + 1;
        end
        if (u_dut.u_egress.not_empty !== 1'bx) begin
            $error("xcheck: the egress fill flag starts known, so the run is not four-state");
            failures = failures + 1;
        end
        // With the ingress clock stopped, the ingress side's acknowledge
        // keeps its power-up value. Low is the case in which a core that
        // waited for the handshake would never reset, so the stopped
        // series starts it low; the other flops keep their random start.
        if (ingress_stopped) begin
            u_dut.u_ingress_fifo.acknowledge = 1'b0;
            $display("xcheck: clk_ingress stopped, the ingress side's acknowledge starts low");
        end
    end

    // ==================================================================
    // Checks while clk_ingress is stopped
    // ==================================================================
    // The interface allows 3 core cycles of power-on reset before
    // egress_valid means anything. From then on, with the ingress clock
    // stopped and rst_ingress_n low, egress_valid must be known and low.
    // The core must enter its reset on the power-on request and leave it
    // once rst_core_n is released, and do both again on a second request
    // of 10 cycles. The first entry can come from a lucky start state of
    // the sequencer; the second starts from the state the first left, in
    // which the acknowledge can only come from the rst_ingress_n-low rule.
    localparam EGRESS_FALL_CYCLES = 3;
    localparam CORE_ONLY_CYCLES   = 40;
    localparam SECOND_GAP         = 20;
    localparam SECOND_CYCLES      = 10;
    localparam STOPPED_CYCLES     = 100;
    localparam INGRESS_RESET      = 32;

    integer power_cycle      = -1;
    integer stopped_bad      = 0;
    integer stopped_samples  = 0;
    integer stopped_phase    = 0;
    reg [3:0] phase_done     = 4'b0000;

    always @(posedge clk_core) begin
        power_cycle = power_cycle + 1;
    end

    // Phases: 0 first request, 1 after its release, 2 second request,
    // 3 after its release. Bit p of phase_done: the core was in reset
    // (p even) or out of it (p odd) in phase p.
    always @(negedge clk_core) begin
        if (ingress_stopped && !ingress_clock_on && power_cycle >= EGRESS_FALL_CYCLES) begin
            stopped_samples = stopped_samples + 1;
            if (egress_valid !== 1'b0) begin
                if (stopped_bad == 0)
                    $display("xcheck: egress_valid is %b at core cycle %0d with clk_ingress stopped", egress_valid, power_cycle);
                stopped_bad = stopped_bad + 1;
            end
            if (stopped_phase % 2 == 0 && u_dut.u_ingress_fifo.core_reset === 1'b1)
                phase_done[stopped_phase] = 1'b1;
            if (stopped_phase % 2 == 1 && phase_done[stopped_phase - 1] && u_dut.u_ingress_fifo.core_reset === 1'b0)
                phase_done[stopped_phase] = 1'b1;
        end
    end

    task stopped_summary;
        begin
            if (stopped_bad == 0)
                $display("xcheck: egress_valid low in all %0d samples with clk_ingress stopped", stopped_samples);
            else
                $display("xcheck: egress_valid not low in %0d of %0d samples with clk_ingress stopped", stopped_bad, stopped_samples);
            if (phase_done[0] && phase_done[1])
                $display("xcheck: the core entered and left reset on the power-on request with clk_ingress stopped");
            else
                $display("xcheck: the core never entered or never left reset on the power-on request with clk_ingress stopped");
            if (phase_done[2] && phase_done[3])
                $display("xcheck: the core entered and left reset on the second request with clk_ingress stopped");
            else
                $display("xcheck: the core never entered or never left reset on the second request with clk_ingress stopped");
            if (stopped_samples == 0 || stopped_bad != 0 || phase_done != 4'b1111)
                failures = failures + 1;
        end
    endtask

    // ==================================================================
    // Checks after the release
    // ==================================================================
    // Outputs are sampled at the falling edge of their own clock. Cycle 0
    // is the first rising edge after both resets are released.
    localparam OUTPUTS = 5;

    reg     released      = 1'b0;
    integer core_cycle    = -1;
    integer ingress_cycle = -1;
    integer egress_beats  = 0;
    integer samples [0:OUTPUTS-1];
    integer unknown [0:OUTPUTS-1];
    integer first_unknown [0:OUTPUTS-1];
    integer last_unknown [0:OUTPUTS-1];
    integer output_index;

    initial begin
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
            samples[output_index]       = 0;
            unknown[output_index]       = 0;
            first_unknown[output_index] = -1;
            last_unknown[output_index]  = -1;
        end
    end

    function [8*13-1:0] output_name(input integer index);
        case (index)
            0:       output_name = "ingress_ready";
            1:       output_name = "egress_valid";
            2:       output_name = "egress_tag";
            3:       output_name = "scan_out";
            default: output_name = "egress_pixels";
        endcase
    endfunction

    task sample(input integer index, input is_unknown, input integer cycle);
        begin
            samples[index] = samples[index] + 1;
            if (is_unknown) begin
                unknown[index] = unknown[index] + 1;
                if (first_unknown[index] < 0) first_unknown[index] = cycle;
                last_unknown[index] = cycle;
            end
        end
    endtask

    always @(posedge clk_core) begin
        if (released) core_cycle = core_cycle + 1;
    end

    always @(posedge clk_ingress) begin
        if (released) ingress_cycle = ingress_cycle + 1;
    end

    always @(negedge clk_core) begin
        if (released && core_cycle >= CHECK_FROM) begin
            sample(1, ^egress_valid === 1'bx, core_cycle);
            sample(2, ^egress_tag === 1'bx, core_cycle);
            sample(3, ^scan_out === 1'bx, core_cycle);
            if (egress_valid === 1'b1) sample(4, ^egress_pixels === 1'bx, core_cycle);
            if (egress_valid === 1'b1 && egress_ready === 1'b1) egress_beats = egress_beats + 1;
        end
    end

    always @(negedge clk_ingress) begin
        if (released && ingress_cycle >= CHECK_FROM) begin
            sample(0, ^ingress_ready === 1'bx, ingress_cycle);
        end
    end

    // ==================================================================
    // Ingress beats
    // ==================================================================
    localparam KIND_LONG   = 2'd0;
    localparam KIND_MEDIUM = 2'd1;
    localparam KIND_SHORT  = 2'd2;
    localparam KIND_CONFIG = 2'd3;

    integer waited;

    task send_beat(input [1:0] kind, input [10:0] line, input first, input last, input [47:0] pixels);
        begin
            ingress_valid  <= 1'b1;
            ingress_tag    <= {kind, 2'd0, line, first, last};
            ingress_pixels <= pixels;
            waited = 0;
            @(posedge clk_ingress);
            while (ingress_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                waited = waited + 1;
                @(posedge clk_ingress);
            end
            if (waited >= WAIT_LIMIT) begin
                $error("xcheck: no ingress handshake within %0d cycles", WAIT_LIMIT);
                failures = failures + 1;
            end
            ingress_valid <= 1'b0;
        end
    endtask

    task send_row(input [1:0] kind, input [10:0] line);
        integer beat;
        begin
            for (beat = 0; beat < WIDTH / 4; beat = beat + 1) begin
                send_beat(kind, line, beat == 0, beat == WIDTH / 4 - 1,
                          {$random(seed), $random(seed)} & {4{12'hfff}});
            end
        end
    endtask

    // ==================================================================
    // Sequence
    // ==================================================================
    integer cycle;

    initial begin
        if (ingress_stopped) begin
            // rst_core_n rises while clk_ingress is still stopped, and the
            // ingress side is reset once its clock runs
            repeat (CORE_ONLY_CYCLES) @(posedge clk_core);
            #0.1;
            rst_core_n    = 1'b1;
            stopped_phase = 1;
            repeat (SECOND_GAP) @(posedge clk_core);
            #0.1;
            rst_core_n    = 1'b0;
            stopped_phase = 2;
            repeat (SECOND_CYCLES) @(posedge clk_core);
            #0.1;
            rst_core_n    = 1'b1;
            stopped_phase = 3;
            repeat (STOPPED_CYCLES - CORE_ONLY_CYCLES - SECOND_GAP - SECOND_CYCLES) @(posedge clk_core);
            #0.1;
            $display("xcheck: clk_ingress starts at %0.3f ns, rst_core_n released at core cycle %0d", $realtime, CORE_ONLY_CYCLES);
            ingress_clock_on = 1'b1;
            repeat (INGRESS_RESET) @(posedge clk_ingress);
            #0.1;
            rst_ingress_n = 1'b1;
            released      = 1'b1;
        end else begin
            repeat (RESET_CYCLES) @(posedge clk_core);
            #0.1;
            rst_core_n    = 1'b1;
            rst_ingress_n = 1'b1;
            released      = 1'b1;
        end
        $display("xcheck: resets released at %0.3f ns, checks from cycle %0d of each clock", $realtime, CHECK_FROM);

        // WIDTH write and a status request
        @(posedge clk_ingress);
        send_beat(KIND_CONFIG, 11'd0, 1'b1, 1'b0, {8'd1, 8'h00, 32'd16});
        send_beat(KIND_CONFIG, 11'd0, 1'b0, 1'b1, {8'd2, 8'h00, 32'd0});

        // One line of camera 0
        send_row(KIND_LONG, 11'd0);
        send_row(KIND_MEDIUM, 11'd0);
        send_row(KIND_SHORT, 11'd0);

        // Drain with egress_ready low now and then
        for (cycle = 0; cycle < DRAIN_CYCLES; cycle = cycle + 1) begin
            @(posedge clk_core);
            #0.1;
            egress_ready = ($random(seed) % 4) != 0;
        end

        // Summary
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
            if (unknown[output_index] == 0) begin
                $display("xcheck: %s known in all %0d samples", output_name(output_index), samples[output_index]);
            end else begin
                $display("xcheck: %s unknown in %0d of %0d samples, cycles %0d to %0d",
                         output_name(output_index), unknown[output_index], samples[output_index],
                         first_unknown[output_index], last_unknown[output_index]);
            end
            failures = failures + unknown[output_index];
        end
        if (ingress_stopped) stopped_summary;
        $display("xcheck: %0d egress beats taken", egress_beats);
        if (egress_beats == 0) begin
            $error("xcheck: no egress beat was taken, so the outputs were never exercised");
            failures = failures + 1;
        end
        if (failures != 0) begin
            $error("xcheck: FAIL, %0d unknown samples or faults", failures);
        end else begin
            $display("xcheck: PASS");
        end
        $finish;
    end

endmodule
