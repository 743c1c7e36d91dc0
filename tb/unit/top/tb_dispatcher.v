`timescale 1ns / 1ps
module tb_dispatcher;

    parameter VECTORS = "hash_vectors.hex";
    localparam VECTOR_COUNT = 4096;
    localparam HALF_ROWS = 2048;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    always #5.714 clock = !clock;

    reg         run = 1'b0;
    reg         start = 1'b0;
    reg         flush = 1'b0;
    reg  [7:0]  query_tag = 8'h5A;
    reg         query_order = 1'b0;

    reg         merge = 1'b0;
    reg         merge_flush = 1'b0;
    reg         merge_valid = 1'b0;
    wire        merge_ready;
    reg         merge_end = 1'b0;
    reg  [63:0] merge_key = 64'd0;
    reg  [63:0] merge_rank = 64'd0;
    reg  [31:0] merge_count = 32'd0;
    reg  [53:0] merge_mask = 54'd0;
    reg  [53:0] merge_pattern = 54'd0;

    reg          link_a_row_valid = 1'b0;
    wire         link_a_row_ready;
    reg  [137:0] link_a_row_entry = 138'd0;
    reg          link_b_row_valid = 1'b0;
    wire         link_b_row_ready;
    reg  [137:0] link_b_row_entry = 138'd0;

    wire [5:0]  engine_in_valid;
    reg  [5:0]  engine_in_ready = 6'h3f;
    wire        in_token;
    wire [63:0] in_key;
    wire [63:0] in_rank;
    wire [31:0] in_count;
    wire [8:0]  in_set;
    wire [15:0] in_tag;
    wire        row_dispatched;
    wire        tag_error;

    dispatcher dut (
        .clock(clock), .reset_n(reset_n),
        .run(run), .start(start), .flush(flush), .query_tag(query_tag), .query_order(query_order),
        .merge(merge), .merge_flush(merge_flush), .merge_valid(merge_valid), .merge_ready(merge_ready),
        .merge_end(merge_end), .merge_key(merge_key), .merge_rank(merge_rank), .merge_count(merge_count),
        .merge_mask(merge_mask), .merge_pattern(merge_pattern),
        .link_a_row_valid(link_a_row_valid), .link_a_row_ready(link_a_row_ready), .link_a_row_entry(link_a_row_entry),
        .link_b_row_valid(link_b_row_valid), .link_b_row_ready(link_b_row_ready), .link_b_row_entry(link_b_row_entry),
        .engine_in_valid(engine_in_valid), .engine_in_ready(engine_in_ready),
        .in_token(in_token), .in_key(in_key), .in_rank(in_rank), .in_count(in_count), .in_set(in_set),
        .in_tag(in_tag),
        .row_dispatched(row_dispatched), .tag_error(tag_error)
    );

    // results
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("pass %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    // vectors
    reg [159:0] vectors [0:VECTOR_COUNT-1];
    initial $readmemh(VECTORS, vectors);

    function [63:0] vector_key(input integer index);
        vector_key = vectors[index][159:96];
    endfunction

    // row queues of each half, fed as a link FIFO would
    reg [137:0] queue_a [0:4095];
    reg [137:0] queue_b [0:4095];
    integer     count_a = 0;
    integer     count_b = 0;
    integer     head_a = 0;
    integer     head_b = 0;
    integer     valid_percent = 100;

    function [137:0] row_entry(input integer index, input [7:0] tag);
        row_entry = {tag, 1'b1, 1'b0, vector_key(index), index[15:0] * 16'd3 + 16'd7, 16'hC000, ~index[31:0]};
    endfunction

    function [137:0] end_entry(input [7:0] tag, input [15:0] frames);
        end_entry = {tag, 1'b1, 1'b1, 112'd0, frames};
    endfunction

    always @(posedge clock) begin
        if (link_a_row_valid && link_a_row_ready)
            head_a = head_a + 1;
        if (link_b_row_valid && link_b_row_ready)
            head_b = head_b + 1;
        #1;
        link_a_row_valid = head_a < count_a && ($random % 100 + 100) % 100 < valid_percent;
        link_a_row_entry = queue_a[head_a % 4096];
        link_b_row_valid = head_b < count_b && ($random % 100 + 100) % 100 < valid_percent;
        link_b_row_entry = queue_b[head_b % 4096];
    end

    // re-injected entries of a merge pass: end flag, key, rank and count
    reg [160:0] queue_m [0:4095];
    integer     count_m = 0;
    integer     head_m = 0;

    always @(posedge clock) begin
        if (merge_valid && merge_ready)
            head_m = head_m + 1;
        #1;
        merge_valid = head_m < count_m && ($random % 100 + 100) % 100 < valid_percent;
        {merge_end, merge_key, merge_rank, merge_count} = queue_m[head_m % 4096];
    end

    // a fragment's count comes with its last entry only
    function [31:0] merge_count_of(input integer index);
        merge_count_of = index % 3 == 2 ? index * 32'd977 + 32'd13 : 32'd0;
    endfunction

    // sub-pass bits of vector i, h[51] upwards and then from h[0]
    function [53:0] subpass(input integer index);
        reg [63:0] hash;
        begin
            hash = vectors[index][95:32];
            subpass = {hash[40:0], hash[63:51]};
        end
    endfunction

    // engine side
    integer ready_percent [0:5];
    integer engine;

    initial
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 100;

    always @(posedge clock) begin
        #1;
        for (engine = 0; engine < 6; engine = engine + 1)
            engine_in_ready[engine] = ($random % 100 + 100) % 100 < ready_percent[engine];
    end

    // scoreboard
    reg     received [0:VECTOR_COUNT-1];
    integer last_index [0:5][0:1];
    integer rows_received = 0;
    integer bad_fields = 0;
    integer bad_order = 0;
    integer bad_counts = 0;
    integer token_bad_counts = 0;
    integer duplicates = 0;
    integer dispatched_pulses = 0;
    integer tag_errors = 0;
    integer index;
    integer half;
    integer accepted_engines;

    // token handshake
    reg  [5:0]  token_pending = 6'd0;
    reg  [63:0] token_key = 64'd0;
    reg         token_first_offer;
    integer     tokens_taken [0:5][0:1];
    integer     tokens_whole = 0;
    integer     tokens_spread = 0;
    integer     offers_missing = 0;
    integer     offers_extra = 0;
    integer     token_bad_keys = 0;
    integer     rows_during_token = 0;
    integer     rows_behind_token = 0;
    integer     valid_follows_ready = 0;
    integer     marker_position [0:2];
    integer     merge_first = 0;

    task clear_scoreboard;
        begin
            for (index = 0; index < VECTOR_COUNT; index = index + 1)
                received[index] = 1'b0;
            for (engine = 0; engine < 6; engine = engine + 1) begin
                last_index[engine][0] = -1;
                last_index[engine][1] = -1;
            end
            rows_received = 0;
            bad_fields = 0;
            bad_order = 0;
            bad_counts = 0;
            token_bad_counts = 0;
            duplicates = 0;
            dispatched_pulses = 0;
            tag_errors = 0;
            for (engine = 0; engine < 6; engine = engine + 1) begin
                tokens_taken[engine][0] = 0;
                tokens_taken[engine][1] = 0;
            end
            token_pending = 6'd0;
            tokens_whole = 0;
            tokens_spread = 0;
            offers_missing = 0;
            offers_extra = 0;
            token_bad_keys = 0;
            rows_during_token = 0;
            rows_behind_token = 0;
            valid_follows_ready = 0;
            merge_first = count_m;
        end
    endtask

    // rows queued ahead of the end marker of half 0 or 1, or of the merge (source 2), that
    // have not reached the engine yet; wrong tags and filtered keys never reach one
    function integer rows_not_delivered(input integer engine_number, input integer source);
        integer     position;
        integer     floor;
        integer     row;
        reg [137:0] entry;
        reg [160:0] merge_entry;
        reg         done;
        begin
            rows_not_delivered = 0;
            floor = source == 2 ? merge_first : 0;
            done = 1'b0;
            for (position = marker_position[source] - 1; position >= floor && !done; position = position - 1) begin
                if (source == 2) begin
                    merge_entry = queue_m[position % 4096];
                    row = merge_entry[63:32];
                    if (merge_entry[160])
                        done = 1'b1;
                    else if (((subpass(row) ^ merge_pattern) & merge_mask) == 54'd0
                             && vectors[row][31:28] == engine_number && !received[row])
                        rows_not_delivered = rows_not_delivered + 1;
                end else begin
                    entry = source == 0 ? queue_a[position % 4096] : queue_b[position % 4096];
                    row = ~entry[31:0];
                    if (entry[128])
                        done = 1'b1;
                    else if (entry[137:130] == query_tag && vectors[row][31:28] == engine_number && !received[row])
                        rows_not_delivered = rows_not_delivered + 1;
                end
            end
        end
    endfunction

    function tokens_each(input integer half_number, input integer expected);
        integer engine_number;
        begin
            tokens_each = 1'b1;
            for (engine_number = 0; engine_number < 6; engine_number = engine_number + 1)
                if (tokens_taken[engine_number][half_number] != expected)
                    tokens_each = 1'b0;
        end
    endfunction

    wire token_handshake_clean = token_pending == 6'd0 && offers_missing == 0 && offers_extra == 0
                                 && rows_during_token == 0 && rows_behind_token == 0 && token_bad_keys == 0
                                 && valid_follows_ready == 0;

    always @(posedge clock) begin
        if (row_dispatched)
            dispatched_pulses = dispatched_pulses + 1;
        if (tag_error)
            tag_errors = tag_errors + 1;
        accepted_engines = 0;
        for (engine = 0; engine < 6; engine = engine + 1)
            if (engine_in_valid[engine] && engine_in_ready[engine])
                accepted_engines = accepted_engines + 1;

        // held token, first offered to all six
        token_first_offer = 1'b0;
        if (token_pending != 6'd0) begin
            if (!in_token || in_key != token_key) begin
                offers_missing = offers_missing + 1;
            end else begin
                if ((token_pending & ~engine_in_valid) != 6'd0)
                    offers_missing = offers_missing + 1;
                if ((engine_in_valid & ~token_pending) != 6'd0)
                    offers_extra = offers_extra + 1;
            end
        end else if (engine_in_valid != 6'd0 && in_token) begin
            token_pending = 6'h3f;
            token_key = in_key;
            token_first_offer = 1'b1;
            if (engine_in_valid != 6'h3f)
                offers_missing = offers_missing + 1;
            if (merge && in_key != 64'd0)
                token_bad_keys = token_bad_keys + 1;
        end

        if (engine_in_valid != 6'd0 && in_token) begin
            if (in_count != 32'd0)
                token_bad_counts = token_bad_counts + 1;
            for (engine = 0; engine < 6; engine = engine + 1)
                if (engine_in_valid[engine] && engine_in_ready[engine]) begin
                    tokens_taken[engine][in_key[0]] = tokens_taken[engine][in_key[0]] + 1;
                    rows_behind_token = rows_behind_token + rows_not_delivered(engine, merge ? 2 : in_key[0]);
                    token_pending[engine] = 1'b0;
                end
            if (token_pending == 6'd0) begin
                if (token_first_offer)
                    tokens_whole = tokens_whole + 1;
                else
                    tokens_spread = tokens_spread + 1;
            end
        end else if (accepted_engines > 1) begin
            bad_fields = bad_fields + 1;
        end else if (accepted_engines == 1) begin
            if (token_pending != 6'd0)
                rows_during_token = rows_during_token + 1;
            index = in_rank[31:0];
            half = index >= HALF_ROWS;
            rows_received = rows_received + 1;
            if (index < 0 || index >= VECTOR_COUNT) begin
                bad_fields = bad_fields + 1;
            end else begin
                if (received[index])
                    duplicates = duplicates + 1;
                received[index] = 1'b1;
                if (in_count != (merge ? merge_count_of(index) : 32'd1))
                    bad_counts = bad_counts + 1;
                for (engine = 0; engine < 6; engine = engine + 1)
                    if (engine_in_valid[engine]) begin
                        if (engine != vectors[index][31:28] || in_key != vectors[index][159:96]
                            || in_set != vectors[index][24:16] || in_tag != vectors[index][15:0]
                            || in_rank[63:32] != ({index[15:0] * 16'd3 + 16'd7, 16'hC000}
                                                  ^ {32{query_order && !merge}})) begin
                            if (bad_fields < 3)
                                $display("  row %0d at engine %0d: key %h set %h tag %h rank %h, expected %h",
                                         index, engine, in_key, in_set, in_tag, in_rank, vectors[index]);
                            bad_fields = bad_fields + 1;
                        end
                        if (index <= last_index[engine][half])
                            bad_order = bad_order + 1;
                        last_index[engine][half] = index;
                    end
            end
        end

        // either flush empties the output register, held token included
        if (flush || merge_flush)
            token_pending = 6'd0;
    end

    // in_ready changes 1 ns after the edge, so in_valid is sampled on both sides of it
    reg [5:0] valid_early;
    reg [5:0] ready_early;
    always @(posedge clock) begin
        #0.5;
        valid_early = engine_in_valid;
        ready_early = engine_in_ready;
        #1;
        if (engine_in_ready != ready_early && engine_in_valid != valid_early)
            valid_follows_ready = valid_follows_ready + 1;
    end

    task push_rows(input integer first, input integer count, input integer to_half, input [7:0] tag);
        integer row;
        begin
            for (row = first; row < first + count; row = row + 1) begin
                if (to_half == 0) begin
                    queue_a[count_a % 4096] = row_entry(row, tag);
                    count_a = count_a + 1;
                end else begin
                    queue_b[count_b % 4096] = row_entry(row, tag);
                    count_b = count_b + 1;
                end
            end
        end
    endtask

    task push_merge(input integer first, input integer count);
        integer row;
        begin
            for (row = first; row < first + count; row = row + 1) begin
                queue_m[count_m % 4096] = {1'b0, vector_key(row), row[15:0] * 16'd3 + 16'd7, 16'hC000, row[31:0],
                                           merge_count_of(row)};
                count_m = count_m + 1;
            end
        end
    endtask

    task push_merge_end;
        begin
            marker_position[2] = count_m;
            queue_m[count_m % 4096] = {1'b1, 64'hFFFF_FFFF_FFFF_FFFF, 64'd0, 32'd0};
            count_m = count_m + 1;
        end
    endtask

    function filtered_ok(input integer first, input integer count);
        integer row;
        reg     expected;
        begin
            filtered_ok = 1'b1;
            for (row = first; row < first + count; row = row + 1) begin
                expected = ((subpass(row) ^ merge_pattern) & merge_mask) == 54'd0;
                if (received[row] != expected)
                    filtered_ok = 1'b0;
            end
        end
    endfunction

    task push_end(input integer to_half, input [7:0] tag);
        begin
            marker_position[to_half] = to_half == 0 ? count_a : count_b;
            if (to_half == 0) begin
                queue_a[count_a % 4096] = end_entry(tag, 16'd99);
                count_a = count_a + 1;
            end else begin
                queue_b[count_b % 4096] = end_entry(tag, 16'd99);
                count_b = count_b + 1;
            end
        end
    endtask

    task wait_drained(input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while ((head_a < count_a || head_b < count_b || head_m < count_m || dut.reserved != 0) && cycles < limit) begin
                @(posedge clock);
                cycles = cycles + 1;
            end
            repeat (20) @(posedge clock);
        end
    endtask

    task restart_queues;
        begin
            count_a = 0;
            count_b = 0;
            head_a = 0;
            head_b = 0;
        end
    endtask

    function all_received(input integer first, input integer count);
        integer row;
        begin
            all_received = 1'b1;
            for (row = first; row < first + count; row = row + 1)
                if (!received[row])
                    all_received = 1'b0;
        end
    endfunction

    // the FIFO never overflows: the reserved count covers everything in flight
    integer fifo_overflows = 0;
    always @(posedge clock)
        if (dut.stage_valid[5] && !dut.fifo_write_ready)
            fifo_overflows = fifo_overflows + 1;

    // alternation and rate, measured at the take
    reg     [1:0] take_history [0:63];
    integer take_count = 0;
    integer take_first_cycle = 0;
    integer take_last_cycle = 0;
    integer cycle = 0;
    always @(posedge clock) begin
        cycle = cycle + 1;
        if (dut.take_a || dut.take_b) begin
            if (take_count < 64)
                take_history[take_count] = {dut.take_b, dut.take_a};
            if (take_count == 0)
                take_first_cycle = cycle;
            take_last_cycle = cycle;
            take_count = take_count + 1;
        end
    end

    integer step;
    integer alternating;
    integer taken_before;

    initial begin
        clear_scoreboard;
        repeat (5) @(posedge clock);
        reset_n = 1'b1;
        repeat (5) @(posedge clock);

        // nothing is taken outside run
        push_rows(0, 4, 0, 8'h5A);
        push_rows(HALF_ROWS, 4, 1, 8'h5A);
        repeat (50) @(posedge clock);
        check(rows_received == 0 && take_count == 0, "no take outside run");
        check(head_a == 4 && head_b == 4, "side registers hold four entries each");

        // full rate, both halves, no stalls
        push_rows(4, 1020, 0, 8'h5A);
        push_rows(HALF_ROWS + 4, 1020, 1, 8'h5A);
        @(negedge clock);
        run = 1'b1;
        wait_drained(20000);
        check(rows_received == 2048 && all_received(0, 1024) && all_received(HALF_ROWS, 1024),
              "every row delivered once");
        check(duplicates == 0, "no duplicates");
        check(bad_fields == 0, "engine, set, tag, key and rank fields");
        check(bad_order == 0, "order kept per half and engine");
        check(dispatched_pulses == 2048, "row_dispatched pulses");
        check(bad_counts == 0, "count field 1 for every row");
        alternating = 1;
        for (step = 0; step < 64; step = step + 1)
            if (take_history[step] != (step % 2 == 0 ? 2'b01 : 2'b10))
                alternating = 0;
        check(alternating == 1, "halves alternate when both have rows");
        $display("  2048 takes in %0d cycles", take_last_cycle - take_first_cycle + 1);
        check(take_last_cycle - take_first_cycle + 1 <= 2048 + 8, "one entry per clock");

        // random gaps and engine stalls
        clear_scoreboard;
        restart_queues;
        valid_percent = 70;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 20 + 15 * engine;
        push_rows(0, 2048, 0, 8'h5A);
        push_rows(HALF_ROWS, 2048, 1, 8'h5A);
        wait_drained(200000);
        check(rows_received == 4096 && all_received(0, 4096), "stalls: every row delivered once");
        check(duplicates == 0 && bad_fields == 0 && bad_order == 0, "stalls: fields and order");
        check(fifo_overflows == 0, "output FIFO never written when full");

        // one engine stopped holds the whole dispatcher
        clear_scoreboard;
        restart_queues;
        valid_percent = 100;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 100;
        ready_percent[vectors[0][31:28]] = 0;
        push_rows(0, 200, 0, 8'h5A);
        repeat (300) @(posedge clock);
        check(!received[0] && rows_received < 200, "stopped engine stalls the dispatcher");
        ready_percent[vectors[0][31:28]] = 100;
        wait_drained(20000);
        check(all_received(0, 200) && bad_order == 0, "stalled rows delivered in order");

        // end markers, taken by each engine when it is ready
        clear_scoreboard;
        restart_queues;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 60;
        push_rows(0, 40, 0, 8'h5A);
        push_end(0, 8'h5A);
        push_rows(40, 10, 0, 8'h5A);
        push_rows(HALF_ROWS, 30, 1, 8'h5A);
        push_end(1, 8'h5A);
        wait_drained(5000);
        check(tokens_each(0, 1) && tokens_each(1, 1), "every engine takes each half's token once, half in key bit 0");
        check(offers_missing == 0 && token_pending == 6'd0, "token offered until each engine has taken it");
        check(offers_extra == 0, "token withdrawn from each engine that took it");
        check(rows_during_token == 0, "no row reaches an engine while a token is held");
        check(rows_behind_token == 0, "rows ahead of a token reach their engines first");
        check(tokens_spread > 0, "engines take a token in different cycles");
        check(valid_follows_ready == 0, "in_valid independent of in_ready");
        check(token_bad_counts == 0 && bad_counts == 0, "count field 0 for every token and 1 for every row");
        $display("  %0d tokens taken in one cycle, %0d over several", tokens_whole, tokens_spread);
        check(all_received(0, 40) && !received[40] && all_received(HALF_ROWS, 30),
              "rows after an end marker wait for the next query");

        // the next query takes the waiting rows
        @(negedge clock);
        start = 1'b1;
        @(negedge clock);
        start = 1'b0;
        wait_drained(5000);
        check(all_received(40, 10), "start releases the half after its end marker");

        // a wrong tag is a protocol error and the entry is dropped
        clear_scoreboard;
        restart_queues;
        push_rows(0, 3, 0, 8'h5A);
        push_rows(3, 1, 0, 8'h33);
        push_rows(4, 3, 0, 8'h5A);
        wait_drained(5000);
        check(tag_errors == 1 && !received[3] && all_received(0, 3) && all_received(4, 3), "tag mismatch");

        // lowest order
        clear_scoreboard;
        restart_queues;
        query_order = 1'b1;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 70;
        push_rows(0, 500, 0, 8'h5A);
        push_end(0, 8'h5A);
        push_rows(HALF_ROWS, 500, 1, 8'h5A);
        push_end(1, 8'h5A);
        wait_drained(20000);
        check(rows_received == 1000 && all_received(0, 500) && all_received(HALF_ROWS, 500) && duplicates == 0,
              "lowest order: every row delivered once");
        check(bad_fields == 0 && bad_order == 0, "lowest order: rank words {~value, ~row_id}");
        check(bad_counts == 0 && token_bad_counts == 0 && tokens_each(0, 1) && tokens_each(1, 1),
              "lowest order: count field 1 for a row, 0 for a token");

        // flush empties the pipeline
        clear_scoreboard;
        restart_queues;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 0;
        push_rows(0, 100, 0, 8'h5A);
        repeat (40) @(posedge clock);
        @(negedge clock);
        flush = 1'b1;
        run = 1'b0;
        taken_before = head_a;
        repeat (4) @(negedge clock);
        flush = 1'b0;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 100;
        repeat (40) @(posedge clock);
        $display("  flush: %0d rows received, %0d reserved, %0d taken before, %0d after", rows_received, dut.reserved,
                 taken_before, head_a);
        check(rows_received == 0 && dut.reserved == 0 && head_a == taken_before + 4, "flush drops entries in flight");

        // merge: re-injected entries in place of the halves, not counted, no tag check
        clear_scoreboard;
        restart_queues;
        query_tag = 8'h77;
        push_rows(0, 6, 0, 8'h77);
        repeat (20) @(posedge clock);
        check(!merge_ready && rows_received == 0, "merge input closed outside merge");
        taken_before = head_a;
        @(negedge clock);
        merge = 1'b1;
        valid_percent = 80;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 50 + 10 * engine;
        push_merge(100, 900);
        push_merge_end;
        while (head_m < count_m || dut.reserved != 0)
            @(posedge clock);
        repeat (20) @(posedge clock);
        check(rows_received == 900 && all_received(100, 900) && duplicates == 0 && bad_fields == 0
              && bad_order == 0, "merge: every entry delivered once, fields and order");
        check(bad_counts == 0 && token_bad_counts == 0 && query_order,
              "merge: rank word kept in the lowest order, count field from merge_count");
        check(dispatched_pulses == 0 && head_a == taken_before, "merge: entries not counted, halves not taken");
        check(tokens_each(0, 1) && tokens_each(1, 0) && token_bad_keys == 0,
              "merge: end marker is a token with key 0, taken once per engine");
        check(token_handshake_clean, "merge: token handshake and rows ahead of it");

        // sub-pass filter on two bits, then on all 54
        clear_scoreboard;
        merge_mask = 54'h3;
        merge_pattern = 54'h2;
        push_merge(1000, 1000);
        wait_drained(40000);
        check(filtered_ok(1000, 1000) && rows_received > 150 && rows_received < 350 && bad_fields == 0
              && bad_counts == 0, "merge: filter on h[52:51] = 10");
        $display("  %0d of 1000 entries passed the two-bit filter", rows_received);
        check(dut.reserved == 0, "merge: dropped entries leave the count");
        clear_scoreboard;
        merge_mask = {54{1'b1}};
        merge_pattern = subpass(2345);
        push_merge(2000, 1000);
        push_merge_end;
        wait_drained(40000);
        check(rows_received == 1 && received[2345] && tokens_each(0, 1) && tokens_each(1, 0)
              && token_handshake_clean, "merge: full filter admits one key, and the token");

        // with every engine ready a token takes one cycle
        clear_scoreboard;
        merge_mask = 54'd0;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 100;
        push_merge(400, 60);
        push_merge_end;
        wait_drained(5000);
        check(rows_received == 60 && all_received(400, 60) && tokens_each(0, 1) && tokens_whole == 1
              && tokens_spread == 0 && token_handshake_clean, "token with every engine ready taken in one cycle");

        // a merge flush drops entries in flight and keeps the side registers
        clear_scoreboard;
        merge_mask = 54'd0;
        merge_pattern = 54'd0;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 0;
        push_merge(3000, 100);
        repeat (40) @(posedge clock);
        @(negedge clock);
        merge_flush = 1'b1;
        check(!merge_ready, "merge: input closed during a merge flush");
        count_m = head_m;
        merge_valid = 1'b0;
        @(negedge clock);
        merge_flush = 1'b0;
        for (engine = 0; engine < 6; engine = engine + 1)
            ready_percent[engine] = 100;
        repeat (40) @(posedge clock);
        $display("  merge flush: %0d received, %0d reserved, head %0d, before %0d, side %0d", rows_received,
                 dut.reserved, head_a, taken_before, dut.a_valid);
        check(rows_received == 0 && dut.reserved == 0 && head_a == taken_before && dut.a_valid,
              "merge flush: pipeline emptied, sides kept");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
