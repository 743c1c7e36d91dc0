`timescale 1ns / 1ps
module spill_merge_tb;

    parameter CHUNKS = 65024;
    parameter SEED = 1;
    parameter FULL_STORE = 0;

`include "group_hash.vh"

    localparam MAX_GROUPS = 2048;
    localparam MODEL_CHUNKS = FULL_STORE ? CHUNKS : 2048;
    localparam MEMORY_WORDS = 256 * (512 + MODEL_CHUNKS);

    integer seed;
    integer first_seed;
    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    reg [8*24-1:0] plant;

    function integer random_range;
        input integer low;
        input integer high;
        begin
            random_range = low + {$random(seed)} % (high - low + 1);
        end
    endfunction

    task check(input condition, input [8*160-1:0] name);
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (seed %0d, cycle %0d)", name, first_seed, cycle);
            end
        end
    endtask

    // clocks and resets
    reg clock = 1'b0;
    always #5.714 clock = ~clock;
    always @(posedge clock) cycle = cycle + 1;

    reg reset_n = 1'b0;
    reg domain_reset = 1'b0;

    // control side of the unit
    reg         clear = 1'b0;
    reg  [4:0]  query_limit = 5'd1;
    reg         merge_start = 1'b0;
    reg         pass_done = 1'b0;
    wire        spilled;
    wire        overflow;
    wire        merge_done;

    // engine ports
    wire [5:0]   spill_request;
    wire [5:0]   spill_grant;
    wire [5:0]   spill_valid;
    wire [5:0]   spill_first;
    wire [5:0]   spill_last;
    wire [383:0] spill_data;
    wire [29:0]  spill_fill;
    wire [191:0] spill_count;
    wire         flush_start;
    wire [5:0]   flush_done;
    wire [5:0]   token_out;
    wire [5:0]   engine_busy;
    wire [5:0]   unit_engine_busy;
    wire         pass_clear;
    wire         pass_go;

    // merge input of the dispatcher
    wire         unit_merge_valid;
    wire         merge_valid;
    wire         merge_ready;
    wire         unit_merge_ready;
    wire         merge_end;
    wire [63:0]  merge_key;
    wire [63:0]  merge_rank;
    wire [31:0]  unit_merge_count;
    wire [31:0]  merge_count;
    wire [53:0]  merge_mask;
    wire [53:0]  merge_pattern;

    // SDRAM controller core side
    wire         command_valid;
    wire         command_ready;
    wire         command_write;
    wire [23:0]  command_address;
    wire [6:0]   command_length;
    wire         write_valid;
    wire         write_ready;
    wire [31:0]  unit_write_data;
    wire [31:0]  write_data;
    wire         read_valid;
    wire         read_ready;
    wire [31:0]  read_data;
    wire         initialized;

    wire unit_clear;
    wire unit_initialized;

    spill_merge #(.CHUNKS(CHUNKS)) dut (
        .clock(clock), .reset_n(reset_n), .clear(unit_clear), .query_limit(query_limit),
        .spilled(spilled), .overflow(overflow), .merge_start(merge_start), .merge_done(merge_done),
        .spill_request(spill_request), .spill_grant(spill_grant), .spill_valid(spill_valid),
        .spill_first(spill_first), .spill_last(spill_last), .spill_data(spill_data), .spill_fill(spill_fill),
        .spill_count(spill_count),
        .flush_start(flush_start), .flush_done(flush_done), .token_out(token_out), .engine_busy(unit_engine_busy),
        .pass_clear(pass_clear), .pass_go(pass_go), .pass_done(pass_done),
        .merge_valid(unit_merge_valid), .merge_ready(unit_merge_ready), .merge_end(merge_end),
        .merge_key(merge_key), .merge_rank(merge_rank), .merge_count(unit_merge_count), .merge_mask(merge_mask),
        .merge_pattern(merge_pattern),
        .command_valid(command_valid), .command_ready(command_ready), .command_write(command_write),
        .command_address(command_address), .command_length(command_length),
        .write_valid(write_valid), .write_ready(write_ready), .write_data(unit_write_data),
        .read_valid(read_valid), .read_ready(read_ready), .read_data(read_data), .initialized(unit_initialized)
    );

    // planted faults, to see each check fail once
    integer write_words = 0;
    always @(posedge clock)
        if (write_valid && write_ready)
            write_words = write_words + 1;
    wire plant_zero_drop = plant == "zero_entries" && unit_merge_valid && !merge_end && merge_rank == 64'h0;
    assign merge_valid = unit_merge_valid && !plant_zero_drop;
    assign unit_merge_ready = merge_ready || plant_zero_drop;
    // the first word after a clear that meets a write is flipped
    reg clear_word = 1'b0;
    always @(posedge clock)
        if (plant == "clear_word" && clear && (command_valid || monitor.word_offset > 0))
            clear_word <= 1'b1;
        else if (write_valid && write_ready)
            clear_word <= 1'b0;
    assign write_data = plant == "write_word" && write_words == 100 || clear_word ? unit_write_data ^ 32'h1 :
        unit_write_data;
    wire [5:0] seen_grant = plant == "two_grants" && spill_grant[0] ? spill_grant | 6'h8 : spill_grant;
    reg [5:0] grant_delayed = 6'h0;
    always @(posedge clock) grant_delayed <= spill_grant;
    wire [5:0] checked_grant = plant == "held_grant" ? seen_grant | grant_delayed : seen_grant;
    wire [6:0] planted_length = plant == "length" && command_write && command_address >= 24'd131072 ?
        command_length + 7'd2 : command_length;
    wire [23:0] planted_address = plant == "read_address" && !command_write ? command_address + 24'h100000 :
        command_address;

    // the monitor sees the command port 1,000 cycles late, as if the unit granted ahead of its writes
    // the monitor alone sees a read presented in a merge while a fragment is still to be written
    reg early_read = 1'b0;
    reg early_read_done = 1'b0;
    always @(negedge clock) begin
        early_read <= 1'b0;
        if (plant == "read_early" && !early_read_done && monitor.merge_active && monitor.held_count > 0 &&
                !command_valid) begin
            early_read <= 1'b1;
            early_read_done <= 1'b1;
        end
    end

    wire late_commands = plant == "command_late";
    reg [33:0] command_line [0:999];
    reg [33:0] command_late = 34'h0;
    integer    command_position = 0;
    always @(posedge clock) if (late_commands) begin
        command_late <= command_line[command_position];
        command_line[command_position] <= {command_valid && reset_n, command_ready, command_write, planted_address,
            planted_length};
        command_position <= (command_position + 1) % 1000;
    end
    integer line_index;
    initial
        for (line_index = 0; line_index < 1000; line_index = line_index + 1)
            command_line[line_index] = 34'h0;
    // the monitor misses the header write of a fragment whose data command a clear met, as if the unit left it out
    reg header_hidden = 1'b0;
    reg header_command_hidden = 1'b0;
    reg header_word_hidden = 1'b0;
    wire hide_header_command = header_hidden && !header_command_hidden && command_write && command_address < 24'd131072;
    wire hide_header_word = header_hidden && !header_word_hidden &&
        !monitor.expect_data[monitor.word_command % 32768];
    always @(posedge clock) begin
        if (plant == "header_left" && clear && command_valid && command_write && command_address >= 24'd131072) begin
            header_hidden <= 1'b1;
            header_command_hidden <= 1'b0;
            header_word_hidden <= 1'b0;
        end
        if (hide_header_command && command_valid && command_ready)
            header_command_hidden <= 1'b1;
        if (hide_header_word && write_valid && write_ready)
            header_word_hidden <= 1'b1;
        if (header_command_hidden && header_word_hidden)
            header_hidden <= 1'b0;
    end

    wire checked_command_valid = late_commands ? command_late[33] :
        plant == "reset_output" && !reset_n ? 1'b1 : command_valid && !hide_header_command || early_read;
    wire checked_command_ready = late_commands ? command_late[32] : command_ready && !early_read;
    wire checked_command_write = late_commands ? command_late[31] : command_write && !early_read;
    wire [23:0] checked_address = late_commands ? command_late[30:7] : planted_address;
    wire [6:0] checked_length = late_commands ? command_late[6:0] : planted_length;

    // the monitor sees the write words 100 cycles late, so the next fragment seems to start too early
    wire late_words = plant == "words_late";
    reg [32:0] word_line [0:99];
    reg [32:0] word_late = 33'h0;
    integer    word_position = 0;
    always @(posedge clock) if (late_words) begin
        word_late <= word_line[word_position];
        word_line[word_position] <= {write_valid && write_ready && reset_n, write_data};
        word_position <= (word_position + 1) % 100;
    end
    initial
        for (line_index = 0; line_index < 100; line_index = line_index + 1)
            word_line[line_index] = 33'h0;

    // the monitor misses the words after a clear that hits a write, as if the unit cut the write short
    integer hidden_cycles = 0;
    always @(negedge clock)
        if (plant == "clear_cut" && clear && monitor.word_offset > 0)
            hidden_cycles <= 1000;
        else if (hidden_cycles > 0)
            hidden_cycles <= hidden_cycles - 1;
    wire checked_write_valid = late_words ? word_late[32] : write_valid && hidden_cycles == 0 && !hide_header_word;
    wire checked_write_ready = late_words ? word_late[32] : write_ready;
    wire [31:0] checked_write_data = late_words ? word_late[31:0] : write_data;

    // the monitor alone sees a clear while a placed fragment waits for the controller
    reg plant_clear = 1'b0;
    reg plant_clear_done = 1'b0;
    always @(negedge clock) begin
        plant_clear <= 1'b0;
        if (plant == "clear_waiting" && !plant_clear_done && reset_n && monitor.waiting_count > 0 &&
                !monitor.fragment_active) begin
            plant_clear <= 1'b1;
            plant_clear_done <= 1'b1;
        end
    end
    wire checked_clear = clear || plant_clear;
    wire [63:0] checked_rank = plant == "end_rank" && merge_end ? 64'h1 : merge_rank;
    // the count one entry late, on the entry after the fragment's last, or no count at the dispatcher
    reg [31:0] count_before = 32'h0;
    always @(posedge clock)
        if (unit_merge_valid && unit_merge_ready)
            count_before <= unit_merge_count;
    assign merge_count = plant == "count_entry" ? count_before : unit_merge_count;
    wire [31:0] dispatched_count = plant == "count_zero" ? 32'h0 : merge_count;
    wire [53:0] seen_mask = plant == "mask" ? merge_mask | 54'h2 : merge_mask;
    assign unit_engine_busy = plant == "busy_low" ? 6'h0 : engine_busy;
    assign unit_clear = plant == "clear_hidden" ? 1'b0 : clear;
    assign unit_initialized = plant == "initialized" ? 1'b1 : initialized;

    wire engine_clear = clear || pass_clear;

    engine_models engines (
        .clock(clock), .reset_n(reset_n), .clear(engine_clear), .query_limit(query_limit),
        .spill_request(spill_request), .spill_grant(spill_grant), .spill_valid(spill_valid),
        .spill_first(spill_first), .spill_last(spill_last), .spill_data(spill_data), .spill_fill(spill_fill),
        .spill_count(spill_count),
        .flush_start(flush_start), .flush_done(flush_done), .token_out(token_out), .busy(engine_busy)
    );

    merge_dispatch_model dispatcher (
        .clock(clock), .reset_n(reset_n), .clear(engine_clear),
        .merge_valid(merge_valid), .merge_ready(merge_ready), .merge_end(merge_end), .merge_key(merge_key),
        .merge_rank(merge_rank), .merge_count(dispatched_count), .merge_mask(seen_mask), .merge_pattern(merge_pattern)
    );

`ifdef REAL_SDRAM
    // the project's controller and two x16 device models, with board delays
    parameter real OUTPUT_DELAY = 4.75;
    parameter real INPUT_DELAY = 2.0;
    parameter real CAPTURE_PHASE = 1.071;

    reg clock_sdram = 1'b0;
    reg clock_sdram_capture = 1'b0;
    always #5 clock_sdram = ~clock_sdram;
    always @(clock_sdram) clock_sdram_capture <= #(CAPTURE_PHASE) clock_sdram;

    wire        pin_clk;
    wire        pin_cke;
    wire        pin_cs_n;
    wire        pin_ras_n;
    wire        pin_cas_n;
    wire        pin_we_n;
    wire [1:0]  pin_ba;
    wire [12:0] pin_a;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_out;
    wire        pin_dq_output_enable;
    reg  [31:0] pin_dq_in = 32'h0;

    sdram_controller controller (
        .clock_core(clock), .reset_core_n(reset_n),
        .command_valid(command_valid), .command_ready(command_ready), .command_write(command_write),
        .command_address(command_address), .command_length(command_length),
        .write_valid(write_valid), .write_ready(write_ready), .write_data(write_data),
        .read_valid(read_valid), .read_ready(read_ready), .read_data(read_data), .initialized(initialized),
        .clock_sdram(clock_sdram), .clock_sdram_capture(clock_sdram_capture), .reset_sdram_n(!domain_reset),
        .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
        .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
        .sdram_dq_out(pin_dq_out), .sdram_dq_output_enable(pin_dq_output_enable), .sdram_dq_in(pin_dq_in),
        .sdram_dqm(pin_dqm)
    );

    reg        board_clk = 1'b0;
    reg        board_cke = 1'b0;
    reg        board_cs_n = 1'b1;
    reg        board_ras_n = 1'b1;
    reg        board_cas_n = 1'b1;
    reg        board_we_n = 1'b1;
    reg [1:0]  board_ba = 0;
    reg [12:0] board_a = 0;
    reg [3:0]  board_dqm = 4'hf;
    reg [31:0] board_drive = 32'h0;
    reg [31:0] board_enable = 32'h0;
    wire [31:0] board_dq;

    always @(pin_clk)
        board_clk <= #(OUTPUT_DELAY) pin_clk;
    always @(pin_cke or pin_cs_n or pin_ras_n or pin_cas_n or pin_we_n or pin_ba or pin_a or pin_dqm)
        {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm} <=
            #(OUTPUT_DELAY) {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : board_bits
            assign board_dq[bit_index] = board_enable[bit_index] ? board_drive[bit_index] : 1'bz;
        end
    endgenerate

    always @(pin_dq_out or pin_dq_output_enable)
        {board_enable, board_drive} <= #(OUTPUT_DELAY) {{32{pin_dq_output_enable}}, pin_dq_out};
    always @(board_dq)
        pin_dq_in <= #(INPUT_DELAY) board_dq;

    sdr_sdram #(.ROW_SLOTS(1024)) device_low (
        .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
        .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm[1:0]), .dq(board_dq[15:0])
    );
    sdr_sdram #(.ROW_SLOTS(1024)) device_high (
        .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
        .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm[3:2]), .dq(board_dq[31:16])
    );
    localparam REAL = 1;
`else
    sdram_port_model #(.MEMORY_WORDS(MEMORY_WORDS), .INIT_CYCLES(2000)) memory (
        .clock(clock), .reset_n(reset_n), .domain_reset(domain_reset),
        .command_valid(command_valid), .command_ready(command_ready), .command_write(command_write),
        .command_address(command_address), .command_length(command_length),
        .write_valid(write_valid), .write_ready(write_ready), .write_data(write_data),
        .read_valid(read_valid), .read_ready(read_ready), .read_data(read_data), .initialized(initialized)
    );
    localparam REAL = 0;
