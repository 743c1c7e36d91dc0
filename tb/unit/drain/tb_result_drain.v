`timescale 1ns/1ps

module tb_result_drain;

    parameter HEAPS_FILE = "heaps.txt";
    parameter DUMP_FILE = "dump.txt";

    localparam PAYLOAD_LIMIT = 1350;
    localparam ENGINE_BEATS = 4096;
    localparam STORE_BYTES = 65536;
    localparam FRAMES_MAX = 256;

    reg clock = 1'b0;
    always #5.714 clock = !clock;

    reg          reset_n = 1'b0;
    reg          drain_go = 1'b0;
    reg  [7:0]   drain_status = 8'h01;
    reg          drain_merge = 1'b0;
    reg          merge_end = 1'b0;
    reg          pass_go = 1'b0;
    wire         pass_done;
    reg  [7:0]   query_tag = 8'h00;
    reg          query_order = 1'b0;
    reg  [15:0]  result_ack = 16'd0;
    reg          resend = 1'b0;
    reg  [15:0]  resend_sequence = 16'd0;
    reg          abort = 1'b0;
    wire         drain_finished;
    wire [15:0]  next_sequence;
    wire [31:0]  groups_sent;
    wire [31:0]  rows_sent;
    wire [5:0]   engine_drain_start;
    reg  [5:0]   engine_drain_done = 6'd0;
    reg  [5:0]   engine_out_valid = 6'd0;
    wire [5:0]   engine_out_ready;
    reg  [5:0]   engine_out_header = 6'd0;
    reg  [383:0] engine_out_key = 384'd0;
    reg  [29:0]  engine_out_fill = 30'd0;
    reg  [383:0] engine_out_rank = 384'd0;
    reg  [47:0]  card_mac = 48'h020000000001;
    reg  [47:0]  host_mac = 48'h3C4A92E1D07F;
    wire         result_valid;
    reg          result_ready = 1'b0;
    wire [31:0]  result_data;
    wire         result_last;
    wire [1:0]   result_bytes;

    result_drain drain (
        .clock(clock), .reset_n(reset_n),
        .drain_go(drain_go), .drain_status(drain_status), .query_tag(query_tag), .query_order(query_order),
        .drain_merge(drain_merge), .merge_end(merge_end), .pass_go(pass_go), .pass_done(pass_done),
        .result_ack(result_ack), .resend(resend), .resend_sequence(resend_sequence), .abort(abort),
        .drain_finished(drain_finished), .next_sequence(next_sequence),
        .groups_sent(groups_sent), .rows_sent(rows_sent),
        .engine_drain_start(engine_drain_start), .engine_drain_done(engine_drain_done),
        .engine_out_valid(engine_out_valid), .engine_out_ready(engine_out_ready),
        .engine_out_header(engine_out_header), .engine_out_key(engine_out_key),
        .engine_out_fill(engine_out_fill),
        .engine_out_rank(engine_out_rank),
        .card_mac(card_mac), .host_mac(host_mac),
        .result_valid(result_valid), .result_ready(result_ready), .result_data(result_data),
        .result_last(result_last), .result_bytes(result_bytes)
    );

    // results
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*72-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("pass %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    integer seed = 7;

    function integer chance(input integer percent);
        chance = ($unsigned($random(seed)) % 100) < percent;
    endfunction

    // engine stand-ins, bit 101 header, 100:96 f, 95:64 row count, 63:0 key or rank
    reg [101:0] beats [0:6*ENGINE_BEATS-1];
    integer    beat_count [0:5];
    integer    start_count [0:5];
    integer    done_early = 0;
    integer    valid_percent = 70;
    integer    start_order_errors = 0;
    integer    engines_busy = 0;

    // merge passes, the heaps of pass p of engine e end at pass_end[8e + p]
    localparam PASSES_MAX = 8;
    integer    passes = 0;
    integer    pass_end [0:6*PASSES_MAX-1];

    genvar e;
    generate
        for (e = 0; e < 6; e = e + 1) begin : engine
            reg     active = 1'b0;
            integer position = 0;
            integer read_end = 0;
            integer done_wait = -1;

            always @(posedge clock) begin
                engine_drain_done[e] <= 1'b0;
                if (!reset_n || abort) begin
                    active = 1'b0;
                    done_wait = -1;
                    engine_out_valid[e] <= 1'b0;
                end else if (engine_drain_start[e]) begin
                    start_count[e] = start_count[e] + 1;
                    if (engines_busy != 0 || (e > 0 && start_count[e == 0 ? 0 : e - 1] != start_count[e]))
                        start_order_errors = start_order_errors + 1;
                    engines_busy = engines_busy + 1;
                    active = 1'b1;
                    if (drain_merge) begin
                        position = start_count[e] == 1 ? 0 : pass_end[PASSES_MAX * e + start_count[e] - 2];
                        read_end = pass_end[PASSES_MAX * e + start_count[e] - 1];
                    end else begin
                        position = 0;
                        read_end = beat_count[e];
                    end
                    done_wait = -1;
                    engine_out_valid[e] <= 1'b0;
                end else if (active) begin
                    if (engine_out_valid[e] && engine_out_ready[e]) begin
                        position = position + 1;
                        engine_out_valid[e] <= 1'b0;
                    end
                    if (position == read_end) begin
                        active = 1'b0;
                        done_wait = $unsigned($random(seed)) % 4;
                    end else if ((!engine_out_valid[e] || engine_out_ready[e]) && chance(valid_percent)) begin
                        engine_out_valid[e] <= 1'b1;
                        engine_out_header[e] <= beats[e * ENGINE_BEATS + position][101];
                        engine_out_fill[5 * e +: 5] <= beats[e * ENGINE_BEATS + position][100:96];
                        engine_out_key[64 * e +: 64] <= beats[e * ENGINE_BEATS + position][63:0];
                        // a header beat carries the row count in the low half of the rank
                        engine_out_rank[64 * e +: 64] <= beats[e * ENGINE_BEATS + position][101] ?
                                                         {$random(seed), beats[e * ENGINE_BEATS + position][95:64]} :
                                                         beats[e * ENGINE_BEATS + position][63:0];
                        if (done_early && position == read_end - 1) begin
                            engine_drain_done[e] <= 1'b1;
                            done_wait = -2;
                        end
                    end else if (!(engine_out_valid[e] && !engine_out_ready[e])) begin
                        engine_out_valid[e] <= 1'b0;
                    end
                end else if (done_wait == 0) begin
                    engine_drain_done[e] <= 1'b1;
                    engines_busy = engines_busy - 1;
                    done_wait = -1;
                end else if (done_wait == -2) begin
                    engines_busy = engines_busy - 1;
                    done_wait = -1;
                end else if (done_wait > 0) begin
                    done_wait = done_wait - 1;
                end
            end
        end
    endgenerate

    // heaps of the query, and their text for the model check
    integer heaps_file;
    integer dump_file;

    task clear_engines;
        integer index;
        begin
            for (index = 0; index < 6; index = index + 1) begin
                beat_count[index] = 0;
                start_count[index] = 0;
            end
            passes = 0;
        end
    endtask

    task close_pass;
        integer index;
        begin
            for (index = 0; index < 6; index = index + 1)
                pass_end[PASSES_MAX * index + passes] = beat_count[index];
            passes = passes + 1;
        end
    endtask

    reg [63:0] sorted [0:31];

    task add_heap(input integer engine_index, input [63:0] key, input integer fill, input integer pattern,
                  input [31:0] row_count);
        integer i;
        integer j;
        reg [63:0] rank;
        reg [31:0] value;
        reg [31:0] low;
        begin
            for (i = 0; i < fill; i = i + 1) begin
                value = $unsigned($random(seed)) % 4;
                low = 32'hFFFFFFF0 | ($unsigned($random(seed)) % 16);
                case (pattern)
                    0: rank = {$random(seed), $random(seed)};
                    1: rank = {value, low};
                    default: rank = i < 3 ? 64'd0 : 64'hFFFFFFFF_00000000 + i;
                endcase
                j = i;
                while (j > 0 && sorted[j - 1] > rank) begin
                    sorted[j] = sorted[j - 1];
                    j = j - 1;
                end
                sorted[j] = rank;
            end
            beats[engine_index * ENGINE_BEATS + beat_count[engine_index]] = {1'b1, fill[4:0], row_count, key};
            beat_count[engine_index] = beat_count[engine_index] + 1;
            $fwrite(heaps_file, "H %016h %08h", key, row_count);
            for (i = 0; i < fill; i = i + 1) begin
                beats[engine_index * ENGINE_BEATS + beat_count[engine_index]] = {1'b0, 5'd0, 32'd0, sorted[i]};
                beat_count[engine_index] = beat_count[engine_index] + 1;
                $fwrite(heaps_file, " %016h", sorted[i]);
            end
            $fwrite(heaps_file, "\n");
        end
    endtask

    // row counts of f, up to f + 99,999, and one in eight near or at saturation
    task add_random_heaps(input integer engine_index, input integer count, input integer fill);
        integer    k;
        integer    heap_fill;
        reg [31:0] row_count;
        begin
            for (k = 0; k < count; k = k + 1) begin
                heap_fill = fill == 0 ? 1 + $unsigned($random(seed)) % 31 : fill;
                case ($unsigned($random(seed)) % 8)
                    0: row_count = heap_fill;
                    1: row_count = 32'hFFFFFFFF - $unsigned($random(seed)) % 2;
                    default: row_count = heap_fill + $unsigned($random(seed)) % 100000;
                endcase
                add_heap(engine_index, {$random(seed), $random(seed)}, heap_fill, 0, row_count);
            end
        end
    endtask

    // expected frames, built from the beats in read-out order
    reg [7:0] expected [0:STORE_BYTES-1];
    integer   frame_start [0:FRAMES_MAX-1];
    integer   frame_length [0:FRAMES_MAX-1];
    integer   frame_total;
    integer   expected_groups;
    integer   expected_rows;
    reg [31:0] expected_crc;
    reg        expected_order;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer i;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, value};
            for (i = 0; i < 8; i = i + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_byte = c;
        end
    endfunction

    integer fill_position;
    integer record_count;

    task put_byte(input [7:0] value);
        begin
            expected[fill_position] = value;
            fill_position = fill_position + 1;
        end
    endtask

    task put_word(input [31:0] value);
        begin
            put_byte(value[31:24]);
            put_byte(value[23:16]);
            put_byte(value[15:8]);
            put_byte(value[7:0]);
        end
    endtask

    task put_record_byte(input [7:0] value);
        begin
            put_byte(value);
            expected_crc = crc_byte(expected_crc, value);
        end
    endtask

    task put_ethernet_header(input [7:0] kind, input integer sequence_number, input [7:0] fourth);
        begin
            frame_start[frame_total] = fill_position;
            put_word(host_mac[47:16]);
            put_word({host_mac[15:0], card_mac[47:32]});
            put_word(card_mac[31:0]);
            put_word({16'h88B5, kind, query_tag});
            put_word({sequence_number[15:0], fourth, 8'd0});
        end
    endtask

    task close_data_frame;
        begin
            expected[frame_start[frame_total] + 18] = record_count[7:0];
            frame_length[frame_total] = fill_position - frame_start[frame_total];
            frame_total = frame_total + 1;
        end
    endtask

    integer frame_open;
    integer payload;

    task put_record(input integer first_beat, input integer fill);
        integer row;
        reg [63:0] key;
        reg [63:0] rank;
        reg [31:0] row_count;
        begin
            if (frame_open && payload + 16 + 8 * fill > PAYLOAD_LIMIT) begin
                close_data_frame;
                frame_open = 0;
            end
            if (!frame_open) begin
                put_ethernet_header(8'h10, frame_total, 8'd0);
                frame_open = 1;
                payload = 6;
                record_count = 0;
            end
            key = beats[first_beat][63:0];
            row_count = beats[first_beat][95:64];
            put_record_byte(key[63:56]);
            put_record_byte(key[55:48]);
            put_record_byte(key[47:40]);
            put_record_byte(key[39:32]);
            put_record_byte(key[31:24]);
            put_record_byte(key[23:16]);
            put_record_byte(key[15:8]);
            put_record_byte(key[7:0]);
            put_record_byte(fill[7:0]);
            put_record_byte({7'd0, row_count == 32'hFFFFFFFF});
            put_record_byte(8'd0);
            put_record_byte(8'd0);
            put_record_byte(row_count[31:24]);
            put_record_byte(row_count[23:16]);
            put_record_byte(row_count[15:8]);
            put_record_byte(row_count[7:0]);
            for (row = fill; row >= 1; row = row - 1) begin
                rank = beats[first_beat + row][63:0] ^ {{32{expected_order}}, 32'd0};
                put_record_byte(rank[63:56]);
                put_record_byte(rank[55:48]);
                put_record_byte(rank[47:40]);
                put_record_byte(rank[39:32]);
                put_record_byte(~rank[31:24]);
                put_record_byte(~rank[23:16]);
                put_record_byte(~rank[15:8]);
                put_record_byte(~rank[7:0]);
            end
            payload = payload + 16 + 8 * fill;
            record_count = record_count + 1;
            expected_groups = expected_groups + 1;
            expected_rows = expected_rows + fill;
        end
    endtask

    task build_expected;
        integer engine_index;
        integer beat;
        integer last_beat;
        integer fill;
        integer pass;
        begin
            fill_position = 0;
            frame_total = 0;
            expected_groups = 0;
            expected_rows = 0;
            expected_crc = 32'hFFFFFFFF;
            expected_order = query_order;
            frame_open = 0;
            payload = 0;
            if (drain_status == 8'h01) begin
                for (pass = 0; pass < (drain_merge ? passes : 1); pass = pass + 1)
                    for (engine_index = 0; engine_index < 6; engine_index = engine_index + 1) begin
                        beat = drain_merge && pass > 0 ? pass_end[PASSES_MAX * engine_index + pass - 1] : 0;
                        last_beat = drain_merge ? pass_end[PASSES_MAX * engine_index + pass] : beat_count[engine_index];
                        while (beat < last_beat) begin
                            fill = beats[engine_index * ENGINE_BEATS + beat][100:96];
                            if (fill != 0)
                                put_record(engine_index * ENGINE_BEATS + beat, fill);
                            beat = beat + 1 + fill;
                        end
                    end
                if (frame_open)
                    close_data_frame;
            end
            put_ethernet_header(8'h11, frame_total, drain_status);
            put_word(expected_groups);
            put_word(expected_rows);
            put_word(~expected_crc);
            frame_length[frame_total] = fill_position - frame_start[frame_total];
            frame_total = frame_total + 1;
        end
    endtask

    // host stand-in
    reg [7:0]  received [0:2047];
    integer    received_length = 0;
    integer    ready_percent = 80;
    integer    in_order = 0;
    integer    frames_seen = 0;
    integer    frame_errors = 0;
    integer    window_errors = 0;
    integer    stale_errors = 0;
    integer    bytes_errors = 0;
    integer    acknowledging = 1;
    integer    ack_delay = 20;
    integer    ack_wait = 0;
    integer    resend_timeout = 2000;
    integer    explicit_resends = 0;
    integer    quiet = 0;
    integer    resends = 0;
    integer    resend_now = -1;
    integer    dumping = 1;
    reg        drop_first [0:FRAMES_MAX-1];
    integer    seen_length [0:FRAMES_MAX-1];
    integer    drops = 0;
    integer    stale_below = -1;
    integer    stale_after = 0;
    integer    cycle = 0;
    integer    first_word_cycle = 0;
    integer    first_word_ack = 0;
    integer    last_frame_done_cycle = 0;
    integer    finished_count = 0;

    always @(posedge clock) begin
        cycle = cycle + 1;
        if (drain_finished)
            finished_count = finished_count + 1;
    end

    task take_frame;
        integer number;
        integer i;
        integer mismatch;
        begin
            number = {received[16], received[17]};
            frames_seen = frames_seen + 1;
            if (number < FRAMES_MAX)
                seen_length[number] = received_length;
            mismatch = -1;
            if (number >= frame_total) begin
                mismatch = 0;
            end else begin
                if (received_length != frame_length[number])
                    mismatch = received_length < frame_length[number] ? received_length : frame_length[number];
                for (i = 0; i < received_length && i < frame_length[number]; i = i + 1)
                    if (mismatch < 0 && received[i] !== expected[frame_start[number] + i])
                        mismatch = i;
            end
            if (mismatch >= 0) begin
                frame_errors = frame_errors + 1;
                if (frame_errors <= 5)
                    $display("  frame %0d of %0d bytes differs at byte %0d (received %02h, expected %02h)",
                             number, received_length, mismatch, received[mismatch],
                             number < frame_total ? expected[frame_start[number] + mismatch] : 8'hxx);
            end
            if (received_length > 1514)
                bytes_errors = bytes_errors + 1;
            if (((number - first_word_ack) & 16'hFFFF) >= 3) begin
                window_errors = window_errors + 1;
                $display("  frame %0d started with acknowledgment %0d", number, first_word_ack);
            end
            if (stale_below >= 0 && first_word_cycle > stale_after && number < stale_below) begin
                stale_errors = stale_errors + 1;
                $display("  frame %0d sent after a resend behind acknowledgment %0d", number, stale_below);
            end

            if (number < FRAMES_MAX && drop_first[number]) begin
                drop_first[number] = 1'b0;
                drops = drops + 1;
            end else begin
                if (dumping) begin
                    $fwrite(dump_file, "P ");
                    for (i = 14; i < received_length; i = i + 1)
                        $fwrite(dump_file, "%02h", received[i]);
                    $fwrite(dump_file, "\n");
                end
                if (number == in_order) begin
                    in_order = in_order + 1;
                    quiet = 0;
                end
            end
            last_frame_done_cycle = cycle;
        end
    endtask

    always @(posedge clock) begin
        if (!reset_n) begin
            received_length = 0;
            result_ready <= 1'b0;
        end else begin
            result_ready <= chance(ready_percent);
            if (result_valid && result_ready) begin
                if (received_length == 0) begin
                    first_word_cycle = cycle;
                    first_word_ack = result_ack;
                end
                if (received_length < 2044) begin
                    received[received_length] = result_data[31:24];
                    received[received_length + 1] = result_data[23:16];
                    received[received_length + 2] = result_data[15:8];
                    received[received_length + 3] = result_data[7:0];
                end
                received_length = received_length + 4;
                if (result_last) begin
                    if (result_bytes != 2'd0)
                        bytes_errors = bytes_errors + 1;
                    take_frame;
                    received_length = 0;
                end
            end
        end
    end

    // acknowledgment and resend
    always @(posedge clock) begin
        resend <= 1'b0;
        if (resend_now >= 0) begin
            resend <= 1'b1;
            resend_sequence <= resend_now[15:0];
            resend_now = -1;
            explicit_resends = explicit_resends + 1;
        end else if (reset_n) begin
            if (acknowledging && result_ack != in_order[15:0]) begin
                ack_wait = ack_wait + 1;
                if (ack_wait >= ack_delay) begin
                    result_ack <= in_order[15:0];
                    ack_wait = 0;
                end
            end
            if (in_order < frame_total && !abort) begin
                quiet = quiet + 1;
                if (quiet >= resend_timeout) begin
                    resend <= 1'b1;
                    resend_sequence <= in_order[15:0];
                    resends = resends + 1;
                    quiet = 0;
                end
            end
        end
    end

    // query
    task wait_cycles(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge clock);
        end
    endtask

    task start_query(input [7:0] tag, input [7:0] status);
        integer i;
        begin
            query_tag = tag;
            drain_status = status;
            build_expected;
            $fwrite(heaps_file, "Q %02h %02h %0d\n", tag, status, query_order);
            for (i = 0; i < FRAMES_MAX; i = i + 1)
                drop_first[i] = 1'b0;
            in_order = 0;
            frames_seen = 0;
            frame_errors = 0;
            window_errors = 0;
            stale_errors = 0;
            bytes_errors = 0;
            drops = 0;
            resends = 0;
            explicit_resends = 0;
            quiet = 0;
            stale_below = -1;
            finished_count = 0;
            start_order_errors = 0;
            engines_busy = 0;
            result_ack <= 16'd0;
            @(posedge clock);
            #1 drain_go = 1'b1;
            @(posedge clock);
            #1 drain_go = 1'b0;
        end
    endtask

    task finish_query(input [8*40-1:0] name, input integer limit);
        integer waited;
        integer i;
        reg     done;
        begin
            waited = 0;
            while (finished_count == 0 && waited < limit) begin
                @(posedge clock);
                waited = waited + 1;
            end
            wait_cycles(50);
            done = finished_count == 1;
            check(done, {name, ": drain_finished once"});
            check(in_order == frame_total && frame_errors == 0,
                  {name, ": every frame byte for byte"});
            if (in_order != frame_total)
                $display("  %0d of %0d frames in order, %0d seen", in_order, frame_total, frames_seen);
            check(window_errors == 0 && bytes_errors == 0, {name, ": window and frame size"});
            if (drops == 0 && explicit_resends == 0)
                check(resends == 0 && frames_seen == frame_total,
                      {name, ": without loss every frame once, in order"});
            check(next_sequence == frame_total && groups_sent == expected_groups && rows_sent == expected_rows,
                  {name, ": next_sequence, groups_sent, rows_sent"});
            if (drain_status == 8'h01) begin
                done = start_order_errors == 0;
                for (i = 0; i < 6; i = i + 1)
                    if (start_count[i] != (drain_merge ? passes : 1))
                        done = 0;
                check(done, {name, ": engines read out in turn, once each"});
            end else begin
                done = 1;
                for (i = 0; i < 6; i = i + 1)
                    if (start_count[i] != 0)
                        done = 0;
                check(done, {name, ": no engine read out"});
            end
            $fwrite(dump_file, "X\n");
            $fwrite(heaps_file, "X\n");
            $display("  %0s: %0d frames, %0d groups, %0d rows, %0d copies seen, %0d dropped, %0d resends",
                     name, frame_total, expected_groups, expected_rows, frames_seen, drops, resends);
        end
    endtask

    // merge passes, the first asked for together with drain_go
    integer pass_errors = 0;
    integer passes_done = 0;
    integer pass_gap = 0;

    always @(posedge clock)
        if (pass_done)
            passes_done = passes_done + 1;

    task merge_passes(input integer count);
        integer pass;
        integer waited;
        integer starts;
        begin
            for (pass = 0; pass < count; pass = pass + 1) begin
                #1 pass_go = 1'b1;
                @(posedge clock);
                #1 pass_go = 1'b0;
                waited = 0;
                while (passes_done <= pass && waited < 200000) begin
                    @(posedge clock);
                    waited = waited + 1;
                end
                if (passes_done != pass + 1 || start_count[5] != pass + 1)
                    pass_errors = pass_errors + 1;
                starts = start_count[0];
                wait_cycles(pass_gap);
                if (start_count[0] != starts)
                    pass_errors = pass_errors + 1;
            end
            #1 merge_end = 1'b1;
            @(posedge clock);
            #1 merge_end = 1'b0;
        end
    endtask

    integer i;
    integer held_frames;
    integer cut_frame;
    integer cut_cycle;
    reg     condition;

    initial begin
        heaps_file = $fopen(HEAPS_FILE, "w");
        dump_file = $fopen(DUMP_FILE, "w");
        clear_engines;
        wait_cycles(5);
        #1 reset_n = 1'b1;
        wait_cycles(5);

        // mixed heaps on every engine, one engine empty
        clear_engines;
        add_heap(0, 64'h0123456789ABCDEF, 31, 0, 32'hFFFFFFFF);
        add_heap(0, 64'h0000000000000001, 1, 0, 32'd1);
        add_heap(0, 64'hFFFFFFFFFFFFFFFF, 5, 1, 32'hFFFFFFFE);
        add_random_heaps(2, 12, 0);
        add_heap(3, 64'h8000000000000000, 31, 2, 32'h80000000);
        add_random_heaps(4, 150, 1);
        add_random_heaps(5, 10, 0);
        start_query(8'h5A, 8'h01);
        finish_query("mixed", 200000);

        // the same with the last beat and drain_done together
        clear_engines;
        done_early = 1;
        valid_percent = 100;
        ready_percent = 100;
        add_random_heaps(1, 20, 0);
        add_heap(1, 64'h00000000DEADBEEF, 0, 0, 32'd7);
        add_random_heaps(1, 2, 0);
        add_random_heaps(5, 7, 31);
        add_heap(5, 64'h00000000FEEDF00D, 0, 0, 32'hFFFFFFFF);
        start_query(8'h5B, 8'h01);
        finish_query("done with the last beat", 200000);
        done_early = 0;
        valid_percent = 70;
        ready_percent = 80;

        // lowest order, and an order input that changes after drain_go
        clear_engines;
        query_order = 1'b1;
        add_heap(0, 64'h0123456789ABCDEF, 31, 0, 32'd31);
        add_heap(2, 64'h0000000000000002, 5, 2, 32'hFFFFFFFF);
        add_random_heaps(3, 20, 0);
        add_random_heaps(5, 6, 31);
        start_query(8'h5C, 8'h01);
        wait_cycles(3);
        query_order = 1'b0;
        finish_query("lowest order", 200000);

        // frame fit on 16 + 8f bytes per record: 1,350 payload bytes fit, 1,352 do not
        clear_engines;
        add_random_heaps(0, 5, 31);
        add_random_heaps(4, 1, 1);
        start_query(8'h5D, 8'h01);
        finish_query("records of 1,350 payload bytes", 200000);
        check(next_sequence == 2 && seen_length[0] == 14 + PAYLOAD_LIMIT, "one data frame of exactly 1,350 payload bytes");
        clear_engines;
        add_random_heaps(0, 5, 31);
        add_random_heaps(4, 1, 2);
        start_query(8'h5E, 8'h01);
        finish_query("records of 1,352 payload bytes", 200000);
        check(next_sequence == 3 && seen_length[0] == 14 + 6 + 5 * (16 + 8 * 31) && seen_length[1] == 14 + 6 + 16 + 8 * 2,
              "a record that passes 1,350 bytes starts the next frame");

        // no acknowledgment for a while, then in order
        clear_engines;
        add_random_heaps(2, 30, 31);
        acknowledging = 0;
        start_query(8'h11, 8'h01);
        wait_cycles(6000);
        held_frames = frames_seen;
        check(held_frames == 3 && next_sequence == 3 && in_order == 3,
              "held acknowledgment: three frames sent and made");
        $display("  %0d frames seen, next_sequence %0d", held_frames, next_sequence);
        acknowledging = 1;
        wait_cycles(3000);
        stale_below = result_ack;
        stale_after = cycle + 40;
        resend_now = result_ack - 2;
        finish_query("held acknowledgment", 200000);
        check(stale_errors == 0, "resend behind the acknowledgment moves up to it");

        // a resend in one query must not carry into the next
        clear_engines;
        add_random_heaps(2, 30, 31);
        start_query(8'h12, 8'h01);
        while (in_order < 3)
            @(posedge clock);
        resend_now = 1;
        finish_query("resend from frame 1", 200000);
        clear_engines;
        add_random_heaps(4, 30, 31);
        start_query(8'h13, 8'h01);
        finish_query("query after a resend", 200000);

        // lost frames recovered by resend
        clear_engines;
        add_random_heaps(0, 9, 31);
        add_random_heaps(3, 40, 0);
        resend_timeout = 1500;
        start_query(8'h22, 8'h01);
        drop_first[1] = 1'b1;
        drop_first[3] = 1'b1;
        drop_first[frame_total - 1] = 1'b1;
        finish_query("lost frames", 400000);
        check(drops == 3 && resends >= 1, "three frames lost and asked for again");
        resend_timeout = 2000;

        // overflow and spill status, end frame only
        clear_engines;
        add_random_heaps(0, 5, 3);
        start_query(8'h33, 8'h02);
        finish_query("overflow", 100000);

        // merge, records of three passes in one frame sequence
        clear_engines;
        drain_merge = 1'b1;
        add_random_heaps(0, 6, 0);
        add_random_heaps(3, 4, 31);
        close_pass;
        add_random_heaps(5, 9, 0);
        add_heap(1, 64'h0000000000000042, 0, 0, 32'd0);
        close_pass;
        add_random_heaps(0, 3, 2);
        add_random_heaps(2, 20, 0);
        close_pass;
        passes_done = 0;
        pass_gap = 300;
        query_order = 1'b1;
        start_query(8'h36, 8'h01);
        merge_passes(3);
        finish_query("merge in three passes, lowest order", 400000);
        query_order = 1'b0;
        check(pass_errors == 0 && passes_done == 3, "merge: pass_done once per pass, no read-out between passes");

        // merge whose flush overflowed, no pass and the status of merge_end
        clear_engines;
        passes_done = 0;
        pass_gap = 0;
        query_tag = 8'h37;
        drain_status = 8'h02;
        build_expected;
        $fwrite(heaps_file, "Q %02h %02h %0d\n", query_tag, drain_status, query_order);
        in_order = 0;
        frames_seen = 0;
        finished_count = 0;
        result_ack <= 16'd0;
        drain_status = 8'h01;
        @(posedge clock);
        #1 drain_go = 1'b1;
        @(posedge clock);
        #1 drain_go = 1'b0;
        wait_cycles(40);
        drain_status = 8'h02;
        merge_passes(0);
        finish_query("merge ended by an overflow", 100000);
        check(passes_done == 0, "merge overflow: no pass_done");
        drain_merge = 1'b0;

        // end frame lost, then asked for again
        clear_engines;
        start_query(8'h35, 8'h01);
        drop_first[0] = 1'b1;
        finish_query("empty query, end frame lost", 100000);

        // abort while a frame leaves
        dumping = 0;
        clear_engines;
        add_random_heaps(1, 25, 31);
        ready_percent = 30;
        start_query(8'h44, 8'h01);
        while (!(frames_seen == 2 && received_length > 100))
            @(posedge clock);
        cut_frame = {received[16], received[17]};
        #1 abort = 1'b1;
        wait_cycles(30);
        #1 abort = 1'b0;
        cut_cycle = cycle;
        wait_cycles(4000);
        check(frames_seen == 3 && last_frame_done_cycle > cut_cycle - 30 && frame_errors == 0,
              "abort: the frame in progress leaves whole");
        check(finished_count == 0 && !result_valid && engine_out_ready == 6'd0,
              "abort: no further frame, no finish");
        $display("  cut frame %0d, %0d frames seen", cut_frame, frames_seen);
        ready_percent = 80;
        $fwrite(heaps_file, "A\n");
        dumping = 1;

        clear_engines;
        add_random_heaps(0, 3, 0);
        add_random_heaps(5, 8, 31);
        start_query(8'h45, 8'h01);
        finish_query("after abort", 200000);

        // core reset in mid-traffic, then a query in the first cycle after it
        dumping = 0;
        clear_engines;
        add_random_heaps(2, 25, 31);
        start_query(8'h50, 8'h01);
        while (!(frames_seen == 1 && received_length > 200))
            @(posedge clock);
        #1 reset_n = 1'b0;
        condition = 1'b1;
        for (i = 0; i < 5; i = i + 1) begin
            @(posedge clock);
            #1;
            if (result_valid || engine_out_ready != 6'd0 || engine_drain_start != 6'd0 || drain_finished)
                condition = 1'b0;
        end
        check(condition, "reset: outputs quiet while in reset");
        $fwrite(heaps_file, "A\n");
        dumping = 1;
        clear_engines;
        add_random_heaps(3, 6, 0);
        query_tag = 8'h51;
        drain_status = 8'h01;
        build_expected;
        $fwrite(heaps_file, "Q %02h %02h %0d\n", query_tag, drain_status, query_order);
        in_order = 0;
        frames_seen = 0;
        frame_errors = 0;
        finished_count = 0;
        start_order_errors = 0;
        engines_busy = 0;
        result_ack <= 16'd0;
        @(posedge clock);
        #1 reset_n = 1'b1;
        drain_go = 1'b1;
        @(posedge clock);
        #1 drain_go = 1'b0;
        finish_query("query in the first cycle after reset", 200000);

        $fclose(heaps_file);
        $fclose(dump_file);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #60_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
