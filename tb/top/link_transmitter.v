`timescale 1ps/1ps

module link_transmitter #(
    parameter [7:0] HALF = "a",
    parameter MAX_ROWS = 262144,
    parameter MAX_FRAMES = 65536,
    parameter MAX_QUERIES = 256,
    parameter MAX_EVENTS = 16
) (
    output reg        link_clk,
    output reg [7:0]  link_data,
    input  wire       bc_clk,
    input  wire       bc_data,

    input  wire [31:0] queries_released,
    input  wire [31:0] queries_finished,
    input  wire [31:0] pauses_released,
    input  wire        report,
    output reg  [31:0] sent_query,
    output reg  [31:0] sent_rows,
    output reg  [31:0] rows_total,
    output reg  [63:0] first_row_ps,
    output reg  [63:0] last_row_ps,
    output reg  [63:0] last_row_end_ps,
    output reg  [31:0] pause_number,
    output reg  [31:0] pause_quiet_us,
    output reg  [63:0] window_first_ps,
    output reg  [31:0] window_rows,
    output reg         window_open,
    output reg         window_marked,
    output reg  [31:0] errors
);

    localparam [31:0] IDLE_WORD = 32'hC5C5C5C5;
    localparam real NOMINAL_BIT_PS = 1.0e6 / 600.0;
    localparam ACK_TIMEOUT = 4096;

    // row file contents
    reg [63:0] row_key [0:MAX_ROWS-1];
    reg [31:0] row_value [0:MAX_ROWS-1];
    reg [31:0] row_id [0:MAX_ROWS-1];
    reg [1:0]  frame_type [0:MAX_FRAMES-1];
    reg [31:0] frame_first_row [0:MAX_FRAMES-1];
    reg [3:0]  frame_rows [0:MAX_FRAMES-1];
    reg [15:0] frame_row_frames [0:MAX_FRAMES-1];
    reg [31:0] frame_query [0:MAX_FRAMES-1];
    reg [15:0] frame_pause_us [0:MAX_FRAMES-1];
    reg        frame_window [0:MAX_FRAMES-1];
    reg [7:0]  query_tag [0:MAX_QUERIES-1];
    reg [31:0] query_first_frame [0:MAX_QUERIES-1];
    reg [31:0] query_first_row [0:MAX_QUERIES-1];
    integer row_total;
    integer frame_total;
    integer query_total;

    // case settings
    real ppm;
    real drift_ppm;
    real drift_period_ps;
    integer skew_bits;
    integer lane_delay [0:7];
    real    lane_time [0:7];
    integer lane_order [0:7];
    reg     lane_offsets;
    integer stall_permille;
    integer stall_max;
    reg [31:0] random_state;

    integer crc_count;
    integer crc_query [0:MAX_EVENTS-1];
    integer crc_frame [0:MAX_EVENTS-1];
    integer crc_length [0:MAX_EVENTS-1];
    reg     crc_lose [0:MAX_EVENTS-1];
    integer stop_count;
    integer stop_query [0:MAX_EVENTS-1];
    integer stop_row [0:MAX_EVENTS-1];
    real    stop_at_ps [0:MAX_EVENTS-1];
    real    stop_length_ps [0:MAX_EVENTS-1];
    reg     stop_done [0:MAX_EVENTS-1];
    integer garbage_count;
    integer garbage_query [0:MAX_EVENTS-1];
    integer garbage_row [0:MAX_EVENTS-1];
    integer garbage_words [0:MAX_EVENTS-1];
    reg     garbage_done [0:MAX_EVENTS-1];

    // back channel, last good word
    reg [63:0] bc_shift;
    integer    bc_bits;
    reg        bc_locked;
    reg        bc_seen;
    reg        bc_train;
    reg        bc_aligned;
    reg [1:0]  bc_replay;
    reg        bc_run;
    reg [7:0]  bc_tag;
    reg [15:0] bc_limit;
    reg [15:0] bc_ack;
    integer    bc_good;
    integer    bc_bad;

    // protocol state
    reg        training;
    reg [15:0] next_sequence;
    reg [15:0] send_sequence;
    reg [15:0] acked;
    reg [15:0] limit;
    reg [1:0]  replay_seen;
    reg        go_back;
    integer    ack_idle_cycles;
    integer    buffer_frame [0:65535];
    integer    file_frame;
    integer    current_query;
    reg        query_started;
    integer    corrupt_left;
    integer    lose_left;
    integer    garbage_left;
    integer    stall_left;
    integer    pauses_passed;
    integer    pause_frame;
    reg        pause_due;
    reg        window_armed;

    // frame being sent
    reg        in_frame;
    integer    word_index;
    integer    word_last;
    integer    frame_now;
    reg [15:0] frame_sequence;
    reg        frame_corrupt;
    reg        frame_lost;
    reg        frame_first_time;
    reg        row_frame_ending;
    reg [31:0] frame_crc;
    integer    training_word;

    // statistics
    integer    frames_first;
    integer    frames_replayed;
    integer    frames_corrupted;
    integer    frames_lost;
    integer    timeouts;
    integer    trainings;
    integer    words_sent;
    integer    credit_wait_words;

    function [31:0] crc32_word(input [31:0] crc_in, input [31:0] word);
        integer bit_index;
        reg [31:0] crc;
        begin
            crc = crc_in ^ word;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                crc = crc[31] ? ((crc << 1) ^ 32'h04C11DB7) : (crc << 1);
            crc32_word = crc;
        end
    endfunction

    function [7:0] crc8(input [55:0] data);
        integer bit_index;
        reg [7:0] crc;
        begin
            crc = 8'h00;
            for (bit_index = 55; bit_index >= 0; bit_index = bit_index - 1)
                crc = (crc[7] ^ data[bit_index]) ? ((crc << 1) ^ 8'h07) : (crc << 1);
            crc8 = crc;
        end
    endfunction

    function [7:0] first_char(input [8*64-1:0] text);
        integer byte_index;
        begin
            first_char = 8'h00;
            for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1)
                if (text[8*byte_index +: 8] != 8'h00)
                    first_char = text[8*byte_index +: 8];
        end
    endfunction

    function [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        begin
            value = state;
            value = value ^ (value << 13);
            value = value ^ (value >> 17);
            value = value ^ (value << 5);
            next_random = value;
        end
    endfunction

    task fail(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            $display("%0t ps: link %0s: ERROR %0s", $time, HALF, message);
        end
    endtask

    // row file
    task read_rows;
        reg [8*512-1:0] path;
        reg [8*64-1:0] item;
        reg [8*512-1:0] rest;
        integer file;
        integer count;
        integer value;
        integer open_rows;
        integer query_row_frames;
        integer pending_pause;
        reg pending_window;
        reg query_open;
        begin
            path = 0;
            if (HALF == "a")
                count = $value$plusargs("rows_a=%s", path);
            else
                count = $value$plusargs("rows_b=%s", path);
            if (count == 0) begin
                $display("link %0s: ERROR no row file given (+rows_%0s=)", HALF, HALF);
                $finish;
            end
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("link %0s: ERROR cannot open %0s", HALF, path);
                $finish;
            end

            row_total = 0;
            frame_total = 0;
            query_total = 0;
            open_rows = 0;
            query_open = 0;
            query_row_frames = 0;
            pending_pause = 0;
            pending_window = 0;
            while ($fscanf(file, "%s", item) == 1) begin
                if (row_total >= MAX_ROWS || frame_total >= MAX_FRAMES - 1 || query_total >= MAX_QUERIES - 1) begin
                    $display("link %0s: ERROR %0s is larger than the model's tables", HALF, path);
                    $finish;
                end
                if (first_char(item) == "#") begin
                    count = $fgets(rest, file);
                end else if (item == "Q") begin
                    count = $fscanf(file, "%h", value);
                    query_tag[query_total] = value[7:0];
                    query_first_frame[query_total] = frame_total;
                    query_first_row[query_total] = row_total;
                    query_open = 1;
                    query_row_frames = 0;
                end else if (item == "N" || item == "O" || item == "S") begin
                    count = $fscanf(file, "%h", value);
                end else if (item == "R") begin
                    count = $fscanf(file, "%h %h %h", row_key[row_total], row_value[row_total], row_id[row_total]);
                    if (count != 3 || !query_open) begin
                        $display("link %0s: ERROR malformed row %0d in %0s", HALF, row_total, path);
                        $finish;
                    end
                    if (open_rows == 0) begin
                        frame_type[frame_total] = 2'd1;
                        frame_first_row[frame_total] = row_total;
                        frame_query[frame_total] = query_total;
                        frame_pause_us[frame_total] = pending_pause;
                        frame_window[frame_total] = pending_window;
                        pending_pause = 0;
                        pending_window = 0;
                    end
                    open_rows = open_rows + 1;
                    row_total = row_total + 1;
                    if (open_rows == 8) begin
                        frame_rows[frame_total] = 4'd8;
                        frame_total = frame_total + 1;
                        query_row_frames = query_row_frames + 1;
                        open_rows = 0;
                    end
                end else if (item == "F" || item == "E" || item == "P" || item == "W") begin
                    if (item == "P") begin
                        count = $fscanf(file, "%d", pending_pause);
                        if (count != 1 || pending_pause < 1 || pending_pause > 65535 || !query_open) begin
                            $display("link %0s: ERROR malformed pause after row %0d in %0s", HALF, row_total, path);
                            $finish;
                        end
                    end
                    if (item == "W") begin
                        pending_window = 1;
                        window_marked = 1;
                    end
                    if (open_rows != 0) begin
                        frame_rows[frame_total] = open_rows;
                        frame_total = frame_total + 1;
                        query_row_frames = query_row_frames + 1;
                        open_rows = 0;
                    end
                    if (item == "E") begin
                        frame_type[frame_total] = 2'd2;
                        frame_first_row[frame_total] = row_total;
                        frame_rows[frame_total] = 4'd0;
                        frame_row_frames[frame_total] = query_row_frames;
                        frame_query[frame_total] = query_total;
                        frame_pause_us[frame_total] = pending_pause;
                        frame_window[frame_total] = pending_window;
                        pending_pause = 0;
                        pending_window = 0;
                        frame_total = frame_total + 1;
                        query_total = query_total + 1;
                        query_open = 0;
                    end
                end else begin
                    $display("link %0s: ERROR unknown item '%0s' in %0s", HALF, item, path);
                    $finish;
                end
            end
            $fclose(file);
            query_first_frame[query_total] = frame_total;
            query_first_row[query_total] = row_total;
            $display("link %0s: %0d queries, %0d frames, %0d rows", HALF, query_total, frame_total, row_total);
        end
    endtask

    // case file, only this half's lines
    task read_case;
        reg [8*512-1:0] path;
        reg [8*64-1:0] item;
        reg [8*64-1:0] half;
        reg [8*512-1:0] rest;
        integer file;
        integer count;
        integer values [0:7];
        integer lane;
        begin
            ppm = 0.0;
            drift_ppm = 0.0;
            drift_period_ps = 1.0e8;
            skew_bits = 0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                lane_delay[lane] = 0;
                lane_time[lane] = 0.0;
                lane_order[lane] = lane;
            end
            lane_offsets = 0;
            stall_permille = 0;
            stall_max = 1;
            random_state = (HALF == "a") ? 32'h1234_5678 : 32'h8765_4321;
            crc_count = 0;
            stop_count = 0;
            garbage_count = 0;

            path = 0;
            if ($value$plusargs("case=%s", path) == 0) begin
                $display("link %0s: ERROR no case file given (+case=)", HALF);
                $finish;
            end
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("link %0s: ERROR cannot open %0s", HALF, path);
                $finish;
            end

            while ($fscanf(file, "%s", item) == 1) begin
                half = 0;
                if (item == "seed") begin
                    count = $fscanf(file, "%d", values[0]);
                    random_state = values[0] * 32'h9E3779B9 + ((HALF == "a") ? 1 : 2);
                    if (random_state == 0)
                        random_state = 1;
                end else if (item == "clock") begin
                    count = $fscanf(file, "%s %d %d %d", half, values[0], values[1], values[2]);
                    if (half == HALF) begin
                        ppm = values[0];
                        drift_ppm = values[1];
                        drift_period_ps = values[2] * 1.0e6;
                    end
                end else if (item == "skew") begin
                    count = $fscanf(file, "%s %d", half, values[0]);
                    if (half == HALF)
                        skew_bits = values[0];
                end else if (item == "lane_skew") begin
                    count = $fscanf(file, "%s %d %d %d %d %d %d %d %d", half, values[0], values[1], values[2],
                                    values[3], values[4], values[5], values[6], values[7]);
                    if (half == HALF)
                        for (lane = 0; lane < 8; lane = lane + 1)
                            lane_delay[lane] = values[lane];
                end else if (item == "lane_offset") begin
                    count = $fscanf(file, "%s %d %d %d %d %d %d %d %d", half, values[0], values[1], values[2],
                                    values[3], values[4], values[5], values[6], values[7]);
                    if (half == HALF) begin
                        lane_offsets = 1;
                        for (lane = 0; lane < 8; lane = lane + 1) begin
                            if (values[lane] <= -NOMINAL_BIT_PS / 2.0 || values[lane] >= NOMINAL_BIT_PS / 2.0)
                                fail("lane offset beyond half a bit");
                            lane_time[lane] = (values[lane] < 0) ? NOMINAL_BIT_PS + values[lane] : values[lane];
                        end
                        order_lanes;
                    end
                end else if (item == "stall") begin
                    count = $fscanf(file, "%s %d %d", half, values[0], values[1]);
                    if (half == HALF) begin
                        stall_permille = values[0];
                        stall_max = values[1];
                    end
                end else if (item == "crc" || item == "lose") begin
                    count = $fscanf(file, "%s %d %d %d", half, values[0], values[1], values[2]);
                    if (half == HALF) begin
                        crc_query[crc_count] = values[0];
                        crc_frame[crc_count] = values[1];
                        crc_length[crc_count] = values[2];
                        crc_lose[crc_count] = item == "lose";
                        crc_count = crc_count + 1;
                    end
                end else if (item == "clock_stop") begin
                    count = $fscanf(file, "%s %d %d %d", half, values[0], values[1], values[2]);
                    if (half == HALF) begin
                        stop_query[stop_count] = values[0];
                        stop_row[stop_count] = values[1];
                        stop_at_ps[stop_count] = -1.0;
                        stop_length_ps[stop_count] = values[2] * 1000.0;
                        stop_done[stop_count] = 0;
                        stop_count = stop_count + 1;
                    end
                end else if (item == "clock_stop_time") begin
                    count = $fscanf(file, "%s %d %d", half, values[0], values[1]);
                    if (half == HALF) begin
                        stop_query[stop_count] = -1;
                        stop_row[stop_count] = 0;
                        stop_at_ps[stop_count] = values[0] * 1000.0;
                        stop_length_ps[stop_count] = values[1] * 1000.0;
                        stop_done[stop_count] = 0;
                        stop_count = stop_count + 1;
                    end
                end else if (item == "garbage") begin
                    count = $fscanf(file, "%s %d %d %d", half, values[0], values[1], values[2]);
                    if (half == HALF) begin
                        garbage_query[garbage_count] = values[0];
                        garbage_row[garbage_count] = values[1];
                        garbage_words[garbage_count] = values[2];
                        garbage_done[garbage_count] = 0;
                        garbage_count = garbage_count + 1;
                    end
                end
                count = $fgets(rest, file);
            end
            $fclose(file);
        end
    endtask

    // back channel receiver
    always @(posedge bc_clk) begin
        bc_shift = {bc_shift[62:0], bc_data};
        bc_bits = bc_bits + 1;
        if (!bc_locked || bc_bits == 64) begin
            if (bc_shift[63:56] == 8'h5A && bc_shift[50:48] == 3'h0
                    && crc8(bc_shift[63:8]) == bc_shift[7:0]) begin
                if (!bc_shift[51] && bc_shift[15:8] != 8'h00)
                    fail("back-channel word with a tag while run is clear");
                bc_locked = 1;
                bc_seen = 1;
                bc_train = bc_shift[55];
                bc_aligned = bc_shift[54];
                bc_replay = bc_shift[53:52];
                bc_run = bc_shift[51];
                bc_tag = bc_shift[15:8];
                bc_limit = bc_shift[47:32];
                bc_ack = bc_shift[31:16];
                bc_good = bc_good + 1;
            end else if (bc_locked) begin
                bc_locked = 0;
                bc_bad = bc_bad + 1;
            end
            bc_bits = 0;
        end
    end

    function credit_available(input [15:0] limit_value, input [15:0] sequence_number);
        reg [15:0] room;
        begin
            room = limit_value - sequence_number;
            credit_available = room >= 16'd1 && room <= 16'd32768;
        end
    endfunction

    task enter_training;
        begin
            trainings = trainings + 1;
            $display("%0t ps: link %0s: training", $time, HALF);
            training = 1;
            training_word = 0;
            in_frame = 0;
            go_back = 0;
            corrupt_left = 0;
            lose_left = 0;
            next_sequence = 0;
            send_sequence = 0;
            acked = 0;
            limit = 0;
            ack_idle_cycles = 0;
        end
    endtask

    task drop_query(input [8*40-1:0] reason);
        begin
            if (file_frame < query_first_frame[current_query + 1])
                $display("%0t ps: link %0s: rest of query %0d dropped, %0s", $time, HALF, current_query, reason);
            file_frame = query_first_frame[current_query + 1];
        end
    endtask

    task start_frame(input integer file_index, input [15:0] sequence_number, input first_time);
        integer event_index;
        integer query;
        integer frame_in_query;
        integer frames_in_query;
        begin
            in_frame = 1;
            word_index = 0;
            frame_now = file_index;
            frame_sequence = sequence_number;
            word_last = (frame_type[file_index] == 2'd1) ? 4 * frame_rows[file_index] + 1 : 2;
            frame_crc = 32'hFFFFFFFF;
            query = frame_query[file_index];
            frame_in_query = file_index - query_first_frame[query];
            frames_in_query = query_first_frame[query + 1] - query_first_frame[query];
            for (event_index = 0; event_index < crc_count; event_index = event_index + 1)
                if (first_time && crc_query[event_index] == query
                        && (crc_frame[event_index] == frame_in_query
                            || crc_frame[event_index] == frame_in_query - frames_in_query)) begin
                    if (crc_lose[event_index])
                        lose_left = lose_left + crc_length[event_index];
                    else
                        corrupt_left = corrupt_left + crc_length[event_index];
                end
            frame_corrupt = corrupt_left > 0;
            if (frame_corrupt) begin
                corrupt_left = corrupt_left - 1;
                frames_corrupted = frames_corrupted + 1;
            end
            frame_lost = lose_left > 0;
            if (frame_lost) begin
                lose_left = lose_left - 1;
                frames_lost = frames_lost + 1;
            end
            frame_first_time = first_time;
            if (first_time && frame_type[file_index] == 2'd2)
                window_open = 0;
            if (first_time) begin
                frames_first = frames_first + 1;
                if (frame_window[file_index])
                    window_armed = 1;
                if (frame_type[file_index] == 2'd1) begin
                    if (window_armed && window_first_ps == 0) begin
                        window_first_ps = $time;
                        window_open = 1;
                    end
                    if (window_first_ps != 0)
                        window_rows = window_rows + frame_rows[file_index];
                    if (rows_total == 0)
                        first_row_ps = $time;
                    sent_rows = sent_rows + frame_rows[file_index];
                    rows_total = rows_total + frame_rows[file_index];
                    last_row_ps = $time;
                end
            end else begin
                frames_replayed = frames_replayed + 1;
            end
        end
    endtask

    function [31:0] frame_word(input integer file_index, input integer index, input [15:0] sequence_number);
        integer row;
        begin
            if (index == 0) begin
                frame_word = {2'b00, frame_type[file_index], frame_rows[file_index],
                              query_tag[frame_query[file_index]], sequence_number};
            end else if (frame_type[file_index] == 2'd2) begin
                frame_word = {16'h0000, frame_row_frames[file_index]};
            end else begin
                row = frame_first_row[file_index] + (index - 1) / 4;
                case ((index - 1) % 4)
                    0: frame_word = row_key[row][63:32];
                    1: frame_word = row_key[row][31:0];
                    2: frame_word = row_value[row];
                    default: frame_word = row_id[row];
                endcase
            end
        end
    endfunction

    // one word per transmitter cycle
    task next_word(output [31:0] word);
        integer event_index;
        reg [15:0] outstanding;
        begin
            word = IDLE_WORD;

            // follow the back channel, idle until the first training request
            if (trainings == 0 && !(bc_seen && bc_train)) begin
                word = IDLE_WORD;
            end else if (bc_train) begin
                if (!training)
                    enter_training;
            end else if (training) begin
                if (training_word == 0) begin
                    if (bc_limit != 16'd32 || bc_ack != 16'd0)
                        fail("first word after training does not carry limit 32 and acknowledgment 0");
                    training = 0;
                    acked = bc_ack;
                    limit = bc_limit;
                    replay_seen = bc_replay;
                    ack_idle_cycles = 0;
                    $display("%0t ps: link %0s: aligned, limit %0d ack %0d", $time, HALF, bc_limit, bc_ack);
                end
            end else begin
                if (((next_sequence - bc_ack) & 16'h8000) != 0)
                    fail("acknowledgment beyond the last frame sent");
                if (((bc_limit - bc_ack) & 16'hFFFF) > 16'd32)
                    fail("credit limit more than 32 frames past the acknowledgment");
                if (bc_ack != acked) begin
                    acked = bc_ack;
                    ack_idle_cycles = 0;
                end
                limit = bc_limit;
                if (bc_replay != replay_seen) begin
                    replay_seen = bc_replay;
                    go_back = 1;
                end
            end

            if (trainings == 0) begin
                word = IDLE_WORD;
            end else if (training) begin
                case (training_word)
                    0: word = 32'h88888888;
                    1: word = 32'h00000000;
                    2: word = 32'hFFFFFFFF;
                    default: word = 32'h00000000;
                endcase
                training_word = (training_word + 1) % 4;
            end else begin
                outstanding = next_sequence - acked;
                if (outstanding != 0 && outstanding < 16'h8000)
                    ack_idle_cycles = ack_idle_cycles + 1;
                else
                    ack_idle_cycles = 0;
                if (ack_idle_cycles >= ACK_TIMEOUT) begin
                    go_back = 1;
                    ack_idle_cycles = 0;
                    timeouts = timeouts + 1;
                end

                if (!in_frame && current_query < query_total) begin
                    if (query_started && !(bc_run && bc_tag == query_tag[current_query]))
                        drop_query("run ended");
                    else if (current_query < queries_finished)
                        drop_query("query finished at the host");
                end

                if (!in_frame) begin
                    if (go_back) begin
                        go_back = 0;
                        if (send_sequence != acked)
                            send_sequence = acked;
                    end

                    // pause before the next frame, shown to the testbench once every frame is acknowledged
                    pause_due = current_query < query_total && file_frame < query_first_frame[current_query + 1]
                                && frame_pause_us[file_frame] != 0 && pause_frame != file_frame;
                    if (pause_due && pauses_released > pauses_passed) begin
                        pauses_passed = pauses_passed + 1;
                        pause_frame = file_frame;
                        pause_due = 0;
                        $display("%0t ps: link %0s: pause %0d ended", $time, HALF, pauses_passed);
                    end
                    pause_number = (pause_due && next_sequence == acked && send_sequence == next_sequence)
                                   ? pauses_passed + 1 : 0;
                    pause_quiet_us = pause_due ? frame_pause_us[file_frame] : 0;

                    for (event_index = 0; event_index < garbage_count; event_index = event_index + 1)
                        if (!garbage_done[event_index] && sent_query == garbage_query[event_index]
                                && sent_rows >= garbage_row[event_index]) begin
                            garbage_done[event_index] = 1;
                            garbage_left = garbage_left + garbage_words[event_index];
                            $display("%0t ps: link %0s: %0d words of garbage", $time, HALF, garbage_words[event_index]);
                        end

                    if (garbage_left > 0) begin
                        garbage_left = garbage_left - 1;
                        word = 32'h5A5A0000 + garbage_left;
                    end else if (stall_left > 0) begin
                        stall_left = stall_left - 1;
                    end else if (send_sequence != next_sequence) begin
                        start_frame(buffer_frame[send_sequence], send_sequence, 0);
                        send_sequence = send_sequence + 1;
                    end else if (!pause_due && current_query < query_total && current_query < queries_released
                                 && bc_run && bc_tag == query_tag[current_query]
                                 && file_frame < query_first_frame[current_query + 1]
                                 && credit_available(limit, next_sequence)) begin
                        buffer_frame[next_sequence] = file_frame;
                        query_started = 1;
                        start_frame(file_frame, next_sequence, 1);
                        next_sequence = next_sequence + 1;
                        send_sequence = next_sequence;
                        file_frame = file_frame + 1;
                    end else if (window_armed && !pause_due && current_query < query_total
                                 && current_query < queries_released && bc_run && bc_tag == query_tag[current_query]
                                 && file_frame < query_first_frame[current_query + 1]) begin
                        credit_wait_words = credit_wait_words + 1;
                    end

                    // next query once every frame of this one is made or dropped
                    if (!in_frame && current_query < query_total
                            && file_frame == query_first_frame[current_query + 1]) begin
                        current_query = current_query + 1;
                        query_started = 0;
                        sent_query = current_query;
                        sent_rows = 0;
                    end
                end

                if (in_frame) begin
                    if (word_index == word_last) begin
                        word = frame_lost ? IDLE_WORD : frame_crc ^ (frame_corrupt ? 32'h00010000 : 32'h0);
                        in_frame = 0;
                        row_frame_ending = frame_first_time && frame_type[frame_now] == 2'd1;
                        random_state = next_random(random_state);
                        if (stall_permille > 0 && random_state % 1000 < stall_permille) begin
                            random_state = next_random(random_state);
                            stall_left = 1 + random_state % stall_max;
                        end
                    end else begin
                        word = frame_word(frame_now, word_index, frame_sequence);
                        frame_crc = crc32_word(frame_crc, word);
                        word_index = word_index + 1;
                        if (frame_lost)
                            word = IDLE_WORD;
                    end
                end
            end
        end
    endtask

    // bit period with offset and triangular drift
    function real bit_period(input real now);
        real phase;
        real offset;
        begin
            offset = ppm;
            if (drift_period_ps > 0.0) begin
                phase = now / drift_period_ps;
                phase = phase - $floor(phase);
                offset = offset + drift_ppm * ((phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase));
            end
            bit_period = NOMINAL_BIT_PS / (1.0 + offset * 1.0e-6);
        end
    endfunction

    reg [15:0] lane_history [0:7];
    real edge_time;

    // lanes by the time of their data edge within a bit
    task order_lanes;
        integer first;
        integer second;
        integer swap;
        begin
            for (first = 0; first < 8; first = first + 1)
                lane_order[first] = first;
            for (first = 0; first < 7; first = first + 1)
                for (second = 0; second < 7 - first; second = second + 1)
                    if (lane_time[lane_order[second]] > lane_time[lane_order[second + 1]]) begin
                        swap = lane_order[second];
                        lane_order[second] = lane_order[second + 1];
                        lane_order[second + 1] = swap;
                    end
        end
    endtask

    // A lane with a negative offset changes that much before the end of the bit, so it
    // carries its bits one bit time late, which training removes like a whole-bit skew.
    task send_offset_bit(input [7:0] delayed, input real period);
        integer step;
        integer lane;
        real start;
        reg clock_done;
        begin
            start = edge_time;
            clock_done = 0;
            for (step = 0; step < 8; step = step + 1) begin
                lane = lane_order[step];
                if (!clock_done && lane_time[lane] >= period / 2.0) begin
                    edge_time = start + period / 2.0;
                    #(edge_time - $realtime);
                    link_clk = ~link_clk;
                    clock_done = 1;
                end
                // no zero delay, which Verilator resumes only at the next busy time step
                edge_time = start + lane_time[lane];
                if (edge_time - $realtime >= 0.5)
                    #(edge_time - $realtime);
                link_data[lane] = delayed[lane];
            end
            if (!clock_done) begin
                edge_time = start + period / 2.0;
                #(edge_time - $realtime);
                link_clk = ~link_clk;
            end
            edge_time = start + period;
            #(edge_time - $realtime);
        end
    endtask

    task send_bit(input [7:0] bits);
        integer lane;
        real period;
        reg [7:0] delayed;
        begin
            period = bit_period(edge_time);
            for (lane = 0; lane < 8; lane = lane + 1) begin
                lane_history[lane] = {lane_history[lane][14:0], bits[lane]};
                delayed[lane] = lane_history[lane][lane_delay[lane]];
            end
            if (lane_offsets) begin
                send_offset_bit(delayed, period);
            end else begin
                link_data = delayed;
                edge_time = edge_time + period / 2.0;
                #(edge_time - $realtime);
                link_clk = ~link_clk;
                edge_time = edge_time + period / 2.0;
                #(edge_time - $realtime);
            end
        end
    endtask

    task clock_stops;
        integer event_index;
        begin
            for (event_index = 0; event_index < stop_count; event_index = event_index + 1)
                if (!stop_done[event_index]
                        && ((stop_query[event_index] < 0 && $realtime >= stop_at_ps[event_index])
                            || (stop_query[event_index] >= 0 && sent_query == stop_query[event_index]
                                && sent_rows >= stop_row[event_index]))) begin
                    stop_done[event_index] = 1;
                    $display("%0t ps: link %0s: forwarded clock stopped for %0.0f ns", $time, HALF,
                             stop_length_ps[event_index] / 1000.0);
                    link_data = 8'h00;
                    edge_time = edge_time + stop_length_ps[event_index];
                    #(edge_time - $realtime);
                    $display("%0t ps: link %0s: forwarded clock restarted", $time, HALF);
                end
        end
    endtask

    integer bit_index;
    integer lane_index;
    reg [31:0] word;
    reg [7:0] lane_bits;

    initial begin
        link_clk = 0;
        link_data = 0;
        errors = 0;
        sent_query = 0;
        sent_rows = 0;
        bc_shift = 0;
        bc_bits = 0;
        bc_locked = 0;
        bc_seen = 0;
        bc_train = 1;
        bc_aligned = 0;
        bc_replay = 0;
        bc_run = 0;
        bc_tag = 0;
        bc_limit = 0;
        bc_ack = 0;
        bc_good = 0;
        bc_bad = 0;
        training = 0;
        next_sequence = 0;
        send_sequence = 0;
        acked = 0;
        limit = 0;
        replay_seen = 0;
        go_back = 0;
        ack_idle_cycles = 0;
        file_frame = 0;
        current_query = 0;
        query_started = 0;
        corrupt_left = 0;
        lose_left = 0;
        garbage_left = 0;
        stall_left = 0;
        in_frame = 0;
        training_word = 0;
        frames_first = 0;
        frames_replayed = 0;
        frames_corrupted = 0;
        frames_lost = 0;
        timeouts = 0;
        trainings = 0;
        words_sent = 0;
        rows_total = 0;
        first_row_ps = 0;
        last_row_ps = 0;
        last_row_end_ps = 0;
        pause_number = 0;
        pause_quiet_us = 0;
        pauses_passed = 0;
        pause_frame = -1;
        pause_due = 0;
        window_armed = 0;
        window_first_ps = 0;
        window_rows = 0;
        window_open = 0;
        window_marked = 0;
        credit_wait_words = 0;
        frame_first_time = 0;
        row_frame_ending = 0;
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1)
            lane_history[lane_index] = 0;

        read_case;
        read_rows;
        $display("link %0s: %0.0f ppm, drift %0.0f ppm over %0.0f us, start %0d bits late, lane delays %0d %0d %0d %0d %0d %0d %0d %0d",
                 HALF, ppm, drift_ppm, drift_period_ps / 1.0e6, skew_bits, lane_delay[0], lane_delay[1],
                 lane_delay[2], lane_delay[3], lane_delay[4], lane_delay[5], lane_delay[6], lane_delay[7]);
        if (lane_offsets)
            $display("link %0s: lane data edges at %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f ps into the bit",
                     HALF, lane_time[0], lane_time[1], lane_time[2], lane_time[3], lane_time[4], lane_time[5],
                     lane_time[6], lane_time[7]);

        // start offset between the halves
        edge_time = 100000.0 + skew_bits * NOMINAL_BIT_PS;
        #(edge_time - $realtime);

        forever begin
            clock_stops;
            next_word(word);
            words_sent = words_sent + 1;

            // lane i carries word[4i+3:4i], most significant bit first
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
                for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1)
                    lane_bits[lane_index] = word[4 * lane_index + bit_index];
                send_bit(lane_bits);
            end
            if (row_frame_ending) begin
                row_frame_ending = 0;
                last_row_end_ps = $time;
            end
        end
    end

    always @(posedge report) begin
        $display("link %0s: %0d frames sent, %0d replayed, %0d corrupted, %0d lost, %0d timeouts, %0d trainings, back channel %0d good %0d bad",
                 HALF, frames_first, frames_replayed, frames_corrupted, frames_lost, timeouts, trainings, bc_good, bc_bad);
        $display("link %0s: query %0d, next sequence %0d, acknowledged %0d, limit %0d, run %0d, tag %02x, training %0d",
                 HALF, current_query, next_sequence, acked, limit, bc_run, bc_tag, training);
        if (window_armed)
            $display("link %0s: %0d rows in the rate window, %0d words (%0.1f us) waiting for credit", HALF,
                     window_rows, credit_wait_words, credit_wait_words * 4.0 * NOMINAL_BIT_PS / 1.0e6);
    end

endmodule
