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

// ----------------------------------------------------------------------
// Status unit, counters and packets cycle by cycle
// ----------------------------------------------------------------------
// Word i of the model is counter i of the status packet, beat 0 first.
// The levels (words 12 and 14) are taken from the ports when a beat is
// loaded.
module status_unit_checks (
    input wire         clk,
    input wire         core_reset,
    input wire         event_long_row,
    input wire         event_medium_row,
    input wire         event_length_error,
    input wire         event_order_error,
    input wire         event_discarded_beat,
    input wire         event_config_error,
    input wire         event_config_write,
    input wire         event_status_request,
    input wire         event_clear_counters,
    input wire         event_mode_write,
    input wire         event_mode_value,
    input wire         event_ingress_reset,
    input wire         event_raw_overflow,
    input wire         event_pool_overflow,
    input wire [7:0]   free_blocks,
    input wire         event_short_row,
    input wire         event_filled_row,
    input wire         event_long_missing,
    input wire         event_medium_missing,
    input wire         event_frame,
    input wire [15:0]  frame_error,
    input wire         status_valid,
    input wire         status_ready,
    input wire [143:0] status_pixels,
    input wire [19:0]  status_tag
);

    localparam int WORDS      = 18;
    localparam int FREE_WORD  = 12;
    localparam int PEAK_WORD  = 13;
    localparam int FRAME_WORD = 14;

    bit        started = 1'b0;
    int        count [WORDS];
    int        other [WORDS];
    bit        mode;
    bit        pending;
    bit        pending_mode;
    bit        in_flight;
    bit        second;
    bit        packet_mode;
    int        packet_number;

    // Beat loaded at the last edge, checked at this one
    bit        check_beat0 = 1'b0;
    bit        check_beat1 = 1'b0;
    int        loaded [WORDS];
    int        loaded_other [WORDS];
    bit        loaded_mode;
    int        loaded_number;
    int        failures = 0;

    // Coverage of the run in progress
    string     run_name = "";
    int        packets [2];
    int        load0_events;
    int        load1_events;
    int        load0_clears;
    int        load1_clears;
    int        waiting_mode_writes;
    int        queued_requests;
    int        saturated_reads;
    int        peak_restarts;
    int        peak_falls;
    int        restart_used = -1;

    function automatic bit beat0_word(int i);
        return i < 9;
    endfunction

    function automatic bit level_word(int i);
        return i == FREE_WORD || i == PEAK_WORD || i == FRAME_WORD;
    endfunction

    function automatic int add(int value, int step);
        return (value + step > 65535) ? 65535 : value + step;
    endfunction

    function automatic void report(string message);
        failures++;
        if (failures <= 10)
            $error("%s", message);
    endfunction

    // A beat whose counters match the other mode was read in two modes
    function automatic void compare(bit beat, int first, int last);
        bit matched;
        bit other_matched;
        matched = 1'b1;
        other_matched = 1'b1;
        for (int i = first; i <= last; i++) begin
            int seen;
            seen = status_pixels[16 * (i - first) +: 16];
            if (seen != loaded[i])
                matched = 1'b0;
            if (!level_word(i) && seen != loaded_other[i])
                other_matched = 1'b0;
        end
        if (status_tag !== {1'b1, 2'd0, loaded_number[10:0], !beat, beat, 4'd0})
            report($sformatf("beat %0d of packet %0d has tag %h", beat, loaded_number, status_tag));
        if (matched)
            return;
        if (other_matched)
            report($sformatf("beat %0d of packet %0d: the last read of its counters was made in mode %0d, not in the packet mode", beat, loaded_number, !loaded_mode));
        for (int i = first; i <= last; i++)
            if (status_pixels[16 * (i - first) +: 16] != loaded[i])
                report($sformatf("beat %0d of packet %0d (mode %0d), word %0d: %0d, expected %0d", beat,
                                 loaded_number, loaded_mode, i - first,
                                 status_pixels[16 * (i - first) +: 16], loaded[i]));
    endfunction

    function automatic void clear_coverage();
        packets = '{0, 0};
        load0_events = 0;
        load1_events = 0;
        load0_clears = 0;
        load1_clears = 0;
        waiting_mode_writes = 0;
        queued_requests = 0;
        saturated_reads = 0;
        peak_restarts = 0;
        peak_falls = 0;
    endfunction

    // Runs that are there to reach a case must reach it
    function automatic void judge_run(string name);
        bit missed;
        $display("- status unit, run %s: %0d packets in mode 0, %0d in mode 1, events in the load cycle %0d (beat 0) %0d (beat 1), clears in the load cycle %0d (beat 0) %0d (beat 1), mode writes while beat 0 waits %0d, queued requests %0d, saturated reads %0d, peak restarts below the peak %0d, falls after a restart %0d",
                 name, packets[0], packets[1], load0_events, load1_events, load0_clears, load1_clears,
                 waiting_mode_writes, queued_requests, saturated_reads, peak_restarts, peak_falls);
        case (name)
            "load_cycle_events": missed = load0_events == 0 || load1_events == 0;
            "control_read":      missed = load0_clears == 0 || load1_clears == 0;
            "mode_waiting":      missed = waiting_mode_writes == 0 || queued_requests == 0;
            "saturation_mode1":  missed = saturated_reads == 0;
            "peak_restart":      missed = peak_restarts == 0 || peak_falls == 0;
            default:             missed = 1'b0;
        endcase
        if (missed)
            $error("%m: run %s did not reach the case it is written for", name);
    endfunction

    always @(posedge clk) begin
        int  step [WORDS];
        bit  load_first;
        bit  first_taken;
        bit  last_taken;
        bit  first_waits;
        bit  joins;
        bit  clear;
        int  used;

        // A chain of runs is judged run by run. The bench names the next run
        // before it resets the block, so no event of that run counts here.
        if (hdr_bench_run::name != run_name) begin
            if (run_name != "")
                judge_run(run_name);
            clear_coverage();
            run_name = hdr_bench_run::name;
        end

        // Beats loaded at the last edge
        if (started && check_beat0)
            compare(1'b0, 0, 8);
        if (started && check_beat1)
            compare(1'b1, 9, 17);
        check_beat0 = 1'b0;
        check_beat1 = 1'b0;

        if (core_reset) begin
            started = 1'b1;
            for (int i = 0; i < WORDS; i++) begin
                count[i] = 0;
                other[i] = 0;
            end
            mode = 1'b0;
            pending = 1'b0;
            pending_mode = 1'b0;
            in_flight = 1'b0;
            second = 1'b0;
            packet_mode = 1'b0;
            packet_number = 0;
        end else if (started) begin
            if (status_valid !== in_flight)
                report($sformatf("status_valid %b, expected %b", status_valid, in_flight));

            step = '{event_long_row, event_medium_row, event_short_row,
                     int'(event_raw_overflow) + int'(event_pool_overflow), event_length_error,
                     event_order_error, event_filled_row, event_long_missing,
                     event_medium_missing, event_discarded_beat, event_config_error,
                     event_ingress_reset, 0, 0, 0, event_frame, event_config_write,
                     event_status_request};
            used = 128 - free_blocks;
            clear = event_clear_counters;

            // A restart from 0 differs from one from the blocks in use only
            // when the use falls in the next cycle
            if (restart_used >= 0 && used < restart_used && !clear)
                peak_falls++;
            restart_used = -1;

            load_first  = pending && !in_flight;
            first_taken = in_flight && status_ready && !second;
            last_taken  = in_flight && status_ready && second;
            first_waits = in_flight && !second && !status_ready;
            joins = (load_first && mode == pending_mode) ||
                    (first_waits && !pending && mode == packet_mode);

            if (event_mode_write && first_waits)
                waiting_mode_writes++;
            if (event_status_request && !joins && (in_flight || pending))
                queued_requests++;

            // Beat 0
            if (load_first) begin
                for (int i = 0; i < WORDS; i++) begin
                    loaded[i] = count[i];
                    loaded_other[i] = other[i];
                end
                loaded_mode = pending_mode;
                loaded_number = packet_number;
                check_beat0 = 1'b1;
                packets[pending_mode]++;
                if (pending_mode && !clear)
                    for (int i = 0; i < 9; i++)
                        if (step[i] != 0)
                            load0_events++;
                if (clear)
                    load0_clears++;
            end

            // Beat 1
            if (first_taken) begin
                for (int i = 9; i < WORDS; i++) begin
                    loaded[i] = count[i];
                    loaded_other[i] = other[i];
                end
                loaded[FREE_WORD] = free_blocks;
                loaded[FRAME_WORD] = frame_error;
                loaded_mode = packet_mode;
                loaded_number = packet_number;
                check_beat1 = 1'b1;
                if (packet_mode && !clear)
                    for (int i = 9; i < WORDS; i++)
                        if (step[i] != 0)
                            load1_events++;
                if (clear)
                    load1_clears++;
                if (packet_mode && count[PEAK_WORD] != used)
                    peak_restarts++;
                if (packet_mode && !clear)
                    restart_used = used;
            end

            // Counters, and the same had the last read been in the other mode
            for (int i = 0; i < WORDS; i++) begin
                bit read;
                bit read_mode;
                int kept;
                if (level_word(i))
                    continue;
                read = beat0_word(i) ? load_first : first_taken;
                read_mode = beat0_word(i) ? pending_mode : packet_mode;
                kept = count[i];
                if ((read && read_mode && kept == 65535) && !clear)
                    saturated_reads++;
                if (clear) begin
                    count[i] = 0;
                    other[i] = 0;
                end else if (read) begin
                    count[i] = add(read_mode ? 0 : kept, step[i]);
                    other[i] = add(read_mode ? kept : 0, step[i]);
                end else begin
                    count[i] = add(count[i], step[i]);
                    other[i] = add(other[i], step[i]);
                end
            end
            if (clear) begin
                count[PEAK_WORD] = 0;
                other[PEAK_WORD] = 0;
            end else if (first_taken) begin
                other[PEAK_WORD] = packet_mode ? (used > count[PEAK_WORD] ? used : count[PEAK_WORD]) : used;
                count[PEAK_WORD] = packet_mode ? used : (used > count[PEAK_WORD] ? used : count[PEAK_WORD]);
            end else begin
                if (used > count[PEAK_WORD])
                    count[PEAK_WORD] = used;
                if (used > other[PEAK_WORD])
                    other[PEAK_WORD] = used;
            end

            // Requests and packet
            if (event_status_request && !joins) begin
                pending = 1'b1;
                pending_mode = mode;
            end else if (load_first) begin
                pending = 1'b0;
            end
            if (load_first) begin
                in_flight = 1'b1;
                second = 1'b0;
                packet_mode = pending_mode;
            end else if (first_taken) begin
                second = 1'b1;
            end else if (last_taken) begin
                in_flight = 1'b0;
                second = 1'b0;
                packet_number = (packet_number + 1) % 2048;
            end
            if (event_mode_write)
                mode = event_mode_value;
        end
    end

    final
        judge_run(run_name);

endmodule

bind encoder_slice encoder_slice_checks u_checks (.*);
bind decoded_row_store decoded_row_store_checks #(.E(SLICES / 2)) u_checks (.*);
bind status_unit status_unit_checks u_checks (.*);
