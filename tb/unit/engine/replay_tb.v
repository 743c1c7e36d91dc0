`timescale 1ns / 1ps

module replay_tb;

    reg clock = 1'b0;
    always #5 clock = !clock;

    reg          reset_n = 1'b0;
    reg          in_valid = 1'b0;
    wire         in_ready;
    reg          in_token = 1'b0;
    reg  [63:0]  in_key = 64'd0;
    reg  [63:0]  in_rank = 64'd0;
    reg  [31:0]  in_count = 32'd1;
    reg  [8:0]   in_set = 9'd0;
    reg  [15:0]  in_tag = 16'd0;
    reg  [4:0]   query_limit = 5'd31;
    reg          clear = 1'b0;
    wire         busy;
    wire         token_out;
    reg          drain_start = 1'b0;
    wire         drain_done;
    wire         event_evict;
    wire         event_ecc_fixed;
    wire         event_ecc_fatal;
    reg          inject_arm = 1'b0;
    reg  [3:0]   inject_memory = 4'd0;
    reg          inject_double = 1'b0;
    reg  [7:0]   inject_first = 8'd0;
    reg  [7:0]   inject_second = 8'd0;
    wire         inject_done;
    wire         out_valid;
    reg          out_ready = 1'b0;
    wire         out_header;
    wire [63:0]  out_key;
    wire [4:0]   out_fill;
    wire [63:0]  out_rank;
    wire [31:0]  out_count;
    wire         spill_request;
    reg          spill_grant = 1'b0;
    wire         spill_valid;
    wire         spill_first;
    wire         spill_last;
    wire [63:0]  spill_data;
    wire [4:0]   spill_fill;
    wire [31:0]  spill_count;
    reg          flush_start = 1'b0;
    wire         flush_done;

    heap_engine dut (
        .clock(clock), .reset_n(reset_n),
        .in_valid(in_valid), .in_ready(in_ready), .in_token(in_token), .in_key(in_key),
        .in_rank(in_rank), .in_count(in_count), .in_set(in_set), .in_tag(in_tag),
        .query_limit(query_limit), .clear(clear), .busy(busy), .token_out(token_out),
        .drain_start(drain_start), .drain_done(drain_done), .event_evict(event_evict),
        .event_ecc_fixed(event_ecc_fixed), .event_ecc_fatal(event_ecc_fatal),
        .inject_arm(inject_arm), .inject_memory(inject_memory), .inject_double(inject_double),
        .inject_first(inject_first), .inject_second(inject_second), .inject_done(inject_done),
        .out_valid(out_valid), .out_ready(out_ready), .out_header(out_header), .out_key(out_key),
        .out_fill(out_fill), .out_rank(out_rank), .out_count(out_count),
        .spill_request(spill_request), .spill_grant(spill_grant), .spill_valid(spill_valid),
        .spill_first(spill_first), .spill_last(spill_last), .spill_data(spill_data),
        .spill_fill(spill_fill), .spill_count(spill_count), .flush_start(flush_start),
        .flush_done(flush_done)
    );

    localparam GROUPS = 1024;
    localparam ROWS = 40000;
    localparam RECORDS = 4096;
    localparam FRAGMENTS = 16384;
    localparam TIMEOUT = 400000;

    // the low key word is the group number
    reg [8:0]  group_set [0:GROUPS-1];
    reg [15:0] group_tag [0:GROUPS-1];

    function [63:0] key_of;
        input integer group;
        begin
            key_of = {32'h5EED0000 ^ group * 32'h9E3779B1, group[31:0]};
        end
    endfunction

    // queued entries in arrival order, a token has group -1
    integer    row_group [0:ROWS-1];
    reg [63:0] row_rank  [0:ROWS-1];
    integer    row_delay [0:ROWS-1];
    integer    sent_count = 0;
    integer    driven_count = 0;
    integer    token_count = 0;
    integer    tokens_driven = 0;
    integer    tokens_out = 0;
    integer    delay_index = -1;
    integer    delay_left = 0;
    integer    handshakes = 0;
    integer    cycle = 0;

    // read-out records and fragments as seen at the ports
    integer    record_count = 0;
    reg [63:0] record_key   [0:RECORDS-1];
    integer    record_fill  [0:RECORDS-1];
    integer    record_beats [0:RECORDS-1];
    reg [31:0] record_rows  [0:RECORDS-1];
    reg [63:0] record_rank  [0:RECORDS*31-1];
    reg        record_open = 1'b0;
    integer    fragment_count = 0;
    reg [63:0] fragment_key   [0:FRAGMENTS-1];
    integer    fragment_fill  [0:FRAGMENTS-1];
    reg        fragment_flush [0:FRAGMENTS-1];
    reg [31:0] fragment_rows  [0:FRAGMENTS-1];
    reg [63:0] fragment_slot  [0:FRAGMENTS*31-1];

    // first entry of the current epoch, which starts at a clear or after a flush
    integer    epoch_row = 0;
    integer    epoch_fragment = 0;
    integer    epoch_record = 0;
    integer    epoch_evictions = 0;

    integer passed = 0;
    integer failed = 0;
    integer scenario_failed = 0;
    reg [8*80-1:0] scenario_name = "reset";
    integer seed = 1;
    integer seed_number = 1;
    integer gap_percent = 0;
    reg     hold_input = 1'b0;
    reg     settling = 1'b0;
    reg     settle_busy = 1'b0;
    integer settle_errors = 0;
    integer out_ready_percent = 100;
    integer grant_percent = 100;
    integer grant_delay = 0;
    integer grant_wait = 0;

    integer evict_events = 0;
    integer flush_evict_events = 0;
    integer fixed_events = 0;
    integer fatal_events = 0;
    integer flush_done_events = 0;
    integer flush_starts = 0;
    integer flush_done_fragments = 0;
    reg     flush_done_open = 1'b0;
    integer drain_done_events = 0;
    integer token_errors = 0;
    integer readout_errors = 0;
    reg     flushing = 1'b0;

    task check;
        input condition;
        input [8*72-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s: %0s (seed %0d, cycle %0d)", scenario_name, name, seed_number, cycle);
            end
        end
    endtask

    // row driver

    always @(negedge clock) begin
        if (driven_count < sent_count && delay_index != driven_count) begin
            delay_index = driven_count;
            delay_left = row_delay[driven_count];
        end
        if (driven_count < sent_count && delay_left == 0 && !hold_input
                && ({$random(seed)} % 100) >= gap_percent) begin
            in_valid <= 1'b1;
            in_token <= row_group[driven_count] < 0;
            in_key <= row_group[driven_count] < 0 ? {63'd0, row_rank[driven_count][0]}
                                                  : key_of(row_group[driven_count]);
            in_rank <= row_group[driven_count] < 0 ? 64'd0 : row_rank[driven_count];
            in_set <= row_group[driven_count] < 0 ? 9'd0 : group_set[row_group[driven_count]];
            in_tag <= row_group[driven_count] < 0 ? 16'd0 : group_tag[row_group[driven_count]];
        end else begin
            in_valid <= 1'b0;
            if (delay_left > 0)
                delay_left = delay_left - 1;
        end
        out_ready <= ({$random(seed)} % 100) < out_ready_percent;
    end

    task send_row;
        input integer group;
        input [63:0] rank;
        begin
            row_group[sent_count] = group;
            row_rank[sent_count] = rank;
            row_delay[sent_count] = 0;
            sent_count = sent_count + 1;
        end
    endtask

    task send_row_after;
        input integer delay;
        input integer group;
        input [63:0] rank;
        begin
            send_row(group, rank);
            row_delay[sent_count - 1] = delay;
        end
    endtask

    // the rank field of a token entry carries the half for the key
    task send_token;
        begin
            row_group[sent_count] = -1;
            row_rank[sent_count] = token_count % 2;
            row_delay[sent_count] = 0;
            sent_count = sent_count + 1;
            token_count = token_count + 1;
        end
    endtask

    // spill side: one engine, grants delayed at random and held low through a fragment
    reg     spill_open = 1'b0;
    reg     spill_header = 1'b0;
    reg     request_waiting = 1'b0;
    integer spill_beats = 0;
    integer spill_errors = 0;

    always @(negedge clock) begin
        if (!reset_n || spill_open || grant_wait > 0) begin
            spill_grant <= 1'b0;
            if (!spill_open && grant_wait > 0)
                grant_wait = grant_wait - 1;
        end else
            spill_grant <= ({$random(seed)} % 100) < grant_percent;
    end

    task spill_error;
        input [8*56-1:0] what;
        begin
            spill_errors = spill_errors + 1;
            if (spill_errors <= 8)
                $display("  spill port: %0s at cycle %0d", what, cycle);
        end
    endtask

    // port monitors

    always @(posedge clock) begin
        cycle = cycle + 1;
        if (settling) begin
            if (reset_n && busy)
                settle_busy = 1'b1;
            else if (reset_n && settle_busy)
                settling = 1'b0;
            if (settling && in_valid && in_ready) begin
                settle_errors = settle_errors + 1;
                if (settle_errors <= 3)
                    $display("  entry %0d taken at cycle %0d with reset_n %b, busy %b, busy seen %b", driven_count,
                             cycle, reset_n, busy, settle_busy);
            end
        end
        if (!reset_n || clear) begin
            spill_open = 1'b0;
            request_waiting = 1'b0;
            record_open = 1'b0;
        end else begin

            // tokens
            if (token_out) begin
                if (tokens_out >= tokens_driven) begin
                    token_errors = token_errors + 1;
                    $display("  token left with none in the engine at cycle %0d", cycle);
                end
                tokens_out = tokens_out + 1;
            end
            if (in_valid && in_ready) begin
                if (in_token)
                    tokens_driven = tokens_driven + 1;
                driven_count = driven_count + 1;
                handshakes = handshakes + 1;
            end

            // spill port
            if (request_waiting && !spill_request)
                spill_error("spill_request dropped before its start");
            if (spill_request && spill_grant) begin
                spill_open = 1'b1;
                spill_header = 1'b0;
                spill_beats = 0;
            end
            request_waiting = spill_request && !spill_grant;
            if (spill_valid) begin
                if (!spill_open)
                    spill_error("beat without a granted start");
                else if (!spill_header) begin
                    if (!spill_first)
                        spill_error("first beat is not the header");
                    if (spill_last)
                        spill_error("spill_last on the header");
                    spill_header = 1'b1;
                    if (fragment_count < FRAGMENTS) begin
                        fragment_key[fragment_count] = spill_data;
                        fragment_fill[fragment_count] = spill_fill;
                        fragment_rows[fragment_count] = spill_count;
                        fragment_flush[fragment_count] = flushing;
                    end
                end else begin
                    if (spill_first)
                        spill_error("spill_first inside a fragment");
                    if (fragment_count < FRAGMENTS)
                        fragment_slot[fragment_count * 31 + spill_beats] = spill_data;
                    spill_beats = spill_beats + 1;
                    if (spill_last != (spill_beats == query_limit))
                        spill_error("spill_last not on rank beat N alone");
                    if (spill_beats == query_limit) begin
                        fragment_count = fragment_count + 1;
                        spill_open = 1'b0;
                        grant_wait = grant_delay > 0 ? {$random(seed)} % (grant_delay + 1) : 0;
                    end
                end
            end

            // read-out
            if (out_valid && out_ready) begin
                if (out_header) begin
                    if (record_count < RECORDS) begin
                        record_key[record_count] = out_key;
                        record_fill[record_count] = out_fill;
                        record_rows[record_count] = out_count;
                        record_beats[record_count] = 0;
                    end
                    record_count = record_count + 1;
                    record_open = 1'b1;
                end else if (!record_open || record_count > RECORDS
                             || record_beats[record_count - 1] >= 31)
                    readout_errors = readout_errors + 1;
                else begin
                    record_rank[(record_count - 1) * 31 + record_beats[record_count - 1]] = out_rank;
                    record_beats[record_count - 1] = record_beats[record_count - 1] + 1;
                end
            end
            if (drain_done) begin
                drain_done_events = drain_done_events + 1;
                record_open = 1'b0;
            end

            // events
            if (event_evict) begin
                evict_events = evict_events + 1;
                if (flushing)
                    flush_evict_events = flush_evict_events + 1;
            end
            if (flush_done) begin
                flush_done_events = flush_done_events + 1;
                flush_done_fragments = fragment_count;
                flush_done_open = spill_open || spill_request;
                flushing = 1'b0;
            end
            if (flush_start) begin
                flush_starts = flush_starts + 1;
                flushing = 1'b1;
            end
            if (event_ecc_fixed)
                fixed_events = fixed_events + 1;
            if (event_ecc_fatal)
                fatal_events = fatal_events + 1;
            if (inject_done)
                inject_arm <= 1'b0;
        end
    end

    // reference: the rows of a group in arrival order fall into consecutive runs, one
    // per fragment and one for the resident heap, and each run leaves the top N of its
    // rows. Where the engine split the runs is not known, so every split point that
    // the fragments allow is followed.

    integer    order [0:ROWS-1];
    integer    group_first  [0:GROUPS-1];
    integer    group_length [0:GROUPS-1];
    integer    group_counted [0:GROUPS-1];
    integer    group_placed [0:GROUPS-1];
    integer    group_final  [0:GROUPS-1];
    reg        possible [0:ROWS+GROUPS-1];
    reg        reach    [0:ROWS+GROUPS-1];
    reg [63:0] top  [0:30];
    reg [63:0] want [0:30];
    integer    match_errors;

    task insert_top;
        input [63:0] rank;
        inout integer count;
        integer position;
        begin
            if (count < query_limit) begin
                position = count;
                while (position > 0 && top[position - 1] > rank) begin
                    top[position] = top[position - 1];
                    position = position - 1;
                end
                top[position] = rank;
                count = count + 1;
            end else if (rank > top[0]) begin
                position = 0;
                while (position + 1 < count && top[position + 1] < rank) begin
                    top[position] = top[position + 1];
                    position = position + 1;
                end
                top[position] = rank;
            end
        end
    endtask

    // want[0..fill-1] holds the returned ranks in ascending order
    task advance;
        input integer group;
        input integer fill;
        input         resident;
        output        matched;
        integer base;
        integer length;
        integer start;
        integer stop;
        integer count;
        integer index;
        reg     equal;
        reg     beyond;
        begin
            base = group_first[group] + group;
            length = group_length[group];
            for (index = 0; index <= length; index = index + 1)
                reach[base + index] = 1'b0;
            for (start = 0; start < length; start = start + 1)
                if (possible[base + start]) begin
                    count = 0;
                    beyond = 1'b0;
                    for (stop = start; stop < length && !beyond; stop = stop + 1) begin
                        insert_top(row_rank[order[group_first[group] + stop]], count);
                        if (count == fill && (!resident || stop == length - 1)) begin
                            equal = 1'b1;
                            for (index = 0; index < fill; index = index + 1)
                                if (top[index] != want[index])
                                    equal = 1'b0;
                            if (equal)
                                reach[base + stop + 1] = 1'b1;
                        end

                        // a run longer than f, or whose top N already passed the fragment, cannot match
                        if (count > fill)
                            beyond = 1'b1;
                        if (count == fill && fill == query_limit)
                            for (index = 0; index < fill; index = index + 1)
                                if (top[index] > want[index])
                                    beyond = 1'b1;
                    end
                end
            matched = 1'b0;
            for (index = 0; index <= length; index = index + 1)
                if (reach[base + index])
                    matched = 1'b1;
            if (matched)
                for (index = 0; index <= length; index = index + 1)
                    possible[base + index] = reach[base + index];
            if (resident)
                group_final[group] = group_final[group] + 1;
        end
    endtask

    task show_expected;
        input integer group;
        integer start;
        integer stop;
        begin
            for (start = 0; start < group_length[group] && !possible[group_first[group] + group + start];
                 start = start + 1) ;
            $display("    group %0d has %0d rows in the epoch, earliest run start %0d, in arrival order:",
                     group, group_length[group], start);
            for (stop = 0; stop < group_length[group] && stop < 40; stop = stop + 1)
                $display("      entry %0d: %h", order[group_first[group] + stop] - epoch_row,
                         row_rank[order[group_first[group] + stop]]);
        end
    endtask

    task sort_want;
        input integer count;
        integer pass;
        integer index;
        reg [63:0] swap;
        begin
            for (pass = 0; pass < count; pass = pass + 1)
                for (index = 0; index + 1 < count; index = index + 1)
                    if (want[index] > want[index + 1]) begin
                        swap = want[index];
                        want[index] = want[index + 1];
                        want[index + 1] = swap;
                    end
        end
    endtask

    // compare what the epoch returned with the model, then open a new epoch
    task check_epoch;
        integer index;
        integer group;
        integer slot;
        integer fill;
        integer base;
        integer header_errors;
        integer heap_errors;
        integer sentinel_errors;
        integer record_errors;
        integer resident_errors;
        integer count_errors;
        integer evicted;
        reg     matched;
        begin
            header_errors = 0;
            heap_errors = 0;
            sentinel_errors = 0;
            record_errors = readout_errors;
            resident_errors = 0;
            count_errors = 0;
            match_errors = 0;
            evicted = 0;
            if (fragment_count > FRAGMENTS || record_count > RECORDS) begin
                header_errors = header_errors + 1;
                $display("  more fragments or records than the testbench keeps");
            end

            // rows of the epoch by group
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_length[group] = 0;
                group_counted[group] = 0;
                group_placed[group] = 0;
                group_final[group] = 0;
            end
            for (index = epoch_row; index < sent_count; index = index + 1)
                if (row_group[index] >= 0)
                    group_length[row_group[index]] = group_length[row_group[index]] + 1;
            base = 0;
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_first[group] = base;
                base = base + group_length[group];
            end
            for (index = epoch_row; index < sent_count; index = index + 1)
                if (row_group[index] >= 0) begin
                    group = row_group[index];
                    order[group_first[group] + group_placed[group]] = index;
                    group_placed[group] = group_placed[group] + 1;
                end
            for (group = 0; group < GROUPS; group = group + 1)
                for (index = 0; index <= group_length[group]; index = index + 1)
                    possible[group_first[group] + group + index] = index == 0;

            // fragments in spill order
            for (index = epoch_fragment; index < fragment_count && index < FRAGMENTS; index = index + 1) begin
                group = fragment_key[index][31:0];
                fill = fragment_fill[index];
                if (!fragment_flush[index])
                    evicted = evicted + 1;
                if (group >= GROUPS || key_of(group) != fragment_key[index] || fill < 1 || fill > query_limit) begin
                    header_errors = header_errors + 1;
                    if (header_errors <= 4)
                        $display("  fragment %0d: key %h, f %0d", index, fragment_key[index], fill);
                end else begin
                    group_counted[group] = group_counted[group] + fragment_rows[index];
                    for (slot = 1; slot < query_limit; slot = slot + 1)
                        if (fragment_slot[index * 31 + (slot - 1) / 2] > fragment_slot[index * 31 + slot])
                            heap_errors = heap_errors + 1;
                    for (slot = 0; slot < query_limit; slot = slot + 1)
                        want[slot] = fragment_slot[index * 31 + slot];
                    sort_want(query_limit);
                    for (slot = 0; slot < query_limit - fill; slot = slot + 1)
                        if (want[slot] != 64'd0)
                            sentinel_errors = sentinel_errors + 1;
                    for (slot = 0; slot < fill; slot = slot + 1)
                        want[slot] = want[query_limit - fill + slot];
                    advance(group, fill, fragment_flush[index], matched);
                    if (!matched) begin
                        match_errors = match_errors + 1;
                        if (match_errors <= 3) begin
                            $display("  %0s fragment %0d of group %0d, f %0d, matches no run of its rows:",
                                     fragment_flush[index] ? "flush" : "eviction", index, group, fill);
                            for (slot = 0; slot < fill; slot = slot + 1)
                                $display("      %h", want[slot]);
                            show_expected(group);
                        end
                    end
                end
            end

            // read-out records
            for (index = epoch_record; index < record_count && index < RECORDS; index = index + 1) begin
                group = record_key[index][31:0];
                fill = record_fill[index];
                if (group >= GROUPS || key_of(group) != record_key[index] || fill < 1 || fill > query_limit
                        || record_beats[index] != fill) begin
                    record_errors = record_errors + 1;
                    if (record_errors <= 4)
                        $display("  record %0d: key %h, f %0d, %0d entries", index, record_key[index], fill,
                                 record_beats[index]);
                end else begin
                    group_counted[group] = group_counted[group] + record_rows[index];
                    for (slot = 0; slot < fill; slot = slot + 1) begin
                        want[slot] = record_rank[index * 31 + slot];
                        if (slot > 0 && want[slot] < want[slot - 1])
                            record_errors = record_errors + 1;
                    end
                    advance(group, fill, 1'b1, matched);
                    if (!matched) begin
                        match_errors = match_errors + 1;
                        if (match_errors <= 3) begin
                            $display("  record %0d of group %0d, f %0d, does not match its rows:", index, group,
                                     fill);
                            for (slot = 0; slot < fill; slot = slot + 1)
                                $display("      %h", want[slot]);
                            show_expected(group);
                        end
                    end
                end
            end

            // a group that is not returned at the end must have had every row spilled
            for (group = 0; group < GROUPS; group = group + 1) begin
                if (group_counted[group] != group_length[group]) begin
                    count_errors = count_errors + 1;
                    if (count_errors <= 3)
                        $display("  group %0d counts %0d rows, %0d sent in the epoch", group,
                                 group_counted[group], group_length[group]);
                end
                if (group_final[group] > 1)
                    resident_errors = resident_errors + 1;
                if (group_final[group] == 0 && !possible[group_first[group] + group + group_length[group]]) begin
                    resident_errors = resident_errors + 1;
                    if (resident_errors <= 3) begin
                        $display("  group %0d was not returned at the end, but not every row was spilled", group);
                        show_expected(group);
                    end
                end
            end

            check(header_errors == 0, "fragment headers carry a known key and 1 <= f <= N");
            check(sentinel_errors == 0, "fragment slots beyond f are zero sentinels");
            check(heap_errors == 0, "fragment slots are in min-heap order");
            check(record_errors == 0, "records carry a known key and f entries in ascending rank");
            check(match_errors == 0, "fragments and records equal the model's top N of their rows");
            check(resident_errors == 0, "every group is returned once, by its fragments and its final heap");
            check(count_errors == 0, "the row counts of each group's fragments and record add up to its rows");
            check(evicted == evict_events - epoch_evictions, "every eviction hands exactly one fragment over");
            $display("  epoch: %0d rows, %0d evictions, %0d fragments, %0d records", sent_count - epoch_row,
                     evict_events - epoch_evictions, fragment_count - epoch_fragment, record_count - epoch_record);

            epoch_row = sent_count;
            epoch_fragment = fragment_count;
            epoch_record = record_count;
            epoch_evictions = evict_events;
            readout_errors = 0;
        end
    endtask

    // query steps

    task begin_scenario;
        input [8*80-1:0] name;
        begin
            scenario_name = name;
            scenario_failed = failed;
            $display("%0s", name);
        end
    endtask

    task end_scenario;
        begin
            check(spill_errors == 0, "spill port protocol on every cycle");
            spill_errors = 0;
            check(token_errors == 0, "no token leaves that was not sent");
            token_errors = 0;
            check(flush_done_events == flush_starts, "one flush_done for every flush");
            flush_done_events = flush_starts;
            if (failed == scenario_failed)
                $display("PASS %0s", scenario_name);
            else
                $display("FAIL %0s: %0d checks failed", scenario_name, failed - scenario_failed);
        end
    endtask

    task wait_driven;
        integer timeout;
        begin
            timeout = 0;
            while (driven_count < sent_count && timeout < TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(driven_count == sent_count, "the engine takes every queued row");
        end
    endtask

    task forget_query;
        begin
            sent_count = 0;
            driven_count = 0;
            delay_index = -1;
            delay_left = 0;
            token_count = 0;
            tokens_driven = 0;
            tokens_out = 0;
            record_count = 0;
            fragment_count = 0;
            epoch_row = 0;
            epoch_fragment = 0;
            epoch_record = 0;
            epoch_evictions = evict_events;
            readout_errors = 0;
            flushing = 1'b0;
        end
    endtask

    task start_query;
        input integer limit;
        integer timeout;
        begin
            @(negedge clock);
            wait_driven;
            query_limit = limit;
            clear = 1'b1;
            @(negedge clock);
            clear = 1'b0;
            forget_query;
            @(negedge clock);
            timeout = 0;
            while ((busy || !in_ready) && timeout < 5000) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(!busy && in_ready, "clear finishes");
        end
    endtask

    // a clear or a reset with rows and a fragment in flight; the rows of the new epoch
    // are offered from the first cycle after it
    task interrupt;
        input use_reset;
        input integer groups;
        integer timeout;
        integer entry;
        begin
            settle_errors = 0;
            hold_input = 1'b1;
            @(negedge clock);
            if (use_reset)
                reset_n = 1'b0;
            else
                clear = 1'b1;
            settling = 1'b1;
            settle_busy = 1'b0;
            @(negedge clock);
            clear = 1'b0;
            forget_query;
            for (entry = 0; entry < 1000; entry = entry + 1)
                send_row({$random(seed)} % groups, {$random(seed), $random(seed)});
            hold_input = 1'b0;
            if (use_reset) begin
                repeat (3) @(negedge clock);
                reset_n = 1'b1;
            end
            timeout = 0;
            while (settling && timeout < 5000) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(settle_busy && !settling, "busy is raised for the clear and falls again");
            check(settle_errors == 0, "no row is taken in reset or before the clear has finished");
        end
    endtask

    task wait_tokens;
        integer timeout;
        begin
            timeout = 0;
            while (tokens_out < token_count && timeout < TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(tokens_out == token_count, "every end token leaves");
        end
    endtask

    task drain;
        integer timeout;
        integer done;
        begin
            done = drain_done_events;
            drain_start = 1'b1;
            @(negedge clock);
            drain_start = 1'b0;
            timeout = 0;
            while (drain_done_events == done && timeout < 4 * TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(drain_done_events == done + 1, "read-out finishes");
            repeat (3) @(negedge clock);
        end
    endtask

    task flush;
        integer timeout;
        integer done;
        integer evictions;
        begin
            done = flush_done_events;
            evictions = flush_evict_events;
            flush_start = 1'b1;
            @(negedge clock);
            flush_start = 1'b0;
            timeout = 0;
            while (flush_done_events == done && timeout < TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            repeat (50) @(negedge clock);
            check(flush_done_events == done + 1, "flush_done pulses once");
            check(flush_evict_events == evictions, "event_evict stays low during the flush");
            check(!flush_done_open && fragment_count == flush_done_fragments && !spill_open && !spill_request,
                  "no fragment after flush_done");
        end
    endtask

    // read-out after a flush returns nothing
    task drain_empty;
        integer records;
        begin
            records = record_count;
            drain;
            check(record_count == records, "read-out after a flush returns no groups");
            epoch_record = record_count;
        end
    endtask

    task finish_drain;
        begin
            send_token;
            send_token;
            wait_tokens;
            drain;
            check_epoch;
        end
    endtask

    task finish_flush;
        input read_out;
        begin
            send_token;
            send_token;
            wait_tokens;
            flush;
            check_epoch;
            if (read_out)
                drain_empty;
        end
    endtask

    // one token right behind the rows, and the flush or read-out starts in the cycle after it leaves
    task finish_at_token;
        input use_flush;
        integer timeout;
        begin
            send_token;
            timeout = 0;
            while (tokens_out < token_count && timeout < TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(tokens_out == token_count, "the end token leaves");
            if (use_flush) begin
                flush;
                check_epoch;
                drain_empty;
            end else begin
                drain;
                check_epoch;
            end
        end
    endtask

    // scenarios

    integer group;
    integer row;
    integer count;
    integer other;
    integer index;
    integer start_cycle;
    integer base;

    task layout_random;
        begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_set[group] = {$random(seed)} % 512;
                group_tag[group] = $random(seed);
            end
        end
    endtask

    // distinct sets for groups 0 to 511
    task layout_spread;
        begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_set[group] = group * 7 + seed;
                group_tag[group] = group * 5 + 1;
            end
        end
    endtask

    task arm_injection;
        input [2:0] memory;
        input       twice;
        input integer width;
        begin
            inject_memory = memory;
            inject_double = twice;
            inject_first = {$random(seed)} % width;
            inject_second = (inject_first + 1 + {$random(seed)} % (width - 1)) % width;
            inject_arm = 1'b1;
        end
    endtask

    task wait_injection;
        integer timeout;
        begin
            timeout = 0;
            while (inject_arm && timeout < TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(!inject_arm, "the armed flip is written");
            inject_arm = 1'b0;
        end
    endtask

    task interrupt_in_flight;
        input use_reset;
        begin
            begin_scenario(use_reset ? "reset with rows and a fragment in flight"
                                     : "clear with rows and a fragment in flight");
            grant_percent = 20;
            grant_delay = 30;
            start_query(8);
            for (row = 0; row < 4000; row = row + 1)
                send_row({$random(seed)} % 300, {$random(seed), $random(seed)});
            count = 0;
            while (!(spill_open && spill_header && driven_count > 1500) && count < TIMEOUT) begin
                @(negedge clock);
                count = count + 1;
            end
            check(spill_open && spill_header, "a fragment is in flight");
            interrupt(use_reset, 300);
            finish_drain;
            end_scenario;
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed_number))
            $display("seed %0d", seed_number);
        seed = seed_number;
        layout_random;
        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        repeat (3) @(negedge clock);
        while (busy)
            @(negedge clock);

        begin_scenario("accepts with rows of the same and other groups right behind");
        start_query(4);
        other = 0;
        for (row = 0; row < 4000; row = row + 1) begin
            if ({$random(seed)} % 2)
                other = {$random(seed)} % 40;
            send_row(other, {16'd0, row[15:0], $random(seed)});
        end
        finish_drain;
        end_scenario;

        begin_scenario("accepts everywhere, N = 31");
        start_query(31);
        for (row = 0; row < 4000; row = row + 1)
            send_row({$random(seed)} % 100, {16'd0, row[15:0], $random(seed)});
        finish_drain;
        end_scenario;

        begin_scenario("new groups in different sets back to back");
        layout_spread;
        start_query(3);
        for (group = 0; group < 120; group = group + 1)
            send_row(group, {$random(seed), $random(seed)});
        for (row = 0; row < 240; row = row + 1)
            send_row({$random(seed)} % 120, {$random(seed), $random(seed)});
        for (group = 120; group < 250; group = group + 1)
            send_row(group, {$random(seed), $random(seed)});
        for (row = 0; row < 1000; row = row + 1)
            send_row({$random(seed)} % 250, {$random(seed), $random(seed)});
        finish_drain;
        end_scenario;

        begin_scenario("evictions with rows queued behind, N = 2");
        layout_random;
        grant_percent = 30;
        grant_delay = 40;
        start_query(2);
        for (row = 0; row < 8000; row = row + 1)
            send_row({$random(seed)} % 600, {$random(seed), $random(seed)});
        finish_drain;
        check(fragment_count > 100, "evictions happen");
        end_scenario;

        begin_scenario("a full set and a full overflow store");
        grant_percent = 60;
        grant_delay = 10;
        for (group = 0; group < 24; group = group + 1) begin
            group_set[group] = 9'd77;
            group_tag[group] = 16'h0100 + group;
        end
        start_query(3);
        for (row = 0; row < 5000; row = row + 1)
            if ({$random(seed)} % 2)
                send_row({$random(seed)} % 24, {$random(seed), $random(seed)});
            else
                send_row(100 + {$random(seed)} % 200, {$random(seed), $random(seed)});
        finish_drain;
        end_scenario;

        begin_scenario("repeated set and tag");
        layout_random;
        for (group = 0; group < 4; group = group + 1) begin
            group_set[group] = 9'd33;
            group_tag[group] = 16'h1234;
            group_set[group + 5] = 9'd34;
            group_tag[group + 5] = 16'h1234;
        end
        group_set[4] = 9'd33;
        group_tag[4] = 16'h4321;
        start_query(5);
        other = 0;
        for (row = 0; row < 2000; row = row + 1) begin
            if ({$random(seed)} % 3 == 0)
                other = {$random(seed)} % 9;
            send_row(other, {$random(seed), $random(seed)});
        end
        finish_drain;
        end_scenario;

        begin_scenario("end token right behind squashed rows");
        grant_percent = 100;
        grant_delay = 0;
        layout_random;
        for (count = 0; count < 24; count = count + 1) begin
            start_query(1 + count % 3);
            base = 10 * count;
            case (count % 4)
                0: begin
                    send_row(base, 64'd11);
                    send_row_after(count / 8, base, 64'd12);
                end
                1: begin
                    send_row(base, 64'd5);
                    send_token;
                    wait_tokens;
                    send_row(base, 64'd20);
                    send_row(base + 1, 64'd21);
                    send_row_after(count / 8, base, 64'd22);
                end
                2: begin
                    for (group = base; group < base + 6; group = group + 1)
                        send_row(group, {32'd0, $random(seed)});
                    send_row(base, 64'd1 << 40);
                end
                default: begin
                    group_set[base + 1] = group_set[base];
                    send_row(base, 64'd3);
                    send_row(base + 1, 64'd7);
                    send_row(base + 1, 64'd9);
                end
            endcase
            finish_at_token(count % 2 == 0);
        end
        end_scenario;

        begin_scenario("one group accepting while other groups stream, more than 21 between");
        layout_random;
        start_query(8);
        for (row = 0; row < 1500; row = row + 1) begin
            send_row(0, {32'd1 + row, $random(seed)});
            count = {$random(seed)} % 8 == 0 ? 22 + {$random(seed)} % 10 : {$random(seed)} % 4;
            for (index = 0; index < count; index = index + 1)
                send_row(1 + {$random(seed)} % 80, {$random(seed), $random(seed)});
        end
        finish_drain;
        end_scenario;

        begin_scenario("one group accepting while other groups stream, with evictions");
        grant_percent = 50;
        grant_delay = 20;
        start_query(3);
        for (row = 0; row < 1500; row = row + 1) begin
            send_row(0, {32'd1 + row, $random(seed)});
            count = {$random(seed)} % 6 == 0 ? 22 + {$random(seed)} % 10 : {$random(seed)} % 4;
            for (index = 0; index < count; index = index + 1)
                send_row(1 + {$random(seed)} % 300, {$random(seed), $random(seed)});
        end
        finish_drain;
        end_scenario;

        begin_scenario("flush after the tokens, then a second epoch");
        layout_random;
        grant_percent = 40;
        grant_delay = 15;
        out_ready_percent = 70;
        start_query(6);
        flush;
        check(fragment_count == 0, "an empty engine spills nothing");
        send_token;
        send_token;
        wait_tokens;
        flush;
        check(fragment_count == 0, "an engine that saw only tokens spills nothing");
        drain_empty;
        for (row = 0; row < 5000; row = row + 1)
            send_row({$random(seed)} % 300, {$random(seed), $random(seed)});
        finish_flush(1'b0);
        for (row = 0; row < 2000; row = row + 1)
            send_row({$random(seed)} % 60, {$random(seed), $random(seed)});
        finish_drain;
        start_query(4);
        for (row = 0; row < 3000; row = row + 1)
            send_row({$random(seed)} % 200, {$random(seed), $random(seed)});
        finish_flush(1'b1);
        end_scenario;

        begin_scenario("hot group rejected at the root");
        grant_percent = 100;
        grant_delay = 0;
        out_ready_percent = 100;
        gap_percent = 0;
        start_query(31);
        for (row = 0; row < 31; row = row + 1)
            send_row(7, 64'hFFFF_0000_0000_0000 + row);
        for (row = 0; row < 3000; row = row + 1)
            send_row(7, {32'd0, $random(seed)});
        base = handshakes;
        while (handshakes - base < 531)
            @(negedge clock);
        start_cycle = cycle;
        while (handshakes - base < 1531)
            @(negedge clock);
        $display("  1000 rows taken in %0d cycles", cycle - start_cycle);
        check(cycle - start_cycle <= 1020, "at least 0.98 rows per clock");
        finish_drain;
        end_scenario;

        begin_scenario("single flip in the metadata");
        layout_random;
        start_query(6);
        for (group = 0; group < 80; group = group + 1)
            send_row(group, {$random(seed), $random(seed)});
        wait_driven;
        count = fixed_events;
        other = fatal_events;
        arm_injection(3'd7, 1'b0, 6);
        for (row = 0; row < 2000; row = row + 1)
            send_row({$random(seed)} % 80, {16'd0, row[15:0], $random(seed)});
        wait_injection;
        finish_drain;
        $display("  %0d corrected, %0d uncorrectable", fixed_events - count, fatal_events - other);
        check(fixed_events > count && fatal_events == other, "the flip is corrected");
        end_scenario;

        begin_scenario("single flip in the key store");
        start_query(6);
        for (group = 0; group < 80; group = group + 1)
            send_row(group, {$random(seed), $random(seed)});
        wait_driven;
        count = fixed_events;
        other = fatal_events;
        arm_injection(3'd1, 1'b0, 72);
        for (group = 80; group < 84; group = group + 1)
            send_row(group, {$random(seed), $random(seed)});
        for (row = 0; row < 2000; row = row + 1)
            send_row({$random(seed)} % 84, {16'd0, row[15:0], $random(seed)});
        wait_injection;
        finish_drain;
        $display("  %0d corrected, %0d uncorrectable", fixed_events - count, fatal_events - other);
        check(fixed_events > count && fatal_events == other, "the flip is corrected");
        end_scenario;

        begin_scenario("double flips are uncorrectable");
        for (index = 0; index < 2; index = index + 1) begin
            start_query(6);
            for (group = 0; group < 80; group = group + 1)
                send_row(group, {$random(seed), $random(seed)});
            wait_driven;
            count = fatal_events;
            if (index == 0)
                arm_injection(3'd7, 1'b1, 6);
            else
                arm_injection(3'd1, 1'b1, 72);
            for (group = 80; group < 84; group = group + 1)
                send_row(group, {$random(seed), $random(seed)});
            for (row = 0; row < 2000; row = row + 1)
                send_row({$random(seed)} % 84, {16'd0, row[15:0], $random(seed)});
            wait_injection;
            row = 0;
            while (fatal_events == count && row < TIMEOUT) begin
                @(negedge clock);
                row = row + 1;
            end
            $display("  memory %0d: %0d uncorrectable", index == 0 ? 7 : 1, fatal_events - count);
            check(fatal_events > count, "event_ecc_fatal is raised");
            wait_driven;
        end
        end_scenario;

        begin_scenario("single flips in the levels during evictions");
        grant_percent = 50;
        grant_delay = 10;
        for (index = 2; index <= 6; index = index + 1) begin
            layout_random;
            start_query(31);
            for (row = 0; row < 2000; row = row + 1)
                send_row({$random(seed)} % 200, {$random(seed), $random(seed)});
            wait_driven;
            count = fixed_events;
            other = fatal_events;
            arm_injection(index, 1'b0, 72);
            for (row = 0; row < 3000; row = row + 1)
                send_row({$random(seed)} % 200, {$random(seed), $random(seed)});
            wait_injection;
            finish_drain;
            $display("  memory %0d: %0d corrected, %0d uncorrectable", index, fixed_events - count,
                     fatal_events - other);
            check(fatal_events == other, "a single flip is never uncorrectable");

            // a root word can be replaced by the next sift before any probe reads it
            if (index != 2)
                check(fixed_events > count, "the flip is found and corrected");
        end
        end_scenario;

        begin_scenario("rank zero rows and ties, with evictions");
        start_query(5);
        for (row = 0; row < 5000; row = row + 1)
            send_row({$random(seed)} % 300, {$random(seed)} % 3 == 0 ? 64'd0 : {$random(seed)} % 8);
        finish_drain;
        end_scenario;

        begin_scenario("N = 31 with evictions");
        start_query(31);
        for (row = 0; row < 8000; row = row + 1)
            send_row({$random(seed)} % 200, {$random(seed), $random(seed)});
        finish_drain;
        end_scenario;

        begin_scenario("tokens in the middle of traffic");
        start_query(5);
        for (row = 0; row < 6000; row = row + 1) begin
            send_row({$random(seed)} % 250, {$random(seed), $random(seed)});
            if ({$random(seed)} % 300 == 0)
                send_token;
        end
        finish_drain;
        end_scenario;

        interrupt_in_flight(1'b0);
        interrupt_in_flight(1'b1);

        begin_scenario("random mix with stalls");
        for (count = 0; count < 3; count = count + 1) begin
            layout_random;
            gap_percent = {$random(seed)} % 30;
            out_ready_percent = 50 + {$random(seed)} % 51;
            grant_percent = 20 + {$random(seed)} % 81;
            grant_delay = {$random(seed)} % 30;
            start_query(1 + {$random(seed)} % 31);
            other = 20 + {$random(seed)} % 400;
            for (row = 0; row < 3000; row = row + 1) begin
                send_row({$random(seed)} % other, {$random(seed), $random(seed)});
                if (row == 1500 && count == 1)
                    finish_flush(1'b0);
            end
            if (count == 2)
                finish_flush(1'b1);
            else
                finish_drain;
        end
        end_scenario;

        $display("%0d corrected, %0d uncorrectable, %0d evictions", fixed_events, fatal_events, evict_events);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL %0s: time-out (seed %0d, cycle %0d)", scenario_name, seed_number, cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
