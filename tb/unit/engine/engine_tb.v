`timescale 1ns / 1ps

module engine_tb;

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
    reg          fragment_open = 1'b0;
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
    localparam FRAGMENTS = 12288;

    // groups: key low word is the group number, set and tag are chosen per group
    reg [8:0]  group_set [0:GROUPS-1];
    reg [15:0] group_tag [0:GROUPS-1];

    function [63:0] key_of;
        input integer group;
        begin
            key_of = {32'h5EED0000 ^ group * 32'h9E3779B1, group[31:0]};
        end
    endfunction

    // rows of the current query in arrival order, tokens are entries with group -1
    integer    row_group [0:ROWS-1];
    reg [63:0] row_rank  [0:ROWS-1];
    integer    row_next  [0:ROWS-1];
    integer    row_delay [0:ROWS-1];
    integer    delay_left = 0;
    integer    sent_count;
    integer    driven_count;
    integer    group_head [0:GROUPS-1];
    integer    group_tail [0:GROUPS-1];
    integer    committed_count;
    integer    token_count;
    integer    token_seen;

    // read-out records and spilled fragments
    integer    record_count;
    reg [63:0] record_key  [0:RECORDS-1];
    integer    record_fill [0:RECORDS-1];
    integer    record_beats [0:RECORDS-1];
    reg [31:0] record_rows [0:RECORDS-1];
    reg [63:0] record_rank [0:RECORDS*31-1];
    integer    fragment_count;
    reg [63:0] fragment_key  [0:FRAGMENTS-1];
    integer    fragment_fill [0:FRAGMENTS-1];
    reg [31:0] fragment_rows [0:FRAGMENTS-1];
    reg [63:0] fragment_slot [0:FRAGMENTS*31-1];

    integer passed = 0;
    integer failed = 0;
    integer fixed_events = 0;
    integer fatal_events = 0;
    integer evict_events = 0;
    integer retry_events = 0;
    integer late_retry_events = 0;
    integer order_errors = 0;
    integer token_errors = 0;
    integer gap_percent = 0;
    integer out_ready_percent = 100;
    integer spill_ready_percent = 100;
    integer seed = 1;
    integer only = -1;
    integer layout_sets = 512;
    integer layout_tags = 65536;
    integer token_wait = 400000;
    integer scenario = 0;

    // accepts that keep the rows behind them, and what meets their launch cycle
    integer keep_accepts = 0;
    integer write_squashes = 0;
    integer write_holds = 0;
    integer write_decisions = 0;
    integer write_accepts = 0;
    integer write_allocates = 0;
    integer write_evicts = 0;
    integer write_read_errors = 0;
    integer write_retries_behind = 0;
    integer probe_reports = 0;
    integer over_reports;
    integer event_misses;

    function run;
        input integer dummy;
        begin
            run = only < 0 || only == scenario;
            scenario = scenario + 1;
        end
    endfunction

    task check;
        input condition;
        input [8*64-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s (at %0t)", name, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // row driver, rows go in the order they were queued

    always @(posedge clock) begin
        if (in_valid && in_ready)
            driven_count <= driven_count + 1;
    end

    always @(posedge clock)
        if (in_valid && in_ready)
            delay_left <= driven_count + 1 < sent_count ? row_delay[driven_count + 1] : 0;
        else if (!in_valid && delay_left > 0)
            delay_left <= delay_left - 1;

    always @(negedge clock) begin
        if (reset_n && driven_count < sent_count && delay_left == 0
                && ({$random(seed)} % 100) >= gap_percent) begin
            in_valid <= 1'b1;
            in_token <= row_group[driven_count] < 0;
            in_key <= row_group[driven_count] < 0 ? 64'd0 : key_of(row_group[driven_count]);
            in_rank <= row_rank[driven_count];
            in_set <= row_group[driven_count] < 0 ? 9'd0 : group_set[row_group[driven_count]];
            in_tag <= row_group[driven_count] < 0 ? 16'd0 : group_tag[row_group[driven_count]];
        end else
            in_valid <= 1'b0;
        out_ready <= ({$random(seed)} % 100) < out_ready_percent;
        spill_grant <= !fragment_open && ({$random(seed)} % 100) < spill_ready_percent;
    end

    task send_row;
        input integer group;
        input [63:0] rank;
        begin
            row_group[sent_count] = group;
            row_rank[sent_count] = rank;
            row_next[sent_count] = -1;
            row_delay[sent_count] = 0;
            if (group_head[group] >= 0)
                row_next[group_tail[group]] = sent_count;
            else
                group_head[group] = sent_count;
            group_tail[group] = sent_count;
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

    task send_token;
        begin
            row_delay[sent_count] = 0;
            row_group[sent_count] = -1;
            row_rank[sent_count] = 64'd0;
            sent_count = sent_count + 1;
            token_count = token_count + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // monitors

    // every commit must be the oldest row of its group not yet committed
    wire       commit = dut.s4_commit && dut.s4_decision != 2'd3;
    integer    commit_group;

    always @(posedge clock) begin
        if (reset_n && commit) begin
            commit_group = dut.s4_key[31:0];
            if (commit_group >= GROUPS || group_head[commit_group] < 0) begin
                order_errors = order_errors + 1;
                if (order_errors < 5)
                    $display("  commit of group %0d with no row outstanding", commit_group);
            end else if (row_rank[group_head[commit_group]] !== dut.s4_rank) begin
                order_errors = order_errors + 1;
                if (order_errors < 5)
                    $display("  group %0d committed rank %h ahead of %h", commit_group, dut.s4_rank,
                             row_rank[group_head[commit_group]]);
            end else begin
                group_head[commit_group] = row_next[group_head[commit_group]];
                committed_count = committed_count + 1;
            end
        end
        if (reset_n && token_out) begin
            token_seen = token_seen + 1;
            // every row queued ahead of this token must be committed
            if (committed_count < rows_before_token(token_seen)) begin
                token_errors = token_errors + 1;
                $display("  token %0d left with %0d of %0d rows committed", token_seen, committed_count,
                         rows_before_token(token_seen));
            end
        end
        if (event_ecc_fixed)
            fixed_events = fixed_events + 1;
        if (event_ecc_fatal)
            fatal_events = fatal_events + 1;
        if (event_evict)
            evict_events = evict_events + 1;
        if (dut.s3_retry || dut.s4_retry)
            retry_events = retry_events + 1;
        if (dut.s4_retry)
            late_retry_events = late_retry_events + 1;
        if (dut.probe_fixed)
            probe_reports = probe_reports + 1;
        if (dut.s4_accept && dut.s4_keeps_younger)
            keep_accepts = keep_accepts + 1;
        if (dut.squash_1 || dut.squash_2 || dut.squash_3)
            write_squashes = write_squashes + 1;
        if (dut.write_check && dut.sift_hold)
            write_holds = write_holds + 1;
        if (dut.write_check && !dut.sift_hold && dut.s4_valid) begin
            write_decisions = write_decisions + 1;
            if (dut.s4_accept)
                write_accepts = write_accepts + 1;
            if (dut.s4_allocate)
                write_allocates = write_allocates + 1;
            if (dut.s4_evict)
                write_evicts = write_evicts + 1;
            if (dut.s4_error)
                write_read_errors = write_read_errors + 1;
        end
        if (dut.write_check && !dut.sift_hold && dut.s2_valid && dut.s2_retry)
            write_retries_behind = write_retries_behind + 1;
        if (inject_done)
            inject_arm <= 1'b0;
    end

    // An accept or allocation at S4 writes its metadata in the next cycle, in which no
    // row issues, and launches its sift there or in the first cycle without a sift hold.
    reg     commit_before = 1'b0;
    reg     launch_waits = 1'b0;
    integer write_errors = 0;

    always @(posedge clock) begin
        if (reset_n && commit_before && (!dut.metadata_write || dut.issue))
            write_errors = write_errors + 1;
        if (reset_n && (commit_before || launch_waits) && !dut.sift_hold && !dut.clear_start
                && !dut.sift.take_launch)
            write_errors = write_errors + 1;
        launch_waits <= reset_n && (commit_before || launch_waits) && dut.sift_hold && !dut.clear_start;
        commit_before <= reset_n && (dut.s4_accept || dut.s4_allocate) && !dut.clear_start;
    end

    function integer rows_before_token;
        input integer token;
        integer index;
        integer tokens;
        begin
            rows_before_token = 0;
            tokens = 0;
            for (index = 0; index < sent_count && tokens < token; index = index + 1)
                if (row_group[index] < 0)
                    tokens = tokens + 1;
                else
                    rows_before_token = rows_before_token + 1;
        end
    endfunction

    // read-out beats and fragments, a grant is held low from a fragment's start to its last beat
    integer spill_index;
    integer fragment_beats;

    always @(posedge clock) begin
        if (reset_n && out_valid && out_ready) begin
            if (out_header) begin
                record_key[record_count] = out_key;
                record_fill[record_count] = out_fill;
                record_rows[record_count] = out_count;
                record_beats[record_count] = 0;
                record_count = record_count + 1;
            end else if (record_count > 0) begin
                record_rank[(record_count - 1) * 31 + record_beats[record_count - 1]] = out_rank;
                record_beats[record_count - 1] = record_beats[record_count - 1] + 1;
            end
        end
        if (reset_n && spill_request && spill_grant)
            fragment_open = 1'b1;
        if (reset_n && spill_valid && spill_first) begin
            fragment_key[fragment_count] = spill_data;
            fragment_fill[fragment_count] = spill_fill;
            fragment_rows[fragment_count] = spill_count;
            for (spill_index = 0; spill_index < 31; spill_index = spill_index + 1)
                fragment_slot[fragment_count * 31 + spill_index] = 64'd0;
            fragment_beats = 0;
            fragment_count = fragment_count + 1;
        end else if (reset_n && spill_valid && fragment_count > 0 && fragment_beats < 31) begin
            fragment_slot[(fragment_count - 1) * 31 + fragment_beats] = spill_data;
            fragment_beats = fragment_beats + 1;
        end
        if (reset_n && spill_valid && spill_last || clear)
            fragment_open = 1'b0;
    end

    // ------------------------------------------------------------------
    // reference top-N and the comparison, candidates are kept per group

    reg [63:0] best_rank [0:GROUPS*31-1];
    integer    best_count [0:GROUPS-1];
    reg [63:0] held_rank [0:GROUPS*31-1];
    integer    held_count [0:GROUPS-1];
    integer    held_sources [0:GROUPS-1];
    integer    sent_rows [0:GROUPS-1];
    integer    held_rows [0:GROUPS-1];

    task keep_best;
        input integer group;
        input [63:0] rank;
        integer index;
        integer lowest;
        begin
            if (best_count[group] < query_limit) begin
                best_rank[group*31 + best_count[group]] = rank;
                best_count[group] = best_count[group] + 1;
            end else begin
                lowest = 0;
                for (index = 1; index < best_count[group]; index = index + 1)
                    if (best_rank[group*31 + index] < best_rank[group*31 + lowest])
                        lowest = index;
                if (rank > best_rank[group*31 + lowest])
                    best_rank[group*31 + lowest] = rank;
            end
        end
    endtask

    task sort_best;
        input integer group;
        integer pass;
        integer index;
        reg [63:0] swap;
        begin
            for (pass = 0; pass < best_count[group]; pass = pass + 1)
                for (index = 0; index + 1 < best_count[group]; index = index + 1)
                    if (best_rank[group*31 + index] > best_rank[group*31 + index + 1]) begin
                        swap = best_rank[group*31 + index];
                        best_rank[group*31 + index] = best_rank[group*31 + index + 1];
                        best_rank[group*31 + index + 1] = swap;
                    end
        end
    endtask

    // the merge takes every non-zero slot of a fragment, then zeros up to its f
    task compare_results;
        input [8*64-1:0] name;
        integer group;
        integer row;
        integer index;
        integer slot;
        integer nonzero;
        integer mismatches;
        begin
            mismatches = 0;
            if (fragment_count >= FRAGMENTS || record_count >= RECORDS) begin
                mismatches = mismatches + 1;
                $display("  more fragments or records than the testbench keeps");
            end

            // reference
            for (group = 0; group < GROUPS; group = group + 1) begin
                best_count[group] = 0;
                sent_rows[group] = 0;
                held_rows[group] = 0;
            end
            for (row = 0; row < sent_count; row = row + 1)
                if (row_group[row] >= 0) begin
                    keep_best(row_group[row], row_rank[row]);
                    sent_rows[row_group[row]] = sent_rows[row_group[row]] + 1;
                end
            for (group = 0; group < GROUPS; group = group + 1) begin
                sort_best(group);
                held_count[group] = best_count[group];
                for (index = 0; index < best_count[group]; index = index + 1)
                    held_rank[group*31 + index] = best_rank[group*31 + index];
                best_count[group] = 0;
                held_sources[group] = 0;
            end

            // what the engine returned, read-out records and spilled fragments
            for (index = 0; index < record_count; index = index + 1) begin
                group = record_key[index][31:0];
                if (group >= GROUPS || record_key[index] != key_of(group)) begin
                    mismatches = mismatches + 1;
                    $display("  record with unknown key %h", record_key[index]);
                end else begin
                    held_sources[group] = held_sources[group] + 1;
                    held_rows[group] = held_rows[group] + record_rows[index];
                    if (held_sources[group] > 1 && fragment_count == 0)
                        mismatches = mismatches + 1;
                    if (record_beats[index] != record_fill[index])
                        mismatches = mismatches + 1;
                    for (slot = 0; slot < record_beats[index]; slot = slot + 1) begin
                        if (slot > 0 && record_rank[index*31 + slot] < record_rank[index*31 + slot - 1])
                            mismatches = mismatches + 1;
                        keep_best(group, record_rank[index*31 + slot]);
                    end
                end
            end
            for (index = 0; index < fragment_count; index = index + 1) begin
                group = fragment_key[index][31:0];
                if (group >= GROUPS || fragment_key[index] != key_of(group))
                    mismatches = mismatches + 1;
                else begin
                    held_sources[group] = held_sources[group] + 1;
                    held_rows[group] = held_rows[group] + fragment_rows[index];
                    nonzero = 0;
                    for (slot = 0; slot < query_limit; slot = slot + 1)
                        if (fragment_slot[index*31 + slot] != 64'd0) begin
                            nonzero = nonzero + 1;
                            keep_best(group, fragment_slot[index*31 + slot]);
                        end
                    for (slot = nonzero; slot < fragment_fill[index]; slot = slot + 1)
                        keep_best(group, 64'd0);
                end
            end

            for (group = 0; group < GROUPS; group = group + 1) begin
                sort_best(group);
                if ((held_count[group] > 0) != (held_sources[group] > 0))
                    mismatches = mismatches + 1;
                if (held_rows[group] != sent_rows[group]) begin
                    if (mismatches < 4)
                        $display("  group %0d counts %0d rows, %0d sent", group, held_rows[group],
                                 sent_rows[group]);
                    mismatches = mismatches + 1;
                end
                if (best_count[group] != held_count[group]) begin
                    if (mismatches < 4)
                        $display("  group %0d holds %0d rows, expected %0d", group, best_count[group],
                                 held_count[group]);
                    mismatches = mismatches + 1;
                end else
                    for (index = 0; index < held_count[group]; index = index + 1)
                        if (best_rank[group*31 + index] !== held_rank[group*31 + index]) begin
                            if (mismatches < 4)
                                $display("  group %0d rank %0d is %h, expected %h", group, index,
                                         best_rank[group*31 + index], held_rank[group*31 + index]);
                            mismatches = mismatches + 1;
                        end
            end
            check(mismatches == 0, name);
        end
    endtask

    // ------------------------------------------------------------------
    // directory, overflow store and metadata agree: one way per live heap, one heap per key

    task check_ownership;
        input [8*64-1:0] name;
        integer set;
        integer way;
        integer heap;
        integer other;
        integer errors;
        integer ways [0:127];
        reg [103:0] word;
        reg [24:0] meta;
        begin
            errors = 0;
            for (heap = 0; heap < 128; heap = heap + 1)
                ways[heap] = 0;
            for (set = 0; set < 512; set = set + 1) begin
                word = dut.directory.memory[set];
                for (way = 0; way < 4; way = way + 1)
                    if (word[24*way + 23])
                        ways[word[24*way +: 7]] = ways[word[24*way +: 7]] + 1;
            end
            for (way = 0; way < 8; way = way + 1)
                if (dut.overflow_valid[way])
                    ways[dut.overflow_heap[way]] = ways[dut.overflow_heap[way]] + 1;
            for (heap = 0; heap < 128; heap = heap + 1) begin
                meta = dut.metadata[heap];
                if (meta[0] && ways[heap] != 1 || !meta[0] && ways[heap] != 0) begin
                    if (errors < 4)
                        $display("  heap %0d valid %0d has %0d ways", heap, meta[0], ways[heap]);
                    errors = errors + 1;
                end
                for (other = heap + 1; other < 128; other = other + 1)
                    if (meta[0] && dut.metadata[other][0]
                            && dut.key_store.memory[heap][63:0] == dut.key_store.memory[other][63:0])
                        errors = errors + 1;
            end
            check(errors == 0, name);
        end
    endtask

    // ------------------------------------------------------------------
    // query steps

    task reset_query;
        integer group;
        begin
            sent_count = 0;
            driven_count = 0;
            committed_count = 0;
            token_count = 0;
            token_seen = 0;
            record_count = 0;
            fragment_count = 0;
            order_errors = 0;
            token_errors = 0;
            write_errors = 0;
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_head[group] = -1;
                group_tail[group] = -1;
            end
        end
    endtask

    task start_query;
        input integer limit;
        begin
            @(negedge clock);
            while (driven_count < sent_count)
                @(negedge clock);
            reset_query;
            query_limit = limit;
            clear = 1'b1;
            @(negedge clock);
            clear = 1'b0;
            @(negedge clock);
            while (busy)
                @(negedge clock);
        end
    endtask

    // clear raised in the cycle of the last row offered, which the engine drops
    reg syndrome_changed;

    task abort;
        begin
            clear = 1'b1;
            syndrome_changed = dut.sift.running && dut.sift.fix_select_next == 3'd0
                            && dut.sift.word_syndrome[0] !== dut.sift.held_syndrome[0];
            @(negedge clock);
            clear = 1'b0;
            @(negedge clock);
            while (busy)
                @(negedge clock);
        end
    endtask

    function integer heap_of;
        input integer group;
        integer heap;
        begin
            heap_of = -1;
            for (heap = 0; heap < 128; heap = heap + 1)
                if (dut.metadata[heap][0] && dut.key_store.memory[heap][63:0] == key_of(group))
                    heap_of = heap;
        end
    endfunction

    task wait_tokens;
        integer timeout;
        begin
            timeout = 0;
            while (token_seen < token_count && timeout < token_wait) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(token_seen == token_count, "every end token left");
        end
    endtask

    task drain;
        integer timeout;
        begin
            @(negedge clock);
            drain_start = 1'b1;
            @(negedge clock);
            drain_start = 1'b0;
            timeout = 0;
            while (!drain_done && timeout < 2000000) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(drain_done, "read-out finished");
            repeat (3) @(negedge clock);
        end
    endtask

    // the usual end of a query: two tokens, read-out and every check
    task end_query;
        input [8*64-1:0] name;
        begin
            send_token;
            send_token;
            wait_tokens;
            check(order_errors == 0, "rows of one group commit in arrival order");
            check(token_errors == 0, "no token leaves ahead of a row");
            check(committed_count == sent_count - token_count, "every row committed once");
            check(write_errors == 0, "commits write after S4 with no issue and launch once");
            check_ownership("one way per live heap and one heap per key");
            drain;
            compare_results(name);
        end
    endtask

    // ------------------------------------------------------------------
    // scenarios

    integer group;
    integer row;
    integer count;
    integer previous;
    integer cycles;
    integer memory;
    integer flip_heap;
    reg [63:0] rank;

    task layout_random;
        input integer groups;
        begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_set[group] = {$random(seed)} % layout_sets;
                group_tag[group] = {$random(seed)} % layout_tags;
            end
        end
    endtask

    task arm_injection;
        input [2:0] which;
        input twice;
        begin
            inject_memory = which;
            inject_double = twice;
            inject_first = which == 3'd0 ? {$random(seed)} % 104 : which == 3'd7 ? {$random(seed)} % 25
                         : {$random(seed)} % 72;
            inject_second = (inject_first + 1 + {$random(seed)} % 20)
                          % (which == 3'd0 ? 104 : which == 3'd7 ? 25 : 72);
            inject_arm = 1'b1;
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        // Fewer sets and tags than the default put groups on shared sets and tags. The
        // twelve ways of a set then thrash at N = 31, so the tokens get a longer wait.
        if ($value$plusargs("sets=%d", layout_sets)) begin
            $display("layout on %0d sets", layout_sets);
            token_wait = 8000000;
        end
        if ($value$plusargs("tags=%d", layout_tags))
            $display("layout on %0d tags", layout_tags);
        if ($value$plusargs("only=%d", only))
            $display("scenario %0d only", only);
        reset_query;
        layout_random(GROUPS);
        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        @(negedge clock);
        check(busy, "clear runs after reset");
        while (busy)
            @(negedge clock);

        // random rows over 100 groups, N = 31, with input gaps and output stalls
        if (run(0)) begin
            gap_percent = 20;
            out_ready_percent = 60;
            start_query(31);
            for (row = 0; row < 6000; row = row + 1)
                send_row({$random(seed)} % 100, {$random(seed), $random(seed)});
            end_query("random rows, 100 groups, N = 31");
        end

        // small N, small ranks so that ties and rank zero are common
        if (run(0)) begin
            gap_percent = 0;
            out_ready_percent = 100;
            start_query(5);
            for (row = 0; row < 4000; row = row + 1)
                send_row({$random(seed)} % 60, {$random(seed)} % 3 == 0 ? 64'd0 : {$random(seed)} % 8);
            end_query("rank words of zero and ties, N = 5");
        end

        // N = 1
        if (run(0)) begin
            start_query(1);
            for (row = 0; row < 3000; row = row + 1)
                send_row({$random(seed)} % 80, {$random(seed), $random(seed)});
            end_query("N = 1");
        end

        // real rows of rank zero with f < N
        if (run(0)) begin
            start_query(8);
            for (group = 0; group < 20; group = group + 1)
                for (row = 0; row < group % 9; row = row + 1)
                    send_row(group, row % 2 == 0 ? 64'd0 : {32'd0, $random(seed)});
            end_query("rank zero rows with f below N");
        end

        // one hot group rejected at the root runs at one row per clock
        if (run(0)) begin
            start_query(31);
            for (row = 0; row < 31; row = row + 1)
                send_row(7, 64'hFFFF_0000_0000_0000 + row);
            for (row = 0; row < 3000; row = row + 1)
                send_row(7, {32'd0, $random(seed)});
            while (committed_count < 31)
                @(negedge clock);
            repeat (50) @(negedge clock);
            previous = committed_count;
            repeat (2000) @(negedge clock);
            count = committed_count - previous;
            $display("  hot group: %0d rows committed in 2000 cycles", count);
            check(count == 2000, "hot group rejected at the root commits one row per clock");
            end_query("hot group rejected at the root");
        end

        // back-to-back accepts of one group
        if (run(0)) begin
            start_query(31);
            for (row = 0; row < 500; row = row + 1)
                send_row(3, 64'd1000 + row);
            end_query("back-to-back accepts of one group");
        end

        // new groups back to back in one set with different tags
        if (run(0)) begin
            start_query(4);
            for (group = 100; group < 112; group = group + 1) begin
                group_set[group] = 9'd17;
                group_tag[group] = group;
            end
            for (row = 0; row < 3; row = row + 1)
                for (group = 100; group < 112; group = group + 1)
                    send_row(group, {$random(seed), $random(seed)});
            end_query("new groups back to back in one set, different tags");
        end

        // two groups on one set and tag, and a group on the same set and another tag
        if (run(0)) begin
            start_query(6);
            group_set[200] = 9'd33;
            group_tag[200] = 16'h1234;
            group_set[201] = 9'd33;
            group_tag[201] = 16'h1234;
            group_set[202] = 9'd33;
            group_tag[202] = 16'h4321;
            previous = retry_events;
            count = late_retry_events;
            for (row = 0; row < 600; row = row + 1)
                send_row(200 + {$random(seed)} % 3, {$random(seed), $random(seed)});
            end_query("two groups on one set and tag");
            check(retry_events > previous, "a second matching way sends rows round again");
            check(late_retry_events > count, "a key that differs ahead of a later way goes round from S4");
        end

        // model case: new group A, then two rows of new group B in A's set, the second
        // row a few cycles later so that it meets the first one as a squashed row
        if (run(0)) begin
            for (count = 0; count < 8; count = count + 1) begin
                start_query(1);
                group_set[300 + count] = 9'd5;
                group_tag[300 + count] = 16'd0;
                group_set[310 + count] = 9'd5;
                group_tag[310 + count] = 16'd1;
                send_row(300 + count, 64'd9);
                send_row(310 + count, 64'd4);
                send_row_after(count, 310 + count, 64'd6);
                end_query("squashed row is not overtaken in its set, N = 1");
            end
        end

        // model case: three rows of a new group in one set, then a new group in another
        if (run(0)) begin
            for (count = 0; count < 8; count = count + 1) begin
                start_query(1);
                group_set[320 + count] = 9'd0;
                group_tag[320 + count] = 16'd0;
                group_set[330 + count] = 9'd1;
                group_tag[330 + count] = 16'd0;
                send_row(320 + count, 64'd3);
                send_row(320 + count, 64'd7);
                send_row_after(count % 4, 320 + count, 64'd5);
                send_row_after(count / 4, 330 + count, 64'd2);
                end_query("re-issued rows keep arrival order, N = 1");
            end
        end

        // model case: two rows of one new group and the end token right behind
        if (run(0)) begin
            start_query(2);
            send_row(340, 64'd11);
            send_row(340, 64'd12);
            send_token;
            wait_tokens;
            check(committed_count == 2, "end token right behind squashed rows leaves after them");
            send_row(340, 64'd13);
            end_query("end token right behind squashed rows");
        end

        // more groups than heaps: evictions, fragments and resident heaps merge exactly
        if (run(0)) begin
            start_query(7);
            spill_ready_percent = 50;
            previous = evict_events;
            for (row = 0; row < 9000; row = row + 1)
                send_row({$random(seed)} % 400, {$random(seed), $random(seed)});
            end_query("400 groups with eviction");
            $display("  %0d evictions, %0d fragments", evict_events - previous, fragment_count);
            check(evict_events > previous && fragment_count == evict_events - previous,
                  "every eviction hands one fragment to the spill port");
        end

        // a full set and a full overflow store make the victim a way of the set
        if (run(0)) begin
            start_query(3);
            for (group = 400; group < 420; group = group + 1) begin
                group_set[group] = 9'd77;
                group_tag[group] = group;
            end
            previous = evict_events;
            for (row = 0; row < 400; row = row + 1)
                send_row(400 + {$random(seed)} % 20, {$random(seed), $random(seed)});
            end_query("twenty groups in one set");
            check(evict_events > previous, "a full set and overflow store evict");
        end

        // model case: one free heap, two new groups in different sets back to back
        if (run(0)) begin
            start_query(1);
            layout_random(GROUPS);
            for (group = 0; group < 127; group = group + 1)
                send_row(500 + group, 64'd1);
            send_token;
            wait_tokens;
            previous = evict_events;
            send_row(700, 64'd5);
            send_row(701, 64'd6);
            send_token;
            wait_tokens;
            check(evict_events == previous + 1, "two new groups and one free heap: one allocation, one eviction");
            end_query("one free heap, two new groups");
        end

        // every heap but one found again, so the one left is the victim wherever the pointer was
        if (run(0)) begin
            start_query(1);
            layout_random(GROUPS);
            for (group = 0; group < 128; group = group + 1)
                send_row(500 + group, 64'd2);
            send_token;
            wait_tokens;
            for (group = 0; group < 128; group = group + 1)
                if (group != 37)
                    send_row(500 + group, 64'd1);
            send_token;
            wait_tokens;
            repeat (300)
                @(negedge clock);
            previous = evict_events;
            send_row(700, 64'd5);
            send_token;
            wait_tokens;
            check(evict_events == previous + 1 && fragment_count == 1 && fragment_key[0] == key_of(537),
                  "the one heap not found since the pointer passed is the victim");
            end_query("victim among found heaps");
        end

        // N = 31 with more groups than heaps
        if (run(0)) begin
            start_query(31);
            spill_ready_percent = 100;
            for (row = 0; row < 12000; row = row + 1)
                send_row({$random(seed)} % 200, {$random(seed), $random(seed)});
            end_query("200 groups, N = 31, with eviction");
        end

        // single flips in every memory, corrected
        if (run(0)) begin
            for (memory = 0; memory < 8; memory = memory + 1) begin
                start_query(9);
                previous = fixed_events;
                for (row = 0; row < 2500; row = row + 1) begin
                    if (row == 800)
                        arm_injection(memory, 1'b0);
                    send_row({$random(seed)} % 140, {$random(seed), $random(seed)});
                    if (row == 800)
                        while (inject_arm && driven_count < sent_count)
                            @(negedge clock);
                end
                end_query("single flip corrected");
                $display("  memory %0d: %0d corrected events, %0d fatal", memory, fixed_events - previous,
                         fatal_events);
                check(fixed_events > previous && fatal_events == 0, "single flip found and corrected");
            end
        end

        // double flips are reported as uncorrectable
        if (run(0)) begin
            for (memory = 0; memory < 8; memory = memory + 1) begin
                start_query(9);
                previous = fatal_events;
                for (row = 0; row < 1500; row = row + 1) begin
                    if (row == 500)
                        arm_injection(memory, 1'b1);
                    send_row({$random(seed)} % 140, {$random(seed), $random(seed)});
                end
                send_token;
                send_token;
                wait_tokens;
                drain;
                $display("  memory %0d: %0d fatal events", memory, fatal_events - previous);
                check(fatal_events > previous, "double flip reported as uncorrectable");
            end
        end

        // abort in a stream of rejected rows that alternate between two heaps, one with a
        // flipped level 1 word that no sift reads, so the sift's syndromes change every cycle
        if (run(0)) begin
            for (count = 0; count < 2; count = count + 1) begin
                gap_percent = 0;
                group_set[600] = 9'd40;
                group_tag[600] = 16'd600;
                group_set[601] = 9'd41;
                group_tag[601] = 16'd601;
                start_query(2);
                send_row(600, 64'd10);
                send_row(600, 64'd20);
                send_row(601, 64'd10);
                send_row(601, 64'd20);
                send_token;
                wait_tokens;

                // at N = 2 the accept moves the old child up and writes the new row to the left word
                arm_injection(3'd3, 1'b0);
                send_row(600, 64'd1000);
                send_token;
                wait_tokens;
                flip_heap = heap_of(600);
                check(!inject_arm && flip_heap >= 0 && ^dut.sift.bank[1].left.memory[flip_heap] === 1'b1,
                      "flip placed in the left level 1 word of the heap");

                previous = fixed_events;
                for (row = 0; row < 300 + count; row = row + 1)
                    send_row(600 + row % 2, 64'd1);
                while (driven_count < sent_count - 1)
                    @(negedge clock);
                abort;
                check(fixed_events == previous && committed_count > 200 && syndrome_changed,
                      "abort clear meets a syndrome that differs from the held one");
            end

            start_query(2);
            for (row = 0; row < 400; row = row + 1)
                send_row(600 + row % 2, {$random(seed), $random(seed)});
            end_query("query after aborts in a row stream");
        end

        // after the fatal cases a clear brings back a clean engine
        if (run(0)) begin
            start_query(12);
            for (row = 0; row < 2000; row = row + 1)
                send_row({$random(seed)} % 90, {$random(seed), $random(seed)});
            end_query("clean query after uncorrectable errors");
        end

        // rows above every root, run only when chosen with +only
        if (run(0) && only >= 0) begin
            gap_percent = 0;
            out_ready_percent = 100;
            spill_ready_percent = 100;
            start_query(31);
            for (row = 0; row < 8000; row = row + 1)
                send_row({$random(seed)} % 300, 64'd1000 + row);
            end_query("rising ranks, 300 groups, N = 31");
        end

        if (run(0) && only >= 0) begin
            gap_percent = 0;
            out_ready_percent = 100;
            start_query(31);
            for (row = 0; row < 6000; row = row + 1)
                send_row({$random(seed)} % 64, 64'd1000 + row);
            end_query("rising ranks, 64 groups, N = 31");
        end

        if (run(0) && only >= 0) begin
            for (count = 0; count < 3; count = count + 1)
                for (memory = 0; memory < 8; memory = memory + 1) begin
                    start_query(count == 0 ? 31 : count == 1 ? 7 : 2);
                    for (row = 0; row < 1500; row = row + 1) begin
                        if (row == 400 + 37 * memory)
                            arm_injection(memory, 1'b0);
                        send_row({$random(seed)} % 48, 64'd1000 + row);
                        if (row == 400 + 37 * memory)
                            while (inject_arm && driven_count < sent_count)
                                @(negedge clock);
                    end
                    end_query("rising ranks, 48 groups, single flip corrected");
                end
        end

        // A single flip in a level 1 word of group 600's heap starts a sift rollback when
        // the next accept of 600 sifts, and a single flip in the key word of group 603
        // gives its next row a read error at S4. Rejected rows of group 602 are placed
        // between the two, so that the row of 603 reaches S4 at every offset from the
        // rollback. Each flipped word must be corrected and reported once.
        if (run(0)) begin
            gap_percent = 0;
            out_ready_percent = 100;
            group_set[600] = 9'd40;
            group_tag[600] = 16'd600;
            group_set[602] = 9'd42;
            group_tag[602] = 16'd602;
            group_set[603] = 9'd43;
            group_tag[603] = 16'd603;
            over_reports = 0;
            event_misses = 0;
            for (count = 0; count < 10; count = count + 1) begin
                start_query(2);
                send_row(600, 64'd10);
                send_row(600, 64'd20);
                send_row(602, 64'd100);
                send_row(602, 64'd200);
                send_token;
                wait_tokens;

                // at N = 2 the accept writes the new row to the left level 1 word
                arm_injection(3'd3, 1'b0);
                send_row(600, 64'd1000);
                send_token;
                wait_tokens;
                arm_injection(3'd1, 1'b0);
                send_row(603, 64'd5);
                send_token;
                wait_tokens;
                check(!inject_arm, "level 1 and key flips written");

                previous = fixed_events;
                cycles = probe_reports;
                send_row(600, 64'd2000);
                for (row = 0; row < count; row = row + 1)
                    send_row(602, 64'd1);
                send_row(603, 64'd7);
                end_query("sift rollback and a probe read error");
                if (probe_reports - cycles != 1 || fixed_events - previous != 2) begin
                    $display("  %0d rows between: %0d probe corrections, %0d event_ecc_fixed pulses", count,
                             probe_reports - cycles, fixed_events - previous);
                    if (probe_reports - cycles != 1)
                        over_reports = over_reports + 1;
                    if (fixed_events - previous != 2)
                        event_misses = event_misses + 1;
                end
            end
            check(over_reports == 0, "a probe read error is corrected once, also in a sift hold");
            check(event_misses == 0, "two corrected words give two event_ecc_fixed pulses");
        end

        $display("accepts keeping the rows behind: %0d, launch cycles that squash: %0d, write cycles in a hold: %0d",
                 keep_accepts, write_squashes, write_holds);
        $display("launch cycles with a row at S4: %0d (accept %0d, allocation %0d, eviction %0d, read error %0d), with an S3 retry in S2: %0d",
                 write_decisions, write_accepts, write_allocates, write_evicts, write_read_errors, write_retries_behind);
        $display("%0d corrected, %0d uncorrectable, %0d evictions", fixed_events, fatal_events, evict_events);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