`endif

    spill_checker #(.CHUNKS(CHUNKS), .CHUNK_SLOTS(CHUNKS < MODEL_CHUNKS ? CHUNKS : MODEL_CHUNKS),
        .MAX_FRAGMENTS(FULL_STORE ? 4 * CHUNKS : 8192), .STREAM(FULL_STORE ? 2097152 : 65536)) monitor (
        .clock(clock), .reset_n(reset_n), .clear(checked_clear), .domain_reset(domain_reset), .query_limit(query_limit),
        .spilled(spilled), .overflow(overflow), .merge_start(merge_start), .merge_done(merge_done),
        .spill_request(spill_request), .spill_grant(checked_grant), .spill_valid(spill_valid),
        .spill_first(spill_first), .spill_last(spill_last), .spill_data(spill_data), .spill_fill(spill_fill),
        .spill_count(spill_count),
        .flush_start(flush_start), .flush_done(flush_done), .token_out(token_out), .engine_busy(engine_busy),
        .pass_clear(pass_clear), .pass_go(pass_go), .pass_done(pass_done),
        .merge_valid(merge_valid), .merge_ready(merge_ready), .merge_end(merge_end), .merge_key(merge_key),
        .merge_rank(checked_rank), .merge_count(merge_count), .merge_mask(seen_mask), .merge_pattern(merge_pattern),
        .command_valid(checked_command_valid), .command_ready(checked_command_ready),
        .command_write(checked_command_write), .command_address(checked_address), .command_length(checked_length),
        .write_valid(checked_write_valid), .write_ready(checked_write_ready), .write_data(checked_write_data),
        .read_valid(read_valid), .read_ready(read_ready), .read_data(read_data), .initialized(initialized)
    );

    // groups of the current query, the group number is the low key word
    reg [15:0] salt = 16'h0;
    integer    group_count = 0;
    reg [63:0] group_key [0:MAX_GROUPS-1];
    integer    group_engine [0:MAX_GROUPS-1];
    integer    group_partition [0:MAX_GROUPS-1];

    // expected top N and row count of every group, highest first
    integer    reference_fill [0:MAX_GROUPS-1];
    reg [63:0] reference_rank [0:32*MAX_GROUPS-1];
    reg [31:0] reference_rows [0:MAX_GROUPS-1];

    // records from the read-outs
    integer    result_count [0:MAX_GROUPS-1];
    integer    result_fill [0:MAX_GROUPS-1];
    reg [63:0] result_rank [0:32*MAX_GROUPS-1];
    reg [31:0] result_rows [0:MAX_GROUPS-1];
    integer    records = 0;
    integer    foreign_records = 0;

    task new_groups(input integer count);
        integer g;
        begin
            salt = salt + 16'h1;
            group_count = count;
            for (g = 0; g < MAX_GROUPS; g = g + 1) begin
                reference_fill[g] = 0;
                reference_rows[g] = 32'h0;
                result_count[g] = 0;
                result_fill[g] = 0;
                result_rows[g] = 32'h0;
            end
            records = 0;
            foreign_records = 0;
            for (g = 0; g < count; g = g + 1)
                place_group(g, -1, -1);
        end
    endtask

    // a key for group g, searched until its partition and engine match
    task place_group(input integer g, input integer partition, input integer engine);
        reg [31:0] search;
        reg [63:0] hash;
        reg        found;
        begin
            search = $random(seed);
            found = 1'b0;
            while (!found) begin
                group_key[g] = {salt, search, g[15:0]};
                hash = group_hash(group_key[g]);
                found = (partition < 0 || hash_partition(hash) == partition) &&
                    (engine < 0 || hash_engine(hash) == engine);
                search = search + 32'h1;
            end
            group_engine[g] = hash_engine(hash);
            group_partition[g] = hash_partition(hash);
        end
    endtask

    task reference_insert(input integer g, input [63:0] rank);
        integer position;
        begin
            reference_rows[g] = reference_rows[g] + 32'h1;
            if (reference_fill[g] < query_limit) begin
                position = reference_fill[g];
                reference_fill[g] = reference_fill[g] + 1;
            end else if (rank > reference_rank[32 * g + query_limit - 1]) begin
                position = query_limit - 1;
            end else begin
                position = -1;
            end
            if (position >= 0) begin
                while (position > 0 && reference_rank[32 * g + position - 1] < rank) begin
                    reference_rank[32 * g + position] = reference_rank[32 * g + position - 1];
                    position = position - 1;
                end
                reference_rank[32 * g + position] = rank;
            end
        end
    endtask

    task add_row(input integer g, input [31:0] value, input [31:0] row_id);
        begin
            reference_insert(g, {value, ~row_id});
            engines.push_entry(group_engine[g], 1'b0, group_key[g], {value, ~row_id}, 32'h1);
        end
    endtask

    function [31:0] random_value;
        input integer zero_percent;
        begin
            if (random_range(1, 100) <= zero_percent)
                random_value = 32'h0;
            else if (random_range(0, 1))
                random_value = random_range(1, 40);
            else
                random_value = $random(seed);
        end
    endfunction

    // read-out of the six engines, as the drain does it
    reg [63:0] sorted [0:31];

    task record(input [63:0] key, input integer fill, input [31:0] rows);
        integer g;
        integer position;
        begin
            records = records + 1;
            g = key[15:0];
            if (g >= group_count || group_key[g] !== key) begin
                foreign_records = foreign_records + 1;
                if (foreign_records <= 3)
                    $display("  cycle %0d: record of unknown key %h", cycle, key);
            end else begin
                result_count[g] = result_count[g] + 1;
                result_fill[g] = fill;
                result_rows[g] = rows;
                for (position = 0; position < fill; position = position + 1)
                    result_rank[32 * g + position] = sorted[position];
            end
        end
    endtask

    // a clear or reset while the engines are read out ends the read-out
    integer abort_epoch = 0;
    integer read_epoch = 0;

    always @(posedge clock)
        if (clear || !reset_n)
            abort_epoch = abort_epoch + 1;

    task read_engines;
        integer e;
        integer heap;
        integer position;
        integer other;
        reg [63:0] swap;
        begin
            for (e = 0; e < 6 && read_epoch == abort_epoch; e = e + 1) begin
                engines.readout_busy[e] = 1'b1;
                repeat (random_range(2, 6)) @(posedge clock);
                for (heap = 0; heap < 128 && read_epoch == abort_epoch; heap = heap + 1)
                    if (engines.heap_valid[e * 128 + heap]) begin
                        for (position = 0; position < query_limit; position = position + 1)
                            sorted[position] = engines.heap_slot[(e * 128 + heap) * 32 + position];
                        for (position = 0; position < query_limit; position = position + 1)
                            for (other = position + 1; other < query_limit; other = other + 1)
                                if (sorted[other] > sorted[position]) begin
                                    swap = sorted[other];
                                    sorted[other] = sorted[position];
                                    sorted[position] = swap;
                                end
                        record(engines.heap_key[e * 128 + heap], engines.heap_fill[e * 128 + heap],
                            engines.heap_rows[e * 128 + heap]);
                        @(posedge clock);
                    end
                engines.readout_busy[e] = 1'b0;
            end
            for (e = 0; e < 6; e = e + 1)
                engines.readout_busy[e] = 1'b0;
        end
    endtask

    // drain: pass_go reads the engines out once and answers with pass_done
    integer go_count = 0;
    integer go_served = 0;

    always @(posedge clock)
        if (pass_go && reset_n && !clear)
            go_count = go_count + 1;

    always begin
        wait (go_count != go_served);
        go_served = go_count;
        read_epoch = abort_epoch;
        repeat (random_range(1, 20)) @(posedge clock);
        read_engines;
        if (read_epoch == abort_epoch) begin
            @(posedge clock);
            pass_done <= 1'b1;
            @(posedge clock);
            pass_done <= 1'b0;
        end
        @(posedge clock);
    end

    // end tokens of the run
    integer tokens_seen = 0;
    always @(posedge clock)
        tokens_seen = tokens_seen + token_out[0] + token_out[1] + token_out[2] + token_out[3] + token_out[4] + token_out[5];

    integer merge_dones = 0;
    always @(posedge clock)
        if (merge_done && reset_n)
            merge_dones = merge_dones + 1;

    // query control
    integer heaps_merge = 128;
    integer status = 0;
    reg     timed_out = 1'b0;

    task pulse_clear;
        integer start;
        begin
            start = cycle;
            if (plant == "clear_cut" && monitor.command_head < monitor.command_tail)
                while (monitor.word_offset < 3 && cycle - start < 2000)
                    @(posedge clock);
            @(posedge clock);
            clear <= 1'b1;
            @(posedge clock);
            clear <= 1'b0;
        end
    endtask

    // N changes with the clear, so that it is stable from the arm on
    task arm(input integer limit, input integer heaps_run, input integer heaps_pass, input integer groups);
        integer e;
        begin
            @(posedge clock);
            clear <= 1'b1;
            query_limit <= limit;
            @(posedge clock);
            clear <= 1'b0;
            engines.limit = limit;
            heaps_merge = heaps_pass;
            for (e = 0; e < 6; e = e + 1)
                engines.heap_limit[e] = heaps_run;
            @(posedge clock);
            new_groups(groups);
            monitor.shown = 0;
            $display("  cycle %0d: arm, N = %0d, %0d groups", cycle, limit, groups);
            status = 0;
            timed_out = 1'b0;
        end
    endtask

    task wait_until_tokens(input integer count, input integer limit);
        integer start;
        begin
            start = cycle;
            while (tokens_seen < count && cycle - start < limit)
                @(posedge clock);
            if (tokens_seen < count) begin
                timed_out = 1'b1;
                $display("  cycle %0d: time-out waiting for end tokens, %0d of %0d", cycle, tokens_seen, count);
            end
        end
    endtask

    task end_run;
        integer e;
        integer start;
        begin
            @(posedge clock);
            start = tokens_seen;
            for (e = 0; e < 6; e = e + 1) begin
                engines.push_entry(e, 1'b1, 64'h0, 64'h0, 32'h0);
                engines.push_entry(e, 1'b1, 64'h0, 64'h0, 32'h0);
            end
            wait_until_tokens(start + 12, 400000);
        end
    endtask

    // the end of a query: read out directly, merge, or end on overflow
    task finish_query(input integer limit);
        integer e;
        integer start;
        integer dones;
        begin
            end_run;
            for (e = 0; e < 6; e = e + 1)
                engines.heap_limit[e] = heaps_merge;
            repeat (2) @(posedge clock);
            if (timed_out) begin
                status = 0;
            end else if (!spilled) begin
                read_epoch = abort_epoch;
                read_engines;
                status = 1;
            end else if (overflow) begin
                status = 2;
            end else begin
                dones = merge_dones;
                @(posedge clock);
                merge_start <= 1'b1;
                @(posedge clock);
                merge_start <= 1'b0;
                start = cycle;
                while (merge_dones == dones && cycle - start < limit)
                    @(posedge clock);
                if (merge_dones == dones) begin
                    timed_out = 1'b1;
                    $display("  cycle %0d: time-out waiting for merge_done", cycle);
                end
                repeat (3) @(posedge clock);
                status = overflow ? 2 : 1;
            end
        end
    endtask

    // every group exactly once with its exact top N and row count
    integer bad_groups;
    integer lost_groups;
    integer doubled_groups;
    integer miscounted_groups;

    task compare_results;
        integer g;
        integer position;
        reg     same;
        begin
            bad_groups = 0;
            lost_groups = 0;
            doubled_groups = 0;
            miscounted_groups = 0;
            for (g = 0; g < group_count; g = g + 1) begin
                if (reference_fill[g] == 0) begin
                    if (result_count[g] != 0)
                        doubled_groups = doubled_groups + 1;
                end else if (result_count[g] == 0) begin
                    lost_groups = lost_groups + 1;
                    if (lost_groups <= 3)
                        $display("  group %0d key %h lost, partition %0d engine %0d", g, group_key[g],
                            group_partition[g], group_engine[g]);
                end else if (result_count[g] > 1) begin
                    doubled_groups = doubled_groups + 1;
                    if (doubled_groups <= 3)
                        $display("  group %0d key %h in %0d records", g, group_key[g], result_count[g]);
                end else begin
                    if (result_rows[g] !== reference_rows[g]) begin
                        miscounted_groups = miscounted_groups + 1;
                        if (miscounted_groups <= 3)
                            $display("  group %0d key %h: row count %0d expected, %0d seen", g, group_key[g],
                                reference_rows[g], result_rows[g]);
                    end
                    same = result_fill[g] == reference_fill[g];
                    for (position = 0; position < reference_fill[g]; position = position + 1)
                        if (result_rank[32 * g + position] !== reference_rank[32 * g + position])
                            same = 1'b0;
                    if (!same) begin
                        bad_groups = bad_groups + 1;
                        if (bad_groups <= 3) begin
                            $display("  group %0d key %h: f %0d expected, %0d seen", g, group_key[g],
                                reference_fill[g], result_fill[g]);
                            for (position = 0; position < query_limit; position = position + 1)
                                if (position < reference_fill[g] || position < result_fill[g])
                                    $display("    rank %0d: %h expected, %h seen", position,
                                        reference_rank[32 * g + position], result_rank[32 * g + position]);
                        end
                    end
                end
            end
        end
    endtask

    reg exact;

    task judge_results;
        begin
            compare_results;
            exact = !timed_out && status == 1 && bad_groups == 0 && lost_groups == 0 &&
                doubled_groups == 0 && foreign_records == 0 && miscounted_groups == 0;
            if (!exact)
                $display("  status %0d, time-out %b, %0d wrong, %0d lost, %0d doubled, %0d unknown, %0d miscounted, %0d records",
                    status, timed_out, bad_groups, lost_groups, doubled_groups, foreign_records, miscounted_groups,
                    records);
        end
    endtask

    // recovery after a hang, so that later scenarios still run
    task core_reset(input integer cycles);
        begin
            @(posedge clock);
            #3.1;
            reset_n = 1'b0;
            repeat (cycles) @(posedge clock);
            #2.9;
            reset_n = 1'b1;
        end
    endtask

    task wait_initialized;
        integer start;
        begin
            start = cycle;
            while (!initialized && cycle - start < 40000)
                @(posedge clock);
        end
    endtask

    // a failed scenario ends with a core reset, so that the next one starts clean
    integer failed_at_start;

    task recover;
        begin
            if (timed_out || failed != failed_at_start) begin
                core_reset(4);
                wait_initialized;
                timed_out = 1'b0;
            end
        end
    endtask

    task randomize_latencies;
        begin
`ifndef REAL_SDRAM
            memory.latency_max = random_range(2, 60);
            memory.stall_percent = random_range(0, 10);
            memory.ready_percent = random_range(40, 100);
`endif
            engines.gap_percent = random_range(0, 50);
            engines.process_percent = random_range(30, 100);
            dispatcher.ready_percent = random_range(40, 100);
        end
    endtask

    integer violations_at_start;
    reg [8*160-1:0] line;

    task begin_scenario;
        begin
            violations_at_start = monitor.violations;
            failed_at_start = failed;
            monitor.shown = 0;
        end
    endtask

    task end_scenario(input [8*40-1:0] name);
        begin
            monitor.check_owed;
            $sformat(line, "%0s: port rules (%0d violations)", name, monitor.violations - violations_at_start);
            check(monitor.violations == violations_at_start, line);
            recover;
        end
    endtask

`include "spill_scenarios.vh"

endmodule
