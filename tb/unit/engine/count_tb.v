`timescale 1ns / 1ps

module count_tb;

    reg clock = 1'b0;
    always #5 clock = !clock;

    reg          reset_n = 1'b0;
    reg          in_valid = 1'b0;
    wire         in_ready;
    reg          in_token = 1'b0;
    reg  [63:0]  in_key = 64'd0;
    reg  [63:0]  in_rank = 64'd0;
    reg  [31:0]  in_count = 32'd0;
    reg  [8:0]   in_set = 9'd0;
    reg  [15:0]  in_tag = 16'd0;
    reg  [4:0]   query_limit = 5'd1;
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
    wire [31:0]  out_count;
    wire [63:0]  out_rank;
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
        .out_fill(out_fill), .out_count(out_count), .out_rank(out_rank),
        .spill_request(spill_request), .spill_grant(spill_grant), .spill_valid(spill_valid),
        .spill_first(spill_first), .spill_last(spill_last), .spill_data(spill_data),
        .spill_fill(spill_fill), .spill_count(spill_count),
        .flush_start(flush_start), .flush_done(flush_done)
    );

    localparam GROUPS = 1024;
    localparam ENTRIES = 40000;
    localparam RECORDS = 2048;
    localparam FRAGMENTS = 8192;
    localparam SATURATED = 32'hFFFFFFFF;
    localparam COUNT_STORE = 4'd8;

    // group keys, sets and tags
    reg [8:0]  group_set [0:GROUPS-1];
    reg [15:0] group_tag [0:GROUPS-1];

    function [63:0] key_of;
        input integer group;
        begin
            key_of = {32'hC0A70000 ^ group * 32'h9E3779B1, group[31:0]};
        end
    endfunction

    // queued entries, tokens as group -1
    integer    entry_group [0:ENTRIES-1];
    reg [63:0] entry_rank  [0:ENTRIES-1];
    reg [31:0] entry_count [0:ENTRIES-1];
    integer    entry_delay [0:ENTRIES-1];
    integer    entry_cycle [0:ENTRIES-1];
    integer    queued = 0;
    integer    taken = 0;
    integer    delay_left = 0;
    integer    tokens_queued = 0;
    integer    tokens_seen = 0;

    // records and fragments
    integer    records = 0;
    reg [63:0] record_key  [0:RECORDS-1];
    integer    record_fill [0:RECORDS-1];
    reg [31:0] record_rows [0:RECORDS-1];
    integer    record_beats [0:RECORDS-1];
    integer    fragments = 0;
    reg [63:0] fragment_key  [0:FRAGMENTS-1];
    integer    fragment_fill [0:FRAGMENTS-1];
    reg [31:0] fragment_rows [0:FRAGMENTS-1];
    integer    fragment_beats [0:FRAGMENTS-1];
    reg        fragment_open = 1'b0;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    integer fixed_events = 0;
    integer fatal_events = 0;
    integer evict_events = 0;
    integer flush_events = 0;
    integer drain_done_events = 0;
    integer inject_events = 0;
    integer inject_cycle = 0;
    integer gap_percent = 0;
    integer out_ready_percent = 100;
    integer spill_ready_percent = 100;
    integer seed = 1;
    integer only = -1;
    integer scenario = 0;

    function run;
        input integer dummy;
        begin
            run = only < 0 || only == scenario;
            scenario = scenario + 1;
        end
    endfunction

    task check;
        input condition;
        input [8*72-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s (at %0t)", name, $time);
            end
        end
    endtask

    // entry driver

    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (in_valid && in_ready) begin
            entry_cycle[taken] = cycle;
            taken <= taken + 1;
            delay_left <= taken + 1 < queued ? entry_delay[taken + 1] : 0;
        end else if (!in_valid && delay_left > 0)
            delay_left <= delay_left - 1;
    end

    always @(negedge clock) begin
        if (reset_n && taken < queued && delay_left == 0 && ({$random(seed)} % 100) >= gap_percent) begin
            in_valid <= 1'b1;
            in_token <= entry_group[taken] < 0;
            in_key <= entry_group[taken] < 0 ? 64'd0 : key_of(entry_group[taken]);
            in_rank <= entry_rank[taken];
            in_count <= entry_count[taken];
            in_set <= entry_group[taken] < 0 ? 9'd0 : group_set[entry_group[taken]];
            in_tag <= entry_group[taken] < 0 ? 16'd0 : group_tag[entry_group[taken]];
        end else
            in_valid <= 1'b0;
        out_ready <= ({$random(seed)} % 100) < out_ready_percent;
        spill_grant <= reset_n && !fragment_open && ({$random(seed)} % 100) < spill_ready_percent;
    end

    task send_entry;
        input integer group;
        input [63:0] rank;
        input [31:0] count;
        begin
            entry_group[queued] = group;
            entry_rank[queued] = rank;
            entry_count[queued] = count;
            entry_delay[queued] = 0;
            queued = queued + 1;
        end
    endtask

    task send_row;
        input integer group;
        input [63:0] rank;
        begin
            send_entry(group, rank, 32'd1);
        end
    endtask

    task send_row_after;
        input integer delay;
        input integer group;
        input [63:0] rank;
        begin
            send_entry(group, rank, 32'd1);
            entry_delay[queued - 1] = delay;
        end
    endtask

    task send_token;
        begin
            send_entry(-1, 64'd0, 32'd0);
            tokens_queued = tokens_queued + 1;
        end
    endtask

    // monitors

    always @(posedge clock) begin
        if (reset_n) begin
            if (token_out)
                tokens_seen = tokens_seen + 1;
            if (event_ecc_fixed)
                fixed_events = fixed_events + 1;
            if (event_ecc_fatal)
                fatal_events = fatal_events + 1;
            if (event_evict)
                evict_events = evict_events + 1;
            if (flush_done)
                flush_events = flush_events + 1;
            if (drain_done)
                drain_done_events = drain_done_events + 1;
            if (inject_done) begin
                inject_arm <= 1'b0;
                inject_events = inject_events + 1;
                inject_cycle = cycle;
            end

            if (out_valid && out_ready) begin
                if (out_header && records < RECORDS) begin
                    record_key[records] = out_key;
                    record_fill[records] = out_fill;
                    record_rows[records] = out_count;
                    record_beats[records] = 0;
                    records = records + 1;
                end else if (!out_header && records > 0 && records <= RECORDS)
                    record_beats[records - 1] = record_beats[records - 1] + 1;
            end

            if (spill_request && spill_grant)
                fragment_open = 1'b1;
            if (spill_valid && spill_first && fragments < FRAGMENTS) begin
                fragment_key[fragments] = spill_data;
                fragment_fill[fragments] = spill_fill;
                fragment_rows[fragments] = spill_count;
                fragment_beats[fragments] = 0;
                fragments = fragments + 1;
            end else if (spill_valid && !spill_first && fragments > 0 && fragments <= FRAGMENTS)
                fragment_beats[fragments - 1] = fragment_beats[fragments - 1] + 1;
            if (spill_valid && spill_last)
                fragment_open = 1'b0;
        end
        if (clear)
            fragment_open = 1'b0;
    end

    // reference counts

    // The probe is in order, so an eviction is decided at the first row that finds no
    // heap for its group, and every row ahead of it has then made its final decision.
    // The victim is taken from the fragment itself and checked against the rule.
    reg        resident [0:GROUPS-1];
    reg        resident_in_set [0:GROUPS-1];
    reg [31:0] expected_rows [0:GROUPS-1];
    integer    expected_fill [0:GROUPS-1];
    integer    found_sources [0:GROUPS-1];
    integer    set_ways [0:511];
    integer    overflow_ways;
    integer    heaps_taken;

    function [31:0] saturate;
        input [31:0] base;
        input [31:0] add;
        reg [32:0] sum;
        begin
            sum = {1'b0, base} + {1'b0, add};
            saturate = sum[32] ? SATURATED : sum[31:0];
        end
    endfunction

    function integer group_of;
        input [63:0] key;
        begin
            group_of = key[31:0] < GROUPS && key == key_of(key[31:0]) ? key[31:0] : -1;
        end
    endfunction

    integer mismatches;

    task mismatch;
        input [8*72-1:0] what;
        input integer group;
        input [31:0] seen;
        input [31:0] expected;
        begin
            if (mismatches < 6)
                $display("  %0s: group %0d has %0d (0x%h), expected %0d (0x%h)", what, group, seen, seen,
                         expected, expected);
            mismatches = mismatches + 1;
        end
    endtask

    task check_counts;
        input [8*72-1:0] name;
        input flushed;
        integer index;
        integer group;
        integer victim;
        integer set;
        integer next_fragment;
        integer limit;
        begin
            mismatches = 0;
            limit = query_limit;
            if (records >= RECORDS || fragments >= FRAGMENTS) begin
                $display("  more records or fragments than the testbench keeps");
                mismatches = mismatches + 1;
            end
            for (group = 0; group < GROUPS; group = group + 1) begin
                resident[group] = 1'b0;
                found_sources[group] = 0;
            end
            for (set = 0; set < 512; set = set + 1)
                set_ways[set] = 0;
            overflow_ways = 0;
            heaps_taken = 0;
            next_fragment = 0;

            for (index = 0; index < queued; index = index + 1) begin
                group = entry_group[index];
                if (group >= 0 && resident[group]) begin
                    expected_rows[group] = saturate(expected_rows[group], entry_count[index]);
                    if (expected_fill[group] < limit)
                        expected_fill[group] = expected_fill[group] + 1;
                end else if (group >= 0) begin
                    set = group_set[group];

                    // evictions of this row
                    while (heaps_taken == 128 || set_ways[set] == 4 && overflow_ways == 8) begin
                        if (next_fragment >= fragments) begin
                            if (mismatches < 6)
                                $display("  entry %0d of group %0d must evict and no fragment is left", index,
                                         group);
                            mismatches = mismatches + 1;
                            heaps_taken = 0;
                            overflow_ways = 0;
                            set_ways[set] = 0;
                        end else begin
                            victim = group_of(fragment_key[next_fragment]);
                            if (victim < 0 || !resident[victim]) begin
                                if (mismatches < 6)
                                    $display("  fragment %0d for entry %0d holds key %h of no resident group",
                                             next_fragment, index, fragment_key[next_fragment]);
                                mismatches = mismatches + 1;
                                heaps_taken = 0;
                                overflow_ways = 0;
                                set_ways[set] = 0;
                            end else begin
                                if (set_ways[set] == 4 && overflow_ways == 8
                                        && !(resident_in_set[victim] && group_set[victim] == set)) begin
                                    if (mismatches < 6)
                                        $display("  fragment %0d: group %0d is not a way of full set %0d",
                                                 next_fragment, victim, set);
                                    mismatches = mismatches + 1;
                                end
                                if (fragment_rows[next_fragment] !== expected_rows[victim])
                                    mismatch("spill_count", victim, fragment_rows[next_fragment],
                                             expected_rows[victim]);
                                if (fragment_fill[next_fragment] !== expected_fill[victim])
                                    mismatch("spill_fill", victim, fragment_fill[next_fragment],
                                             expected_fill[victim]);
                                if (fragment_beats[next_fragment] != limit)
                                    mismatch("fragment rank beats", victim, fragment_beats[next_fragment], limit);
                                resident[victim] = 1'b0;
                                heaps_taken = heaps_taken - 1;
                                if (resident_in_set[victim])
                                    set_ways[group_set[victim]] = set_ways[group_set[victim]] - 1;
                                else
                                    overflow_ways = overflow_ways - 1;
                            end
                            next_fragment = next_fragment + 1;
                        end
                    end

                    // allocation
                    resident[group] = 1'b1;
                    resident_in_set[group] = set_ways[set] < 4;
                    if (set_ways[set] < 4)
                        set_ways[set] = set_ways[set] + 1;
                    else
                        overflow_ways = overflow_ways + 1;
                    heaps_taken = heaps_taken + 1;
                    expected_rows[group] = entry_count[index];
                    expected_fill[group] = 1;
                end
            end

            // the heaps left, read out or flushed
            if (flushed) begin
                for (index = next_fragment; index < fragments; index = index + 1) begin
                    group = group_of(fragment_key[index]);
                    if (group < 0 || !resident[group]) begin
                        if (mismatches < 6)
                            $display("  flushed fragment %0d holds key %h of no resident group", index,
                                     fragment_key[index]);
                        mismatches = mismatches + 1;
                    end else begin
                        found_sources[group] = found_sources[group] + 1;
                        if (fragment_rows[index] !== expected_rows[group])
                            mismatch("spill_count of a flush", group, fragment_rows[index], expected_rows[group]);
                        if (fragment_fill[index] !== expected_fill[group])
                            mismatch("spill_fill of a flush", group, fragment_fill[index], expected_fill[group]);
                    end
                end
            end else begin
                if (next_fragment != fragments) begin
                    if (mismatches < 6)
                        $display("  %0d fragments where %0d evictions were expected", fragments, next_fragment);
                    mismatches = mismatches + 1;
                end
                for (index = 0; index < records; index = index + 1) begin
                    group = group_of(record_key[index]);
                    if (group < 0 || !resident[group]) begin
                        if (mismatches < 6)
                            $display("  record %0d holds key %h of no resident group", index, record_key[index]);
                        mismatches = mismatches + 1;
                    end else begin
                        found_sources[group] = found_sources[group] + 1;
                        if (record_rows[index] !== expected_rows[group])
                            mismatch("out_count", group, record_rows[index], expected_rows[group]);
                        if (record_fill[index] !== expected_fill[group])
                            mismatch("out_fill", group, record_fill[index], expected_fill[group]);
                        if (record_beats[index] != record_fill[index])
                            mismatch("read-out rank beats", group, record_beats[index], record_fill[index]);
                    end
                end
            end
            for (group = 0; group < GROUPS; group = group + 1)
                if (resident[group] && found_sources[group] != 1)
                    mismatch("records or flushed fragments", group, found_sources[group], 1);
            check(mismatches == 0, name);
        end
    endtask

    // read-out count of one group
    function [31:0] record_of;
        input integer group;
        integer index;
        begin
            record_of = 32'h0;
            for (index = 0; index < records; index = index + 1)
                if (record_key[index] == key_of(group))
                    record_of = record_rows[index];
        end
    endfunction

    // query steps

    task reset_query;
        begin
            queued = 0;
            taken = 0;
            tokens_queued = 0;
            tokens_seen = 0;
            records = 0;
            fragments = 0;
        end
    endtask

    task start_query;
        input integer limit;
        begin
            @(negedge clock);
            while (taken < queued)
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

    // entries not yet taken are dropped, as at an abort of the card
    task abort;
        begin
            queued = taken;
            clear = 1'b1;
            @(negedge clock);
            clear = 1'b0;
            inject_arm = 1'b0;
            @(negedge clock);
            while (busy)
                @(negedge clock);
            reset_query;
        end
    endtask

    task wait_tokens;
        integer timeout;
        begin
            timeout = 0;
            while (tokens_seen < tokens_queued && timeout < 400000) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(tokens_seen == tokens_queued, "every end token left");
        end
    endtask

    task sync;
        begin
            send_token;
            wait_tokens;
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

    task flush;
        integer timeout;
        integer done;
        begin
            done = flush_events;
            @(negedge clock);
            flush_start = 1'b1;
            @(negedge clock);
            flush_start = 1'b0;
            timeout = 0;
            while (flush_events == done && timeout < 400000) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(flush_events == done + 1, "flush finished");
            repeat (20) @(negedge clock);
        end
    endtask

    task end_query;
        input [8*72-1:0] name;
        begin
            send_token;
            send_token;
            wait_tokens;
            drain;
            check_counts(name, 1'b0);
        end
    endtask

    task end_query_flushed;
        input [8*72-1:0] name;
        begin
            send_token;
            send_token;
            wait_tokens;
            flush;
            check_counts(name, 1'b1);
        end
    endtask

    // input rate over a window
    task measure_rate;
        input integer window;
        output integer rows;
        integer start;
        begin
            @(negedge clock);
            start = taken;
            repeat (window) @(negedge clock);
            rows = taken - start;
        end
    endtask

    // count store flip, 39-bit code word
    task arm_count_flip;
        input twice;
        input integer first;
        input integer second;
        begin
            check(!inject_arm, "no injection left armed");
            inject_memory = COUNT_STORE;
            inject_double = twice;
            inject_first = first;
            inject_second = second;
            inject_arm = 1'b1;
            repeat (10) @(negedge clock);
            check(inject_arm, "count store not written while the engine is idle");
        end
    endtask

    // scenarios

    integer group;
    integer row;
    integer count;
    integer rows;
    integer index;
    integer period;
    integer limit;
    integer fixed_before;
    integer fatal_before;
    integer inject_before;
    integer evict_before;
    integer first_entry;
    integer fragment;
    integer entries;
    integer placement;
    reg [31:0] expected;

    task layout_random;
        begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_set[group] = {$random(seed)} % 512;
                group_tag[group] = $random(seed);
            end
        end
    endtask

    // full heaps with high roots
    task fill_groups;
        input integer first;
        input integer number;
        integer member;
        integer slot;
        begin
            for (member = first; member < first + number; member = member + 1)
                for (slot = 0; slot < query_limit; slot = slot + 1)
                    send_row(member, 64'hF000_0000_0000_0000 + slot);
            sync;
        end
    endtask

    function [63:0] low_rank;
        input integer dummy;
        begin
            low_rank = {1'b0, 31'd0, $random(seed)};
        end
    endfunction

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("only=%d", only))
            $display("scenario %0d only", only);
        reset_query;
        layout_random;
        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        @(negedge clock);
        while (busy)
            @(negedge clock);

        // hot group rejected at the root
        if (run(0)) begin
            start_query(8);
            for (row = 0; row < 8; row = row + 1)
                send_row(7, 64'hFFFF_0000_0000_0000 + row);
            for (row = 0; row < 3000; row = row + 1)
                send_row(7, low_rank(0));
            while (taken < 100)
                @(negedge clock);
            measure_rate(2000, rows);
            $display("  hot group: %0d rows taken in 2000 cycles", rows);
            check(rows == 2000, "hot group rejected at the root takes one row per clock");
            end_query("hot group count");
            check(records == 1 && record_of(7) == 32'd3008, "hot group read-out count equals the rows sent");
        end

        // interleaved hot groups
        if (run(0)) begin
            for (period = 2; period <= 5; period = period + 1) begin
                start_query(4);
                fill_groups(20, period);
                for (row = 0; row < 2000; row = row + 1)
                    send_row(20 + row % period, low_rank(0));
                while (taken < 100)
                    @(negedge clock);
                measure_rate(1000, rows);
                $display("  %0d interleaved groups: %0d rows taken in 1000 cycles", period, rows);
                check(rows == 1000, "interleaved groups rejected at the root take one row per clock");
                end_query("interleaved groups, one row of a group every 2 to 5 cycles");
            end
        end

        // rejects over six groups
        if (run(0)) begin
            start_query(3);
            fill_groups(30, 6);
            for (row = 0; row < 4000; row = row + 1)
                send_row(30 + {$random(seed)} % 6, low_rank(0));
            end_query("rejects at random over six groups");
        end

        // mixed decisions at N = 1, 8 and 31
        if (run(0)) begin
            for (index = 0; index < 3; index = index + 1) begin
                limit = index == 0 ? 1 : index == 1 ? 8 : 31;
                start_query(limit);
                gap_percent = 10;
                out_ready_percent = 70;
                for (row = 0; row < 5000; row = row + 1)
                    send_row({$random(seed)} % (20 + row / 50), {$random(seed), $random(seed)});
                end_query("accepts, rejects and allocations, N = 1, 8 and 31");
                gap_percent = 0;
                out_ready_percent = 100;
            end
        end

        // hot group between accepts
        if (run(0)) begin
            start_query(8);
            fill_groups(50, 1);
            for (row = 0; row < 3000; row = row + 1)
                if (row % 7 == 3)
                    send_row(51 + {$random(seed)} % 4, {$random(seed), $random(seed)});
                else
                    send_row(50, low_rank(0));
            end_query("hot group between accepts of other groups");
        end

        // one set and the overflow store
        if (run(0)) begin
            start_query(3);
            for (group = 100; group < 112; group = group + 1) begin
                group_set[group] = 9'd77;
                group_tag[group] = group;
            end
            evict_before = evict_events;
            for (row = 0; row < 1200; row = row + 1)
                send_row(100 + {$random(seed)} % 12, {$random(seed), $random(seed)});
            end_query("twelve groups in one set and the overflow store");
            check(evict_events == evict_before, "twelve groups of one set fit without eviction");

            start_query(3);
            for (group = 120; group < 136; group = group + 1) begin
                group_set[group] = 9'd78;
                group_tag[group] = group;
            end
            spill_ready_percent = 40;
            evict_before = evict_events;
            for (row = 0; row < 1200; row = row + 1)
                send_row(120 + {$random(seed)} % 16, {$random(seed), $random(seed)});
            end_query("sixteen groups in one set, ways of the set evicted");
            $display("  %0d evictions", evict_events - evict_before);
            check(evict_events > evict_before, "a full set and overflow store evict");
            spill_ready_percent = 100;
        end

        // tag matches with different keys
        if (run(0)) begin
            start_query(6);
            for (group = 200; group < 204; group = group + 1) begin
                group_set[group] = 9'd33;
                group_tag[group] = 16'h1234;
            end
            group_set[204] = 9'd33;
            group_tag[204] = 16'h4321;
            group_set[205] = 9'd34;
            group_tag[205] = 16'h1234;
            for (row = 0; row < 3000; row = row + 1)
                send_row(200 + {$random(seed)} % 6, row % 3 == 0 ? {$random(seed), $random(seed)} : low_rank(0));
            end_query("retries on tag matches with different keys");
        end

        // evictions
        if (run(0)) begin
            start_query(7);
            layout_random;
            spill_ready_percent = 50;
            evict_before = evict_events;
            for (row = 0; row < 9000; row = row + 1)
                send_row({$random(seed)} % 400, {$random(seed), $random(seed)});
            end_query("400 groups with eviction, N = 7");
            $display("  %0d evictions, %0d fragments", evict_events - evict_before, fragments);
            check(fragments > 0 && fragments == evict_events - evict_before,
                  "every eviction hands one fragment to the spill port");

            start_query(1);
            evict_before = evict_events;
            for (row = 0; row < 6000; row = row + 1)
                send_row({$random(seed)} % 300, {$random(seed), $random(seed)});
            end_query("300 groups with eviction, N = 1");
            check(fragments > 0, "evictions at N = 1");

            start_query(31);
            spill_ready_percent = 100;
            for (row = 0; row < 12000; row = row + 1)
                send_row({$random(seed)} % 200, {$random(seed), $random(seed)});
            end_query("200 groups with eviction, N = 31");
            check(fragments > 0, "evictions at N = 31");

            // hot group among evictions
            start_query(2);
            fill_groups(600, 1);
            for (row = 0; row < 6000; row = row + 1)
                if (row % 5 == 4)
                    send_row(601 + {$random(seed)} % 300, {$random(seed), $random(seed)});
                else
                    send_row(600, low_rank(0));
            end_query("hot group among evicting groups, N = 2");
        end

        // re-injected fragments
        if (run(0)) begin
            for (index = 0; index < 2; index = index + 1) begin
                start_query(8);
                for (fragment = 0; fragment < 150; fragment = fragment + 1) begin
                    group = 300 + {$random(seed)} % 60;
                    entries = 1 + {$random(seed)} % 8;
                    expected = fragment % 10 == 0 ? 32'hF000_0000 + $random(seed) : 1 + {$random(seed)} % 5000;
                    for (row = 0; row < entries; row = row + 1)
                        send_entry(group, row == 0 && fragment % 4 == 0 ? 64'd0 : {$random(seed), $random(seed)},
                                   row == entries - 1 ? expected : 32'd0);
                end
                if (index == 0)
                    end_query("re-injected fragments, read out");
                else
                    end_query_flushed("re-injected fragments, flushed");
            end
        end

        // saturation
        if (run(0)) begin
            start_query(4);
            send_entry(400, 64'd5, 32'hFFFF_FFF0);
            for (row = 0; row < 40; row = row + 1)
                send_row(400, {$random(seed), $random(seed)});
            send_entry(401, 64'd5, SATURATED);
            send_entry(401, 64'd6, SATURATED);
            send_entry(402, 64'd5, 32'h8000_0000);
            send_entry(402, 64'd6, 32'h8000_0000);
            send_entry(403, 64'd5, 32'h7FFF_FFFF);
            send_entry(403, 64'd6, 32'h8000_0000);
            send_entry(404, 64'd5, 32'hFFFF_FFFE);
            send_row(404, 64'd6);
            send_entry(404, 64'd7, 32'd0);
            send_entry(405, 64'd5, 32'hFFFF_FFFE);
            send_entry(405, 64'd6, 32'd0);
            sync;
            send_entry(406, 64'hF000_0000_0000_0000, 32'hFFFF_FFF0);
            for (row = 0; row < 2000; row = row + 1)
                send_row(406, low_rank(0));
            end_query("saturated counts");
            check(record_of(400) == SATURATED && record_of(401) == SATURATED && record_of(402) == SATURATED
                  && record_of(403) == SATURATED && record_of(404) == SATURATED
                  && record_of(405) == 32'hFFFF_FFFE && record_of(406) == SATURATED,
                  "counts stop at 0xFFFFFFFF and stay there");

            // saturated heaps evicted, then reused
            start_query(1);
            for (group = 400; group < 528; group = group + 1)
                send_entry(group, 64'd9, 32'hFFFF_FFF8);
            for (group = 400; group < 528; group = group + 1)
                for (row = 0; row < 10; row = row + 1)
                    send_row(group, 64'd1);
            for (group = 600; group < 610; group = group + 1)
                send_row(group, 64'd3);
            end_query("saturated heaps evicted");
            check(fragments == 10, "ten saturated heaps evicted");

            start_query(1);
            for (group = 400; group < 528; group = group + 1)
                send_row(group, 64'd9);
            end_query("allocation after a clear starts from the entry's count");
        end

        // ECC_INJECT memory 8 on the count write of a reject at S4 in cycle t. A row of the
        // heap at t+4 reads that word. A row of the heap at t+1, t+2 or t+3 overwrites it
        // first and gives the row at t+4 a forwarded base, from register 3, 2 or 1.
        if (run(0)) begin
            for (index = 0; index < 12; index = index + 1) begin
                placement = index % 6;
                start_query(1);
                fill_groups(700, 4);
                // bit 38 lies in the top three code bits, which the store keeps in a RAM of their own
                arm_count_flip(index >= 6, index == 4 ? 38 : index == 5 ? 31 : 3 + 7 * index % 36,
                               1 + 5 * index % 38);
                fixed_before = fixed_events;
                fatal_before = fatal_events;
                inject_before = inject_events;
                first_entry = queued;
                if (placement == 0) begin
                    send_row(700, 64'd0);
                    sync;
                    send_row(700, 64'd0);
                end else if (placement == 5) begin
                    send_row(700, 64'd0);
                    for (row = 0; row < 200; row = row + 1)
                        send_row(700, 64'd0);
                end else begin
                    send_row(700, 64'd0);
                    for (row = 1; row < 4; row = row + 1)
                        send_row(row == placement ? 700 : 700 + row, 64'd0);
                    send_row(700, 64'd0);
                end
                for (row = 0; row < 6; row = row + 1)
                    send_row(701 + row % 3, 64'd0);
                send_token;
                send_token;
                count = 0;
                while (tokens_seen < tokens_queued && fatal_events == fatal_before && count < 20000) begin
                    @(negedge clock);
                    count = count + 1;
                end
                repeat (20) @(negedge clock);
                check(inject_events == inject_before + 1 && inject_cycle >= entry_cycle[first_entry],
                      "the flip lands on the count write of the first row after the arm");
                $display("  %0s flip, %0s: %0d corrected, %0d uncorrectable", index >= 6 ? "double" : "single",
                         placement == 0 ? "read after idle" : placement == 5 ? "hot group"
                         : placement == 4 ? "read at t+4 without a newer count"
                         : placement == 3 ? "read at t+4 with a newer count in register 1"
                         : placement == 2 ? "read at t+4 with a newer count in register 2"
                         : "read at t+4 with a newer count in register 3",
                         fixed_events - fixed_before, fatal_events - fatal_before);
                if (placement == 0 || placement == 4) begin
                    if (index < 6) begin
                        check(fixed_events == fixed_before + 1 && fatal_events == fatal_before,
                              "a single flip read without a forwarded base is corrected once");
                        end_query("count exact after a corrected count word");
                    end else begin
                        check(fatal_events == fatal_before + 1 && fixed_events == fixed_before,
                              "a double flip read without a forwarded base is uncorrectable");
                        abort;
                    end
                end else begin
                    check(fixed_events == fixed_before && fatal_events == fatal_before,
                          "a flipped count word overwritten by a newer count raises nothing");
                    end_query("count exact after an overwritten count word");
                end
            end
        end

        // count word flips at read-out and flush
        if (run(0)) begin
            for (index = 0; index < 4; index = index + 1) begin
                start_query(2);
                fill_groups(720, 3);
                for (row = 0; row < 50; row = row + 1)
                    send_row(720 + row % 3, 64'd0);
                sync;
                arm_count_flip(index >= 2, 6 + 10 * index, 30 - 3 * index);
                fixed_before = fixed_events;
                fatal_before = fatal_events;
                send_row(721, 64'd0);
                send_token;
                send_token;
                wait_tokens;
                check(!inject_arm, "flip placed on the last count write");
                if (index < 2 && index % 2 == 0)
                    drain;
                else if (index < 2)
                    flush;
                else begin
                    count = drain_done_events + flush_events;
                    @(negedge clock);
                    drain_start = index % 2 == 0;
                    flush_start = index % 2 == 1;
                    @(negedge clock);
                    drain_start = 1'b0;
                    flush_start = 1'b0;
                    rows = 0;
                    while (fatal_events == fatal_before && drain_done_events + flush_events == count
                           && rows < 100000) begin
                        @(negedge clock);
                        rows = rows + 1;
                    end
                    repeat (20) @(negedge clock);
                end
                $display("  %0s flip read by the %0s: %0d corrected, %0d uncorrectable",
                         index >= 2 ? "double" : "single", index % 2 == 0 ? "read-out" : "flush",
                         fixed_events - fixed_before, fatal_events - fatal_before);
                if (index < 2) begin
                    check(fixed_events == fixed_before + 1 && fatal_events == fatal_before,
                          "a single flip in a count word read out is corrected once");
                    check_counts("count exact after a count word corrected at read-out", index % 2);
                end else begin
                    check(fatal_events > fatal_before, "a double flip in a count word read out is uncorrectable");
                    abort;
                end
            end
        end

        // Rows whose key differs from the way they read ignore its count word. Group 761
        // shares set and tag with group 760, whose count word holds a flip, so its first
        // row reads that word and allocates, and its next rows read it and go round.
        if (run(0)) begin
            for (index = 0; index < 2; index = index + 1) begin
                start_query(1);
                group_set[760] = 9'd90;
                group_tag[760] = 16'h5A5A;
                group_set[761] = 9'd90;
                group_tag[761] = 16'h5A5A;
                send_row(760, 64'd9);
                send_row(760, 64'd1);
                sync;
                arm_count_flip(index == 1, 4 + 9 * index, 35);
                fixed_before = fixed_events;
                fatal_before = fatal_events;
                send_row(760, 64'd1);
                sync;
                check(!inject_arm, "flip placed in the count word of a resident group");
                send_row(761, 64'd9);
                sync;
                for (row = 0; row < 3; row = row + 1)
                    send_row_after(8, 761, 64'd1);
                sync;
                $display("  %0s flip read by rows of another key: %0d corrected, %0d uncorrectable",
                         index == 1 ? "double" : "single", fixed_events - fixed_before, fatal_events - fatal_before);
                check(fixed_events == fixed_before && fatal_events == fatal_before,
                      "rows of another key ignore the count word they read");
                if (index == 0) begin
                    send_row(760, 64'd1);
                    end_query("count exact after rows of another key read a flipped word");
                    check(fixed_events == fixed_before + 1, "the owner's next row corrects the flipped word");
                end else
                    abort;
            end
        end

        // A hot group through a sift rollback. The flip is placed in the level 4 leaf that
        // the first row of a new heap sinks to, so that the next sift of that heap reads it
        // at stage 3, late enough for rows of the hot group to be in S3 and S4.
        if (run(0)) begin
            start_query(31);
            fill_groups(730, 1);
            inject_memory = 4'd6;
            inject_double = 1'b0;
            inject_first = 8'd13;
            inject_second = 8'd0;
            inject_arm = 1'b1;
            repeat (10) @(negedge clock);
            send_row(731, 64'hF800_0000_0000_0000);
            sync;
            check(!inject_arm, "level 4 flip placed by a sift");
            fixed_before = fixed_events;
            fatal_before = fatal_events;
            for (row = 0; row < 400; row = row + 1)
                if (row == 100)
                    send_row(731, 64'hF900_0000_0000_0000);
                else
                    send_row(730, low_rank(0));
            end_query("hot group through a sift rollback");
            check(fixed_events == fixed_before + 1 && fatal_events == fatal_before,
                  "the sift corrected the level 4 flip");
        end

        $display("%0d corrected, %0d uncorrectable, %0d evictions", fixed_events, fatal_events, evict_events);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
