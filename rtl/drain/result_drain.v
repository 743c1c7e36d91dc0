module result_drain (
    input  wire         clock,
    input  wire         reset_n,

    input  wire         drain_go,
    input  wire [7:0]   drain_status,
    input  wire         drain_merge,
    input  wire         merge_end,
    input  wire         pass_go,
    output reg          pass_done,
    input  wire [7:0]   query_tag,
    input  wire         query_order,
    input  wire [15:0]  result_ack,
    input  wire         resend,
    input  wire [15:0]  resend_sequence,
    input  wire         abort,
    output reg          drain_finished,
    output wire [15:0]  next_sequence,
    output reg  [31:0]  groups_sent,
    output reg  [31:0]  rows_sent,

    output wire [5:0]   engine_drain_start,
    input  wire [5:0]   engine_drain_done,
    input  wire [5:0]   engine_out_valid,
    output wire [5:0]   engine_out_ready,
    input  wire [5:0]   engine_out_header,
    input  wire [383:0] engine_out_key,
    input  wire [29:0]  engine_out_fill,
    input  wire [383:0] engine_out_rank,

    input  wire [47:0]  card_mac,
    input  wire [47:0]  host_mac,

    output wire         result_valid,
    input  wire         result_ready,
    output wire [31:0]  result_data,
    output wire         result_last,
    output wire [1:0]   result_bytes
);

    localparam LAST_ENGINE = 3'd5;
    localparam SLOT_WORDS  = 10'd341;
    localparam ETHERTYPE   = 16'h88B5;
    localparam KIND_DATA   = 8'h10;
    localparam KIND_END    = 8'h11;
    localparam STATUS_DONE = 8'h01;

    localparam IDLE         = 4'd0;
    localparam ENGINE_START = 4'd1;
    localparam HEADER       = 4'd2;
    localparam RANKS        = 4'd3;
    localparam PLACE        = 4'd4;
    localparam OPEN         = 4'd5;
    localparam EMIT         = 4'd6;
    localparam CLOSE        = 4'd7;
    localparam END_WAIT     = 4'd8;
    localparam END_WRITE    = 4'd9;
    localparam ACK_WAIT     = 4'd10;
    localparam PASS_WAIT    = 4'd11;

    localparam EMIT_KEY_HIGH = 3'd0;
    localparam EMIT_KEY_LOW  = 3'd1;
    localparam EMIT_FILL     = 3'd2;
    localparam EMIT_COUNT    = 3'd3;
    localparam EMIT_ROWS     = 3'd4;

    // bytes in frame order, each least significant bit first
    function [31:0] crc32_word;
        input [31:0] running_crc;
        input [31:0] record_word;
        integer byte_index;
        integer bit_index;
        begin
            crc32_word = running_crc;
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    crc32_word = (crc32_word[0] ^ record_word[24 - 8 * byte_index + bit_index]) ?
                                 ((crc32_word >> 1) ^ 32'hEDB88320) : (crc32_word >> 1);
        end
    endfunction

    // sequence numbers wrap, so order is taken from the sign of the difference
    function precedes;
        input [15:0] first;
        input [15:0] second;
        precedes = first - second >= 16'h8000;
    endfunction

    function [9:0] slot_base;
        input [1:0] slot;
        begin
            case (slot)
                2'd0:    slot_base = 10'd0;
                2'd1:    slot_base = SLOT_WORDS;
                default: slot_base = 2 * SLOT_WORDS;
            endcase
        end
    endfunction

    reg  [3:0]  state;
    reg         go_pending;
    reg         merging;
    reg         pass_pending;
    reg         end_pending;
    reg  [7:0]  tag;
    reg         order;
    reg  [7:0]  status;

    // frame store, 1,024 words in two block RAMs
    reg  [31:0] frames [0:1023];
    reg         store_write;
    reg  [9:0]  store_write_address;
    reg  [31:0] store_write_data;
    reg         store_crc;
    wire        store_read;
    reg  [9:0]  store_read_address;
    reg  [31:0] store_read_data;

    always @(posedge clock) begin
        if (store_write)
            frames[store_write_address] <= store_write_data;
        if (store_read)
            store_read_data <= frames[store_read_address];
    end

    // engine selection
    // The six-way select takes three LUTs per bit instead of four. Each of its steps
    // passes a select bit on to the next when its own inputs are not chosen, which needs
    // engine_low (engine below 2) from a flop of its own and holds because engines 6 and
    // 7 never occur.
    function select_bit(input [5:0] value, input [2:0] number, input low);
        reg upper;
        reg middle;
        begin
            upper = number[2] ? (number[0] ? value[5] : value[4]) : number[0];
            middle = number[1] ? (upper ? value[3] : value[2]) : upper;
            select_bit = low ? (middle ? value[1] : value[0]) : middle;
        end
    endfunction

    reg  [2:0]  engine;
    reg         engine_low;
    reg         engine_done_seen;
    wire        taking = state == HEADER || state == RANKS;
    wire        beat_valid = select_bit(engine_out_valid, engine, engine_low);
    wire        beat_header = select_bit(engine_out_header, engine, engine_low);
    wire [63:0] engine_key;
    wire [63:0] engine_rank;
    wire [4:0]  engine_fill;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : word_bits
            wire [5:0] key_column;
            wire [5:0] rank_column;
            genvar source;
            for (source = 0; source < 6; source = source + 1) begin : sources
                assign key_column[source] = engine_out_key[64 * source + bit_index];
                assign rank_column[source] = engine_out_rank[64 * source + bit_index];
            end
            assign engine_key[bit_index] = select_bit(key_column, engine, engine_low);
            assign engine_rank[bit_index] = select_bit(rank_column, engine, engine_low);
        end
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : fill_bits
            wire [5:0] fill_column;
            genvar source;
            for (source = 0; source < 6; source = source + 1) begin : sources
                assign fill_column[source] = engine_out_fill[5 * source + bit_index];
            end
            assign engine_fill[bit_index] = select_bit(fill_column, engine, engine_low);
        end
    endgenerate

`ifndef SYNTHESIS
    // checked from the first reset on, because the flops start unknown or zero
    reg engine_checked;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            engine_checked <= 1'b1;

    always @(posedge clock)
        if (engine_checked && (engine > LAST_ENGINE || engine_low != (engine < 3'd2)))
            $fatal(1, "result_drain: engine %0d with engine_low %0d", engine, engine_low);
`endif

    wire        beat = taking && beat_valid;

    assign engine_drain_start = state == ENGINE_START ? 6'd1 << engine : 6'd0;
    assign engine_out_ready = taking ? 6'd1 << engine : 6'd0;

    // record being collected
    reg  [63:0] key;
    reg  [4:0]  fill;
    reg  [31:0] row_count;
    reg         saturated;
    reg  [4:0]  rank_count;
    reg  [2:0]  emit_step;
    reg  [4:0]  row_index;
    reg         row_low;

    // frame being built
    reg  [15:0] build_sequence;
    reg  [1:0]  make_slot;
    reg         frame_open;
    reg  [9:0]  write_offset;
    reg  [2:0]  header_index;
    reg  [7:0]  record_count;
    reg         engines_finished;
    reg  [31:0] crc;
    reg  [15:0] made;
    reg  [47:0] frame_card;
    reg  [1:0]  slot_of [0:3];
    reg  [8:0]  length_of [0:3];

    // frames are found by the low bits of their sequence number, which differ
    // among the three that the window holds
    always @(posedge clock)
        if (state == CLOSE || (state == END_WRITE && header_index == 3'd7)) begin
            slot_of[build_sequence[1:0]] <= make_slot;
            length_of[build_sequence[1:0]] <= state == CLOSE ? write_offset[8:0] : 9'd8;
        end

    wire [15:0] ahead_of_ack = build_sequence - result_ack;
    wire        window_open = ahead_of_ack[15] || ahead_of_ack < 16'd3;
    wire [9:0]  record_words = {4'd0, fill, 1'b0} + 10'd4;
    wire        record_fits = write_offset + record_words <= SLOT_WORDS;

    // rank buffer
    // The block RAM is read a row ahead into rank_fetched and copied to row_rank as
    // row_index moves, so that its slow output reaches a flop and not the word select.
    (* ram_style = "block" *)
    reg  [63:0] ranks [0:31];
    reg  [63:0] rank_fetched;
    reg  [63:0] row_rank;
    wire        record_placed = state == PLACE && frame_open && record_fits;
    wire        record_first_word = state == EMIT && emit_step == EMIT_KEY_HIGH;
    wire        row_done = state == EMIT && emit_step == EMIT_ROWS && row_low;
    wire        rank_fetch = record_placed || record_first_word || row_done;
    wire [4:0]  rank_fetch_index = record_placed ? fill - 1'b1 :
                                   record_first_word ? row_index - 1'b1 : row_index - 5'd2;

    always @(posedge clock) begin
        if (state == RANKS && beat)
            ranks[rank_count] <= engine_rank;
        if (rank_fetch)
            rank_fetched <= ranks[rank_fetch_index];
        if (record_first_word || row_done)
            row_rank <= rank_fetched;
    end

    // sender state
    reg         sending;
    reg  [1:0]  send_slot;
    wire        slot_busy = sending && send_slot == make_slot;

    assign next_sequence = made;

    // words written this cycle
    reg  [3:0]  word_select;
    reg  [31:0] word_data;
    wire        word_write = state == OPEN || state == END_WRITE || state == EMIT || state == CLOSE;
    wire        word_record = state == EMIT;
    wire [9:0]  word_offset = state == EMIT ? write_offset : state == CLOSE ? 10'd4 : {7'd0, header_index};

    always @(*) begin
        case (state)
            EMIT:
                case (emit_step)
                    EMIT_KEY_HIGH: word_select = 4'd8;
                    EMIT_KEY_LOW:  word_select = 4'd9;
                    EMIT_FILL:     word_select = 4'd10;
                    EMIT_COUNT:    word_select = 4'd11;
                    default:       word_select = row_low ? 4'd13 : 4'd12;
                endcase
            CLOSE:   word_select = 4'd15;
            default: word_select = {1'b0, header_index};
        endcase
        case (word_select)
            4'd0:    word_data = 32'd0;
            4'd1:    word_data = {16'd0, frame_card[47:32]};
            4'd2:    word_data = frame_card[31:0];
            4'd3:    word_data = {ETHERTYPE, state == OPEN ? KIND_DATA : KIND_END, tag};
            4'd4:    word_data = {build_sequence, status, 8'd0};
            4'd5:    word_data = groups_sent;
            4'd6:    word_data = rows_sent;
            4'd7:    word_data = ~crc;
            4'd8:    word_data = key[63:32];
            4'd9:    word_data = key[31:0];
            4'd10:   word_data = {3'd0, fill, 7'd0, saturated, 16'd0};
            4'd11:   word_data = row_count;
            4'd12:   word_data = row_rank[63:32] ^ {32{order}};
            4'd13:   word_data = ~row_rank[31:0];
            default: word_data = {build_sequence, record_count, 8'd0};
        endcase
    end

    // the crc is taken from the registered word, so it trails the record by one cycle
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            store_write <= 1'b0;
            store_write_address <= 10'd0;
            store_write_data <= 32'd0;
            store_crc <= 1'b0;
        end else begin
            store_write <= word_write;
            store_write_address <= slot_base(make_slot) + word_offset;
            store_write_data <= word_data;
            store_crc <= word_record;
        end
    end

    // frame builder
    wire [2:0] next_engine = engine + 1'b1;
    wire [1:0] next_slot = make_slot == 2'd2 ? 2'd0 : make_slot + 1'b1;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            go_pending <= 1'b0;
            merging <= 1'b0;
            pass_pending <= 1'b0;
            end_pending <= 1'b0;
            pass_done <= 1'b0;
            key <= 64'd0;
            tag <= 8'd0;
            order <= 1'b0;
            status <= 8'd0;
            engine <= 3'd0;
            engine_low <= 1'b1;
            engine_done_seen <= 1'b0;
            fill <= 5'd0;
            row_count <= 32'd0;
            saturated <= 1'b0;
            rank_count <= 5'd0;
            emit_step <= EMIT_KEY_HIGH;
            row_index <= 5'd0;
            row_low <= 1'b0;
            build_sequence <= 16'd0;
            made <= 16'd0;
            frame_card <= 48'd0;
            make_slot <= 2'd0;
            frame_open <= 1'b0;
            write_offset <= 10'd0;
            header_index <= 3'd0;
            record_count <= 8'd0;
            engines_finished <= 1'b0;
            crc <= 32'hFFFFFFFF;
            groups_sent <= 32'd0;
            rows_sent <= 32'd0;
            drain_finished <= 1'b0;
        end else begin
            drain_finished <= 1'b0;
            pass_done <= 1'b0;

            // made trails build_sequence by one cycle, so the last word of a frame is
            // in the store before the sender can see the frame
            made <= build_sequence;

            if (store_crc)
                crc <= crc32_word(crc, store_write_data);

            if (state == ENGINE_START)
                engine_done_seen <= 1'b0;
            else if (select_bit(engine_drain_done, engine, engine_low))
                engine_done_seen <= 1'b1;

            if (drain_go && state == IDLE)
                go_pending <= 1'b1;

            // merge passes may be asked for before the drain has left idle
            if (pass_go)
                pass_pending <= 1'b1;
            if (merge_end)
                end_pending <= 1'b1;

            if (abort) begin
                state <= IDLE;
                go_pending <= 1'b0;
                pass_pending <= 1'b0;
                end_pending <= 1'b0;
                frame_open <= 1'b0;
            end else begin
                case (state)
                    IDLE:
                        // a frame still leaving from an aborted query keeps the store busy
                        if (go_pending && !sending) begin
                            go_pending <= 1'b0;
                            tag <= query_tag;
                            order <= query_order;
                            status <= drain_status;
                            merging <= drain_merge;
                            engine <= 3'd0;
                            engine_low <= 1'b1;
                            build_sequence <= 16'd0;
                            made <= 16'd0;
                            make_slot <= 2'd0;
                            frame_open <= 1'b0;
                            engines_finished <= 1'b0;
                            crc <= 32'hFFFFFFFF;
                            groups_sent <= 32'd0;
                            rows_sent <= 32'd0;
                            header_index <= 3'd0;
                            if (drain_status != STATUS_DONE)
                                state <= END_WAIT;
                            else if (drain_merge)
                                state <= PASS_WAIT;
                            else
                                state <= ENGINE_START;
                        end

                    PASS_WAIT:
                        if (pass_pending) begin
                            pass_pending <= 1'b0;
                            engine <= 3'd0;
                            engine_low <= 1'b1;
                            state <= ENGINE_START;
                        end else if (end_pending) begin
                            end_pending <= 1'b0;
                            status <= drain_status;
                            engines_finished <= 1'b1;
                            state <= frame_open ? CLOSE : END_WAIT;
                        end

                    ENGINE_START:
                        state <= HEADER;

                    HEADER:
                        if (beat) begin
                            if (beat_header) begin
                                key <= engine_key;
                                fill <= engine_fill;
                                row_count <= engine_rank[31:0];
                                saturated <= &engine_rank[31:0];
                                rank_count <= 5'd0;
                                if (engine_fill != 5'd0)
                                    state <= RANKS;
                            end
                        end else if (engine_done_seen) begin
                            if (engine == LAST_ENGINE && merging) begin
                                pass_done <= 1'b1;
                                state <= PASS_WAIT;
                            end else if (engine == LAST_ENGINE) begin
                                engines_finished <= 1'b1;
                                state <= frame_open ? CLOSE : END_WAIT;
                            end else begin
                                engine <= next_engine;
                                engine_low <= next_engine < 3'd2;
                                state <= ENGINE_START;
                            end
                        end

                    RANKS:
                        if (beat) begin
                            rank_count <= rank_count + 1'b1;
                            if (rank_count == fill - 1'b1)
                                state <= PLACE;
                        end

                    PLACE:
                        if (frame_open) begin
                            if (record_fits) begin
                                emit_step <= EMIT_KEY_HIGH;
                                row_index <= fill - 1'b1;
                                row_low <= 1'b0;
                                state <= EMIT;
                            end else begin
                                state <= CLOSE;
                            end
                        end else if (window_open && !slot_busy) begin
                            header_index <= 3'd0;
                            frame_card <= card_mac;
                            state <= OPEN;
                        end

                    OPEN: begin
                        header_index <= header_index + 1'b1;
                        if (header_index == 3'd3) begin
                            frame_open <= 1'b1;
                            write_offset <= 10'd5;
                            record_count <= 8'd0;
                            state <= PLACE;
                        end
                    end

                    EMIT: begin
                        write_offset <= write_offset + 1'b1;
                        if (emit_step != EMIT_ROWS) begin
                            emit_step <= emit_step + 1'b1;
                        end else begin
                            row_low <= !row_low;
                            if (row_low) begin
                                row_index <= row_index - 1'b1;
                                if (row_index == 5'd0) begin
                                    record_count <= record_count + 1'b1;
                                    groups_sent <= groups_sent + 1'b1;
                                    rows_sent <= rows_sent + {27'd0, fill};
                                    state <= HEADER;
                                end
                            end
                        end
                    end

                    CLOSE: begin
                        build_sequence <= build_sequence + 1'b1;
                        make_slot <= next_slot;
                        frame_open <= 1'b0;
                        header_index <= 3'd0;
                        state <= engines_finished ? END_WAIT : PLACE;
                    end

                    END_WAIT:
                        if (window_open && !slot_busy) begin
                            frame_card <= card_mac;
                            state <= END_WRITE;
                        end

                    END_WRITE: begin
                        header_index <= header_index + 1'b1;
                        if (header_index == 3'd7) begin
                            build_sequence <= build_sequence + 1'b1;
                            make_slot <= next_slot;
                            state <= ACK_WAIT;
                        end
                    end

                    ACK_WAIT: begin
                        // build_sequence is now one past the end frame
                        if (ahead_of_ack == 16'd0 || ahead_of_ack[15]) begin
                            drain_finished <= 1'b1;
                            state <= IDLE;
                        end
                    end

                    default:
                        state <= IDLE;
                endcase
            end
        end
    end

    // frame sender
    reg  [15:0] send_sequence;
    reg         resend_pending;
    reg  [15:0] resend_from;
    reg  [8:0]  send_remaining;
    reg         read_in_flight;
    reg         read_in_flight_last;
    reg  [1:0]  read_position;
    reg  [1:0]  read_in_flight_header;
    reg  [1:0]  queue_level;
    reg  [34:0] queue_head;
    reg  [34:0] queue_next;
    reg  [15:0] send_host_low;

    wire [15:0] send_past_ack = send_sequence - result_ack;
    wire        send_in_window = send_past_ack < 16'd3;
    wire        send_made = precedes(send_sequence, made);
    wire        building = state != IDLE;
    wire [1:0]  start_slot = slot_of[send_sequence[1:0]];
    wire        start = !sending && !resend_pending && building && !send_past_ack[15] &&
                        send_in_window && send_made;

    assign store_read = sending && send_remaining != 9'd0 &&
                        queue_level + {1'b0, read_in_flight} < 2'd2;

    wire pop = result_valid && result_ready;
    wire push = read_in_flight;
    wire go_taken = state == IDLE && go_pending && !sending && !abort;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sending <= 1'b0;
            send_slot <= 2'd0;
            send_sequence <= 16'd0;
            resend_pending <= 1'b0;
            resend_from <= 16'd0;
            send_remaining <= 9'd0;
            store_read_address <= 10'd0;
            read_in_flight <= 1'b0;
            read_in_flight_last <= 1'b0;
            read_position <= 2'd0;
            read_in_flight_header <= 2'd0;
        end else begin
            read_in_flight <= store_read;
            if (store_read) begin
                store_read_address <= store_read_address + 1'b1;
                send_remaining <= send_remaining - 1'b1;
                read_in_flight_last <= send_remaining == 9'd1;
                read_in_flight_header <= {read_position == 2'd1, read_position == 2'd0};
                if (read_position != 2'd2)
                    read_position <= read_position + 1'b1;
            end

            if (resend) begin
                resend_pending <= 1'b1;
                resend_from <= resend_sequence;
            end

            if (go_taken) begin
                send_sequence <= 16'd0;
                resend_pending <= 1'b0;
            end else if (sending) begin
                // a started frame runs to its last word even through an abort, because
                // the transmit arbiter holds the line until result_last
                if (pop && result_last) begin
                    sending <= 1'b0;
                    send_sequence <= send_sequence + 1'b1;
                end
            end else if (resend_pending) begin
                if (!resend)
                    resend_pending <= 1'b0;
                send_sequence <= resend_from;
            end else if (send_past_ack[15]) begin
                send_sequence <= result_ack;
            end else if (start) begin
                sending <= 1'b1;
                send_slot <= start_slot;
                store_read_address <= slot_base(start_slot);
                send_remaining <= length_of[send_sequence[1:0]];
                read_position <= 2'd0;
            end
        end
    end

    // two-word queue behind the block RAM output
    wire [34:0] read_entry = {read_in_flight_header, read_in_flight_last, store_read_data};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_level <= 2'd0;
            queue_head <= 35'd0;
            queue_next <= 35'd0;
        end else begin
            queue_level <= queue_level + {1'b0, push} - {1'b0, pop};
            if (pop) begin
                if (queue_level == 2'd2)
                    queue_head <= queue_next;
                else if (push)
                    queue_head <= read_entry;
            end else if (push && queue_level == 2'd0) begin
                queue_head <= read_entry;
            end
            if (push && (queue_level == 2'd2 || (queue_level == 2'd1 && !pop)))
                queue_next <= read_entry;
        end
    end

    // destination address
    // The host address is put in as the first word leaves rather than when the frame
    // is built, so that frames built or sent again after a host move reach the new host.
    // The low half is held from that word, so one frame never carries parts of two.
    wire head_first = queue_head[33];
    wire head_second = queue_head[34];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            send_host_low <= 16'd0;
        else if (pop && head_first)
            send_host_low <= host_mac[15:0];
    end

    assign result_valid = queue_level != 2'd0;
    assign result_data = head_first ? host_mac[47:16] :
                         head_second ? {send_host_low, queue_head[15:0]} : queue_head[31:0];
    assign result_last = queue_head[32];
    assign result_bytes = 2'd0;

endmodule
