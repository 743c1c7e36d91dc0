`timescale 1ns / 1ps
module spill_checker #(
    parameter CHUNKS = 65024,
    parameter CHUNK_SLOTS = 4096,
    parameter MAX_FRAGMENTS = 8192,
    parameter STREAM = 65536,
    parameter PASS_LIMIT = 512
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         clear,
    input  wire         domain_reset,
    input  wire [4:0]   query_limit,
    input  wire         spilled,
    input  wire         overflow,
    input  wire         merge_start,
    input  wire         merge_done,

    input  wire [5:0]   spill_request,
    input  wire [5:0]   spill_grant,
    input  wire [5:0]   spill_valid,
    input  wire [5:0]   spill_first,
    input  wire [5:0]   spill_last,
    input  wire [383:0] spill_data,
    input  wire [29:0]  spill_fill,
    input  wire [191:0] spill_count,
    input  wire         flush_start,
    input  wire [5:0]   flush_done,
    input  wire [5:0]   token_out,
    input  wire [5:0]   engine_busy,

    input  wire         pass_clear,
    input  wire         pass_go,
    input  wire         pass_done,

    input  wire         merge_valid,
    input  wire         merge_ready,
    input  wire         merge_end,
    input  wire [63:0]  merge_key,
    input  wire [63:0]  merge_rank,
    input  wire [31:0]  merge_count,
    input  wire [53:0]  merge_mask,
    input  wire [53:0]  merge_pattern,

    input  wire         command_valid,
    input  wire         command_ready,
    input  wire         command_write,
    input  wire [23:0]  command_address,
    input  wire [6:0]   command_length,
    input  wire         write_valid,
    input  wire         write_ready,
    input  wire [31:0]  write_data,
    input  wire         read_valid,
    input  wire         read_ready,
    input  wire [31:0]  read_data,
    input  wire         initialized
);

`include "group_hash.vh"

    localparam FIRST_CHUNK = 512;
    localparam DATA_BASE = 131072;
    localparam HEADER_BASE = 1024;
    localparam COUNT_BASE = 16515072;
    localparam WIDE_CHUNKS = CHUNKS < 64000 ? CHUNKS : 64000;
    localparam COMMANDS = 32768;
    localparam WORDS = 262144;
    localparam READS = 4096;

    integer cycle = 0;
    integer violations = 0;
    integer shown = 0;
    integer show_limit = 25;
    integer reset_violations = 0;

    task violation(input [8*64-1:0] rule, input [8*160-1:0] detail);
        begin
            violations = violations + 1;
            if (shown < show_limit) begin
                shown = shown + 1;
                $display("  cycle %0d: %0s: %0s", cycle, rule, detail);
            end
        end
    endtask

    reg [8*160-1:0] text;

    // clears and resets
    integer clear_cycle = -100000;
    integer reset_cycle = -100000;
    reg     reset_seen_low = 1'b0;

    // grant and beat tracking
    reg [5:0]  previous_grant = 6'h0;
    reg [5:0]  previous_request = 6'h0;
    reg        previous_initialized = 1'b0;
    reg        started_at_previous = 1'b0;
    integer    last_served = -1;
    reg        fragment_active = 1'b0;
    integer    active_engine = 0;
    integer    active_beats = 0;
    reg [63:0] capture_key;
    integer    capture_fill;
    reg [31:0] capture_rows;
    reg [63:0] capture_slot [0:31];

    // store prediction
    integer    chunk_counter = FIRST_CHUNK;
    integer    part_tail [0:1023];
    integer    part_fragments [0:1023];
    integer    chunk_prev [0:CHUNK_SLOTS-1];
    integer    chunk_count [0:CHUNK_SLOTS-1];
    integer    chunk_fragment [0:4*CHUNK_SLOTS-1];
    integer    chunk_partition [0:CHUNK_SLOTS-1];
    reg        predicted_overflow = 1'b0;
    integer    fragments_started = 0;
    integer    fragments_dropped = 0;
    integer    fragments_zero_mix = 0;
    integer    overflow_fragment = -1;
    integer    fragment_count = 0;
    reg [63:0] fragment_key [0:MAX_FRAGMENTS-1];
    integer    fragment_fill [0:MAX_FRAGMENTS-1];
    reg [31:0] fragment_rows [0:MAX_FRAGMENTS-1];
    reg [63:0] fragment_slot [0:32*MAX_FRAGMENTS-1];

    // expected write commands and their words
    reg [23:0] expect_address [0:COMMANDS-1];
    integer    expect_length [0:COMMANDS-1];
    integer    expect_first [0:COMMANDS-1];
    reg        expect_dropped [0:COMMANDS-1];
    reg        expect_stale [0:COMMANDS-1];
    reg        expect_kept [0:COMMANDS-1];
    reg        expect_data [0:COMMANDS-1];
    reg        expect_count [0:COMMANDS-1];
    integer    expect_owner [0:COMMANDS-1];
    reg        expect_presented [0:COMMANDS-1];
    reg        expect_offered [0:COMMANDS-1];
    reg [31:0] expect_word [0:WORDS-1];
    integer    command_tail = 0;
    integer    command_head = 0;
    integer    word_tail = 0;
    integer    word_command = 0;
    integer    word_offset = 0;
    integer    writes_seen = 0;
    integer    words_seen = 0;
    integer    cleared_from = 0;
    integer    cleared_to = 0;
    reg        command_waiting = 1'b0;
    reg [23:0] waiting_address;
    reg [6:0]  waiting_length;
    integer    most_held = 0;
    integer    overlapped_grants = 0;
    integer    waiting_count = 0;
    integer    held_count = 0;
    reg        early_read_seen = 1'b0;
    integer    dropped_at_clear = 0;
    integer    sent_through_clear = 0;
    integer    headers_owed_at_clear = 0;

    // read commands in flight, for the words that come back
    reg [23:0] read_address [0:READS-1];
    integer    read_length [0:READS-1];
    integer    read_head = 0;
    integer    read_count = 0;
    integer    read_offset = 0;
    integer    reads_issued = 0;
    reg        pending_at_clear = 1'b0;
    reg [23:0] pending_address;

    // merge and passes
    reg        merge_active = 1'b0;
    reg [5:0]  flush_waiting = 6'h0;
    reg        flush_seen = 1'b0;
    reg        passes_started = 1'b0;
    reg        pass_active = 1'b0;
    reg        pass_split = 1'b0;
    integer    pass_first = 0;
    integer    pass_last = 0;
    integer    pass_planned = 0;
    integer    pass_position = 0;
    integer    stream_length = 0;
    reg [63:0] stream_key [0:STREAM-1];
    reg [63:0] stream_rank [0:STREAM-1];
    reg [31:0] stream_count [0:STREAM-1];
    reg        pass_end_seen = 1'b0;
    reg [5:0]  pass_tokens = 6'h0;
    reg        pass_go_seen = 1'b0;
    reg        pass_done_seen = 1'b0;
    reg        pass_request_seen = 1'b0;
    reg        pass_mismatch = 1'b0;
    reg [53:0] pass_mask;
    reg [53:0] pass_pattern;
    integer    issued_partitions = 0;
    integer    issued_last = -1;
    integer    received_partitions = 0;
    integer    received_last = -1;
    integer    pass_clear_cycle = -100000;
    reg        idle_since_clear = 1'b1;
    reg        valid_seen_since_clear = 1'b0;

    // pass rule state from the specification
    integer    next_partition = 0;
    integer    pass_limit = PASS_LIMIT;
    integer    split_depth = 0;
    reg [53:0] split_pattern = 54'h0;
    integer    split_partition = -1;
    reg        either_next = 1'b0;

    // statistics
    integer    passes_completed = 0;
    integer    passes_abandoned = 0;
    integer    halvings = 0;
    integer    splits = 0;
    integer    subpasses_completed = 0;
    integer    deepest_split = 0;
    integer    entries_checked = 0;
    integer    counted_entries = 0;

    integer index;
    integer engine;
    integer partition;
    integer chunk;
    integer slot;
    integer count;
    integer nonzero;
    reg [63:0] hash;

    initial begin
        for (index = 0; index < 1024; index = index + 1) begin
            part_tail[index] = 0;
            part_fragments[index] = 0;
        end
    end

    function integer ones;
        input [5:0] value;
        integer bit_index;
        begin
            ones = 0;
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
                ones = ones + value[bit_index];
        end
    endfunction

    // a write has started once its command was presented or a word of it taken
    function entry_started(input integer item);
        begin
            entry_started = item < command_head || item < word_command || (item == word_command && word_offset > 0) ||
                expect_presented[item % COMMANDS];
        end
    endfunction

    function entry_done(input integer item);
        begin
            entry_done = expect_dropped[item % COMMANDS] || (item < command_head && item < word_command);
        end
    endfunction

    // store and expectations at a clear or reset
    task store_clear(input all_writes_lost);
        begin
            // a fragment whose data write has started is sent whole, header included, any
            // other is dropped, and a reset of the controller ends every write
            cleared_from = command_tail;
            cleared_to = command_tail;
            for (index = command_head < word_command ? command_head : word_command; index < command_tail; index = index + 1) begin
                if (!all_writes_lost && !expect_dropped[index % COMMANDS]) begin
                    expect_stale[index % COMMANDS] = 1'b1;
                    if (!entry_started(expect_owner[index % COMMANDS])) begin
                        expect_dropped[index % COMMANDS] = 1'b1;
                        if (expect_data[index % COMMANDS])
                            dropped_at_clear = dropped_at_clear + 1;
                        if (cleared_from == command_tail)
                            cleared_from = index;
                        cleared_to = index + 1;
                    end else begin
                        expect_kept[index % COMMANDS] = 1'b1;
                        if (!entry_done(index) && (expect_data[index % COMMANDS] || entry_done(index - 1)))
                            sent_through_clear = sent_through_clear + 1;
                        if (!expect_data[index % COMMANDS] && !expect_count[index % COMMANDS] && !entry_started(index))
                            headers_owed_at_clear = headers_owed_at_clear + 1;
                    end
                end
            end
            if (all_writes_lost) begin
                command_head = command_tail;
                word_command = command_tail;
                word_offset = 0;
            end
            for (index = 0; index < 1024; index = index + 1) begin
                part_tail[index] = 0;
                part_fragments[index] = 0;
            end
            chunk_counter = FIRST_CHUNK;
            predicted_overflow = 1'b0;
            fragments_started = 0;
            fragment_count = 0;
            overflow_fragment = -1;
            fragment_active = 1'b0;
            merge_active = 1'b0;
            pass_active = 1'b0;
            passes_started = 1'b0;
        end
    endtask

    // a fragment's writes: its data, its header word and at N = 31 its count word
    task add_command(input [23:0] address, input integer length, input data_write, input count_write,
            input integer owner);
        begin
            expect_address[command_tail % COMMANDS] = address;
            expect_length[command_tail % COMMANDS] = length;
            expect_first[command_tail % COMMANDS] = word_tail;
            expect_dropped[command_tail % COMMANDS] = 1'b0;
            expect_stale[command_tail % COMMANDS] = 1'b0;
            expect_kept[command_tail % COMMANDS] = 1'b0;
            expect_data[command_tail % COMMANDS] = data_write;
            expect_count[command_tail % COMMANDS] = count_write;
            expect_owner[command_tail % COMMANDS] = owner;
            expect_presented[command_tail % COMMANDS] = 1'b0;
            expect_offered[command_tail % COMMANDS] = 1'b0;
            command_tail = command_tail + 1;
        end
    endtask

    task add_word(input [31:0] value);
        begin
            expect_word[word_tail % WORDS] = value;
            word_tail = word_tail + 1;
        end
    endtask

    // placement of a complete fragment by the rules of the store
    function integer data_length;
        input integer limit;
        begin
            data_length = limit == 31 ? 64 : 3 + 2 * limit;
        end
    endfunction

    task place_fragment;
        reg [31:0] header;
        integer position;
        integer owner;
        begin
            hash = group_hash(capture_key);
            partition = hash_partition(hash);
            nonzero = 0;
            for (position = 0; position < query_limit; position = position + 1)
                if (capture_slot[position] != 64'h0)
                    nonzero = nonzero + 1;
            if (capture_fill > nonzero && capture_fill < query_limit && nonzero > 0)
                fragments_zero_mix = fragments_zero_mix + 1;
            if (!predicted_overflow && (part_tail[partition] == 0 || chunk_count[part_tail[partition] - FIRST_CHUNK] == 4)) begin
                if (chunk_counter == FIRST_CHUNK + (query_limit == 31 ? WIDE_CHUNKS : CHUNKS)) begin
                    predicted_overflow = 1'b1;
                    overflow_fragment = fragments_started;
                end else if (chunk_counter - FIRST_CHUNK >= CHUNK_SLOTS || fragment_count >= MAX_FRAGMENTS) begin
                    violation("testbench capacity", "more chunks or fragments than the testbench keeps");
                    predicted_overflow = 1'b1;
                end else begin
                    chunk_prev[chunk_counter - FIRST_CHUNK] = part_tail[partition];
                    chunk_count[chunk_counter - FIRST_CHUNK] = 0;
                    chunk_partition[chunk_counter - FIRST_CHUNK] = partition;
                    part_tail[partition] = chunk_counter;
                    chunk_counter = chunk_counter + 1;
                end
            end
            if (predicted_overflow) begin
                fragments_dropped = fragments_dropped + 1;
            end else begin
                chunk = part_tail[partition];
                slot = chunk_count[chunk - FIRST_CHUNK];
                chunk_fragment[(chunk - FIRST_CHUNK) * 4 + slot] = fragment_count;
                chunk_count[chunk - FIRST_CHUNK] = slot + 1;
                part_fragments[partition] = part_fragments[partition] + 1;
                fragment_key[fragment_count] = capture_key;
                fragment_fill[fragment_count] = capture_fill;
                fragment_rows[fragment_count] = capture_rows;
                for (position = 0; position < 32; position = position + 1)
                    fragment_slot[fragment_count * 32 + position] = position < query_limit ? capture_slot[position] : 64'h0;

                owner = command_tail;
                add_command(256 * chunk + 64 * slot, data_length(query_limit), 1'b1, 1'b0, owner);
                add_word(capture_key[63:32]);
                add_word(capture_key[31:0]);
                for (position = 0; position < query_limit; position = position + 1) begin
                    add_word(capture_slot[position][63:32]);
                    add_word(capture_slot[position][31:0]);
                end
                if (query_limit != 31)
                    add_word(capture_rows);
                if (slot == 0) begin
                    add_command(2 * chunk, 1, 1'b0, 1'b0, owner);
                    add_word({11'h0, capture_fill[4:0], chunk_prev[chunk - FIRST_CHUNK][15:0]});
                end else begin
                    header = 32'h0;
                    for (position = 1; position <= slot; position = position + 1)
                        header = header | (fragment_fill[chunk_fragment[(chunk - FIRST_CHUNK) * 4 + position]] << (5 * (position - 1)));
                    add_command(2 * chunk + 1, 1, 1'b0, 1'b0, owner);
                    add_word(header);
                end
                if (query_limit == 31) begin
                    add_command(COUNT_BASE + 4 * chunk + slot, 1, 1'b0, 1'b1, owner);
                    add_word(capture_rows);
                end
                fragment_count = fragment_count + 1;
            end
        end
    endtask

    // the merge entries of one partition, chain from the tail, slots in order
    task add_partition_stream(input integer part);
        integer fragment;
        integer position;
        integer zeros;
        begin
            chunk = part_tail[part];
            while (chunk != 0) begin
                for (slot = 0; slot < chunk_count[chunk - FIRST_CHUNK]; slot = slot + 1) begin
                    fragment = chunk_fragment[(chunk - FIRST_CHUNK) * 4 + slot];
                    zeros = fragment_fill[fragment];
                    for (position = 0; position < query_limit; position = position + 1)
                        if (fragment_slot[fragment * 32 + position] != 64'h0) begin
                            stream_key[stream_length % STREAM] = fragment_key[fragment];
                            stream_rank[stream_length % STREAM] = fragment_slot[fragment * 32 + position];
                            stream_count[stream_length % STREAM] = 32'h0;
                            stream_length = stream_length + 1;
                            zeros = zeros - 1;
                        end
                    while (zeros > 0) begin
                        stream_key[stream_length % STREAM] = fragment_key[fragment];
                        stream_rank[stream_length % STREAM] = 64'h0;
                        stream_count[stream_length % STREAM] = 32'h0;
                        stream_length = stream_length + 1;
                        zeros = zeros - 1;
                    end
                    // the fragment's last entry carries its row count
                    stream_count[(stream_length - 1) % STREAM] = fragment_rows[fragment];
                end
                chunk = chunk_prev[chunk - FIRST_CHUNK];
            end
        end
    endtask

    function integer first_nonempty;
        input integer from;
        integer part;
        begin
            first_nonempty = -1;
            for (part = 1023; part >= from; part = part - 1)
                if (part_fragments[part] > 0)
                    first_nonempty = part;
        end
    endfunction

    // a new pass, seen at its first entry
    task begin_pass;
        integer part;
        integer taken;
        begin
            pass_active = 1'b1;
            pass_end_seen = 1'b0;
            pass_tokens = 6'h0;
            pass_go_seen = 1'b0;
            pass_done_seen = 1'b0;
            pass_mismatch = 1'b0;
            pass_position = 0;
            stream_length = 0;
            pass_mask = merge_mask;
            pass_pattern = merge_pattern;
            passes_started = 1'b1;

            if (flush_waiting != 6'h0 || !flush_seen)
                violation("merge before the flush has ended", "an entry was sent before every flush_done");

            if (either_next) begin
                either_next = 1'b0;
                if (merge_mask != 54'h0) begin
                    split_depth = 1;
                    split_pattern = 54'h0;
                    split_partition = pass_first;
                    splits = splits + 1;
                end else begin
                    pass_limit = pass_limit > 1 ? pass_limit / 2 : 1;
                    halvings = halvings + 1;
                end
            end

            if (split_depth > 0) begin
                pass_split = 1'b1;
                pass_first = split_partition;
                pass_last = split_partition;
                pass_planned = 1;
                add_partition_stream(split_partition);
                if (merge_mask != ((54'h1 << split_depth) - 1) || (merge_pattern & merge_mask) != split_pattern) begin
                    $sformat(text, "depth %0d pattern %h expected, mask %h pattern %h seen", split_depth,
                        split_pattern, merge_mask, merge_pattern);
                    violation("sub-pass filter", text);
                end
            end else begin
                pass_split = 1'b0;
                if (merge_mask != 54'h0) begin
                    $sformat(text, "mask %h outside a split", merge_mask);
                    violation("sub-pass filter", text);
                end
                part = first_nonempty(next_partition);
                pass_planned = 0;
                if (part < 0) begin
                    violation("pass after the last partition", "a pass started with no fragment left");
                    pass_first = 1024;
                    pass_last = 1023;
                end else begin
                    pass_first = part;
                    taken = 0;
                    while (part >= 0) begin
                        add_partition_stream(part);
                        taken = taken + part_fragments[part];
                        pass_planned = pass_planned + 1;
                        pass_last = part;
                        if (taken >= pass_limit || part == 1023)
                            part = -1;
                        else
                            part = first_nonempty(part + 1);
                    end
                end
            end
            if (stream_length > STREAM)
                violation("testbench capacity", "more entries in a pass than the testbench keeps");
        end
    endtask

    task complete_pass;
        begin
            passes_completed = passes_completed + 1;
            pass_limit = pass_limit * 2 > PASS_LIMIT ? PASS_LIMIT : pass_limit * 2;
            if (pass_split) begin
                subpasses_completed = subpasses_completed + 1;
                while (split_depth > 0 && split_pattern[split_depth - 1]) begin
                    split_pattern[split_depth - 1] = 1'b0;
                    split_depth = split_depth - 1;
                end
                if (split_depth == 0)
                    next_partition = split_partition + 1;
                else
                    split_pattern[split_depth - 1] = 1'b1;
            end else begin
                next_partition = pass_last + 1;
            end
        end
    endtask

    task abandon_pass;
        begin
            passes_abandoned = passes_abandoned + 1;
            if (pass_split) begin
                split_depth = split_depth + 1;
                if (split_depth > deepest_split)
                    deepest_split = split_depth;
                splits = splits + 1;
            end else if (pass_planned <= 1) begin
                split_depth = 1;
                split_pattern = 54'h0;
                split_partition = pass_first;
                splits = splits + 1;
                if (deepest_split < 1)
                    deepest_split = 1;
            end else if (received_partitions >= 2) begin
                pass_limit = pass_limit > 1 ? pass_limit / 2 : 1;
                halvings = halvings + 1;
            end else begin
                // the unit cannot yet have read a second partition's fragment
                either_next = 1'b1;
            end
        end
    endtask

    task check_entry;
        begin
            entries_checked = entries_checked + 1;
            if (merge_end && merge_rank !== 64'h0)
                violation("end marker rank", "merge_rank is not 0 with merge_end");
            if (merge_end && merge_count !== 32'h0)
                violation("merge count", "merge_count is not 0 with merge_end");
            if (!pass_mismatch) begin
                if (pass_position == stream_length) begin
                    if (!merge_end) begin
                        pass_mismatch = 1'b1;
                        $sformat(text, "pass %0d to %0d entry %0d: end marker expected, key %h rank %h seen",
                            pass_first, pass_last, pass_position, merge_key, merge_rank);
                        violation("merge stream", text);
                    end
                end else if (merge_end || merge_key !== stream_key[pass_position % STREAM] ||
                        merge_rank !== stream_rank[pass_position % STREAM]) begin
                    pass_mismatch = 1'b1;
                    $sformat(text, "pass %0d to %0d entry %0d of %0d: key %h rank %h expected, key %h rank %h end %b seen",
                        pass_first, pass_last, pass_position, stream_length, stream_key[pass_position % STREAM],
                        stream_rank[pass_position % STREAM], merge_key, merge_rank, merge_end);
                    violation("merge stream", text);
                end else if (merge_count !== stream_count[pass_position % STREAM]) begin
                    pass_mismatch = 1'b1;
                    $sformat(text, "pass %0d to %0d entry %0d of %0d, key %h rank %h: count %0d expected, %0d seen",
                        pass_first, pass_last, pass_position, stream_length, merge_key, merge_rank,
                        stream_count[pass_position % STREAM], merge_count);
                    violation("merge count", text);
                end else if (merge_count != 32'h0) begin
                    counted_entries = counted_entries + 1;
                end
            end
            pass_position = pass_position + 1;
            if (merge_end)
                pass_end_seen = 1'b1;
        end
    endtask

    // address map of the store
    reg stale_match;

    task check_command;
        integer column;
        integer alignment;
        begin
            stale_match = 1'b0;
            for (index = command_head; index < command_tail; index = index + 1)
                if (expect_stale[index % COMMANDS] && expect_address[index % COMMANDS] == command_address &&
                        expect_length[index % COMMANDS] == command_length)
                    stale_match = 1'b1;
            column = command_address % 512;
            if (command_length < 1 || command_length > 64 || column + command_length > 512) begin
                $sformat(text, "address %h length %0d", command_address, command_length);
                violation("command length or row", text);
            end
            alignment = 1;
            while (alignment < command_length)
                alignment = 2 * alignment;
            if (command_address % alignment != 0) begin
                $sformat(text, "address %h length %0d", command_address, command_length);
                violation("command alignment", text);
            end
            if (command_write) begin
                if (query_limit == 31 && command_address >= COUNT_BASE) begin
                    if (command_length != 1) begin
                        $sformat(text, "count write at %h of %0d words", command_address, command_length);
                        violation("count write length", text);
                    end
                end else if (command_address >= DATA_BASE && command_address < 256 * (FIRST_CHUNK + CHUNKS)) begin
                    if (command_address % 64 != 0 || (command_length != data_length(query_limit) && !stale_match)) begin
                        $sformat(text, "fragment write at %h of %0d words, N = %0d", command_address, command_length,
                            query_limit);
                        violation("fragment write length", text);
                    end
                end else if (command_address >= HEADER_BASE && command_address < 2 * (FIRST_CHUNK + CHUNKS)) begin
                    if (command_length != 1) begin
                        $sformat(text, "header write at %h of %0d words", command_address, command_length);
                        violation("header write length", text);
                    end
                end else begin
                    $sformat(text, "write at %h of %0d words", command_address, command_length);
                    violation("write outside the store", text);
                end
            end else if (!(pending_at_clear && command_address == pending_address)) begin
                if (query_limit == 31 && command_address >= COUNT_BASE) begin
                    chunk = (command_address - COUNT_BASE) / 4;
                    if (chunk < FIRST_CHUNK || chunk >= chunk_counter || command_address % 4 != 0 || command_length != 4) begin
                        $sformat(text, "count read at %h of %0d words, %0d chunks taken", command_address,
                            command_length, chunk_counter - FIRST_CHUNK);
                        violation("read outside the taken counts", text);
                    end
                end else if (command_address >= DATA_BASE) begin
                    chunk = command_address / 256;
                    if (chunk >= chunk_counter || command_address % 256 + command_length > 256) begin
                        $sformat(text, "read at %h of %0d words, %0d chunks taken", command_address, command_length,
                            chunk_counter - FIRST_CHUNK);
                        violation("read outside the taken chunks", text);
                    end
                end else if (command_address < HEADER_BASE || command_address + command_length > 2 * chunk_counter) begin
                    $sformat(text, "read at %h of %0d words, %0d chunks taken", command_address, command_length,
                        chunk_counter - FIRST_CHUNK);
                    violation("read outside the taken headers", text);
                end
            end
        end
    endtask

    task skip_dropped_commands;
        begin
            while (command_head < command_tail && expect_dropped[command_head % COMMANDS])
                command_head = command_head + 1;
            while (word_command < command_tail && expect_dropped[word_command % COMMANDS] && word_offset == 0)
                word_command = word_command + 1;
        end
    endtask

    task observe_write_command;
        reg matched;
        begin
            writes_seen = writes_seen + 1;
            matched = 1'b0;
            skip_dropped_commands;
            while (!matched && command_head < command_tail) begin
                if (expect_address[command_head % COMMANDS] == command_address &&
                        expect_length[command_head % COMMANDS] == command_length) begin
                    matched = 1'b1;
                end else begin
                    $sformat(text, "write %h of %0d words expected, %h of %0d seen",
                        expect_address[command_head % COMMANDS], expect_length[command_head % COMMANDS],
                        command_address, command_length);
                    if (!expect_kept[command_head % COMMANDS])
                        violation("write command order", text);
                    else if (expect_data[command_head % COMMANDS])
                        violation("write cut short by a clear", text);
                    else if (expect_count[command_head % COMMANDS])
                        violation("count write left out at a clear", text);
                    else
                        violation("header write left out at a clear", text);
                    matched = 1'b1;
                end
            end
            if (command_head >= command_tail) begin
                $sformat(text, "write %h of %0d words", command_address, command_length);
                violation("unexpected write command", text);
            end else begin
                expect_presented[command_head % COMMANDS] = 1'b1;
                command_head = command_head + 1;
            end
        end
    endtask

    // fragments placed whose write command has not yet been presented
    function integer fragments_waiting;
        input dummy;
        integer item;
        begin
            fragments_waiting = 0;
            for (item = command_head; item < command_tail; item = item + 1)
                if (expect_data[item % COMMANDS] && !expect_dropped[item % COMMANDS] && !expect_presented[item % COMMANDS])
                    fragments_waiting = fragments_waiting + 1;
        end
    endfunction

    // a fragment has gone once every command it owns is accepted and every word taken
    function fragment_gone(input integer item);
        integer other;
        begin
            fragment_gone = entry_done(item);
            for (other = item + 1; other < command_tail && expect_owner[other % COMMANDS] == item; other = other + 1)
                if (!entry_done(other))
                    fragment_gone = 1'b0;
        end
    endfunction

    // fragments placed and not yet gone
    function integer fragments_held;
        input dummy;
        integer item;
        begin
            fragments_held = 0;
            for (item = command_head < word_command ? command_head : word_command; item < command_tail; item = item + 1)
                if (expect_data[item % COMMANDS] && !expect_dropped[item % COMMANDS] && !fragment_gone(item))
                    fragments_held = fragments_held + 1;
        end
    endfunction

    // an earlier write that is neither done nor droppable, or -1
    function integer unfinished_before;
        input integer item;
        input words_only;
        integer earlier;
        begin
            unfinished_before = -1;
            for (earlier = command_head < word_command ? command_head : word_command; earlier < item; earlier = earlier + 1)
                if (unfinished_before < 0 && !expect_dropped[earlier % COMMANDS] &&
                        (words_only ? earlier >= word_command : earlier >= command_head))
                    unfinished_before = earlier;
        end
    endfunction

    task order_violation(input integer item, input integer earlier, input [8*40-1:0] what);
        begin
            $sformat(text, "%0s of the write at %h while the write at %h is not done", what,
                expect_address[item % COMMANDS], expect_address[earlier % COMMANDS]);
            if (expect_stale[earlier % COMMANDS] && !expect_stale[item % COMMANDS] && !expect_data[earlier % COMMANDS])
                violation("header write left out at a clear", text);
            else if (expect_stale[earlier % COMMANDS] && !expect_stale[item % COMMANDS])
                violation("write cut short by a clear", text);
            else
                violation("fragment sent before the one before has gone", text);
        end
    endtask

    // a write command presented, checked once when it first appears
    task observe_presented_write;
        integer item;
        integer earlier;
        reg found;
        begin
            found = 1'b0;
            item = command_head;
            while (!found && item < command_tail) begin
                if (expect_address[item % COMMANDS] == command_address && expect_length[item % COMMANDS] == command_length &&
                        !expect_dropped[item % COMMANDS])
                    found = 1'b1;
                else if (expect_dropped[item % COMMANDS])
                    item = item + 1;
                else
                    item = command_tail;
            end
            if (found && !expect_presented[item % COMMANDS]) begin
                expect_presented[item % COMMANDS] = 1'b1;
                if (expect_data[item % COMMANDS]) begin
                    earlier = unfinished_before(item, 1'b0);
                    if (earlier < 0)
                        earlier = unfinished_before(item, 1'b1);
                    if (earlier >= 0)
                        order_violation(item, earlier, "command");
                end
            end else if (!found) begin
                for (item = cleared_from; item < cleared_to; item = item + 1)
                    if (!found && expect_address[item % COMMANDS] == command_address &&
                            expect_length[item % COMMANDS] == command_length && expect_data[item % COMMANDS]) begin
                        found = 1'b1;
                        $sformat(text, "write %h of %0d words", command_address, command_length);
                        violation("fragment sent after a clear dropped it", text);
                    end
            end
        end
    endtask

    // the first word of a write offered, before the commands of the fragment before were accepted
    task observe_offered_word;
        integer item;
        integer earlier;
        begin
            item = word_command;
            if (word_offset == 0)
                while (item < command_tail && expect_dropped[item % COMMANDS])
                    item = item + 1;
            if (item < command_tail && !expect_offered[item % COMMANDS] && !expect_stale[item % COMMANDS] &&
                    (word_offset == 0 || item != word_command)) begin
                expect_offered[item % COMMANDS] = 1'b1;
                earlier = unfinished_before(expect_owner[item % COMMANDS], 1'b0);
                if (earlier >= 0)
                    order_violation(item, earlier, "word");
            end
        end
    endtask

    task observe_write_word;
        reg done;
        begin
            words_seen = words_seen + 1;
            done = 1'b0;
            skip_dropped_commands;
            while (!done) begin
                if (word_command >= command_tail) begin
                    $sformat(text, "word %h", write_data);
                    violation("unexpected write word", text);
                    done = 1'b1;
                end else if (expect_stale[word_command % COMMANDS] && !expect_kept[word_command % COMMANDS] ||
                        write_data === expect_word[(expect_first[word_command % COMMANDS] + word_offset) % WORDS]) begin
                    done = 1'b1;
                    word_offset = word_offset + 1;
                end else begin
                    $sformat(text, "word %0d of the write at %h: %h expected, %h seen", word_offset,
                        expect_address[word_command % COMMANDS],
                        expect_word[(expect_first[word_command % COMMANDS] + word_offset) % WORDS], write_data);
                    violation("write data", text);
                    done = 1'b1;
                    word_offset = word_offset + 1;
                end
            end
            if (word_command < command_tail && word_offset == expect_length[word_command % COMMANDS]) begin
                word_command = word_command + 1;
                word_offset = 0;
            end
        end
    endtask

    // writes that a clear found started and that have not ended
    task check_owed;
        integer item;
        begin
            for (item = command_head < word_command ? command_head : word_command; item < command_tail; item = item + 1)
                if (expect_kept[item % COMMANDS] && !entry_done(item)) begin
                    $sformat(text, "write at %h of %0d words not ended", expect_address[item % COMMANDS],
                        expect_length[item % COMMANDS]);
                    if (expect_data[item % COMMANDS])
                        violation("write cut short by a clear", text);
                    else if (expect_count[item % COMMANDS])
                        violation("count write left out at a clear", text);
                    else
                        violation("header write left out at a clear", text);
                end
        end
    endtask

    // reset values and unknowns
    task check_quiet_outputs(input [8*40-1:0] when);
        begin
            if (spill_grant !== 6'h0 || merge_valid !== 1'b0 || command_valid !== 1'b0 || write_valid !== 1'b0 ||
                    read_ready !== 1'b0 || pass_go !== 1'b0 || pass_clear !== 1'b0 || flush_start !== 1'b0) begin
                $sformat(text, "%0s: grant %b merge_valid %b command_valid %b write_valid %b read_ready %b pass_go %b pass_clear %b flush_start %b",
                    when, spill_grant, merge_valid, command_valid, write_valid, read_ready, pass_go, pass_clear, flush_start);
                violation("output in reset", text);
                reset_violations = reset_violations + 1;
            end
        end
    endtask

    always @(negedge reset_n) begin
        #1.3;
        check_quiet_outputs("1.3 ns after reset");
    end

    always @(posedge domain_reset) begin
        store_clear(1'b1);
        read_count = 0;
        read_offset = 0;
    end

    reg merge_was_active;

    // event trace of a window of cycles, for the diagnosis of a failure
    integer trace_from = 0;
    integer trace_to = -1;
    reg     tracing;

    initial begin
        if ($value$plusargs("trace_from=%d", trace_from) && !$value$plusargs("trace_to=%d", trace_to))
            trace_to = trace_from + 2000;
    end

    task trace_events;
        begin
            tracing = cycle >= trace_from && cycle <= trace_to;
            if (tracing) begin
                if (clear)
                    $display("trace %0d: clear", cycle);
                if (!reset_n)
                    $display("trace %0d: reset", cycle);
                for (index = 0; index < 6; index = index + 1) begin
                    if (spill_request[index] && spill_grant[index])
                        $display("trace %0d: start of engine %0d", cycle, index);
                    if (spill_valid[index])
                        $display("trace %0d: beat of engine %0d first %b last %b data %h fill %0d", cycle, index,
                            spill_first[index], spill_last[index], spill_data[64 * index +: 64], spill_fill[5 * index +: 5]);
                end
                if (command_valid && command_ready)
                    $display("trace %0d: command write %b address %h length %0d", cycle, command_write, command_address,
                        command_length);
                if (write_valid && write_ready)
                    $display("trace %0d: write word %h", cycle, write_data);
                if (merge_valid && merge_ready)
                    $display("trace %0d: merge entry end %b key %h rank %h count %0d", cycle, merge_end, merge_key,
                        merge_rank, merge_count);
                if (merge_start || merge_done || flush_start || flush_done != 6'h0 || pass_go || pass_done || pass_clear)
                    $display("trace %0d: merge_start %b merge_done %b flush_start %b flush_done %b pass_go %b pass_done %b pass_clear %b",
                        cycle, merge_start, merge_done, flush_start, flush_done, pass_go, pass_done, pass_clear);
            end
        end
    endtask

    always @(posedge clock) begin
        cycle = cycle + 1;
        merge_was_active = merge_active;
        trace_events;

        if (!reset_n) begin
            check_quiet_outputs("reset");
            if (!reset_seen_low) begin
                store_clear(1'b1);
                read_count = 0;
                read_offset = 0;
            end
            reset_seen_low = 1'b1;
            reset_cycle = cycle;
            previous_grant = 6'h0;
            previous_request = 6'h0;
            previous_initialized = 1'b0;
            started_at_previous = 1'b0;
            command_waiting = 1'b0;
            last_served = -1;
            pending_at_clear = 1'b0;
            merge_active = 1'b0;
            flush_waiting = 6'h0;
        end else begin
            reset_seen_low = 1'b0;

            if ((^{spill_grant, merge_valid, command_valid, write_valid, read_ready, pass_go, pass_clear, flush_start,
                    merge_done, spilled, overflow}) === 1'bx) begin
                $sformat(text, "grant %b merge_valid %b command_valid %b write_valid %b read_ready %b pass_go %b pass_clear %b flush_start %b merge_done %b spilled %b overflow %b",
                    spill_grant, merge_valid, command_valid, write_valid, read_ready, pass_go, pass_clear, flush_start,
                    merge_done, spilled, overflow);
                violation("unknown control output", text);
                reset_violations = reset_violations + 1;
            end
            if (command_valid === 1'b1 && (^{command_write, command_address, command_length}) === 1'bx)
                violation("unknown command", "command fields unknown with command_valid");
            if (write_valid === 1'b1 && (^write_data) === 1'bx)
                violation("unknown write data", "write_data unknown with write_valid");
            if (merge_valid === 1'b1 && (^{merge_end, merge_key, merge_rank, merge_count, merge_mask, merge_pattern}) === 1'bx)
                violation("unknown merge entry", "merge entry unknown with merge_valid");

            // write path order, seen as commands and words are first offered
            waiting_count = fragments_waiting(1'b0);
            held_count = fragments_held(1'b0);
            if (command_valid && command_write && !(command_waiting && command_address == waiting_address &&
                    command_length == waiting_length))
                observe_presented_write;
            if (write_valid)
                observe_offered_word;
            if (command_valid && !command_write && merge_active && (held_count > 0 || fragment_active) &&
                    !early_read_seen) begin
                early_read_seen = 1'b1;
                $sformat(text, "read %h presented with %0d fragments not yet written", command_address,
                    held_count + fragment_active);
                violation("read before the last write", text);
            end

            // grants
            // the grant is a register, so it stays low in the cycle in which the waiting command first appears
            if (spill_grant != 6'h0 && previous_grant == 6'h0 && held_count > 0)
                overlapped_grants = overlapped_grants + 1;
            if (ones(spill_grant) > 1) begin
                $sformat(text, "spill_grant %b", spill_grant);
                violation("one grant at a time", text);
            end
            if ((fragment_active || started_at_previous) && spill_grant != 6'h0) begin
                $sformat(text, "spill_grant %b while the fragment of engine %0d is received", spill_grant, active_engine);
                violation("grants low while a fragment is received", text);
            end else if (spill_grant != 6'h0 && waiting_count > 0) begin
                $sformat(text, "spill_grant %b while %0d placed fragments wait for the controller", spill_grant,
                    waiting_count);
                violation("grants low until the fragment is presented", text);
            end
            for (engine = 0; engine < 6; engine = engine + 1) begin
                if (spill_grant[engine] && !previous_grant[engine]) begin
                    if (cycle - clear_cycle < 1024 || cycle - reset_cycle < 1024) begin
                        $sformat(text, "engine %0d granted %0d cycles after a clear, %0d after a reset", engine,
                            cycle - clear_cycle, cycle - reset_cycle);
                        violation("grant while the table is cleared", text);
                    end
                    if (!previous_initialized) begin
                        $sformat(text, "engine %0d granted with initialized low", engine);
                        violation("grant before initialized", text);
                    end
                    if (merge_active && flush_seen && flush_waiting == 6'h0) begin
                        $sformat(text, "engine %0d granted in a merge pass", engine);
                        violation("grant in a pass", text);
                    end
                    if (!previous_request[engine]) begin
                        $sformat(text, "engine %0d granted without a request", engine);
                        violation("grant without a request", text);
                    end
                    if (last_served >= 0) begin
                        for (index = 1; index < 6 && (last_served + index) % 6 != engine; index = index + 1)
                            if (previous_request[(last_served + index) % 6]) begin
                                $sformat(text, "engine %0d granted, engine %0d requests, engine %0d served last",
                                    engine, (last_served + index) % 6, last_served);
                                violation("grant order", text);
                            end
                    end
                    if (overflow !== predicted_overflow || spilled !== (fragments_started > 0)) begin
                        $sformat(text, "overflow %b spilled %b, expected %b and %b after %0d fragments", overflow,
                            spilled, predicted_overflow, fragments_started > 0, fragments_started);
                        violation("overflow and spilled marks", text);
                    end
                end
                if (!spill_grant[engine] && previous_grant[engine] && !started_at_previous && previous_request[engine] &&
                        cycle - clear_cycle > 1) begin
                    $sformat(text, "engine %0d lost its grant before its start", engine);
                    violation("grant held until the start", text);
                end
            end
            started_at_previous = 1'b0;

            // starts and beats
            for (engine = 0; engine < 6; engine = engine + 1) begin
                if (spill_request[engine] && spill_grant[engine]) begin
                    count = fragments_held(1'b0) + fragment_active + 1;
                    if (count > most_held)
                        most_held = count;
                    if (count > 2) begin
                        $sformat(text, "engine %0d starts while %0d fragments are in the write path", engine, count - 1);
                        violation("at most two fragments in the write path", text);
                    end
                    started_at_previous = 1'b1;
                    fragment_active = 1'b1;
                    active_engine = engine;
                    active_beats = 0;
                    last_served = engine;
                    fragments_started = fragments_started + 1;
                end
            end
            if (fragment_active && spill_valid[active_engine]) begin
                if (active_beats == 0) begin
                    capture_key = spill_data[64 * active_engine +: 64];
                    capture_fill = spill_fill[5 * active_engine +: 5];
                    capture_rows = spill_count[32 * active_engine +: 32];
                    if (!spill_first[active_engine])
                        violation("testbench engine", "first beat without spill_first");
                end else if (active_beats <= 32) begin
                    capture_slot[active_beats - 1] = spill_data[64 * active_engine +: 64];
                end
                active_beats = active_beats + 1;
                if (spill_last[active_engine]) begin
                    if (active_beats != query_limit + 1)
                        violation("testbench engine", "fragment without N + 1 beats");
                    fragment_active = 1'b0;
                    place_fragment;
                end
            end

            // store writes and reads
            if (command_valid && command_ready) begin
                check_command;
                if (command_write) begin
                    observe_write_command;
                end else begin
                    reads_issued = reads_issued + 1;
                    if (!merge_active && !(pending_at_clear && command_address == pending_address))
                        violation("read outside a merge", "read command with no merge running");
                    if (merge_active && (!flush_seen || flush_waiting != 6'h0))
                        violation("read before the flush has ended", "read command before every flush_done");
                    if (read_count < READS) begin
                        read_address[(read_head + read_count) % READS] = command_address;
                        read_length[(read_head + read_count) % READS] = command_length;
                        read_count = read_count + 1;
                    end
                    if (command_address >= DATA_BASE && command_address / 256 < chunk_counter) begin
                        partition = chunk_partition[command_address / 256 - FIRST_CHUNK];
                        if (partition != issued_last) begin
                            issued_partitions = issued_partitions + 1;
                            issued_last = partition;
                        end
                    end
                end
                pending_at_clear = 1'b0;
            end
            if (pending_at_clear && !(command_valid && command_address == pending_address))
                pending_at_clear = 1'b0;
            if (write_valid && write_ready)
                observe_write_word;
            if (read_valid && read_ready && read_count > 0) begin
                if (read_address[read_head] >= DATA_BASE && read_address[read_head] / 256 < chunk_counter &&
                        !pass_request_seen) begin
                    partition = chunk_partition[read_address[read_head] / 256 - FIRST_CHUNK];
                    if (partition != received_last) begin
                        received_partitions = received_partitions + 1;
                        received_last = partition;
                    end
                end
                read_offset = read_offset + 1;
                if (read_offset == read_length[read_head]) begin
                    read_offset = 0;
                    read_head = (read_head + 1) % READS;
                    read_count = read_count - 1;
                end
            end

            // merge, flush and passes
            if (merge_start) begin
                if (merge_active)
                    violation("merge_start in a merge", "merge_start while a merge runs");
                merge_active = 1'b1;
                early_read_seen = 1'b0;
                flush_waiting = 6'h3f;
                flush_seen = 1'b0;
                pass_active = 1'b0;
                passes_started = 1'b0;
                next_partition = 0;
                pass_limit = PASS_LIMIT;
                split_depth = 0;
                split_pattern = 54'h0;
                either_next = 1'b0;
                issued_partitions = 0;
                issued_last = -1;
                received_partitions = 0;
                received_last = -1;
                pass_request_seen = 1'b0;
                pass_clear_cycle = -100000;
                idle_since_clear = 1'b1;
                valid_seen_since_clear = 1'b0;
            end
            if (flush_start) begin
                if (!merge_active || flush_seen)
                    violation("flush_start", "flush_start without merge_start, or twice");
                flush_seen = 1'b1;
            end
            if (merge_active && flush_seen)
                flush_waiting = flush_waiting & ~flush_done;

            if (merge_valid && !valid_seen_since_clear) begin
                valid_seen_since_clear = 1'b1;
                if (merge_active && passes_started && (cycle - pass_clear_cycle < 16 || !idle_since_clear)) begin
                    $sformat(text, "first entry %0d cycles after pass_clear, engines idle since %b",
                        cycle - pass_clear_cycle, idle_since_clear);
                    violation("next pass too early", text);
                end
            end
            if (cycle > pass_clear_cycle + 1 && engine_busy == 6'h0)
                idle_since_clear = 1'b1;

            if (merge_valid && merge_ready && merge_active) begin
                if (!pass_active)
                    begin_pass;
                check_entry;
            end
            if (pass_active) begin
                if (merge_mask !== pass_mask || merge_pattern !== pass_pattern) begin
                    if (!pass_mismatch)
                        violation("filter stable in a pass", "merge_mask or merge_pattern changed in a pass");
                    pass_mismatch = 1'b1;
                end
                if (spill_request != 6'h0)
                    pass_request_seen = 1'b1;
                if (pass_end_seen)
                    pass_tokens = pass_tokens | token_out;
            end
            if (pass_go) begin
                if (!pass_active || !pass_end_seen || pass_tokens != 6'h3f) begin
                    $sformat(text, "pass_go with pass %b, end marker %b, tokens %b", pass_active, pass_end_seen,
                        pass_tokens);
                    violation("pass_go before every token", text);
                end
                pass_go_seen = 1'b1;
            end
            if (pass_done)
                pass_done_seen = 1'b1;
            if (pass_clear) begin
                if (merge_active && pass_active) begin
                    if (pass_go_seen) begin
                        if (!pass_done_seen)
                            violation("pass_clear before pass_done", "a completed pass was cleared before pass_done");
                        complete_pass;
                    end else begin
                        if (!pass_request_seen)
                            violation("pass abandoned without eviction", "pass_clear without pass_go or spill_request");
                        abandon_pass;
                    end
                end
                pass_active = 1'b0;
                pass_clear_cycle = cycle;
                idle_since_clear = 1'b0;
                valid_seen_since_clear = 1'b0;
                issued_partitions = 0;
                issued_last = -1;
                received_partitions = 0;
                received_last = -1;
                pass_request_seen = 1'b0;
            end
            if (merge_done) begin
                if (merge_active) begin
                    if (!flush_seen || flush_waiting != 6'h0)
                        violation("merge_done before the flush has ended", "merge_done before every flush_done");
                    if (pass_active || split_depth > 0 || either_next ||
                            (!predicted_overflow && first_nonempty(next_partition) >= 0)) begin
                        $sformat(text, "pass running %b, split depth %0d, next partition %0d, first left %0d",
                            pass_active, split_depth, next_partition, first_nonempty(next_partition));
                        violation("merge_done with partitions left", text);
                    end
                    if (predicted_overflow && passes_started)
                        violation("pass after an overflow", "a pass ran although the flush overflowed");
                end
                merge_active = 1'b0;
            end

            // a clear ends the query for the unit
            if (clear) begin
                store_clear(1'b0);
                clear_cycle = cycle;
                pending_at_clear = command_valid && !command_ready && !command_write;
                pending_address = command_address;
            end
            if (cycle - clear_cycle >= 2 && !merge_was_active && !merge_start) begin
                if (merge_valid || pass_go || pass_clear || flush_start || merge_done) begin
                    $sformat(text, "merge_valid %b pass_go %b pass_clear %b flush_start %b merge_done %b, %0d cycles after a clear",
                        merge_valid, pass_go, pass_clear, flush_start, merge_done, cycle - clear_cycle);
                    violation("merge activity outside a merge", text);
                end
            end

            command_waiting = command_valid && !command_ready && command_write;
            waiting_address = command_address;
            waiting_length = command_length;
            previous_grant = spill_grant;
            previous_request = spill_request;
            previous_initialized = initialized;
        end
    end

endmodule
