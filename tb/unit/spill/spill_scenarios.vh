    // rows spread at random over the groups, a few of rank word zero
    task random_rows(input integer count, input integer zero_percent);
        integer row;
        integer g;
        reg [31:0] value;
        reg [31:0] row_id;
        begin
            for (row = 0; row < count; row = row + 1) begin
                g = random_range(0, group_count - 1);
                if (row < group_count)
                    g = row;
                value = random_value(zero_percent);
                row_id = $random(seed);
                if (value == 32'h0 && random_range(0, 1))
                    row_id = 32'hFFFFFFFF;
                add_row(g, value, row_id);
                if (random_range(1, 100) <= 3)
                    add_row(g, value, row_id);
            end
        end
    endtask

    // a fragment of group g built from rows, sent by its engine without a row
    task script_fragment(input integer g, input integer rows);
        integer row;
        reg [31:0] value;
        reg [31:0] row_id;
        begin
            engines.limit = query_limit;
            engines.work_clear;
            for (row = 0; row < rows; row = row + 1) begin
                value = random_value(20);
                row_id = value == 32'h0 && random_range(0, 1) ? 32'hFFFFFFFF : $random(seed);
                reference_insert(g, {value, ~row_id});
                engines.work_insert({value, ~row_id});
            end
            engines.queue_script(group_engine[g], group_key[g]);
        end
    endtask

    task script_heap(input integer g, input integer rows);
        integer row;
        reg [31:0] value;
        reg [31:0] row_id;
        begin
            engines.limit = query_limit;
            engines.work_clear;
            for (row = 0; row < rows; row = row + 1) begin
                value = random_value(20);
                row_id = $random(seed);
                reference_insert(g, {value, ~row_id});
                engines.work_insert({value, ~row_id});
            end
            engines.plant_heap(group_engine[g], group_key[g]);
        end
    endtask

    task wait_fragments(input integer count, input integer limit);
        integer start;
        begin
            start = cycle;
            while (monitor.fragments_started < count && cycle - start < limit)
                @(posedge clock);
            if (monitor.fragments_started < count) begin
                timed_out = 1'b1;
                $display("  cycle %0d: time-out waiting for %0d fragments, %0d started", cycle, count,
                    monitor.fragments_started);
            end
        end
    endtask

    task wait_store_idle(input integer limit);
        integer start;
        begin
            start = cycle;
            while ((monitor.fragment_active || monitor.command_head < monitor.command_tail ||
                    monitor.word_command < monitor.command_tail) && cycle - start < limit)
                @(posedge clock);
        end
    endtask

    task start_merge;
        begin
            @(posedge clock);
            merge_start <= 1'b1;
            @(posedge clock);
            merge_start <= 1'b0;
        end
    endtask

    // scenario 0: the Feistel hash against the field table of the specification
    task scenario_hash;
        reg [63:0] keys [0:4];
        reg [63:0] hashes [0:4];
        integer engines_expected [0:4];
        integer sets [0:4];
        integer tags [0:4];
        integer partitions [0:4];
        integer item;
        reg [63:0] hash;
        reg same;
        begin
            keys[0] = 64'h0000000000000000; hashes[0] = 64'hACE82224F8BB33EC;
            keys[1] = 64'h0000000000000001; hashes[1] = 64'hBA8E406FF1D4F411;
            keys[2] = 64'hFFFFFFFFFFFFFFFF; hashes[2] = 64'hEB1B1453E912A116;
            keys[3] = 64'h0123456789ABCDEF; hashes[3] = 64'h6B1F96D785632DDD;
            keys[4] = 64'h8000000000000000; hashes[4] = 64'hACE842C465E6E30D;
            engines_expected[0] = 2; sets[0] = 187; tags[0] = 16'h127C; partitions[0] = 17;
            engines_expected[1] = 3; sets[1] = 468; tags[1] = 16'h37F8; partitions[1] = 800;
            engines_expected[2] = 0; sets[2] = 274; tags[2] = 16'h29F4; partitions[2] = 394;
            engines_expected[3] = 5; sets[3] = 355; tags[3] = 16'h6BC2; partitions[3] = 971;
            engines_expected[4] = 3; sets[4] = 486; tags[4] = 16'h6232; partitions[4] = 33;
            if (plant == "hash_table")
                partitions[2] = 395;
            same = 1'b1;
            for (item = 0; item < 5; item = item + 1) begin
                hash = group_hash(keys[item]);
                if (hash !== hashes[item] || hash_engine(hash) != engines_expected[item] ||
                        hash[24:16] != sets[item] || hash[40:25] != tags[item] ||
                        hash_partition(hash) != partitions[item]) begin
                    same = 1'b0;
                    $display("  key %h: h %h engine %0d set %0d tag %h partition %0d", keys[item], hash,
                        hash_engine(hash), hash[24:16], hash[40:25], hash_partition(hash));
                end
            end
            check(same, "s0 group hash: the five keys of the field table");
        end
    endtask

    // scenario 1: a query without eviction, then few groups with a few evictions
    task scenario_few_groups;
        integer writes;
        integer reads;
        integer passes;
        begin
            begin_scenario;
            randomize_latencies;
            arm(5, 128, 128, 10);
            writes = monitor.writes_seen;
            reads = monitor.reads_issued;
            random_rows(60, 5);
            finish_query(400000);
            judge_results;
            check(exact && !spilled && monitor.writes_seen == writes && monitor.reads_issued == reads,
                "s1 query without eviction: read out directly, no store traffic");

            arm(5, 2, 128, 24);
            passes = monitor.passes_completed;
            random_rows(160, 5);
            finish_query(1000000);
            judge_results;
            $sformat(line, "s1 few groups: every group once and exact (%0d fragments, %0d passes)",
                monitor.fragment_count, monitor.passes_completed - passes);
            check(exact && monitor.fragment_count > 6 && monitor.passes_completed > passes, line);
            end_scenario("s1");
        end
    endtask

    // scenario 2: real rows of rank word zero next to sentinels
    task burst_rows(input integer g, input integer round);
        integer row;
        integer rows;
        reg [31:0] value;
        reg [31:0] row_id;
        begin
            if (g % 5 == 0 && round == 0) begin
                add_row(g, 32'd9, $random(seed));
                add_row(g, 32'd7, $random(seed));
            end else begin
                rows = random_range(1, query_limit - 1);
                for (row = 0; row < rows; row = row + 1) begin
                    row_id = $random(seed);
                    if (g % 7 == 1 || random_range(1, 100) <= 40) begin
                        value = 32'h0;
                        row_id = 32'hFFFFFFFF;
                    end else if (random_range(1, 100) <= 15) begin
                        value = 32'h0;
                    end else begin
                        value = random_range(1, 12);
                    end
                    add_row(g, value, row_id);
                end
            end
        end
    endtask

    task scenario_zero_rows;
        integer round;
        integer g;
        integer mixed;
        begin
            begin_scenario;
            randomize_latencies;
            arm(4, 1, 128, 30);
            for (round = 0; round < 3; round = round + 1)
                for (g = 0; g < group_count; g = g + 1)
                    burst_rows((g * 7 + round * 3) % group_count, round);
            finish_query(1000000);
            mixed = monitor.fragments_zero_mix;
            judge_results;
            $sformat(line, "s2 R5 at N = 4: zero rows beside sentinels exact (%0d of %0d fragments mixed)",
                monitor.fragments_zero_mix, monitor.fragment_count);
            check(exact && monitor.fragments_zero_mix >= 5, line);

            arm(9, 2, 128, 40);
            mixed = monitor.fragments_zero_mix;
            for (round = 0; round < 3; round = round + 1)
                for (g = 0; g < group_count; g = g + 1)
                    burst_rows((g * 11 + round) % group_count, round + 1);
            finish_query(1000000);
            judge_results;
            $sformat(line, "s2 R5 at N = 9: zero rows beside sentinels exact (%0d fragments mixed)",
                monitor.fragments_zero_mix - mixed);
            check(exact && monitor.fragments_zero_mix - mixed >= 5, line);
            end_scenario("s2");
        end
    endtask

    // scenario 3: many partitions and groups, random N and latencies
    function integer partitions_used;
        input integer dummy;
        integer part;
        begin
            partitions_used = 0;
            for (part = 0; part < 1024; part = part + 1)
                if (monitor.part_fragments[part] > 0)
                    partitions_used = partitions_used + 1;
        end
    endfunction

    task scenario_many;
        integer query;
        integer limit;
        integer passes;
        integer g;
        begin
            begin_scenario;
            for (query = 0; query < 3; query = query + 1) begin
                randomize_latencies;
                passes = monitor.passes_completed;
                if (query == 0) begin
                    // R10: 700 groups, one engine given more than its 128 heaps
                    limit = random_range(1, 30);
                    arm(limit, 128, 128, 700);
                    for (g = 0; g < 140; g = g + 1)
                        place_group(g, -1, 0);
                    random_rows(2800, 2);
                end else if (query == 1) begin
                    limit = random_range(1, 30);
                    arm(limit, 10, 128, 400);
                    random_rows(900, 2);
                end else begin
                    // the largest fragment, 64 words in one row
                    limit = 31;
                    arm(limit, 6, 128, 120);
                    random_rows(600, 2);
                end
                finish_query(1500000);
                judge_results;
                $sformat(line, "s3 %0d groups at N = %0d: exact (%0d fragments, %0d partitions, %0d passes)",
                    group_count, limit, monitor.fragment_count, partitions_used(0), monitor.passes_completed - passes);
                check(exact && monitor.fragment_count >= (query < 2 ? 300 : 100), line);
            end
            end_scenario("s3");
        end
    endtask

    // scenario 4: passes that evict, halving and sub-passes
    task abandoned_query(input integer limit);
        integer g;
        integer crowded;
        integer halvings;
        integer splits;
        integer subpasses;
        integer abandoned;
        integer counted;
        begin
            randomize_latencies;
            arm(limit, 3, 3, 46);
            crowded = random_range(0, 1023);
            for (g = 36; g < 46; g = g + 1)
                place_group(g, crowded, 0);
            halvings = monitor.halvings;
            splits = monitor.splits;
            subpasses = monitor.subpasses_completed;
            abandoned = monitor.passes_abandoned;
            counted = monitor.counted_entries;
            random_rows(300, 3);
            for (g = 36; g < 46; g = g + 1)
                add_row(g, random_value(0), $random(seed));
            finish_query(1500000);
            judge_results;
            $sformat(line, "s4 abandoned passes at N = %0d: exact (%0d abandoned, %0d halvings, %0d completed sub-passes, split depth %0d)",
                limit, monitor.passes_abandoned - abandoned, monitor.halvings - halvings,
                monitor.subpasses_completed - subpasses, monitor.deepest_split);
            check(exact && monitor.passes_abandoned > abandoned, line);
            if (limit == 3)
                check(monitor.halvings > halvings, "s4 a pass of several partitions is repeated with half the limit");
            $sformat(line, "s4 N = %0d: partition %0d with 10 groups of engine 0 merged in sub-passes", limit, crowded);
            check(monitor.splits > splits && monitor.subpasses_completed - subpasses >= 2, line);
            $sformat(line, "s4 N = %0d: row count of every group summed over its fragments (%0d fragments, %0d counts merged)",
                limit, monitor.fragment_count, monitor.counted_entries - counted);
            check(!timed_out && miscounted_groups == 0 && lost_groups == 0 && monitor.counted_entries > counted, line);
        end
    endtask

    task scenario_abandoned;
        begin
            begin_scenario;
            abandoned_query(3);
            abandoned_query(30);
            abandoned_query(31);
            end_scenario("s4");
        end
    endtask

    // scenario 5: overflow at the guaranteed count, with a small CHUNKS
    integer overflow_wait = 0;
    integer overflow_request_since [0:5];
    integer wait_engine;

    always @(posedge clock)
        for (wait_engine = 0; wait_engine < 6; wait_engine = wait_engine + 1) begin
            if (!spill_request[wait_engine] || !overflow)
                overflow_request_since[wait_engine] = cycle;
            else if (cycle - overflow_request_since[wait_engine] > overflow_wait)
                overflow_wait = cycle - overflow_request_since[wait_engine];
        end

    // four partitions that take every chunk with a tail of one fragment, and a fifth
    integer capacity_partition [0:4];
    integer capacity_start;
    integer capacity_dropped;

    // the engine models queue 64 scripted fragments each, so a full store is fed as they leave
    task script_room(input integer g);
        begin
            while (engines.script_count[group_engine[g]] >= engines.SCRIPT_DEPTH - 1)
                @(posedge clock);
        end
    endtask

    // N of the capacity queries, and the data chunks that the unit may take at that N
    integer capacity_limit = 5;

    function integer data_chunks;
        input integer limit;
        begin
            data_chunks = limit == 31 && CHUNKS > 64000 ? 64000 : CHUNKS;
        end
    endfunction

    task capacity_query(input integer resident);
        integer part;
        integer other;
        integer chunks;
        integer fragments;
        integer item;
        integer store;
        reg     repeated;
        begin
            arm(capacity_limit, 128, 128, 12);
            store = data_chunks(capacity_limit);
            capacity_start = cycle;
            capacity_dropped = monitor.fragments_dropped;
            for (part = 0; part < 5; part = part + 1) begin
                repeated = 1'b1;
                while (repeated) begin
                    capacity_partition[part] = random_range(0, 1023);
                    repeated = 1'b0;
                    for (other = 0; other < part; other = other + 1)
                        if (capacity_partition[other] == capacity_partition[part])
                            repeated = 1'b1;
                end
                place_group(2 * part, capacity_partition[part], -1);
                place_group(2 * part + 1, capacity_partition[part], -1);
            end
            for (part = 0; part < 4; part = part + 1) begin
                chunks = store / 4 + (part < store % 4 ? 1 : 0);
                fragments = 4 * chunks - 3 - (part < resident ? 1 : 0);
                for (item = 0; item < fragments; item = item + 1) begin
                    script_room(2 * part + item % 2);
                    script_fragment(2 * part + item % 2, random_range(1, query_limit + 2));
                end
            end
            for (part = 0; part < resident; part = part + 1)
                script_heap(2 * part + 1, random_range(1, 7));
            overflow_wait = 0;
        end
    endtask

    function tails_single;
        input dummy;
        integer part;
        begin
            tails_single = 1'b1;
            for (part = 0; part < 1024; part = part + 1)
                if (monitor.part_tail[part] != 0 && monitor.chunk_count[monitor.part_tail[part] - 512] != 1)
                    tails_single = 1'b0;
        end
    endfunction

    // the merge of a full store takes about 100 cycles per chunk at N = 5
    localparam CAPACITY_CYCLES = CHUNKS < 1000 ? 2000000 : 400 * CHUNKS;
    integer capacity_cycles;

    task capacity_figures(input integer guaranteed);
        begin
            if (monitor.overflow_fragment < 0)
                $display("  %0d fragments stored, formula %0d, no overflow, %0d cycles", monitor.fragment_count,
                    guaranteed, cycle - capacity_start);
            else
                $display("  %0d fragments stored, formula %0d, overflow at fragment %0d, %0d dropped, %0d cycles",
                    monitor.fragment_count, guaranteed, monitor.overflow_fragment,
                    monitor.fragments_dropped - capacity_dropped, cycle - capacity_start);
        end
    endtask

    task scenario_overflow;
        integer guaranteed;
        integer reads;
        integer item;
        integer store;
        begin
            begin_scenario;
            randomize_latencies;
            store = data_chunks(capacity_limit);
            capacity_cycles = CHUNKS < 1000 || capacity_limit != 31 ? CAPACITY_CYCLES : 3 * CAPACITY_CYCLES;

            // exactly the guaranteed count with three heaps flushed
            capacity_query(3);
            if (plant == "overflow_count")
                script_fragment(8, 2);
            guaranteed = 4 * store - 3 * 4 - 3;
            finish_query(capacity_cycles);
            judge_results;
            capacity_figures(guaranteed);
            $sformat(line, "s5 no overflow at 4 x %0d - 3 x 4 - 3 = %0d evictions, tails of one fragment, exact (N = %0d)",
                store, guaranteed, capacity_limit);
            check(exact && !overflow && monitor.chunk_counter == 512 + store && tails_single(0) &&
                monitor.fragment_count == guaranteed + 3, line);

            // one eviction more in a fifth partition during the run, then six that find no chunk
            capacity_query(0);
            guaranteed = 4 * store - 3 * 4;
            wait_fragments(guaranteed, 400000);
            script_fragment(8, 3);
            wait_fragments(guaranteed + 1, 400000);
            for (item = 0; item < 6; item = item + 1)
                script_fragment(random_range(0, 9), random_range(1, 4));
            finish_query(capacity_cycles);
            capacity_figures(guaranteed);
            $sformat(line, "s5 overflow at eviction %0d of the run, %0d fragments dropped, longest wait %0d cycles",
                guaranteed + 1, monitor.fragments_dropped, overflow_wait);
            check(!timed_out && status == 2 && overflow && monitor.predicted_overflow &&
                monitor.overflow_fragment == guaranteed + 1 && records == 0 && overflow_wait < 600, line);

            // one eviction more during the run, found by the flush
            capacity_query(3);
            script_fragment(8, 3);
            guaranteed = 4 * store - 3 * 4 - 3;
            reads = monitor.reads_issued;
            finish_query(capacity_cycles);
            capacity_figures(guaranteed);
            $sformat(line, "s5 overflow in the flush at %0d + 1 evictions: merge ends before its first pass", guaranteed);
            check(!timed_out && status == 2 && overflow && monitor.overflow_fragment == guaranteed + 4 &&
                records == 0 && monitor.reads_issued == reads && !monitor.passes_started, line);
            end_scenario("s5");
        end
    endtask

    // scenario 6: clear at arm and abort at any point
    // the four-state run with the controller and devices is kept short
    localparam SIZE_DIVIDER = REAL ? 3 : 1;

    task follow_query(input [8*64-1:0] name);
        integer limit;
        begin
            limit = random_range(1, 31);
            arm(limit, 3, 128, 80 / SIZE_DIVIDER);
            random_rows(300 / SIZE_DIVIDER, 3);
            finish_query(600000);
            judge_results;
            $sformat(line, "%0s (N = %0d)", name, limit);
            check(exact, line);
        end
    endtask

    // an abort lasts at least as long as the engine clear, 1,026 cycles, before the next arm
    task abort;
        begin
            pulse_clear;
            repeat (random_range(1030, 3000)) @(posedge clock);
        end
    endtask

    // abort in a cycle in which a header command or a data command waits for the controller
    integer owed;
    integer finished;

    task abort_at_waiting_command(input header);
        integer start;
        begin
            randomize_latencies;
            arm(random_range(1, 31), 3, 128, 150 / SIZE_DIVIDER);
            random_rows(600 / SIZE_DIVIDER, 3);
            wait_fragments(10, 400000);
            owed = monitor.headers_owed_at_clear;
            finished = monitor.sent_through_clear;
            start = cycle;
            @(negedge clock);
            while (!(command_valid && command_write && (command_address < 24'd131072) == header && !command_ready) &&
                    cycle - start < 40000)
                @(negedge clock);
            clear = 1'b1;
            @(negedge clock);
            clear = 1'b0;
            repeat (random_range(1030, 3000)) @(posedge clock);
        end
    endtask

    task scenario_abort;
        integer entries;
        integer start;
        integer dropped;
        integer held;
        begin
            begin_scenario;

            if (!REAL) begin
                randomize_latencies;
                arm(random_range(1, 31), 3, 128, 150);
                random_rows(600, 3);
                wait_fragments(25, 400000);
                repeat (random_range(0, 60)) @(posedge clock);
                abort;
                follow_query("s6 abort while spilling: the next query is exact");
            end

            // abort while a placed fragment waits behind the one being sent
            randomize_latencies;
            arm(random_range(20, 31), 3, 128, 150 / SIZE_DIVIDER);
            random_rows(600 / SIZE_DIVIDER, 3);
            wait_fragments(10, 400000);
            dropped = monitor.dropped_at_clear;
            start = cycle;
            while (!(monitor.waiting_count > 0 && monitor.held_count >= 2) && cycle - start < 20000)
                @(posedge clock);
            while (monitor.waiting_count == 0 && cycle - start < 40000)
                @(posedge clock);
            held = monitor.held_count;
            abort;
            $sformat(line, "s6 abort with %0d placed fragments in the write path drops the one that waits", held);
            check(monitor.dropped_at_clear > dropped, line);
            follow_query("s6 abort while a fragment waits: the next query is exact");

            abort_at_waiting_command(1'b1);
            check(monitor.sent_through_clear > finished, "s6 abort while a header command waits: the fragment is sent whole");
            follow_query("s6 abort while a header command waits: the next query is exact");

            // the controller and devices take a data command almost at once, so the abort
            // that meets one waiting runs with the behavioral model only
            if (!REAL) begin
                abort_at_waiting_command(1'b0);
                check(monitor.headers_owed_at_clear > owed, "s6 abort while a data command waits: its header follows");
                follow_query("s6 abort while a data command waits: the next query is exact");

                randomize_latencies;
                arm(random_range(2, 31), 3, 128, 150);
                random_rows(500, 3);
                end_run;
                start_merge;
                start = cycle;
                while (!(monitor.pass_active && monitor.pass_position > 40) && cycle - start < 2000000)
                    @(posedge clock);
                repeat (random_range(0, 30)) @(posedge clock);
                abort;
                follow_query("s6 abort in a merge pass: the next query is exact");

                randomize_latencies;
                arm(random_range(1, 31), 3, 128, 150);
                random_rows(500, 3);
                end_run;
                start_merge;
                start = cycle;
                while (!monitor.flush_seen && cycle - start < 1000)
                    @(posedge clock);
                repeat (random_range(3, 80)) @(posedge clock);
                abort;
                follow_query("s6 abort in the flush: the next query is exact");
            end

            end_scenario("s6");
        end
    endtask

    // scenario 8: core and SDRAM domain resets in mid-traffic
    task first_cycle_request;
        integer g;
        begin
            engines.process_percent = 100;
            g = random_range(0, group_count - 1);
            script_fragment(g, 2);
        end
    endtask

    task scenario_resets;
        integer start;
        integer resets;
        begin
            begin_scenario;

`ifndef REAL_SDRAM
            // the abort reaches the unit before the reset reaches the controller
            randomize_latencies;
            arm(random_range(1, 31), 3, 128, 150);
            random_rows(600, 3);
            wait_fragments(20, 400000);
            repeat (random_range(0, 40)) @(posedge clock);
            pulse_clear;
            repeat (random_range(0, 3)) @(posedge clock);
            memory.init_cycles = 4000;
            #1.7;
            domain_reset = 1'b1;
            repeat (6) @(posedge clock);
            #2.3;
            domain_reset = 1'b0;
            repeat (1030) @(posedge clock);
            follow_query("s8 SDRAM domain reset while spilling: the next query is exact");
            memory.init_cycles = 2000;
`endif

            // core reset in a merge pass, and a request in the first cycle after it
            randomize_latencies;
            arm(random_range(2, 31), 3, 128, 150 / SIZE_DIVIDER);
            random_rows(500 / SIZE_DIVIDER, 3);
            end_run;
            start_merge;
            start = cycle;
            while (!(monitor.pass_active && monitor.pass_position > 30) && cycle - start < 2000000)
                @(posedge clock);
            @(posedge clock);
            #4.4;
            reset_n = 1'b0;
            repeat (5) @(posedge clock);
            #2.9;
            reset_n = 1'b1;
            first_cycle_request;
            wait_fragments(1, 60000);
            wait_store_idle(20000);
            follow_query("s8 core reset in a merge pass: the next query is exact");

            // core reset while spilling, left to the behavioral controller for run time
            if (!REAL) begin
                randomize_latencies;
                arm(random_range(1, 31), 3, 128, 150);
                random_rows(600, 3);
                wait_fragments(15, 400000);
                repeat (random_range(0, 40)) @(posedge clock);
                #1.1;
                reset_n = 1'b0;
                repeat (3) @(posedge clock);
                #2.9;
                reset_n = 1'b1;
                first_cycle_request;
                wait_fragments(1, 60000);
                wait_store_idle(20000);
                follow_query("s8 core reset while spilling: the next query is exact");
            end

            $sformat(line, "s8 outputs low in reset, none unknown after it (%0d violations)", monitor.reset_violations);
            check(monitor.reset_violations == 0, line);
            end_scenario("s8");
        end
    endtask

    integer only = -1;
    integer run_list;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = SEED;
        first_seed = seed;
        plant = "";
        if ($value$plusargs("plant=%s", plant))
            $display("planted fault %0s", plant);
        dispatcher.plant_filter = plant == "filter";
        if (!$value$plusargs("capacity_limit=%d", capacity_limit))
            capacity_limit = 5;
        if (!$value$plusargs("only=%d", only))
            only = -1;
        $display("seed %0d, CHUNKS %0d, %0s SDRAM", seed, CHUNKS, REAL ? "controller and device" : "behavioral");

        // power-up reset, and the first request waits for the table and initialized
        query_limit = 5'd2;
        new_groups(4);
        #1.0;
        reset_n = 1'b0;
        #120.3;
        reset_n = 1'b1;
        first_cycle_request;
        wait_fragments(1, 40000);
        wait_store_idle(20000);
        check(!timed_out && monitor.violations == 0, "s7 power-up: request waits for the table clear and initialized");
        timed_out = 1'b0;

        scenario_hash;
        if (CHUNKS < 1000 || FULL_STORE) begin
            if (only < 0 || only == 5) scenario_overflow;
        end else if (REAL) begin
            if (only < 0 || only == 1) scenario_few_groups;
            if (only < 0 || only == 6) scenario_abort;
            if (only < 0 || only == 8) scenario_resets;
        end else begin
            if (only < 0 || only == 1) scenario_few_groups;
            if (only < 0 || only == 2) scenario_zero_rows;
            if (only < 0 || only == 3) scenario_many;
            if (only < 0 || only == 4) scenario_abandoned;
            if (only < 0 || only == 6) scenario_abort;
            if (only < 0 || only == 8) scenario_resets;
        end

        $sformat(line, "s7 port rules over every scenario (%0d violations, %0d entries, %0d counts and %0d write words checked)",
            monitor.violations, monitor.entries_checked, monitor.counted_entries, monitor.words_seen);
        check(monitor.violations == 0, line);
        $display("  %0d core cycles, %0d fragments started, %0d granted while another was sent, at most %0d in the write path",
            cycle, monitor.fragments_started, monitor.overlapped_grants, monitor.most_held);
        $display("  clears: %0d fragments finished, %0d of them before their header command, %0d placed fragments dropped",
            monitor.sent_through_clear, monitor.headers_owed_at_clear, monitor.dropped_at_clear);
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    // the full store runs for about half a second of simulated time
    localparam real TIME_LIMIT = FULL_STORE ? 2.0e9 : 6.0e7;

    initial begin
        #(TIME_LIMIT);
        $display("FAIL time-out of the whole bench (seed %0d, cycle %0d)", first_seed, cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end
