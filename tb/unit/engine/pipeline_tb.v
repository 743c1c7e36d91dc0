`timescale 1ns / 1ps

module pipeline_tb;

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
    reg  [4:0]   query_limit = 5'd4;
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
    reg          out_ready = 1'b1;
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

    localparam GROUPS = 512;
    localparam ROWS = 4096;
    localparam RECORDS = 512;
    localparam VISITS = 12;
    localparam TIMEOUT = 100000;

    localparam REJECT = 0;
    localparam ACCEPT = 1;
    localparam ALLOCATE = 2;

    // groups, the low key word is the group number
    reg [63:0] group_key [0:GROUPS-1];
    reg [8:0]  group_set [0:GROUPS-1];
    reg [15:0] group_tag [0:GROUPS-1];

    // queued rows in arrival order, a token has group -1
    integer    row_group [0:ROWS-1];
    reg [63:0] row_rank  [0:ROWS-1];
    integer    row_delay [0:ROWS-1];
    integer    sent_count = 0;
    integer    driven_count = 0;
    integer    token_count = 0;
    integer    tokens_out = 0;
    integer    delay_index = -1;
    integer    delay_left = 0;
    integer    cycle = 0;

    integer passed = 0;
    integer failed = 0;
    integer scenario_failed = 0;
    reg [8*80-1:0] scenario_name = "reset";

    task check;
        input condition;
        input [8*80-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s: %0s (cycle %0d)", scenario_name, name, cycle);
            end
        end
    endtask

    // row driver

    always @(negedge clock) begin
        if (driven_count < sent_count && delay_index != driven_count) begin
            delay_index = driven_count;
            delay_left = row_delay[driven_count];
        end
        if (reset_n && driven_count < sent_count && delay_left == 0) begin
            in_valid <= 1'b1;
            in_token <= row_group[driven_count] < 0;
            in_key <= row_group[driven_count] < 0 ? 64'd0 : group_key[row_group[driven_count]];
            in_rank <= row_group[driven_count] < 0 ? 64'd0 : row_rank[driven_count];
            in_set <= row_group[driven_count] < 0 ? 9'd0 : group_set[row_group[driven_count]];
            in_tag <= row_group[driven_count] < 0 ? 16'd0 : group_tag[row_group[driven_count]];
        end else begin
            in_valid <= 1'b0;
            if (delay_left > 0)
                delay_left = delay_left - 1;
        end
        spill_grant <= spill_request && !fragment_open;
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

    task send_token;
        begin
            row_group[sent_count] = -1;
            row_rank[sent_count] = 64'd0;
            row_delay[sent_count] = 0;
            sent_count = sent_count + 1;
            token_count = token_count + 1;
        end
    endtask

    // reference model, best rows in ascending order

    reg        has_heap [0:GROUPS-1];
    integer    heap_of  [0:GROUPS-1];
    integer    fill_of  [0:GROUPS-1];
    integer    rows_of  [0:GROUPS-1];
    reg [63:0] best     [0:GROUPS*31-1];
    integer    pool     [0:255];
    integer    pool_first;
    integer    pool_count;

    task model_clear;
        integer group;
        begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                has_heap[group] = 1'b0;
                fill_of[group] = 0;
                rows_of[group] = 0;
            end
            for (group = 0; group < 128; group = group + 1)
                pool[group] = group;
            pool_first = 0;
            pool_count = 128;
        end
    endtask

    task model_insert;
        input integer group;
        input [63:0] rank;
        integer position;
        begin
            if (fill_of[group] < query_limit) begin
                position = fill_of[group];
                while (position > 0 && best[group*31 + position - 1] > rank) begin
                    best[group*31 + position] = best[group*31 + position - 1];
                    position = position - 1;
                end
                best[group*31 + position] = rank;
                fill_of[group] = fill_of[group] + 1;
            end else begin
                position = 0;
                while (position + 1 < fill_of[group] && best[group*31 + position + 1] < rank) begin
                    best[group*31 + position] = best[group*31 + position + 1];
                    position = position + 1;
                end
                best[group*31 + position] = rank;
            end
        end
    endtask

    // probe pipeline monitor

    reg         monitoring = 1'b0;
    reg         previous_valid = 1'b0;
    reg         draining = 1'b0;
    integer     retired_count = 0;

    // per entry, from the latest issue of its row
    integer    attempts     [0:ROWS-1];
    integer    visit_count  [0:ROWS-1];
    integer    visit_heap   [0:ROWS*VISITS-1];
    integer    s3_retries   [0:ROWS-1];
    integer    s4_retries   [0:ROWS-1];
    integer    first_visits [0:ROWS-1];
    integer    first_heap   [0:ROWS-1];
    reg        first_kept   [0:ROWS-1];
    integer    issue_cycle  [0:ROWS-1];
    integer    issue_first  [0:ROWS-1];
    integer    decide_cycle [0:ROWS-1];
    integer    take_cycle   [0:ROWS-1];
    integer    decision     [0:ROWS-1];
    reg        write_hold   [0:ROWS-1];
    integer    launch_delay [0:ROWS-1];
    integer    pass_heap    [0:31];

    // snapshots of the current and the previous cycle
    reg        now_hold, was_hold;
    reg        now_issue;
    reg        now_s1, now_s2, now_s3, now_s4;
    reg        was_s1, was_s2, was_s3, was_s4;
    reg [4:0]  now_s1_index, now_s2_index, now_s3_index, now_s4_index;
    reg [4:0]  was_s3_index, was_s4_index;
    reg [4:0]  now_issue_pointer, now_retire_pointer, now_write_pointer;
    reg [4:0]  was_retire_pointer;
    reg [6:0]  now_key_address;
    reg        now_metadata_write, now_key_write, now_directory_write;
    reg        was_metadata_write, was_key_write, was_directory_write;
    reg [6:0]  now_metadata_address, now_key_address_written;
    reg [24:0] now_metadata_word;
    reg [71:0] now_key_word;
    reg [8:0]  now_directory_address;
    reg [103:0] now_directory_word;
    reg [7:0]  now_overflow, was_overflow;
    reg        now_launch;
    reg [6:0]  now_launch_heap;
    reg [71:0] now_launch_moving;
    reg [24:0] now_launch_group;
    reg [6:0]  now_free_heap;
    reg        now_s4_error, was_s4_error;
    reg [140:0] now_s4_row, was_s4_row;
    reg [6:0]  now_victim_pointer;
    reg        now_evicting, now_repairing;

    // errors by rule
    integer issue_errors = 0;
    integer write_errors = 0;
    integer launch_errors = 0;
    integer free_errors = 0;
    integer gap_errors = 0;
    integer squash_errors = 0;
    integer way_errors = 0;
    integer model_errors = 0;
    integer write_cycles = 0;
    integer waiting_write_cycles = 0;
    integer late_retries = 0;

    task report;
        input integer count;
        input [8*120-1:0] text;
        begin
            if (count <= 4)
                $display("  cycle %0d: %0s", cycle, text);
        end
    endtask

    // launch wait
    reg        launch_waits = 1'b0;
    reg        was_waiting = 1'b0;
    integer    launch_entry;
    integer    launch_start;
    reg [6:0]  launch_heap_expected;
    reg [63:0] launch_rank_expected;
    reg [24:0] launch_group_expected;
    reg [6:0]  launch_free;
    integer    gap_left = 0;

    // an accept that leaves the rows behind it, and the rows of its set that its write
    // cycle takes back, by stage
    reg        keep_write_now = 1'b0;
    reg        was_keep_write = 1'b0;
    reg        keep_watch = 1'b0;
    reg        keep_check = 1'b0;
    reg [8:0]  keep_set;
    reg [3:1]  keep_valid;
    reg [4:0]  keep_index [1:3];
    reg [3:1]  keep_same;
    reg [8:0]  keep_check_set;
    reg        keep_act;
    reg [4:0]  keep_pointer;
    reg        keep_bounce;
    reg        keep_held;
    integer    held_squash_cases = 0;
    integer    accept_squash_cases = 0;
    integer    accept_keep_cases = 0;
    integer    write_squash_cases [1:3];

    initial begin
        write_squash_cases[1] = 0;
        write_squash_cases[2] = 0;
        write_squash_cases[3] = 0;
    end

    function [8:0] set_at;
        input [4:0] index;
        begin
            set_at = group_set[row_group[entry_of(index)]];
        end
    endfunction

    // overflow entry due
    reg        overflow_due = 1'b0;
    reg [8:0]  overflow_set_expected;
    reg [15:0] overflow_tag_expected;
    reg [6:0]  overflow_heap_expected;

    // flipped words by memory and address, held until the word is written again
    localparam FLIPS = 8;
    localparam DIRECTORY = 0;
    localparam KEY = 1;
    localparam ROOT = 2;
    localparam METADATA = 3;

    reg         flip_valid   [0:FLIPS-1];
    integer     flip_memory  [0:FLIPS-1];
    integer     flip_address [0:FLIPS-1];
    reg [103:0] flip_mask    [0:FLIPS-1];
    reg         flip_double  [0:FLIPS-1];
    integer     flip_slot;

    initial begin
        for (flip_slot = 0; flip_slot < FLIPS; flip_slot = flip_slot + 1)
            flip_valid[flip_slot] = 1'b0;
        for (flip_slot = 0; flip_slot < 32; flip_slot = flip_slot + 1) begin
            read_flipped[flip_slot] = 1'b0;
            read_double[flip_slot] = 1'b0;
        end
    end

    task note_write;
        input integer memory;
        input integer address;
        input         injected;
        integer slot;
        integer free;
        begin
            free = -1;
            for (slot = 0; slot < FLIPS; slot = slot + 1) begin
                if (flip_valid[slot] && flip_memory[slot] == memory && flip_address[slot] == address)
                    flip_valid[slot] = 1'b0;
                if (!flip_valid[slot] && free < 0)
                    free = slot;
            end
            if (injected && free >= 0) begin
                flip_valid[free] = 1'b1;
                flip_memory[free] = memory;
                flip_address[free] = address;
                flip_mask[free] = (104'd1 << inject_first) | (inject_double ? 104'd1 << inject_second : 104'd0);
                flip_double[free] = inject_double;
            end
        end
    endtask

    task track_flips;
        begin
            if (now_directory_write)
                note_write(DIRECTORY, now_directory_address, dut.directory_injected);
            if (now_key_write)
                note_write(KEY, now_key_address_written, dut.key_injected);
            if (dut.sift.level_write_left[0])
                note_write(ROOT, dut.sift.level_write_address[0][6:0], dut.level_injected[0]);
            if (now_metadata_write)
                note_write(METADATA, now_metadata_address, dut.metadata_injected);
        end
    endtask

    function [103:0] stored_word;
        input integer memory;
        input integer address;
        begin
            case (memory)
                DIRECTORY: stored_word = dut.directory.memory[address];
                KEY: stored_word = {32'd0, dut.key_store.memory[address]};
                ROOT: stored_word = {32'd0, dut.sift.level0.memory[address]};
                default: stored_word = {79'd0, dut.metadata[address]};
            endcase
        end
    endfunction

    // the word as it was written, before its flips
    reg [103:0] reference;
    reg         reference_flipped;
    reg         reference_double;

    task reference_word;
        input integer memory;
        input integer address;
        integer slot;
        begin
            reference = stored_word(memory, address);
            reference_flipped = 1'b0;
            reference_double = 1'b0;
            for (slot = 0; slot < FLIPS; slot = slot + 1)
                if (flip_valid[slot] && flip_memory[slot] == memory && flip_address[slot] == address) begin
                    reference = reference ^ flip_mask[slot];
                    reference_flipped = 1'b1;
                    reference_double = reference_double || flip_double[slot];
                end
        end
    endtask

    // The directory word is read in the cycle of issue, which can be the cycle of a
    // write to it, so its flips are taken as they stood before that cycle's writes.
    reg read_flipped [0:31];
    reg read_double  [0:31];

    task note_issue;
        integer entry;
        begin
            entry = entry_of(now_issue_pointer);
            if (row_group[entry] >= 0) begin
                reference_word(DIRECTORY, group_set[row_group[entry]]);
                read_flipped[now_issue_pointer] = reference_flipped;
                read_double[now_issue_pointer] = reference_double;
            end
        end
    endtask

    // rows kept at S4 by an eviction or a read error, followed up to their next issue
    localparam KEPT_NONE = 0;
    localparam KEPT_EVICT = 1;
    localparam KEPT_FIXED = 2;
    localparam KEPT_FATAL = 3;

    integer     kept_kind = KEPT_NONE;
    integer     kept_age = 0;
    integer     kept_entry = 0;
    reg [4:0]   kept_index = 5'd0;
    reg         kept_in_set = 1'b0;
    integer     kept_victim = 0;
    reg [103:0] kept_set_word = 104'd0;
    reg [8:0]   kept_set = 9'd0;
    reg [6:0]   kept_heap = 7'd0;
    reg         kept_found = 1'b0;
    reg [103:0] kept_word [0:3];
    integer     kept_fragments = 0;
    integer     kept_evict_events = 0;
    integer     kept_fixed_events = 0;
    integer     kept_fatal_events = 0;
    integer     kept_writes = 0;
    reg         kept_repairing = 1'b0;
    reg         fatal_seen = 1'b0;

    integer kept_issue_errors = 0;
    integer kept_hold_errors = 0;
    integer kept_start_errors = 0;
    integer victim_errors = 0;
    integer evict_event_errors = 0;
    integer repair_address_errors = 0;
    integer repair_word_errors = 0;
    integer ecc_event_errors = 0;
    integer kept_token_errors = 0;
    integer stop_errors = 0;
    integer reissue_errors = 0;
    integer decision_errors = 0;
    integer repeat_reads = 0;

    // cases over the whole run
    integer evict_set_cases = 0;
    integer evict_pointer_cases = 0;
    integer fixed_moved_cases = 0;
    integer fixed_held_cases = 0;
    integer fatal_cases = 0;
    integer token_behind_cases = 0;
    integer row_behind_cases = 0;

    task count_kept_events;
        begin
            if (event_evict)
                kept_evict_events = kept_evict_events + 1;
            if (event_ecc_fixed)
                kept_fixed_events = kept_fixed_events + 1;
            if (event_ecc_fatal)
                kept_fatal_events = kept_fatal_events + 1;
        end
    endtask

    // the words a row at S4 read, their references and whether any of them is flipped
    reg [8:0]   words_set;
    reg [6:0]   words_heap;
    reg         words_found;
    reg         words_flipped;
    reg         words_double;
    reg [103:0] words_reference [0:3];

    task read_words;
        input integer entry;
        input [4:0] index;
        integer group;
        integer memory;
        reg [63:0] root;
        begin
            group = row_group[entry];
            words_set = group_set[group];
            words_heap = pass_heap[index];
            find_matches(group_set[group], group_tag[group]);
            words_found = match_count > 0;
            words_flipped = 1'b0;
            words_double = 1'b0;
            for (memory = 0; memory < 4; memory = memory + 1) begin
                reference_word(memory, memory == DIRECTORY ? words_set : words_heap);
                words_reference[memory] = reference;
                if (memory == DIRECTORY) begin
                    reference_flipped = read_flipped[index];
                    reference_double = read_double[index];
                end
                if (reference_flipped && (memory == DIRECTORY || words_found)) begin
                    words_flipped = 1'b1;
                    words_double = words_double || reference_double;
                end
            end
            if (words_found && has_heap[group] && heap_of[group] == words_heap) begin
                root = fill_of[group] < query_limit ? 64'd0 : best[group*31];
                if (words_reference[KEY][63:0] != group_key[group] || words_reference[ROOT][63:0] != root) begin
                    decision_errors = decision_errors + 1;
                    report(decision_errors, "the reference key or root word differs from the model");
                end
            end
        end
    endtask

    // a row kept at S4 in the cycle before this one
    task open_kept;
        input integer entry;
        input [4:0] index;
        integer group;
        integer memory;
        integer later;
        reg     flipped;
        reg     twice;
        reg     evict_expected;
        reg     token_behind;
        begin
            if (kept_kind != KEPT_NONE) begin
                reissue_errors = reissue_errors + 1;
                report(reissue_errors, "a row is kept at S4 before the last kept row issued again");
                close_kept;
            end
            read_words(entry, index);
            group = row_group[entry];
            kept_entry = entry;
            kept_index = index;
            kept_set = words_set;
            kept_heap = words_heap;
            kept_found = words_found;
            for (memory = 0; memory < 4; memory = memory + 1)
                kept_word[memory] = words_reference[memory];
            flipped = words_flipped;
            twice = words_double;
            find_matches(group_set[group], group_tag[group]);
            kept_in_set = set_full && now_overflow == 8'hFF;
            kept_set_word = dut.directory.memory[kept_set];
            kept_victim = now_victim_pointer;

            // a read error comes first, and none is taken after an uncorrectable one
            evict_expected = !has_heap[group] && (pool_count == 0 || kept_in_set);
            kept_kind = flipped && !fatal_seen ? (twice ? KEPT_FATAL : KEPT_FIXED) : KEPT_EVICT;
            if (was_s4_error != (kept_kind != KEPT_EVICT) || kept_kind == KEPT_EVICT && !evict_expected) begin
                decision_errors = decision_errors + 1;
                if (decision_errors <= 4)
                    $display("  cycle %0d: entry %0d kept at S4, read error %b, flipped word %b, eviction expected %b",
                             cycle, entry, was_s4_error, flipped, evict_expected);
            end
            if (kept_kind == KEPT_FATAL)
                fatal_seen = 1'b1;

            kept_age = 1;
            kept_fragments = 0;
            kept_evict_events = 0;
            kept_fixed_events = 0;
            kept_fatal_events = 0;
            kept_writes = 0;
            kept_repairing = now_repairing;

            // cases
            case (kept_kind)
                KEPT_EVICT:
                    if (kept_in_set)
                        evict_set_cases = evict_set_cases + 1;
                    else
                        evict_pointer_cases = evict_pointer_cases + 1;
                KEPT_FIXED:
                    if (now_s4_row != was_s4_row)
                        fixed_moved_cases = fixed_moved_cases + 1;
                    else
                        fixed_held_cases = fixed_held_cases + 1;
                default:
                    fatal_cases = fatal_cases + 1;
            endcase
            token_behind = 1'b0;
            for (later = entry + 1; later < driven_count; later = later + 1)
                if (row_group[later] < 0)
                    token_behind = 1'b1;
            if (token_behind)
                token_behind_cases = token_behind_cases + 1;
            if (was_s3)
                row_behind_cases = row_behind_cases + 1;

            // the cycle after the decision
            if (now_issue) begin
                kept_issue_errors = kept_issue_errors + 1;
                report(kept_issue_errors, "a row issues in the cycle after a row was kept at S4");
            end
            if (kept_kind == KEPT_EVICT && now_s4_row != was_s4_row) begin
                kept_hold_errors = kept_hold_errors + 1;
                report(kept_hold_errors, "the S4 registers change in the cycle after an eviction decision");
            end
            count_kept_events;
        end
    endtask

    task note_kept_writes;
        reg wrong;
        begin
            wrong = 1'b0;
            if (now_directory_write) begin
                kept_writes = kept_writes + 1;
                wrong = wrong || now_directory_address != kept_set;
            end
            if (now_key_write) begin
                kept_writes = kept_writes + 1;
                wrong = wrong || now_key_address_written != kept_heap;
            end
            if (now_metadata_write) begin
                kept_writes = kept_writes + 1;
                wrong = wrong || now_metadata_address != kept_heap;
            end
            if (dut.sift.level_write_left[0]) begin
                kept_writes = kept_writes + 1;
                wrong = wrong || dut.sift.level_write_address[0][6:0] != kept_heap;
            end
            if (wrong || kept_kind == KEPT_FATAL && kept_writes > 0) begin
                repair_address_errors = repair_address_errors + 1;
                if (repair_address_errors <= 4)
                    $display("  cycle %0d: entry %0d (set %0d, heap %0d): write of directory %b at %0d, key %b at %0d, metadata %b at %0d, root %b at %0d",
                             cycle, kept_entry, kept_set, kept_heap, now_directory_write, now_directory_address,
                             now_key_write, now_key_address_written, now_metadata_write, now_metadata_address,
                             dut.sift.level_write_left[0], dut.sift.level_write_address[0][6:0]);
            end
        end
    endtask

    task close_kept;
        integer memory;
        reg [103:0] word;
        begin
            case (kept_kind)
                KEPT_EVICT: begin
                    if (kept_evict_events != 1) begin
                        evict_event_errors = evict_event_errors + 1;
                        if (evict_event_errors <= 4)
                            $display("  cycle %0d: entry %0d: %0d event_evict pulses for one eviction decision", cycle,
                                     kept_entry, kept_evict_events);
                    end
                    if (kept_fragments != 1) begin
                        victim_errors = victim_errors + 1;
                        if (victim_errors <= 4)
                            $display("  cycle %0d: entry %0d: %0d fragments for one eviction decision", cycle, kept_entry,
                                     kept_fragments);
                    end
                end
                KEPT_FIXED: begin
                    if (kept_fixed_events != 1 || kept_fatal_events != 0) begin
                        ecc_event_errors = ecc_event_errors + 1;
                        if (ecc_event_errors <= 4)
                            $display("  cycle %0d: entry %0d: %0d corrected and %0d uncorrectable events for one correctable error",
                                     cycle, kept_entry, kept_fixed_events, kept_fatal_events);
                    end
                    if (!kept_repairing || kept_writes == 0) begin
                        repair_word_errors = repair_word_errors + 1;
                        report(repair_word_errors, "a row with a correctable error issues again without a repair");
                    end
                    for (memory = 0; memory < 4; memory = memory + 1)
                        if (memory == DIRECTORY || kept_found) begin
                            word = stored_word(memory, memory == DIRECTORY ? kept_set : kept_heap);
                            if (word != kept_word[memory]) begin
                                repair_word_errors = repair_word_errors + 1;
                                if (repair_word_errors <= 4)
                                    $display("  cycle %0d: entry %0d: memory %0d at %0d holds %h after the repair, reference %h",
                                             cycle, kept_entry, memory, memory == DIRECTORY ? kept_set : kept_heap, word,
                                             kept_word[memory]);
                            end
                        end
                end
                default:
                    if (kept_fatal_events != 1 || kept_fixed_events != 0) begin
                        ecc_event_errors = ecc_event_errors + 1;
                        if (ecc_event_errors <= 4)
                            $display("  cycle %0d: entry %0d: %0d uncorrectable and %0d corrected events for one uncorrectable error",
                                     cycle, kept_entry, kept_fatal_events, kept_fixed_events);
                    end
            endcase
            kept_kind = KEPT_NONE;
        end
    endtask

    task follow_kept;
        begin
            if (now_issue && (now_evicting || now_repairing)) begin
                stop_errors = stop_errors + 1;
                report(stop_errors, "a row issues during an eviction or a repair");
            end
            if (kept_kind != KEPT_NONE) begin
                kept_age = kept_age + 1;
                count_kept_events;
                kept_repairing = kept_repairing || now_repairing;
                if (kept_kind != KEPT_EVICT)
                    note_kept_writes;

                // two cycles after the decision
                if (kept_age == 2) begin
                    if (now_s1) begin
                        kept_issue_errors = kept_issue_errors + 1;
                        report(kept_issue_errors, "a row in S1 two cycles after a row was kept at S4");
                    end
                    if (token_out) begin
                        kept_token_errors = kept_token_errors + 1;
                        report(kept_token_errors, "an end token leaves in the cycle after a row was kept at S4");
                    end
                    if (kept_kind == KEPT_EVICT ? !now_evicting || !busy
                            : kept_kind == KEPT_FIXED ? !now_repairing : now_repairing) begin
                        kept_start_errors = kept_start_errors + 1;
                        if (kept_start_errors <= 4)
                            $display("  cycle %0d: entry %0d, kind %0d, two cycles after its decision: evicting %b, busy %b, repairing %b",
                                     cycle, kept_entry, kept_kind, now_evicting, busy, now_repairing);
                    end
                end

                // the next row to issue
                if (now_s1) begin
                    if (now_s1_index != kept_index) begin
                        reissue_errors = reissue_errors + 1;
                        report(reissue_errors, "another row issues ahead of the row kept at S4");
                    end else if (kept_kind == KEPT_FIXED && read_flipped[kept_index]) begin
                        repeat_reads = repeat_reads + 1;
                        if (repeat_reads <= 4)
                            $display("  known miss at cycle %0d: the repaired row issues in the cycle of the directory write-back and reads the old word",
                                     cycle);
                    end
                    close_kept;
                end
            end
        end
    endtask

    task check_victim;
        integer heap;
        integer way;
        reg     named;
        begin
            kept_fragments = kept_fragments + 1;
            heap = fragment_group >= 0 && has_heap[fragment_group] ? heap_of[fragment_group] : -1;
            named = 1'b0;
            if (kept_in_set) begin
                for (way = 0; way < 4; way = way + 1)
                    if (heap >= 0 && kept_set_word[24*way + 23] && kept_set_word[24*way +: 7] == heap)
                        named = 1'b1;
            end else
                named = heap == kept_victim;
            if (!named) begin
                victim_errors = victim_errors + 1;
                if (victim_errors <= 4)
                    $display("  cycle %0d: eviction for entry %0d sends heap %0d, expected %0s %0d", cycle, kept_entry, heap,
                             kept_in_set ? "a way of set" : "the victim pointer", kept_in_set ? kept_set : kept_victim);
            end
        end
    endtask

    function integer entry_of;
        input [4:0] index;
        begin
            entry_of = retired_count + ((index - retired_count) & 31);
        end
    endfunction

    // heaps of the ways that match a set and tag, the set's ways first, in way order
    integer match_count;
    integer match_heap [0:11];
    reg     set_full;

    task find_matches;
        input [8:0] set;
        input [15:0] tag;
        reg [103:0] word;
        integer way;
        begin
            word = dut.directory.memory[set];
            match_count = 0;
            set_full = 1'b1;
            for (way = 0; way < 4; way = way + 1) begin
                if (!word[24*way + 23])
                    set_full = 1'b0;
                if (word[24*way + 23] && word[24*way + 7 +: 16] == tag) begin
                    match_heap[match_count] = word[24*way +: 7];
                    match_count = match_count + 1;
                end
            end
            for (way = 0; way < 8; way = way + 1)
                if (dut.overflow_valid[way] && dut.overflow_set[way] == set && dut.overflow_tag[way] == tag) begin
                    match_heap[match_count] = dut.overflow_heap[way];
                    match_count = match_count + 1;
                end
        end
    endtask

    // a row retires at S4 in the cycle before this one, which is its write cycle
    task retire;
        input integer entry;
        input [4:0] index;
        integer group;
        integer chosen;
        integer expect_visits;
        integer position;
        integer visit;
        reg [63:0] rank;
        reg [103:0] word;
        reg [23:0] way_word;
        integer way;
        integer added;
        begin
            group = row_group[entry];
            rank = row_rank[entry];
            decide_cycle[entry] = cycle - 1;

            // no row that read a flipped word retires, until an uncorrectable error is taken
            read_words(entry, index);
            if (words_flipped && !fatal_seen) begin
                decision_errors = decision_errors + 1;
                report(decision_errors, "a row that read a flipped word retires without a read error");
            end

            // every matching way is tried in order up to the one that holds the key
            find_matches(group_set[group], group_tag[group]);
            position = -1;
            if (has_heap[group])
                for (visit = match_count - 1; visit >= 0; visit = visit - 1)
                    if (match_heap[visit] == heap_of[group])
                        position = visit;
            if (has_heap[group] && position < 0) begin
                way_errors = way_errors + 1;
                report(way_errors, "a group with a heap has no matching way");
            end
            expect_visits = has_heap[group] ? position + 1 : match_count > 0 ? match_count : 1;
            if (visit_count[entry] != expect_visits || s4_retries[entry] != expect_visits - 1
                    || s3_retries[entry] != (match_count > 1 ? 1 : 0)) begin
                way_errors = way_errors + 1;
                if (way_errors <= 4)
                    $display("  cycle %0d: entry %0d of group %0d with %0d matching ways: %0d S4 passes, %0d S3 and %0d S4 retries, expected %0d passes",
                             cycle, entry, group, match_count, visit_count[entry], s3_retries[entry],
                             s4_retries[entry], expect_visits);
            end else if (match_count > 0)
                for (visit = 0; visit < expect_visits; visit = visit + 1)
                    if (visit_heap[entry*VISITS + visit] != match_heap[visit]) begin
                        way_errors = way_errors + 1;
                        if (way_errors <= 4)
                            $display("  cycle %0d: entry %0d pass %0d read heap %0d, matching way %0d holds heap %0d",
                                     cycle, entry, visit, visit_heap[entry*VISITS + visit], visit,
                                     match_heap[visit]);
                    end
            late_retries = late_retries + s4_retries[entry];

            // model decision
            if (has_heap[group])
                chosen = fill_of[group] < query_limit || rank > best[group*31] ? ACCEPT : REJECT;
            else
                chosen = ALLOCATE;
            decision[entry] = chosen;
            rows_of[group] = chosen == ALLOCATE ? 1 : rows_of[group] + 1;

            if (chosen == REJECT) begin
                if (now_metadata_write || now_key_write || now_directory_write) begin
                    write_errors = write_errors + 1;
                    report(write_errors, "a memory write after a reject");
                end
            end else begin
                if (chosen == ALLOCATE) begin
                    if (pool_count == 0) begin
                        model_errors = model_errors + 1;
                        report(model_errors, "an allocation with an empty pool");
                    end
                    has_heap[group] = 1'b1;
                    heap_of[group] = pool[pool_first];
                    fill_of[group] = 0;
                    pool_first = (pool_first + 1) % 256;
                    pool_count = pool_count - 1;
                end
                model_insert(group, rank);

                // writes of the write cycle
                write_cycles = write_cycles + 1;
                if (!now_metadata_write || now_metadata_address != heap_of[group] || !now_metadata_word[0]
                        || now_metadata_word[5:1] != fill_of[group] || now_metadata_word[14:6] != group_set[group]) begin
                    write_errors = write_errors + 1;
                    if (write_errors <= 4)
                        $display("  cycle %0d: write cycle of entry %0d (%0s, heap %0d, f %0d): metadata write %b at %0d, word %h",
                                 cycle, entry, chosen == ACCEPT ? "accept" : "allocation", heap_of[group],
                                 fill_of[group], now_metadata_write, now_metadata_address, now_metadata_word);
                end
                if (chosen == ACCEPT && (now_key_write || now_directory_write)) begin
                    write_errors = write_errors + 1;
                    report(write_errors, "key store or directory written for an accept");
                end
                if (chosen == ALLOCATE) begin
                    if (!now_key_write || now_key_address_written != heap_of[group]
                            || now_key_word[63:0] != group_key[group]) begin
                        write_errors = write_errors + 1;
                        report(write_errors, "no key store write of the new key in the write cycle");
                    end
                    if (!set_full) begin
                        word = dut.directory.memory[group_set[group]];
                        added = 0;
                        for (way = 0; way < 4; way = way + 1) begin
                            way_word = now_directory_word[24*way +: 24];
                            if (way_word != word[24*way +: 24]) begin
                                if (word[24*way + 23] || way_word != {1'b1, group_tag[group], heap_of[group][6:0]})
                                    added = added + 2;
                                else
                                    added = added + 1;
                            end
                        end
                        if (!now_directory_write || now_directory_address != group_set[group] || added != 1) begin
                            write_errors = write_errors + 1;
                            report(write_errors, "the directory write does not add exactly the new way");
                        end
                    end else begin
                        if (now_directory_write) begin
                            write_errors = write_errors + 1;
                            report(write_errors, "directory written for an allocation in the overflow store");
                        end
                        overflow_due = 1'b1;
                        overflow_set_expected = group_set[group];
                        overflow_tag_expected = group_tag[group];
                        overflow_heap_expected = heap_of[group];
                    end
                end

                // An allocation, or an accept with a row of its set right behind it, leaves
                // S1 to S4 empty. Any other accept leaves the rows behind it, and no row
                // of its set reaches S4 in the write cycle.
                if (chosen == ALLOCATE || was_s3 && set_at(was_s3_index) == group_set[group]) begin
                    if (chosen == ACCEPT)
                        accept_squash_cases = accept_squash_cases + 1;
                    if (now_s1 || now_s2 || now_s3 || now_s4 || now_issue_pointer != index + 5'd1) begin
                        squash_errors = squash_errors + 1;
                        report(squash_errors, "an accept or allocation leaves a row in S1 to S4 or a wrong issue pointer");
                    end
                    gap_left = 5;
                end else begin
                    accept_keep_cases = accept_keep_cases + 1;
                    if (now_s4 && set_at(now_s4_index) == group_set[group]) begin
                        squash_errors = squash_errors + 1;
                        report(squash_errors, "a row of the accepted set in S4 in the write cycle");
                    end
                    keep_watch = 1'b1;
                    keep_held = 1'b0;
                    keep_set = group_set[group];
                    keep_write_now = 1'b1;
                end
                if (now_issue_pointer != now_write_pointer)
                    waiting_write_cycles = waiting_write_cycles + 1;
                launch_waits = 1'b1;
                launch_entry = entry;
                launch_start = cycle;
                launch_heap_expected = heap_of[group];
                launch_rank_expected = rank;
                launch_group_expected = {group_set[group], group_tag[group]};
                launch_free = now_free_heap;
                write_hold[entry] = now_hold;
            end
            retired_count = retired_count + 1;
        end
    endtask

    always @(posedge clock) begin
        cycle = cycle + 1;

        now_hold = dut.sift_hold;
        now_issue = dut.issue;
        now_s1 = dut.s1_valid;
        now_s2 = dut.s2_valid;
        now_s3 = dut.s3_valid;
        now_s4 = dut.s4_valid;
        now_s1_index = dut.s1_index;
        now_s2_index = dut.s2_index;
        now_s3_index = dut.s3_index;
        now_s4_index = dut.s4_index;
        now_issue_pointer = dut.issue_pointer;
        now_retire_pointer = dut.retire_pointer;
        now_write_pointer = dut.write_pointer;
        now_key_address = dut.key_read_address;
        now_metadata_write = dut.metadata_write;
        now_metadata_address = dut.metadata_write_address;
        now_metadata_word = dut.metadata_write_word;
        now_key_write = dut.key_write;
        now_key_address_written = dut.key_write_address;
        now_key_word = dut.key_write_word;
        now_directory_write = dut.directory_write;
        now_directory_address = dut.directory_write_address;
        now_directory_word = dut.directory_write_word;
        now_overflow = dut.overflow_valid;
        now_launch = dut.launch_valid;
        now_launch_heap = dut.launch_heap;
        now_launch_moving = dut.launch_moving;
        now_launch_group = dut.launch_group;
        now_free_heap = dut.free_heap;
        now_s4_error = dut.s4_error;
        now_s4_row = {dut.s4_index, dut.s4_set, dut.s4_tag, dut.s4_heap, dut.s4_word};
        now_victim_pointer = dut.victim_pointer;
        now_evicting = dut.evicting;
        now_repairing = dut.repairing;

        if (monitoring && reset_n && !dut.clearing)
            observe;
        watch_ports;

        was_hold = now_hold;
        {was_s1, was_s2, was_s3, was_s4} = {now_s1, now_s2, now_s3, now_s4};
        was_s3_index = now_s3_index;
        was_s4_index = now_s4_index;
        was_retire_pointer = now_retire_pointer;
        was_metadata_write = now_metadata_write;
        was_key_write = now_key_write;
        was_directory_write = now_directory_write;
        was_overflow = now_overflow;
        was_s4_error = now_s4_error;
        was_s4_row = now_s4_row;
        was_keep_write = keep_write_now;
        keep_write_now = 1'b0;
        track_flips;
        previous_valid = monitoring && reset_n && !dut.clearing;
    end

    task observe;
        integer entry;
        integer index;
        reg     found;
        reg     waited;
        begin
            if (previous_valid) begin
                follow_kept;

                // the overflow store entry of an allocation appears after its write cycle
                if (overflow_due) begin
                    found = 1'b0;
                    for (index = 0; index < 8; index = index + 1)
                        if (now_overflow[index] && !was_overflow[index] && dut.overflow_set[index] == overflow_set_expected
                                && dut.overflow_tag[index] == overflow_tag_expected
                                && dut.overflow_heap[index] == overflow_heap_expected)
                            found = 1'b1;
                    if (!found) begin
                        write_errors = write_errors + 1;
                        report(write_errors, "no overflow store entry after an allocation into a full set");
                    end
                end
                overflow_due = 1'b0;

                // a row issued in a launch wait would be in S1 now
                if (was_waiting && now_s1) begin
                    issue_errors = issue_errors + 1;
                    report(issue_errors, "a row in S1 after a cycle in which a launch waited");
                end

                // outcome of the row that was in S4
                if (was_s4 && !was_hold) begin
                    entry = entry_of(was_s4_index);
                    if (now_retire_pointer != was_retire_pointer) begin
                        if (entry != retired_count || row_group[entry] < 0) begin
                            model_errors = model_errors + 1;
                            report(model_errors, "a row retires out of order");
                        end
                        retire(entry, was_s4_index);
                    end else if (now_s2 && now_s2_index == was_s4_index) begin
                        if (now_s1 || now_s3 || now_s4 || now_issue_pointer != was_s4_index + 5'd1) begin
                            squash_errors = squash_errors + 1;
                            if (squash_errors <= 4)
                                $display("  cycle %0d: S4 retry of index %0d: S1 %b S3 %b S4 %b, issue pointer %0d",
                                         cycle, was_s4_index, now_s1, now_s3, now_s4, now_issue_pointer);
                        end
                    end else begin
                        open_kept(entry, was_s4_index);
                        if (attempts[entry] == 1)
                            first_kept[entry] = 1'b1;
                        if (now_s1 || now_s2 || now_s3 || now_s4 || now_issue_pointer != was_s4_index) begin
                            squash_errors = squash_errors + 1;
                            if (squash_errors <= 4)
                                $display("  cycle %0d: kept row at index %0d: S1 %b S2 %b S3 %b S4 %b, issue pointer %0d",
                                         cycle, was_s4_index, now_s1, now_s2, now_s3, now_s4, now_issue_pointer);
                        end
                    end
                end else if (now_retire_pointer != was_retire_pointer) begin
                    if (row_group[retired_count] >= 0) begin
                        model_errors = model_errors + 1;
                        report(model_errors, "a row retires without an S4 pass");
                    end
                    retired_count = retired_count + 1;
                end

                // a row back from S3, while S4 did not act
                if (was_s3 && !was_hold && now_s2 && now_s2_index == was_s3_index) begin
                    entry = entry_of(was_s3_index);
                    s3_retries[entry] = s3_retries[entry] + 1;
                    if (now_s1 || now_s3 || now_s4 || now_issue_pointer != was_s3_index + 5'd1) begin
                        squash_errors = squash_errors + 1;
                        if (squash_errors <= 4)
                            $display("  cycle %0d: S3 retry of index %0d: S1 %b S3 %b S4 %b, issue pointer %0d",
                                     cycle, was_s3_index, now_s1, now_s3, now_s4, now_issue_pointer);
                    end
                end
                if (was_s4 && !was_hold && now_s2 && now_s2_index == was_s4_index) begin
                    entry = entry_of(was_s4_index);
                    s4_retries[entry] = s4_retries[entry] + 1;
                end

                // probe writes belong to a write cycle, other writes need an empty probe pipeline
                if ((was_metadata_write || was_key_write || was_directory_write) && (was_s1 || was_s2 || was_s3 || was_s4)
                        && !(was_keep_write && !was_key_write && !was_directory_write)) begin
                    write_errors = write_errors + 1;
                    if (write_errors <= 4)
                        $display("  cycle %0d: write of metadata %b key %b directory %b with S1 to S4 %b%b%b%b",
                                 cycle - 1, was_metadata_write, was_key_write, was_directory_write, was_s1, was_s2,
                                 was_s3, was_s4);
                end

                if (event_evict && kept_kind != KEPT_EVICT) begin
                    evict_event_errors = evict_event_errors + 1;
                    report(evict_event_errors, "event_evict without an eviction decision at S4");
                end
            end

            // S4 stays empty for five cycles after an accept or allocation
            if (gap_left > 0) begin
                if (now_s4) begin
                    gap_errors = gap_errors + 1;
                    report(gap_errors, "a row in S4 within five cycles of an allocation or an accept that squashes");
                end
                gap_left = gap_left - 1;
            end

            // the launch is taken in the write cycle or in the first later cycle without a hold
            if (launch_waits && launch_start != cycle && (now_metadata_write || now_key_write || now_directory_write)) begin
                write_errors = write_errors + 1;
                report(write_errors, "a memory write while a launch waits");
            end
            // The cycle after the launch of an accept that kept the rows behind it holds no
            // row of its set, and the issue pointer is at the oldest row it took back.
            if (keep_check) begin
                keep_check = 1'b0;
                if (now_s1 || now_s2 && set_at(now_s2_index) == keep_check_set
                        || now_s3 && set_at(now_s3_index) == keep_check_set
                        || now_s4 && set_at(now_s4_index) == keep_check_set) begin
                    squash_errors = squash_errors + 1;
                    report(squash_errors, "a row of the accepted set left behind the launch of its accept");
                end
                if (!keep_act) begin
                    if (keep_same[3]) begin
                        write_squash_cases[3] = write_squash_cases[3] + 1;
                        if (now_issue_pointer != keep_index[3]) begin
                            squash_errors = squash_errors + 1;
                            report(squash_errors, "issue pointer not at the S3 row of the accepted set");
                        end
                    end else if (keep_valid[3] && now_s2 && now_s2_index == keep_index[3]) begin
                        if (now_issue_pointer != keep_index[3] + 5'd1) begin
                            squash_errors = squash_errors + 1;
                            report(squash_errors, "issue pointer not behind an S3 retry in a write cycle");
                        end
                    end else if (keep_same[2]) begin
                        write_squash_cases[2] = write_squash_cases[2] + 1;
                        if (now_issue_pointer != keep_index[2]) begin
                            squash_errors = squash_errors + 1;
                            report(squash_errors, "issue pointer not at the S2 row of the accepted set");
                        end
                    end else if (keep_same[1] || keep_bounce) begin
                        if (keep_same[1])
                            write_squash_cases[1] = write_squash_cases[1] + 1;
                        if (now_issue_pointer != keep_index[1]) begin
                            squash_errors = squash_errors + 1;
                            report(squash_errors, "issue pointer not at the S1 row of the accepted set");
                        end
                    end else if (now_issue_pointer != keep_pointer) begin
                        squash_errors = squash_errors + 1;
                        report(squash_errors, "issue pointer moved in the launch cycle of an accept");
                    end
                end
            end
            if (keep_watch && now_hold)
                keep_held = 1'b1;
            if (keep_watch && !now_hold) begin
                keep_watch = 1'b0;
                keep_check = 1'b1;
                keep_valid = {now_s3, now_s2, now_s1};
                keep_index[1] = now_s1_index;
                keep_index[2] = now_s2_index;
                keep_index[3] = now_s3_index;
                keep_same = {now_s3 && set_at(now_s3_index) == keep_set,
                             now_s2 && !dut.s2_retry && set_at(now_s2_index) == keep_set,
                             now_s1 && set_at(now_s1_index) == keep_set};
                keep_check_set = keep_set;
                keep_act = dut.s4_act;
                keep_pointer = now_issue_pointer;
                keep_bounce = now_s1 && dut.s1_busy;
                if (keep_held && keep_same != 3'd0)
                    held_squash_cases = held_squash_cases + 1;
            end

            waited = launch_waits;
            if (launch_waits) begin
                if (now_issue) begin
                    issue_errors = issue_errors + 1;
                    if (issue_errors <= 4)
                        $display("  cycle %0d: a row issues %0d cycles after the decision of entry %0d, before its launch",
                                 cycle, cycle - launch_start + 1, launch_entry);
                end
                if (now_free_heap != launch_free) begin
                    free_errors = free_errors + 1;
                    report(free_errors, "the free heap register moves while a launch waits");
                end
                if (!now_launch || now_launch_heap != launch_heap_expected
                        || now_launch_moving[63:0] != launch_rank_expected
                        || now_launch_group != launch_group_expected) begin
                    launch_errors = launch_errors + 1;
                    if (launch_errors <= 4)
                        $display("  cycle %0d: entry %0d waits for its launch of heap %0d, launch %b of heap %0d rank %h",
                                 cycle, launch_entry, launch_heap_expected, now_launch, now_launch_heap,
                                 now_launch_moving[63:0]);
                end
                if (!now_hold) begin
                    launch_waits = 1'b0;
                    launch_delay[launch_entry] = cycle - launch_start;
                end
            end else if (now_launch && !draining) begin
                launch_errors = launch_errors + 1;
                report(launch_errors, "a launch with no accept or allocation before it");
            end

            was_waiting = waited;

            if (now_issue)
                note_issue;

            // passes: a new issue starts a row's record, S2 gives the heap read and S4 the pass
            if (!now_hold) begin
                if (now_s1) begin
                    entry = entry_of(now_s1_index);
                    attempts[entry] = attempts[entry] + 1;
                    visit_count[entry] = 0;
                    s3_retries[entry] = 0;
                    s4_retries[entry] = 0;
                    issue_cycle[entry] = cycle - 1;
                    if (entry > 0 && issue_first[entry] < 0)
                        if (decide_cycle[entry - 1] >= 0)
                            issue_first[entry] = cycle - 1;
                end
                if (now_s2)
                    pass_heap[now_s2_index] = now_key_address;
                if (now_s4) begin
                    entry = entry_of(now_s4_index);
                    if (visit_count[entry] < VISITS)
                        visit_heap[entry*VISITS + visit_count[entry]] = pass_heap[now_s4_index];
                    visit_count[entry] = visit_count[entry] + 1;
                    if (attempts[entry] == 1) begin
                        if (first_visits[entry] == 0)
                            first_heap[entry] = pass_heap[now_s4_index];
                        first_visits[entry] = first_visits[entry] + 1;
                    end
                end
            end
        end
    endtask

    // port monitors: tokens, events, fragments and read-out

    integer    fixed_events = 0;
    integer    fatal_events = 0;
    integer    evict_events = 0;
    integer    first_fatal_cycle = -1;
    integer    first_fixed_cycle = -1;

    // key store writes of one word are watched for its write-back
    integer    watch_heap = -1;
    reg [71:0] watch_word = 72'd0;
    integer    watch_cycle = -1;
    integer    fragment_count = 0;
    integer    fragment_group = -1;
    integer    fragment_beats = 0;
    reg        fragment_open = 1'b0;
    reg [63:0] fragment_slot [0:30];
    integer    fragment_errors = 0;
    integer    record_count = 0;
    reg [63:0] record_key  [0:RECORDS-1];
    integer    record_fill [0:RECORDS-1];
    integer    record_rows [0:RECORDS-1];
    integer    record_beats [0:RECORDS-1];
    reg [63:0] record_rank [0:RECORDS*31-1];

    task take_fragment;
        integer slot;
        integer pass;
        integer group;
        reg [63:0] swap;
        begin
            for (pass = 0; pass < query_limit; pass = pass + 1)
                for (slot = 0; slot + 1 < query_limit; slot = slot + 1)
                    if (fragment_slot[slot] > fragment_slot[slot + 1]) begin
                        swap = fragment_slot[slot];
                        fragment_slot[slot] = fragment_slot[slot + 1];
                        fragment_slot[slot + 1] = swap;
                    end
            group = fragment_group;
            if (group < 0 || !has_heap[group]) begin
                fragment_errors = fragment_errors + 1;
                report(fragment_errors, "a fragment of a group with no heap");
            end else begin
                for (slot = 0; slot < query_limit; slot = slot + 1)
                    if (slot < query_limit - fill_of[group] ? fragment_slot[slot] != 64'd0
                            : fragment_slot[slot] != best[group*31 + slot - (query_limit - fill_of[group])])
                        fragment_errors = fragment_errors + 1;
                has_heap[group] = 1'b0;
                pool[(pool_first + pool_count) % 256] = heap_of[group];
                pool_count = pool_count + 1;
            end
            fragment_count = fragment_count + 1;
        end
    endtask

    task watch_ports;
        begin
        if (reset_n && in_valid && in_ready) begin
            take_cycle[driven_count] = cycle;
            driven_count = driven_count + 1;
        end
        if (reset_n && token_out)
            tokens_out = tokens_out + 1;
        if (event_ecc_fixed) begin
            fixed_events = fixed_events + 1;
            if (first_fixed_cycle < 0)
                first_fixed_cycle = cycle;
        end
        if (reset_n && dut.key_write && dut.key_write_address == watch_heap && dut.key_write_word == watch_word
                && watch_cycle < 0)
            watch_cycle = cycle;
        if (event_ecc_fatal) begin
            fatal_events = fatal_events + 1;
            if (first_fatal_cycle < 0)
                first_fatal_cycle = cycle;
        end
        if (event_evict)
            evict_events = evict_events + 1;
        if (inject_done)
            inject_arm <= 1'b0;

        if (!reset_n || clear)
            fragment_open = 1'b0;
        else begin
            if (spill_request && spill_grant)
                fragment_open = 1'b1;
            if (spill_valid && spill_first) begin
                fragment_group = spill_data[31:0] < GROUPS && group_key[spill_data[31:0]] == spill_data
                               ? spill_data[31:0] : -1;
                if (fragment_group >= 0 && (spill_fill != fill_of[fragment_group]
                                            || spill_count != rows_of[fragment_group]))
                    fragment_errors = fragment_errors + 1;
                if (kept_kind == KEPT_EVICT)
                    check_victim;
                fragment_beats = 0;
            end else if (spill_valid) begin
                if (fragment_beats < 31)
                    fragment_slot[fragment_beats] = spill_data;
                fragment_beats = fragment_beats + 1;
                if (spill_last) begin
                    if (fragment_beats != query_limit)
                        fragment_errors = fragment_errors + 1;
                    take_fragment;
                    fragment_open = 1'b0;
                end
            end

            if (out_valid && out_ready) begin
                if (out_header) begin
                    if (record_count < RECORDS) begin
                        record_key[record_count] = out_key;
                        record_fill[record_count] = out_fill;
                        record_rows[record_count] = out_count;
                        record_beats[record_count] = 0;
                    end
                    record_count = record_count + 1;
                end else if (record_count > 0 && record_count <= RECORDS && record_beats[record_count - 1] < 31) begin
                    record_rank[(record_count - 1) * 31 + record_beats[record_count - 1]] = out_rank;
                    record_beats[record_count - 1] = record_beats[record_count - 1] + 1;
                end
            end
        end
        end
    endtask

    // read-out against the model: one record per group with a heap, f and every rank exact
    integer group_records [0:GROUPS-1];

    task compare_readout;
        integer record;
        integer group;
        integer slot;
        integer errors;
        integer repeated;
        begin
            errors = 0;
            repeated = 0;
            for (group = 0; group < GROUPS; group = group + 1)
                group_records[group] = 0;
            if (record_count > RECORDS)
                errors = errors + 1;
            for (record = 0; record < record_count && record < RECORDS; record = record + 1) begin
                group = record_key[record][31:0];
                if (group >= GROUPS || group_key[group] != record_key[record]) begin
                    errors = errors + 1;
                    $display("  record %0d: unknown key %h", record, record_key[record]);
                end else begin
                    group_records[group] = group_records[group] + 1;
                    if (group_records[group] > 1) begin
                        repeated = repeated + 1;
                        $display("  group %0d returned %0d times", group, group_records[group]);
                    end else if (!has_heap[group] || record_fill[record] != fill_of[group]
                                 || record_beats[record] != fill_of[group] || record_rows[record] != rows_of[group]) begin
                        errors = errors + 1;
                        if (errors <= 4)
                            $display("  group %0d: f %0d with %0d entries and %0d rows, model f %0d and %0d rows", group,
                                     record_fill[record], record_beats[record], record_rows[record],
                                     has_heap[group] ? fill_of[group] : 0, rows_of[group]);
                    end else
                        for (slot = 0; slot < fill_of[group]; slot = slot + 1)
                            if (record_rank[record*31 + slot] != best[group*31 + slot]) begin
                                errors = errors + 1;
                                if (errors <= 4)
                                    $display("  group %0d entry %0d: %h, model %h", group, slot,
                                             record_rank[record*31 + slot], best[group*31 + slot]);
                            end
                end
            end
            for (group = 0; group < GROUPS; group = group + 1)
                if (has_heap[group] && group_records[group] == 0) begin
                    errors = errors + 1;
                    if (errors <= 4)
                        $display("  group %0d not returned", group);
                end
            check(repeated == 0, "every group is read out exactly once");
            check(errors == 0, "read-out equals the model, f, row count and every rank");
        end
    endtask

    // scenario steps

    task begin_scenario;
        input [8*80-1:0] name;
        begin
            scenario_name = name;
            scenario_failed = failed;
            $display("%0s", name);
        end
    endtask

    task rule_checks;
        begin
            if (issue_errors > 0)
                $display("  %0d issues while a write cycle or launch was pending", issue_errors);
            check(issue_errors == 0, "no row issues in a write cycle or before its launch is taken");
            check(write_errors == 0, "writes in the write cycle exactly, none at S4, beside rows an accept's metadata");
            check(launch_errors == 0, "launch in the write cycle or the first cycle without a sift hold");
            check(free_errors == 0, "the free heap register holds until the launch is taken");
            check(gap_errors == 0, "S4 empty for five cycles after an allocation or an accept that squashes");
            check(squash_errors == 0, "squash and issue pointer after every decision and retry");
            check(way_errors == 0, "matching ways tried in way order up to the one with the key");
            check(model_errors == 0, "rows retire in order with the model's decisions");
            check(fragment_errors == 0, "fragments equal the model");
            check(kept_issue_errors == 0, "no row issues in the cycle after an eviction or read error at S4");
            check(kept_hold_errors == 0, "the S4 registers hold an evicting row through the next cycle");
            check(kept_start_errors == 0, "eviction or repair in progress two cycles after its decision");
            check(victim_errors == 0, "one fragment per eviction, of the victim named for the S4 row");
            check(evict_event_errors == 0, "event_evict exactly once per eviction decision");
            check(repair_address_errors == 0, "repair writes only at the failed row's words, none after an uncorrectable error");
            check(repair_word_errors == 0, "the failed row's words equal the reference after its repair");
            check(ecc_event_errors == 0, "one ECC event per read error at S4, corrected or uncorrectable as the flip");
            check(kept_token_errors == 0, "no end token leaves in the cycle after an eviction or read error at S4");
            check(stop_errors == 0, "no row issues during an eviction or a repair");
            check(reissue_errors == 0, "a kept row is the next row to issue");
            check(decision_errors == 0, "a read error at S4 exactly for a row that read a flipped word, else an eviction");
            issue_errors = 0;
            write_errors = 0;
            launch_errors = 0;
            free_errors = 0;
            gap_errors = 0;
            squash_errors = 0;
            way_errors = 0;
            model_errors = 0;
            fragment_errors = 0;
            kept_issue_errors = 0;
            kept_hold_errors = 0;
            kept_start_errors = 0;
            victim_errors = 0;
            evict_event_errors = 0;
            repair_address_errors = 0;
            repair_word_errors = 0;
            ecc_event_errors = 0;
            kept_token_errors = 0;
            stop_errors = 0;
            reissue_errors = 0;
            decision_errors = 0;
        end
    endtask

    task end_scenario;
        begin
            rule_checks;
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

    // every row taken has retired and the sift is empty
    task wait_idle;
        integer timeout;
        begin
            wait_driven;
            timeout = 0;
            while ((retired_count < sent_count || !dut.sift_empty || busy || launch_waits) && timeout < TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            repeat (4) @(negedge clock);
            check(retired_count == sent_count, "every row retires");
        end
    endtask

    task forget_query;
        integer entry;
        begin
            sent_count = 0;
            driven_count = 0;
            delay_index = -1;
            delay_left = 0;
            token_count = 0;
            tokens_out = 0;
            retired_count = 0;
            record_count = 0;
            launch_waits = 1'b0;
            was_waiting = 1'b0;
            launch_start = -1;
            keep_watch = 1'b0;
            keep_check = 1'b0;
            keep_write_now = 1'b0;
            was_keep_write = 1'b0;
            gap_left = 0;
            overflow_due = 1'b0;
            for (entry = 0; entry < ROWS; entry = entry + 1) begin
                attempts[entry] = 0;
                visit_count[entry] = 0;
                s3_retries[entry] = 0;
                s4_retries[entry] = 0;
                first_visits[entry] = 0;
                first_heap[entry] = -1;
                first_kept[entry] = 1'b0;
                decision[entry] = -1;
                issue_first[entry] = -1;
                decide_cycle[entry] = -1;
                write_hold[entry] = 1'b0;
                launch_delay[entry] = -1;
            end
            model_clear;
            if (kept_kind != KEPT_NONE) begin
                reissue_errors = reissue_errors + 1;
                report(reissue_errors, "a row kept at S4 did not issue again before the clear");
            end
            kept_kind = KEPT_NONE;
            fatal_seen = 1'b0;
        end
    endtask

    task wait_clear;
        integer timeout;
        begin
            @(negedge clock);
            timeout = 0;
            while ((busy || !in_ready) && timeout < 5000) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(!busy && in_ready, "clear finishes");
            monitoring = 1'b1;
        end
    endtask

    task start_query;
        input integer limit;
        begin
            @(negedge clock);
            wait_driven;
            monitoring = 1'b0;
            query_limit = limit;
            clear = 1'b1;
            @(negedge clock);
            clear = 1'b0;
            forget_query;
            wait_clear;
        end
    endtask

    // a reset of the engine alone, which clears it as a clear request does
    task reset_engine;
        input integer limit;
        begin
            @(negedge clock);
            wait_driven;
            monitoring = 1'b0;
            query_limit = limit;
            reset_n = 1'b0;
            repeat (3) @(negedge clock);
            reset_n = 1'b1;
            forget_query;
            @(negedge clock);
            wait_clear;
        end
    endtask

    task finish_query;
        input compare;
        integer timeout;
        begin
            send_token;
            send_token;
            timeout = 0;
            while (tokens_out < token_count && timeout < TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(tokens_out == token_count, "every end token leaves");
            draining = 1'b1;
            drain_start = 1'b1;
            @(negedge clock);
            drain_start = 1'b0;
            timeout = 0;
            while (!drain_done && timeout < TIMEOUT) begin
                @(negedge clock);
                timeout = timeout + 1;
            end
            check(drain_done, "read-out finishes");
            repeat (3) @(negedge clock);
            draining = 1'b0;
            if (compare)
                compare_readout;
        end
    endtask

    task arm_injection;
        input [2:0] memory;
        input       twice;
        input [7:0] first;
        input [7:0] second;
        begin
            inject_memory = memory;
            inject_double = twice;
            inject_first = first;
            inject_second = second;
            inject_arm = 1'b1;
        end
    endtask

    // expected code word of a key
    reg  [63:0] code_data = 64'd0;
    wire [7:0]  code_check;

    secded_encode #(.DATA_BITS(64), .CHECK_BITS(8)) code (.data(code_data), .check(code_check));

    // scenarios

    integer group;
    integer row;
    integer count;
    integer index;
    integer limit;
    integer gap;
    integer variant;
    integer level;
    integer first_entry;
    integer before_fixed;
    integer before_fatal;
    integer before_evict;
    integer victim;
    integer filler;
    integer earlier_heap;
    integer later_heap;
    integer earlier_way;
    integer later_way;
    integer test_entry;
    integer other_entry;
    integer held_allocations;
    integer held_accepts;
    integer longest_wait;
    reg [103:0] word;

    // groups 0 to 511 in distinct sets with distinct tags
    task layout_spread;
        begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_key[group] = {32'hA5C30000 ^ group * 32'h9E3779B1, group[31:0]};
                group_set[group] = group;
                group_tag[group] = 16'h0100 + group;
            end
        end
    endtask

    task rows_between;
        input integer first;
        input integer last;
        output integer cycles;
        output integer handshakes;
        integer entry;
        begin
            cycles = decide_cycle[last] - decide_cycle[first];
            handshakes = 0;
            for (entry = 0; entry < sent_count; entry = entry + 1)
                if (take_cycle[entry] > decide_cycle[first] && take_cycle[entry] <= decide_cycle[last])
                    handshakes = handshakes + 1;
        end
    endtask

    // A flip in the key word of the earlier of two ways of one tag. The earlier way is
    // freed by an eviction and taken again, so that the later group is allocated first.
    task error_case;
        input [8*80-1:0] name;
        input twice;
        input earlier_first;
        begin
            begin_scenario(name);
            layout_spread;
            reset_engine(4);

            // groups 300, 301 and 302 share set 60 and tag 0x1234
            for (group = 300; group < 303; group = group + 1) begin
                group_set[group] = 9'd60;
                group_tag[group] = 16'h1234;
            end
            victim = dut.victim_pointer;
            check(victim < 127, "the victim pointer leaves a heap for the second group");
            filler = 0;
            for (index = 0; index < 128; index = index + 1)
                if (index == victim)
                    send_row(300, 64'd1000);
                else if (index == victim + 1)
                    send_row(301, 64'd2000);
                else begin
                    send_row(100 + filler, 64'd500 + filler);
                    filler = filler + 1;
                end
            wait_idle;

            // group 302 misses with every heap in use, evicts group 300 and takes its way and heap
            before_evict = evict_events;
            arm_injection(3'd1, twice, 8'd5, 8'd40);
            send_row(302, 64'd3000);
            wait_idle;
            check(evict_events == before_evict + 1 && fragment_count > 0, "the new group evicts the first group");
            check(!inject_arm, "the flip is written");
            earlier_heap = heap_of[302];
            later_heap = heap_of[301];
            word = dut.directory.memory[60];
            earlier_way = -1;
            later_way = -1;
            for (index = 3; index >= 0; index = index - 1) begin
                if (word[24*index + 23] && word[24*index +: 7] == earlier_heap)
                    earlier_way = index;
                if (word[24*index + 23] && word[24*index +: 7] == later_heap)
                    later_way = index;
            end
            $display("  victim heap %0d, earlier way %0d with heap %0d, later way %0d with heap %0d", victim, earlier_way, earlier_heap,
                     later_way, later_heap);
            check(earlier_way >= 0 && later_way > earlier_way, "the new group holds the earlier way");
            code_data = group_key[302];
            #1;
            check(dut.key_store.memory[earlier_heap] != {code_check, code_data}, "the new group's key word holds the flip");

            before_fixed = fixed_events;
            before_fatal = fatal_events;
            before_evict = evict_events;
            first_fatal_cycle = -1;
            first_fixed_cycle = -1;
            watch_heap = earlier_heap;
            watch_word = {code_check, code_data};
            watch_cycle = -1;
            test_entry = sent_count;
            if (earlier_first) begin
                send_row(302, 64'd3100);
                send_row(301, 64'd2100);
            end else begin
                send_row(301, 64'd2100);
                if (!twice)
                    send_row(302, 64'd3100);
            end
            wait_idle;

            $display("  entry %0d: %0d issues, first pass %0d S4 visits (heap %0d, kept %b), last pass %0d visits, %0d S4 retries",
                     test_entry, attempts[test_entry], first_visits[test_entry], first_heap[test_entry],
                     first_kept[test_entry], visit_count[test_entry], s4_retries[test_entry]);
            check(attempts[test_entry] == 2 && first_visits[test_entry] == 1 && first_heap[test_entry] == earlier_heap
                  && first_kept[test_entry], "the row meeting the flip is kept at the earlier way and issues again");
            // every heap is in use, so a second heap for a group would show as an eviction
            check(evict_events == before_evict, "no row of a group with a heap misses or evicts");
            if (earlier_first)
                check(visit_count[test_entry] == 1 && s4_retries[test_entry] == 0 && decision[test_entry] == ACCEPT,
                      "the earlier group's row is then accepted into its own heap");
            else
                check(visit_count[test_entry] == 2 && s4_retries[test_entry] == 1 && decision[test_entry] == ACCEPT,
                      "the later group's row then goes round once and is accepted");
            if (twice) begin
                $display("  %0d uncorrectable, %0d corrected, first uncorrectable at cycle %0d, row decided at %0d",
                         fatal_events - before_fatal, fixed_events - before_fixed, first_fatal_cycle,
                         decide_cycle[test_entry]);
                check(fatal_events > before_fatal && first_fatal_cycle >= 0
                      && first_fatal_cycle <= decide_cycle[test_entry] + 1, "event_ecc_fatal before the row retires");
                check(fixed_events == before_fixed, "a double flip is never reported as corrected");
                finish_query(1'b0);
            end else begin
                $display("  %0d corrected, %0d uncorrectable", fixed_events - before_fixed, fatal_events - before_fatal);
                $display("  corrected at cycle %0d, key word written back at %0d, row decided at %0d", first_fixed_cycle,
                         watch_cycle, decide_cycle[test_entry]);
                check(fixed_events == before_fixed + 1 && fatal_events == before_fatal, "one corrected event, no uncorrectable");
                check(first_fixed_cycle >= 0 && first_fixed_cycle <= decide_cycle[test_entry],
                      "event_ecc_fixed before the row retires");
                check(watch_cycle >= 0 && watch_cycle < decide_cycle[test_entry],
                      "the corrected key word is written back before the row retires");
                check(dut.key_store.memory[earlier_heap] == {code_check, code_data}, "the key word is correct at the end");
                finish_query(1'b1);
            end
            end_scenario;
        end
    endtask

    // an accept whose sift rolls back, with an allocation or accept right behind it
    task rollback_case;
        input integer memory;
        input integer delay;
        input         allocation;
        begin
            start_query(31);
            if (!allocation) begin
                send_row(402, 64'd600);
                wait_idle;
            end
            arm_injection(memory[2:0], 1'b0, 8'd3, 8'd0);
            send_row(400, 64'd1000);
            wait_idle;
            check(!inject_arm, "the level flip is written");
            before_fixed = fixed_events;
            send_row(400, 64'd2000);
            test_entry = sent_count;
            send_row_after(delay, allocation ? 401 : 402, 64'd500 + delay);
            if (!allocation)
                send_row(402, 64'd700 + delay);
            wait_idle;
            check(fixed_events > before_fixed, "the sift finds and corrects the flip");
            if (write_hold[test_entry]) begin
                if (allocation)
                    held_allocations = held_allocations + 1;
                else
                    held_accepts = held_accepts + 1;
                $display("  level %0d, delay %0d: the %0s's write cycle meets the sift hold, launch %0d cycles later",
                         memory - 2, delay, allocation ? "allocation" : "accept", launch_delay[test_entry]);
                if (launch_delay[test_entry] > longest_wait)
                    longest_wait = launch_delay[test_entry];
            end
            finish_query(1'b1);
        end
    endtask

    // a flip in one word of group 20 at N = 1, then a row of the group with rows or a
    // token right behind it
    task read_error_case;
        input [2:0]  memory;
        input [7:0]  first;
        input        twice;
        input [7:0]  second;
        input [63:0] rank;
        input        token_behind;
        begin
            start_query(1);
            send_row(10, 64'd500);
            send_row(11, 64'd500);
            send_row(12, 64'd500);
            wait_idle;
            arm_injection(memory, twice, first, second);
            send_row(20, 64'd1000);
            wait_idle;
            check(!inject_arm, "the flip is written");
            before_fixed = fixed_events;
            before_fatal = fatal_events;
            send_row(20, rank);
            if (token_behind)
                send_token;
            send_row(10, 64'd5);
            send_row(11, 64'd5);
            send_row(12, 64'd5);
            wait_idle;
            $display("  memory %0d, bits %0d%0s, %0s behind: %0d corrected, %0d uncorrectable", memory, first,
                     twice ? " and a second" : "", token_behind ? "a token" : "rows", fixed_events - before_fixed,
                     fatal_events - before_fatal);
            finish_query(!twice);
        end
    endtask

    integer cycles;
    integer handshakes;

    initial begin
        layout_spread;
        forget_query;
        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        wait_clear;

        begin_scenario("write cycles with rows waiting behind them");
        start_query(4);
        for (row = 0; row < 1500; row = row + 1)
            send_row({$random} % 70, {32'd0, $random});
        wait_idle;
        finish_query(1'b1);
        $display("  %0d write cycles, %0d with a row waiting to issue", write_cycles, waiting_write_cycles);
        check(waiting_write_cycles > 100, "rows wait to issue in write cycles");
        end_scenario;

        begin_scenario("two rows of a new group back to back end in one heap");
        for (variant = 0; variant < 16; variant = variant + 1) begin
            limit = variant % 2 == 0 ? 1 : 4;
            gap = (variant / 2) % 4;
            start_query(limit);

            // groups 200 to 203 fill set 70 when the overflow store is the target
            if (variant >= 8) begin
                for (group = 200; group < 205; group = group + 1)
                    group_set[group] = 9'd70;
                for (group = 200; group < 204; group = group + 1)
                    send_row(group, 64'd7);
                wait_idle;
            end
            first_entry = sent_count;
            send_row(204, 64'd100);
            send_row_after(gap, 204, 64'd200);
            wait_idle;
            $display("  N %0d, %0s, gap %0d: decided at %0d, second row first issued at %0d, last at %0d, %0s", limit,
                     variant >= 8 ? "overflow store" : "set way", gap, decide_cycle[first_entry],
                     issue_first[first_entry + 1], issue_cycle[first_entry + 1],
                     decision[first_entry + 1] == ACCEPT ? "accepted" : "not accepted");
            check(decision[first_entry] == ALLOCATE && decision[first_entry + 1] == ACCEPT,
                  "one group: an allocation, then an accept");
            if (gap == 0)
                check(issue_first[first_entry + 1] == decide_cycle[first_entry] + 2,
                      "one group: the second row issues two cycles after the allocation");

            // two new groups of the set, so that no scoreboard entry holds the second
            group_set[205] = 9'd70;
            group_set[206] = 9'd70;
            first_entry = sent_count;
            send_row(205, 64'd300);
            send_row_after(gap, 206, 64'd400);
            wait_idle;
            $display("  two groups: decided at %0d, second row issued at %0d", decide_cycle[first_entry],
                     issue_cycle[first_entry + 1]);
            check(decision[first_entry] == ALLOCATE && decision[first_entry + 1] == ALLOCATE,
                  "two groups: two allocations");
            if (gap == 0)
                check(issue_cycle[first_entry + 1] == decide_cycle[first_entry] + 2,
                      "two groups: the second row issues two cycles after the first allocation");
            finish_query(1'b1);
            layout_spread;
        end
        end_scenario;

        begin_scenario("rates of allocations, accepts and rejects");
        start_query(31);
        for (group = 0; group < 120; group = group + 1)
            send_row(group, 64'd1000 + group);
        for (row = 0; row < 480; row = row + 1)
            send_row(row % 120, 64'd2000 + row);
        wait_idle;
        rows_between(20, 100, cycles, handshakes);
        $display("  80 allocations in %0d cycles, %0d rows taken", cycles, handshakes);
        check(cycles == 480 && handshakes >= 79 && handshakes <= 81, "one allocation every six cycles");
        rows_between(200, 400, cycles, handshakes);
        $display("  200 accepts in %0d cycles, %0d rows taken (%0d.%0d M accepts/s at 87.5 MHz)", cycles, handshakes,
                 87500 * 200 / cycles / 1000, 87500 * 200 / cycles % 1000 / 100);
        check(cycles == 400 && handshakes >= 199 && handshakes <= 201, "one accept every two cycles");
        finish_query(1'b1);

        start_query(2);
        for (group = 0; group < 30; group = group + 1) begin
            send_row(group, 64'h1_0000_0000 + group);
            send_row(group, 64'h1_0000_1000 + group);
        end
        for (row = 0; row < 1200; row = row + 1)
            send_row({$random} % 30, {$random} % 1000 + 1);
        for (row = 0; row < 300; row = row + 1) begin
            send_row(row % 30, 64'h2_0000_0000 + row);
            send_row((row + 10) % 30, 64'd1);
            send_row((row + 20) % 30, 64'd1);
        end
        wait_idle;
        rows_between(160, 1160, cycles, handshakes);
        $display("  1000 rejects in %0d cycles, %0d rows taken", cycles, handshakes);
        check(cycles == 1000 && handshakes >= 999 && handshakes <= 1001, "one reject every cycle");
        rows_between(1260 + 150, 1260 + 450, cycles, handshakes);
        $display("  100 accepts and 200 rejects in %0d cycles, %0d rows taken", cycles, handshakes);
        check(cycles == 400 && handshakes >= 299 && handshakes <= 301, "an accept and two rejects every four cycles");
        finish_query(1'b1);
        end_scenario;

        begin_scenario("one set and tag, rows of the later group go round from S4");
        late_retries = 0;
        for (variant = 0; variant < 3; variant = variant + 1) begin
            start_query(variant == 2 ? 3 : 6);
            for (group = 300; group < 303; group = group + 1) begin
                group_set[group] = 9'd33;
                group_tag[group] = 16'h1234;
            end

            // variant 1 puts the later group in the overflow store, behind a full set
            if (variant == 1) begin
                group_set[303] = 9'd33;
                group_set[304] = 9'd33;
                group_set[305] = 9'd33;
                send_row(300, 64'd10);
                send_row(303, 64'd10);
                send_row(304, 64'd10);
                send_row(305, 64'd10);
            end else
                send_row(300, 64'd10);
            wait_idle;
            send_row(301, 64'd20);
            wait_idle;
            if (variant != 1) begin
                send_row(302, 64'd30);
                wait_idle;
            end

            // a row of each group alone, then the groups mixed with other groups
            test_entry = sent_count;
            send_row(301, 64'd21);
            wait_idle;
            other_entry = sent_count;
            if (variant != 1) begin
                send_row(302, 64'd31);
                wait_idle;
            end
            send_row(300, 64'd11);
            wait_idle;
            $display("  later group: %0d S4 passes, %0d S3 and %0d S4 retries, heaps %0d then %0d", visit_count[test_entry],
                     s3_retries[test_entry], s4_retries[test_entry], visit_heap[test_entry*VISITS],
                     visit_heap[test_entry*VISITS + 1]);
            check(visit_count[test_entry] == 2 && s3_retries[test_entry] == 1 && s4_retries[test_entry] == 1
                  && visit_heap[test_entry*VISITS] == heap_of[300] && visit_heap[test_entry*VISITS + 1] == heap_of[301],
                  "back from S3 once, the first group's way, back from S4, the later group's way");
            if (variant != 1)
                check(visit_count[other_entry] == 3 && s4_retries[other_entry] == 2
                      && visit_heap[other_entry*VISITS + 2] == heap_of[302], "a third way of the tag takes two S4 retries");
            check(visit_count[sent_count - 1] == 1 && s4_retries[sent_count - 1] == 0,
                  "a row of the first group is decided at its way without a retry");
            for (row = 0; row < 600; row = row + 1) begin
                count = {$random} % 8;
                if (count >= 5)
                    group = 310 + count;
                else if (variant == 1)
                    group = count < 2 ? 300 + count : 301 + count;
                else
                    group = 300 + count % 3;
                send_row(group, {$random} % 4 == 0 ? 64'd5 : {32'd0, $random});
            end
            wait_idle;
            finish_query(1'b1);
            layout_spread;
        end
        $display("  %0d retries from S4 in all", late_retries);
        check(late_retries > 150, "rows go round from S4");
        end_scenario;

        error_case("single flip in the earlier way's key word, a row of the later group first", 1'b0, 1'b0);
        error_case("single flip in the earlier way's key word, a row of the earlier group first", 1'b0, 1'b1);
        error_case("double flip in the earlier way's key word, a row of the later group", 1'b1, 1'b0);

        begin_scenario("launch of an allocation or accept waits out a sift rollback");
        held_allocations = 0;
        held_accepts = 0;
        longest_wait = 0;
        for (level = 4; level <= 6; level = level + 1)
            for (gap = 0; gap < 9; gap = gap + 1) begin
                rollback_case(level, gap, 1'b1);
                rollback_case(level, gap, 1'b0);
            end
        $display("  write cycles in a sift hold: %0d allocations, %0d accepts, longest wait %0d cycles",
                 held_allocations, held_accepts, longest_wait);
        check(held_allocations > 0, "an allocation's write cycle meets a sift hold");
        check(held_accepts > 0, "an accept's write cycle meets a sift hold");
        $display("  write cycles that take back a row of the accepted set after a sift hold: %0d", held_squash_cases);
        check(held_squash_cases > 0, "a write cycle takes back a row of the accepted set after a sift hold");
        end_scenario;

        begin_scenario("evictions at S4 in a full set and at the victim pointer");
        start_query(2);
        for (group = 0; group < 4; group = group + 1)
            send_row(group, 64'd40);

        // groups 200 to 215 share set 70 and the last four evict ways of the set
        for (group = 200; group < 216; group = group + 1)
            group_set[group] = 9'd70;
        for (group = 200; group < 212; group = group + 1)
            send_row(group, 64'd50 + group);
        wait_idle;
        for (group = 212; group < 216; group = group + 1) begin
            send_row(group, 64'd60);
            if (group % 2)
                send_token;
            send_row(group % 4, 64'd70 + group);
            send_row((group + 1) % 4, 64'd80 + group);
            wait_idle;
        end
        finish_query(1'b1);
        layout_spread;

        // with every heap in use a new group evicts at the victim pointer
        start_query(2);
        for (group = 0; group < 128; group = group + 1)
            send_row(group, 64'd90);
        wait_idle;
        for (group = 300; group < 308; group = group + 1) begin
            send_row(group, 64'd100);
            if (group % 2)
                send_token;
            send_row(group - 290, 64'd110);
            send_row(group - 280, 64'd120);
        end
        wait_idle;
        finish_query(1'b1);
        end_scenario;

        begin_scenario("read errors at S4 in the directory, key store, root and metadata");
        for (variant = 0; variant < 2; variant = variant + 1) begin
            // a check bit leaves the reject, so the S4 registers take the next row
            read_error_case(3'd0, 8'd99, 1'b0, 8'd0, 64'd5, variant);
            read_error_case(3'd1, 8'd66, 1'b0, 8'd0, 64'd5, variant);
            read_error_case(3'd2, 8'd68, 1'b0, 8'd0, 64'd5, variant);
            read_error_case(3'd7, 8'd21, 1'b0, 8'd0, 64'd5, variant);

            // a data bit turns the decision into an allocation or accept, which holds S4
            read_error_case(3'd0, 8'd0, 1'b0, 8'd0, 64'd5, variant);
            read_error_case(3'd1, 8'd5, 1'b0, 8'd0, 64'd5, variant);
            read_error_case(3'd2, 8'd9, 1'b0, 8'd0, 64'd600, variant);
            read_error_case(3'd7, 8'd1, 1'b0, 8'd0, 64'd5, variant);

            // two check bits
            read_error_case(3'd0, 8'd97, 1'b1, 8'd101, 64'd5, variant);
            read_error_case(3'd1, 8'd64, 1'b1, 8'd67, 64'd5, variant);
            read_error_case(3'd2, 8'd65, 1'b1, 8'd70, 64'd5, variant);
            read_error_case(3'd7, 8'd19, 1'b1, 8'd22, 64'd5, variant);
        end
        end_scenario;

        begin_scenario("evictions and read errors at S4 reached");
        $display("  evictions: %0d in a full set, %0d at the victim pointer", evict_set_cases, evict_pointer_cases);
        $display("  read errors: %0d corrected with S4 moved on, %0d corrected with S4 held, %0d uncorrectable",
                 fixed_moved_cases, fixed_held_cases, fatal_cases);
        $display("  kept rows with a token behind %0d, with a row in S3 %0d", token_behind_cases, row_behind_cases);
        check(evict_set_cases > 0, "an eviction of a way of a full set");
        check(evict_pointer_cases > 0, "an eviction at the victim pointer");
        check(fixed_moved_cases > 0, "a corrected read error with S4 moved on");
        check(fixed_held_cases > 0, "a corrected read error with S4 held");
        check(fatal_cases > 0, "an uncorrectable read error");
        check(token_behind_cases > 0, "a kept row with a token behind it");
        check(row_behind_cases > 0, "a kept row with a row behind it in S3");
        $display("  %0d repaired rows read the old directory word again", repeat_reads);
        check(repeat_reads == 0, "a repaired row reads the repaired directory word when it issues again");
        end_scenario;

        begin_scenario("accepts of four groups in turn, each row above the last");
        start_query(31);
        for (row = 0; row < 600; row = row + 1)
            send_row(440 + {$random} % 4, 64'd1000 + row);
        wait_idle;
        finish_query(1'b1);
        $display("  accepts: %0d with the rows behind squashed, %0d with the rows behind kept", accept_squash_cases,
                 accept_keep_cases);
        $display("  rows of the accepted set taken back in the write cycle from S1 %0d, S2 %0d, S3 %0d",
                 write_squash_cases[1], write_squash_cases[2], write_squash_cases[3]);
        check(accept_squash_cases > 0, "an accept with a row of its set right behind it squashes");
        check(accept_keep_cases > 0, "an accept keeps the rows behind it");
        check(write_squash_cases[1] > 0 && write_squash_cases[2] > 0 && write_squash_cases[3] > 0,
              "the write cycle takes back a row of the accepted set from S1, S2 and S3");
        end_scenario;

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL %0s: time-out (cycle %0d)", scenario_name, cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
