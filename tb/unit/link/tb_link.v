`timescale 1ns / 1ps
module tb_link;

    localparam EXPECTED = 8192;
    localparam QUERIES = 128;

    reg clock_core;
    reg reset_link_n;
    reg reset_core_n;
    reg row_ready;
    reg retrain;
    reg query_run;
    reg [7:0] query_tag;

    wire         link_clk;
    wire [7:0]   link_data;
    wire         bc_clk;
    wire         bc_data;
    wire         sclk;
    wire         row_valid;
    wire [137:0] row_entry;
    wire         aligned;
    wire         clock_present;
    wire         event_crc_burst;
    wire         event_align_lost;
    wire         event_protocol;
    wire [31:0]  crc_errors;
    wire [31:0]  replay_requests;
    wire [31:0]  frames_accepted;

    link_tx_model #(.FRAMES(1024)) transmitter (
        .link_clk(link_clk), .link_data(link_data), .bc_clk(bc_clk), .bc_data(bc_data)
    );

    link_rx_half dut (
        .link_clk(link_clk), .link_data(link_data), .bc_clk(bc_clk), .bc_data(bc_data), .sclk(sclk),
        .reset_link_n(reset_link_n), .clock_core(clock_core), .reset_core_n(reset_core_n),
        .row_valid(row_valid), .row_ready(row_ready), .row_entry(row_entry),
        .aligned(aligned), .clock_present(clock_present),
        .event_crc_burst(event_crc_burst), .event_align_lost(event_align_lost),
        .event_protocol(event_protocol), .retrain(retrain), .query_run(query_run), .query_tag(query_tag),
        .crc_errors(crc_errors), .replay_requests(replay_requests), .frames_accepted(frames_accepted)
    );

    // slower core clock, 60 MHz
    initial begin
        clock_core = 1'b0;
        forever #8.333 clock_core = ~clock_core;
    end

    // results
    integer passed;
    integer failed;

    task check;
        input         ok;
        input [8*56-1:0] name;
        begin
            if (ok) begin
                passed = passed + 1;
                $display("%t pass  %0s", $time, name);
            end else begin
                failed = failed + 1;
                $display("%t FAIL  %0s", $time, name);
            end
        end
    endtask

    // expected entries, by query
    reg [137:0] expected_entry [0:EXPECTED-1];
    integer     expected_total;
    integer     query_first [0:QUERIES-1];
    integer     query_end [0:QUERIES-1];
    integer     query_next [0:QUERIES-1];
    integer     queries;
    integer     row_number;
    integer     last_query;

    function [127:0] row_value;
        input integer number;
        begin
            row_value = {16'hC0DE, number[15:0], ~number, number * 32'h9E3779B1, number + 32'd7};
        end
    endfunction

    task queue_query;
        input integer rows;
        input integer count_error;
        integer remaining;
        integer frame_rows;
        integer frames;
        integer row;
        reg [7:0] tag;
        reg [1023:0] body;
        reg [127:0] data;
        begin
            last_query = queries;
            tag = queries + 1;
            query_tag = tag;
            query_run = 1'b1;
            query_first[queries] = expected_total;
            remaining = rows;
            frames = 0;
            while (remaining > 0) begin
                frame_rows = remaining > 8 ? 8 : remaining;
                body = 1024'd0;
                for (row = 0; row < frame_rows; row = row + 1) begin
                    data = row_value(row_number);
                    body[1023 - 128*row -: 128] = data;
                    expected_entry[expected_total] = {tag, row == frame_rows - 1, 1'b0, data};
                    expected_total = expected_total + 1;
                    row_number = row_number + 1;
                end
                transmitter.add_frame(4'd1, frame_rows[3:0], tag, 4 * frame_rows, body);
                frames = frames + 1;
                remaining = remaining - frame_rows;
            end
            body = 1024'd0;
            body[1023 -: 32] = frames + count_error;
            transmitter.add_frame(4'd2, 4'd0, tag, 1, body);
            expected_entry[expected_total] = {tag, 1'b1, 1'b1, 112'd0, body[992 +: 16]};
            expected_total = expected_total + 1;
            query_end[queries] = expected_total;
            query_next[queries] = query_first[queries];
            queries = queries + 1;
        end
    endtask

    // core side reader
    reg     reader_enable;
    integer ready_percent;
    integer entries_read;
    integer entry_errors;
    integer frames_read;
    integer trainings_seen;
    integer query_index;

    always @(posedge clock_core) begin
        if (transmitter.trainings != trainings_seen) begin
            trainings_seen = transmitter.trainings;
            frames_read = 0;
        end
        if (row_valid && row_ready) begin
            entries_read = entries_read + 1;
            query_index = row_entry[137:130] - 1;
            if (query_index < 0 || query_index >= queries || query_next[query_index] >= query_end[query_index]) begin
                entry_errors = entry_errors + 1;
                $display("%t unexpected entry %h", $time, row_entry);
            end else if (row_entry != expected_entry[query_next[query_index]]) begin
                entry_errors = entry_errors + 1;
                $display("%t entry %0d is %h, expected %h", $time, query_next[query_index] - query_first[query_index],
                         row_entry, expected_entry[query_next[query_index]]);
                query_next[query_index] = query_next[query_index] + 1;
            end else begin
                query_next[query_index] = query_next[query_index] + 1;
            end
            if (row_entry[129])
                frames_read = frames_read + 1;
        end
        row_ready <= reader_enable && ($unsigned($random) % 100 < ready_percent);
    end

    // event pulses
    integer crc_bursts;
    integer alignment_losses;
    integer protocol_errors;
    always @(posedge clock_core) begin
        if (event_crc_burst)
            crc_bursts = crc_bursts + 1;
        if (event_align_lost)
            alignment_losses = alignment_losses + 1;
        if (event_protocol)
            protocol_errors = protocol_errors + 1;
    end

    // new frames never beyond the credit window
    integer credit_overruns;
    always @(posedge clock_core) begin
        if (!transmitter.in_training && transmitter.sent_max - frames_read > 32)
            credit_overruns = credit_overruns + 1;
    end

    // the registered sequence compare and commit pointer agree with direct ones at every frame end
    integer early_mismatches;
    integer frames_checked;
    always @(posedge sclk) begin
        if (dut.core.frame_done && dut.core.aligned_sclk) begin
            frames_checked = frames_checked + 1;
            if (dut.core.protocol.in_order != (dut.core.frame_sequence == dut.core.expected) ||
                dut.core.protocol.duplicate != (dut.core.frame_sequence - dut.core.expected >= 16'd32768) ||
                dut.core.commit.commit_after != dut.core.commit.commit_pointer +
                    (dut.core.frame_end ? 5'd1 : {1'b0, dut.core.frame_rows}))
                early_mismatches = early_mismatches + 1;
        end
    end

    // row FIFO writes that had to wait
    integer write_stalls;
    always @(posedge sclk) begin
        if (dut.core.fifo_valid && !dut.core.fifo_ready)
            write_stalls = write_stalls + 1;
    end

    // waits
    integer waited;

    task wait_aligned;
        input integer limit_ns;
        begin
            waited = 0;
            while (!(aligned && !transmitter.in_training && transmitter.bc_aligned) && waited < limit_ns) begin
                #10;
                waited = waited + 10;
            end
        end
    endtask

    task wait_query;
        input integer query;
        input integer limit_ns;
        begin
            waited = 0;
            while (query_next[query] != query_end[query] && waited < limit_ns) begin
                #10;
                waited = waited + 10;
            end
        end
    endtask

    task retrain_half;
        begin
            @(posedge clock_core);
            retrain <= 1'b1;
            @(posedge clock_core);
            retrain <= 1'b0;
            waited = 0;
            while (aligned && waited < 1000) begin
                #10;
                waited = waited + 10;
            end
            wait_aligned(30000);
        end
    endtask

    function query_done;
        input integer query;
        begin
            query_done = query_next[query] == query_end[query];
        end
    endfunction

    // a cut query must stop after the last entry of a frame
    function frame_boundary;
        input integer query;
        begin
            frame_boundary = query_next[query] == query_first[query] ||
                             expected_entry[query_next[query] - 1][129];
        end
    endfunction

    integer base;
    integer crc_before;
    integer replay_before;
    integer frames_before;
    integer sent_before;
    integer stop_time;
    integer lost_after;
    integer cut_query;
    integer trainings_before;
    integer valid_in_reset;
    reg [31:0] crc_check;
    reg [7:0]  crc8_check;
    reg [8*9-1:0] check_string;
    integer byte_index;

    initial begin
        passed = 0;
        failed = 0;
        expected_total = 0;
        queries = 0;
        row_number = 0;
        reader_enable = 1'b1;
        ready_percent = 70;
        entries_read = 0;
        entry_errors = 0;
        frames_read = 0;
        trainings_seen = 0;
        crc_bursts = 0;
        alignment_losses = 0;
        protocol_errors = 0;
        write_stalls = 0;
        row_ready = 1'b0;
        retrain = 1'b0;
        query_run = 1'b0;
        query_tag = 8'd0;
        credit_overruns = 0;
        early_mismatches = 0;
        frames_checked = 0;
        reset_link_n = 1'b0;
        reset_core_n = 1'b0;

        // transmitter checksums against the catalogue check values
        check_string = "123456789";
        crc_check = 32'hFFFFFFFF;
        crc8_check = 8'd0;
        for (byte_index = 8; byte_index >= 0; byte_index = byte_index - 1) begin
            crc_check = transmitter.crc32_byte(crc_check, check_string[8*byte_index +: 8]);
            crc8_check = transmitter.crc8_byte(crc8_check, check_string[8*byte_index +: 8]);
        end
        check(crc_check == 32'h0376E6E7, "testbench CRC-32/MPEG-2 check value");
        check(crc8_check == 8'hF4, "testbench CRC-8 check value");

        // lane skew within seven bits of lane 0 either way
        transmitter.skew[0] = 7;
        transmitter.skew[1] = 0;
        transmitter.skew[2] = 14;
        transmitter.skew[3] = 3;
        transmitter.skew[4] = 10;
        transmitter.skew[5] = 5;
        transmitter.skew[6] = 12;
        transmitter.skew[7] = 8;

        #100;
        reset_core_n = 1'b1;
        #50;
        reset_link_n = 1'b1;
        #1000;
        check(^{row_valid, aligned, clock_present, event_crc_burst, event_align_lost, event_protocol,
                crc_errors, replay_requests, frames_accepted, bc_clk, bc_data, sclk} !== 1'bx,
              "no unknown control output 1 us after reset");

        // training
        wait_aligned(30000);
        check(aligned && clock_present, "training with lane skew -7..+7");
        check(transmitter.trainings == 0 && !transmitter.in_training, "transmitter left training");

        // rows in order
        frames_before = frames_accepted;
        queue_query(20, 0);
        wait_query(last_query, 20000);
        check(query_done(last_query) && entry_errors == 0, "20 rows in order through the FIFO");
        #1000;
        check(frames_accepted - frames_before == 4, "frames accepted counter");
        check(protocol_errors == 0, "end frame count matches");

        // bad CRC dropped and replayed
        crc_before = crc_errors;
        replay_before = replay_requests;
        base = transmitter.queued;
        transmitter.corrupt_count[base + 1] = 1;
        queue_query(30, 0);
        wait_query(last_query, 20000);
        #1000;
        check(query_done(last_query) && entry_errors == 0, "bad CRC frame replayed, rows in order");
        check(crc_errors - crc_before == 1, "CRC error counted once");
        check(replay_requests - replay_before == 1, "one replay request");

        // lost replay, requested again after the timeout
        crc_before = crc_errors;
        replay_before = replay_requests;
        base = transmitter.queued;
        transmitter.corrupt_count[base + 2] = 2;
        queue_query(200, 0);
        wait_query(last_query, 40000);
        #1000;
        check(query_done(last_query) && entry_errors == 0, "lost replay recovered");
        check(crc_errors - crc_before == 2 && replay_requests - replay_before == 2, "second replay request after timeout");

        // duplicates dropped silently
        replay_before = replay_requests;
        base = transmitter.queued;
        queue_query(64, 0);
        while (transmitter.sends < base + 5)
            #10;
        transmitter.rewind = 1'b1;
        wait_query(last_query, 20000);
        #1000;
        check(query_done(last_query) && entry_errors == 0, "duplicates dropped, rows once");
        check(replay_requests == replay_before, "no replay request for duplicates");

        // credits stop the transmitter
        reader_enable = 1'b0;
        #200;
        replay_before = replay_requests;
        write_stalls = 0;
        queue_query(400, 0);
        #30000;
        sent_before = transmitter.sent_max;
        check(sent_before == frames_read + 32, "transmitter stopped at the credit limit");
        #5000;
        check(transmitter.sent_max == sent_before, "transmitter still stopped");
        check(write_stalls == 0, "row FIFO never full");
        reader_enable = 1'b1;
        wait_query(last_query, 40000);
        #1000;
        check(query_done(last_query) && entry_errors == 0, "400 rows after the stall");
        check(replay_requests == replay_before, "no replays from the stall");

        // end marker
        queue_query(9, 1);
        wait_query(last_query, 20000);
        #1000;
        check(query_done(last_query) && entry_errors == 0, "end marker with wrong count delivered");
        check(protocol_errors == 1, "frame count mismatch reported");

        // retrain from the core, which also empties the CRC window
        @(posedge clock_core);
        retrain <= 1'b1;
        @(posedge clock_core);
        retrain <= 1'b0;
        #500;
        check(!aligned, "retrain drops alignment");
        wait_aligned(30000);
        check(aligned, "aligned again after retrain");

        // seven bad frames in a window are not a burst
        base = transmitter.queued;
        for (byte_index = 0; byte_index < 7; byte_index = byte_index + 1)
            transmitter.corrupt_count[base + byte_index] = 1;
        queue_query(64, 0);
        wait_query(last_query, 30000);
        #1000;
        check(query_done(last_query) && crc_bursts == 0, "seven CRC errors, no burst");

        // eight bad frames in a window are a burst
        retrain_half;
        base = transmitter.queued;
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
            transmitter.corrupt_count[base + byte_index] = 1;
        queue_query(64, 0);
        wait_query(last_query, 30000);
        #1000;
        check(query_done(last_query) && entry_errors == 0, "rows in order after eight CRC errors");
        check(crc_bursts == 1, "CRC burst reported");

        check(transmitter.bc_words > 100 && transmitter.bc_bad_words == 0, "back-channel words all good so far");

        // one bad frame in every credit window of a query read slowly
        ready_percent = 25;
        write_stalls = 0;
        base = transmitter.queued;
        transmitter.corrupt_count[base + 3] = 1;
        transmitter.corrupt_count[base + 35] = 1;
        queue_query(400, 0);
        wait_query(last_query, 100000);
        #1000;
        check(query_done(last_query) && entry_errors == 0, "bad frame in each credit window, rows in order");
        check(credit_overruns == 0 && write_stalls == 0, "credit window and row FIFO never exceeded");
        ready_percent = 70;

        // queries back to back without training
        trainings_before = transmitter.trainings;
        for (byte_index = 0; byte_index < 40; byte_index = byte_index + 1) begin
            queue_query(1 + byte_index % 11, 0);
            wait_query(last_query, 20000);
            if (!query_done(last_query))
                byte_index = 40;
        end
        check(query_done(last_query) && entry_errors == 0 && transmitter.trainings == trainings_before,
              "40 queries back to back");

        // retrain again while the transmitter is still sending training blocks
        @(posedge clock_core);
        retrain <= 1'b1;
        @(posedge clock_core);
        retrain <= 1'b0;
        while (aligned)
            @(posedge clock_core);
        while (!aligned)
            @(posedge clock_core);
        check(transmitter.in_training, "transmitter still training at alignment");
        retrain_half;
        queue_query(20, 0);
        wait_query(last_query, 20000);
        check(query_done(last_query) && entry_errors == 0, "rows after a retrain at the end of training");

        // three bad words between frames are tolerated, four lose the alignment
        transmitter.junk_words = 3;
        #2000;
        check(alignment_losses == 0 && aligned, "three bad words tolerated");
        transmitter.junk_words = 4;
        #2000;
        check(alignment_losses == 1, "four bad words lose the alignment");
        wait_aligned(30000);
        queue_query(17, 0);
        wait_query(last_query, 20000);
        check(query_done(last_query) && entry_errors == 0, "rows after realignment");

        // forwarded clock stop and return
        @(posedge clock_core);
        transmitter.running = 1'b0;
        query_run = 1'b0;
        stop_time = $time;
        while (clock_present && $time - stop_time < 5000)
            @(posedge clock_core);
        lost_after = ($time - stop_time) / 16.667;
        check(!clock_present && lost_after <= 64 + 8, "clock loss seen within 64 core cycles");
        #3000;
        check(!aligned && !row_valid, "half held in reset without its clock");
        transmitter.running = 1'b1;
        stop_time = $time;
        while (!clock_present && $time - stop_time < 20000)
            @(posedge clock_core);
        lost_after = ($time - stop_time) / 16.667;
        check(clock_present && lost_after >= 256, "clock present after 64 good windows");
        wait_aligned(30000);
        check(aligned, "aligned after the clock returns");
        queue_query(25, 0);
        wait_query(last_query, 20000);
        check(query_done(last_query) && entry_errors == 0, "rows after the clock returns");

        // half reset in mid-traffic
        ready_percent = 100;
        queue_query(200, 0);
        cut_query = last_query;
        while (query_next[cut_query] - query_first[cut_query] < 40)
            #10;
        reset_link_n = 1'b0;
        query_run = 1'b0;
        #100;
        reset_link_n = 1'b1;
        #200;
        check(entry_errors == 0 && frame_boundary(cut_query), "link reset cuts the query at a frame boundary");
        wait_aligned(30000);
        queue_query(30, 0);
        wait_query(last_query, 20000);
        check(query_done(last_query) && entry_errors == 0, "rows after the link reset");
        #1000;
        check(frames_accepted == 5, "counters restart with the half");

        // core reset in mid-traffic, reading from the first cycle after it
        trainings_before = transmitter.trainings;
        queue_query(200, 0);
        cut_query = last_query;
        while (query_next[cut_query] - query_first[cut_query] < 40)
            #10;
        @(posedge clock_core);
        reset_core_n <= 1'b0;
        query_run <= 1'b0;
        valid_in_reset = 0;
        repeat (6) begin
            @(posedge clock_core);
            if (row_valid)
                valid_in_reset = valid_in_reset + 1;
        end
        reset_core_n <= 1'b1;
        repeat (4) begin
            @(posedge clock_core);
            if (row_valid)
                valid_in_reset = valid_in_reset + 1;
        end
        check(valid_in_reset == 0, "no entry offered in and just after the core reset");
        check(entry_errors == 0 && frame_boundary(cut_query), "core reset cuts the query at a frame boundary");
        wait_aligned(30000);
        check(transmitter.trainings > trainings_before, "core reset retrains the half");
        queue_query(30, 0);
        wait_query(last_query, 20000);
        check(query_done(last_query) && entry_errors == 0, "rows after the core reset");

        check(frames_checked > 300 && early_mismatches == 0, "registered sequence compare and commit pointer");
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    // overall limit
    initial begin
        #2000000;
        $display("time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

endmodule
