`timescale 1ns / 1ps
module link_tx_model #(
    parameter FRAMES = 1024
) (
    output reg       link_clk,
    output reg [7:0] link_data,
    input  wire      bc_clk,
    input  wire      bc_data
);

    localparam real HALF_BIT = 0.8333;
    localparam [31:0] IDLE_WORD = 32'hC5C5C5C5;

    // scenario controls
    reg        running;
    integer    skew [0:7];
    integer    junk_words;
    integer    idle_gap;
    reg        rewind;
    reg [31:0] error_mask;

    // back channel as last decoded
    reg [63:0] bc_shift;
    reg        bc_train;
    reg        bc_aligned;
    reg [1:0]  bc_replay;
    reg        bc_run;
    reg [7:0]  bc_tag;
    reg [15:0] bc_limit;
    reg [15:0] bc_ack;
    integer    bc_words;
    integer    bc_bad_words;
    reg        bc_locked;
    integer    bc_bits;

    // frame store, indexed by sequence number since training
    reg [31:0] store [0:FRAMES*34-1];
    integer    frame_length [0:FRAMES-1];
    integer    corrupt_count [0:FRAMES-1];
    integer    queued;
    integer    send_sequence;
    integer    sent_max;
    integer    sends;
    integer    go_backs;
    integer    trainings;

    // the query whose first frame has been made
    reg        query_started;
    reg [7:0]  query_tag;
    integer    dropped;

    reg        in_training;
    reg [1:0]  train_position;
    reg        in_frame;
    integer    frame_sequence;
    integer    frame_word;
    reg [1:0]  replay_seen;
    reg [15:0] ack_seen;
    integer    ack_quiet;
    integer    gap_left;

    reg [63:0] lane_stream [0:7];
    reg [31:0] current_word;
    integer    bit_position;
    integer    lane;
    integer    index;

    function [31:0] crc32_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer bit_index;
        begin
            crc32_byte = crc;
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
                crc32_byte = {crc32_byte[30:0], 1'b0} ^ ((crc32_byte[31] ^ data[bit_index]) ? 32'h04C11DB7 : 32'd0);
        end
    endfunction

    function [31:0] crc32_word;
        input [31:0] crc;
        input [31:0] data;
        begin
            crc32_word = crc32_byte(crc32_byte(crc32_byte(crc32_byte(crc, data[31:24]), data[23:16]), data[15:8]), data[7:0]);
        end
    endfunction

    function [7:0] crc8_byte;
        input [7:0] crc;
        input [7:0] data;
        integer bit_index;
        begin
            crc8_byte = crc;
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
                crc8_byte = {crc8_byte[6:0], 1'b0} ^ ((crc8_byte[7] ^ data[bit_index]) ? 8'h07 : 8'd0);
        end
    endfunction

    function [7:0] crc8_word;
        input [55:0] data;
        integer byte_index;
        begin
            crc8_word = 8'd0;
            for (byte_index = 6; byte_index >= 0; byte_index = byte_index - 1)
                crc8_word = crc8_byte(crc8_word, data[8*byte_index +: 8]);
        end
    endfunction

    initial begin
        running = 1'b1;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            skew[lane] = 0;
            lane_stream[lane] = 64'd0;
        end
        junk_words = 0;
        idle_gap = 0;
        rewind = 1'b0;
        error_mask = 32'h00000001;
        bc_shift = 64'd0;
        bc_train = 1'b1;
        bc_aligned = 1'b0;
        bc_replay = 2'd0;
        bc_run = 1'b0;
        bc_tag = 8'd0;
        query_started = 1'b0;
        query_tag = 8'd0;
        dropped = 0;
        bc_limit = 16'd0;
        bc_ack = 16'd0;
        bc_words = 0;
        bc_bad_words = 0;
        bc_locked = 1'b0;
        bc_bits = 0;
        queued = 0;
        send_sequence = 0;
        sent_max = 0;
        sends = 0;
        go_backs = 0;
        trainings = 0;
        in_training = 1'b1;
        train_position = 2'd0;
        in_frame = 1'b0;
        frame_sequence = 0;
        frame_word = 0;
        replay_seen = 2'd0;
        ack_seen = 16'd0;
        ack_quiet = 0;
        gap_left = 0;
        current_word = 32'd0;
        bit_position = 0;
        link_clk = 1'b0;
        link_data = 8'd0;
        for (index = 0; index < FRAMES; index = index + 1)
            corrupt_count[index] = 0;
    end

    // back channel, sampled on the rising edge, hunting for a good word and then kept in step
    always @(posedge bc_clk) begin
        bc_shift = {bc_shift[62:0], bc_data};
        bc_bits = bc_bits + 1;
        if (bc_locked ? bc_bits == 64 : bc_shift[63:56] == 8'h5A) begin
            bc_bits = 0;
            if (bc_shift[63:56] == 8'h5A && crc8_word(bc_shift[63:8]) == bc_shift[7:0]) begin
                bc_locked = 1'b1;
                bc_train = bc_shift[55];
                bc_aligned = bc_shift[54];
                bc_replay = bc_shift[53:52];
                bc_run = bc_shift[51];
                bc_tag = bc_shift[15:8];
                bc_limit = bc_shift[47:32];
                bc_ack = bc_shift[31:16];
                bc_words = bc_words + 1;
                if (query_started && !(bc_run && bc_tag == query_tag)) begin
                    dropped = dropped + queued - sent_max;
                    queued = sent_max;
                    query_started = 1'b0;
                end
            end else if (bc_locked) begin
                bc_locked = 1'b0;
                bc_bad_words = bc_bad_words + 1;
            end
        end
    end

    // scenario interface
    // training drops the frames made so far and numbers the rest of the query from 0
    task restart_store;
        integer word_index;
        integer moved;
        reg [31:0] crc;
        begin
            for (moved = 0; moved < queued - sent_max; moved = moved + 1) begin
                frame_length[moved] = frame_length[sent_max + moved];
                corrupt_count[moved] = corrupt_count[sent_max + moved];
                store[moved*34] = {store[(sent_max + moved)*34][31:16], moved[15:0]};
                crc = crc32_word(32'hFFFFFFFF, store[moved*34]);
                for (word_index = 1; word_index < frame_length[moved] - 1; word_index = word_index + 1) begin
                    store[moved*34 + word_index] = store[(sent_max + moved)*34 + word_index];
                    crc = crc32_word(crc, store[moved*34 + word_index]);
                end
                store[moved*34 + frame_length[moved] - 1] = crc;
            end
            for (index = queued - sent_max; index < FRAMES; index = index + 1)
                corrupt_count[index] = 0;
            queued = queued - sent_max;
            send_sequence = 0;
            sent_max = 0;
            in_frame = 1'b0;
            ack_seen = 16'd0;
            ack_quiet = 0;
        end
    endtask

    task add_frame;
        input [3:0]   frame_type;
        input [3:0]   count;
        input [7:0]   tag;
        input integer body_words;
        input [1023:0] body;
        integer word_index;
        reg [31:0] crc;
        reg [31:0] header;
        begin
            header = {frame_type, count, tag, queued[15:0]};
            store[queued*34] = header;
            crc = crc32_word(32'hFFFFFFFF, header);
            for (word_index = 0; word_index < body_words; word_index = word_index + 1) begin
                store[queued*34 + 1 + word_index] = body[1023 - 32*word_index -: 32];
                crc = crc32_word(crc, body[1023 - 32*word_index -: 32]);
            end
            store[queued*34 + 1 + body_words] = crc;
            frame_length[queued] = body_words + 2;
            queued = queued + 1;
        end
    endtask

    function credit_available;
        input integer frame_number;
        reg [15:0] room;
        begin
            room = bc_limit - frame_number[15:0];
            credit_available = room >= 16'd1 && room <= 16'd32768;
        end
    endfunction

    // one link word per four bit times
    task next_word;
        begin
            if (bc_train && !in_training) begin
                in_training = 1'b1;
                train_position = 2'd0;
                trainings = trainings + 1;
                restart_store;
            end

            if (in_training) begin
                case (train_position)
                    2'd0: current_word = 32'h88888888;
                    2'd2: current_word = 32'hFFFFFFFF;
                    default: current_word = 32'h00000000;
                endcase
                train_position = train_position + 2'd1;
                if (train_position == 2'd0 && !bc_train && bc_aligned) begin
                    in_training = 1'b0;
                    replay_seen = bc_replay;
                end
            end else if (in_frame) begin
                // a planted error flips a bit of the first body word, so the CRC no longer matches
                current_word = store[frame_sequence*34 + frame_word];
                if (frame_word == 1 && corrupt_count[frame_sequence] > 0)
                    current_word = current_word ^ error_mask;
                frame_word = frame_word + 1;
                if (frame_word == frame_length[frame_sequence]) begin
                    in_frame = 1'b0;
                    if (corrupt_count[frame_sequence] > 0)
                        corrupt_count[frame_sequence] = corrupt_count[frame_sequence] - 1;
                    gap_left = idle_gap;
                end
            end else if (junk_words > 0) begin
                current_word = 32'h3C0FF0E1 ^ junk_words;
                junk_words = junk_words - 1;
            end else begin
                // go back on a new replay count, a silent acknowledgment or a rewind from the scenario
                if (bc_replay != replay_seen) begin
                    replay_seen = bc_replay;
                    send_sequence = bc_ack;
                    go_backs = go_backs + 1;
                end else if (ack_quiet >= 4096) begin
                    send_sequence = bc_ack;
                    ack_quiet = 0;
                    go_backs = go_backs + 1;
                end else if (rewind) begin
                    rewind = 1'b0;
                    send_sequence = send_sequence > 2 ? send_sequence - 2 : 0;
                end

                if (gap_left > 0) begin
                    current_word = IDLE_WORD;
                    gap_left = gap_left - 1;
                end else if (send_sequence < queued &&
                             (send_sequence < sent_max ||
                              (credit_available(send_sequence) && bc_run &&
                               bc_tag == store[send_sequence*34][23:16]))) begin
                    in_frame = 1'b1;
                    frame_sequence = send_sequence;
                    frame_word = 1;
                    current_word = store[send_sequence*34];
                    if (send_sequence == sent_max) begin
                        query_started = store[send_sequence*34][31:28] == 4'd1;
                        query_tag = store[send_sequence*34][23:16];
                    end
                    send_sequence = send_sequence + 1;
                    if (send_sequence > sent_max)
                        sent_max = send_sequence;
                    sends = sends + 1;
                end else begin
                    current_word = IDLE_WORD;
                end
            end

            if (bc_ack != ack_seen || bc_ack == sent_max[15:0]) begin
                ack_seen = bc_ack;
                ack_quiet = 0;
            end else begin
                ack_quiet = ack_quiet + 1;
            end
        end
    endtask

    // clock edges every bit time, data edges half a bit later
    initial begin
        forever begin
            #(HALF_BIT);
            if (running)
                link_clk = ~link_clk;
            #(HALF_BIT);
            if (running) begin
                if (bit_position == 0)
                    next_word;
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    lane_stream[lane] = {lane_stream[lane][62:0], current_word[4*lane + 3 - bit_position]};
                    link_data[lane] = lane_stream[lane][skew[lane]];
                end
                bit_position = (bit_position + 1) % 4;
            end
        end
    end

endmodule
