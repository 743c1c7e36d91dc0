module spill_writer #(
    parameter CHUNKS = 65024
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         clear,
    input  wire         enable,
    input  wire [4:0]   query_limit,

    input  wire [5:0]   spill_request,
    output reg  [5:0]   spill_grant,
    input  wire [5:0]   spill_valid,
    input  wire [5:0]   spill_first,
    input  wire [5:0]   spill_last,
    input  wire [383:0] spill_data,
    input  wire [29:0]  spill_fill,
    input  wire [191:0] spill_count,

    output reg          spilled,
    output reg          overflow,
    output wire         idle,

    output wire         table_read,
    output wire [9:0]   table_address,
    input  wire [27:0]  table_read_data,
    output wire         table_write,
    output wire [27:0]  table_write_data,

    output reg          command_valid,
    input  wire         command_ready,
    output reg  [23:0]  command_address,
    output reg  [6:0]   command_length,

    output reg          write_valid,
    input  wire         write_ready,
    output reg  [31:0]  write_data,

    input  wire         initialized
);

    localparam FIRST_CHUNK = 17'd512;
    localparam [16:0] END_CHUNK = FIRST_CHUNK + CHUNKS[16:0];
    // at N = 31 the count table takes the top 1,024 chunks
    localparam WIDE_CHUNKS = CHUNKS < 64000 ? CHUNKS : 64000;
    localparam [16:0] WIDE_END_CHUNK = FIRST_CHUNK + WIDE_CHUNKS[16:0];

    localparam IDLE    = 3'd0;
    localparam RECEIVE = 3'd1;
    localparam LOOKUP  = 3'd2;
    localparam ENTRY   = 3'd3;
    localparam PLACE   = 3'd4;
    localparam WAIT    = 3'd5;

    reg [2:0] state;

    // beats of the granted engine, or of the owner once started
    reg  [5:0]  owner;
    wire [5:0]  select = state == RECEIVE ? owner : spill_grant;
    wire        start = state == IDLE && |(spill_grant & spill_request);
    wire        taking = start || state == RECEIVE;

    reg         select_valid;
    reg         select_first;
    reg         select_last;
    integer     engine;

    always @(*) begin
        select_valid = 1'b0;
        select_first = 1'b0;
        select_last = 1'b0;
        for (engine = 0; engine < 6; engine = engine + 1)
            if (select[engine]) begin
                select_valid = select_valid | spill_valid[engine];
                select_first = select_first | spill_first[engine];
                select_last = select_last | spill_last[engine];
            end
    end

    // The data of a beat are used only when the beat is valid, so they need no zero when
    // no engine is selected. They take a six-way select of three LUTs per bit instead of
    // four, whose steps pass a select bit on to the next when their own inputs are not
    // chosen. That needs a flop for engines 0 and 1 and holds because engines 6 and 7
    // never occur.
    reg  [2:0]  grant_number;
    reg         grant_low;
    reg  [2:0]  owner_number;
    reg         owner_low;
    wire [2:0]  select_number = state == RECEIVE ? owner_number : grant_number;
    wire        select_low = state == RECEIVE ? owner_low : grant_low;

    function select_bit(input [5:0] value, input [2:0] number, input low);
        reg upper;
        reg middle;
        begin
            upper = number[2] ? (number[0] ? value[5] : value[4]) : number[0];
            middle = number[1] ? (upper ? value[3] : value[2]) : upper;
            select_bit = low ? (middle ? value[1] : value[0]) : middle;
        end
    endfunction

    wire [605:0] source_words;
    wire [100:0] select_word;

    genvar source;
    genvar bit_index;
    generate
        for (source = 0; source < 6; source = source + 1) begin : sources
            assign source_words[101*source +: 101] =
                {spill_count[32*source +: 32], spill_fill[5*source +: 5], spill_data[64*source +: 64]};
        end
        for (bit_index = 0; bit_index < 101; bit_index = bit_index + 1) begin : select_bits
            wire [5:0] column = {source_words[505 + bit_index], source_words[404 + bit_index],
                                 source_words[303 + bit_index], source_words[202 + bit_index],
                                 source_words[101 + bit_index], source_words[bit_index]};
            assign select_word[bit_index] = select_bit(column, select_number, select_low);
        end
    endgenerate

`ifndef SYNTHESIS
    // checked from the first reset on, because the flops start unknown or zero
    reg select_checked;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            select_checked <= 1'b1;

    always @(posedge clock)
        if (select_checked && select != 6'd0 &&
                (select != 6'd1 << select_number || select_low != (select_number < 3'd2)))
            $fatal(1, "spill_writer: select %b with engine number %0d and low %0d", select, select_number, select_low);
`endif

    wire [63:0] select_data = select_word[63:0];
    wire [4:0]  select_fill = select_word[68:64];
    wire [31:0] select_count = select_word[100:69];

    // The selected beat is taken into flops before it is used, because the engines'
    // spill ports are spread over the die. A fragment therefore lands a cycle later.
    reg         beat;
    reg         beat_first;
    reg         beat_last;
    reg  [63:0] beat_data;
    reg  [4:0]  beat_fill;
    reg  [31:0] beat_count;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            beat <= 1'b0;
        else
            beat <= taking && select_valid && !clear;

    always @(posedge clock) begin
        beat_first <= select_first;
        beat_last <= select_last;
        beat_data <= select_data;
        beat_fill <= select_fill;
        beat_count <= select_count;
    end

    // Round robin from the engine served last: the lowest requesting engine above the
    // one served last, or else the lowest requesting engine. The engines above the one
    // served last are kept as a mask in flops (none after reset, as if engine 5 was), so that the requests, which come from across the die,
    // meet only the two lowest-one selects and not a rotation.
    reg [5:0] above_served;
    wire [5:0] request_above = spill_request & above_served;

    function [5:0] lowest_one(input [5:0] bits);
        lowest_one = bits & ~(bits - 6'd1);
    endfunction

    function [5:0] above_mask(input [2:0] number);
        above_mask = ~((6'd2 << number) - 6'd1);
    endfunction

    wire [5:0] choice = request_above != 6'd0 ? lowest_one(request_above) : lowest_one(spill_request);
    wire       chosen = spill_request != 6'd0;

    function [2:0] engine_number(input [5:0] onehot);
        integer index;
        begin
            engine_number = 3'd0;
            for (index = 0; index < 6; index = index + 1)
                if (onehot[index])
                    engine_number = index[2:0];
        end
    endfunction

    // two fragment buffers of 32 words in one memory, one taking beats while the other is sent
    (* no_rw_check, ram_style = "block" *)
    reg [63:0] buffer [0:63];
    reg        receive_half;
    reg        send_half;
    reg [4:0]  beat_index;
    reg [4:0]  buffer_address;
    reg [63:0] buffer_data;
    wire [4:0] beat_address = beat_first ? 5'd0 : beat_index;

    always @(posedge clock) begin
        if (beat)
            buffer[{receive_half, beat_address}] <= beat_data;
        buffer_data <= buffer[{send_half, buffer_address}];
    end

    // group hash, one round per cycle
    reg  [31:0] hash_left;
    reg  [31:0] hash_right;
    reg  [2:0]  hash_round;
    wire [31:0] round_value;

    group_hash_round round_function (
        .round(hash_round[1:0]), .right(hash_right), .round_value(round_value)
    );

    wire        hashed = hash_round[2];
    wire [9:0]  partition = hash_left[18:9];

    // placement from the table entry, registered first because the block RAM output is late
    reg  [15:0] entry_tail;
    reg  [1:0]  entry_count;
    reg  [4:0]  entry_fill1;
    reg  [4:0]  entry_fill2;
    reg         new_chunk;
    reg         narrow_full;
    reg         wide_full;

    reg  [16:0] next_chunk;
    reg  [4:0]  fill;
    reg  [31:0] received_count;
    reg  [15:0] placed_chunk;
    reg  [1:0]  placed_slot;
    reg  [31:0] placed_header;

    wire [1:0]  place_slot = new_chunk ? 2'd0 : entry_count + 2'd1;
    wire [15:0] place_chunk = new_chunk ? next_chunk[15:0] : entry_tail;
    wire        wide = &query_limit;
    wire        no_chunk = new_chunk && (wide ? wide_full : narrow_full);

    assign table_read = state == LOOKUP && hashed;
    assign table_address = partition;
    assign table_write = state == PLACE && !clear && !overflow && !no_chunk;
    assign table_write_data = {place_slot == 2'd2 ? fill : entry_fill2,
                               place_slot == 2'd1 ? fill : entry_fill1,
                               place_slot, place_chunk};

    // words of one fragment: key and slots from the buffer, then the row count and the
    // header word at N of 30 or less, or the header word and the count table word at N = 31
    wire [6:0] tail_word = {1'b0, query_limit, 1'b0} + 7'd2;
    wire [6:0] last_word = tail_word + 7'd1;
    wire [6:0] data_length = wide ? tail_word : last_word;
    reg        sending;
    reg  [15:0] chunk;
    reg  [1:0]  slot;
    reg  [31:0] header_word;
    reg  [31:0] count_word;
    reg  [6:0] issue_word;
    reg  [6:0] fetched_word;
    reg        fetched;
    reg        issuing;
    reg        header_sent;
    reg  [1:0] command_step;

    wire handover = state == WAIT && !sending && !clear;
    wire advance = !write_valid || write_ready;
    wire sent_last = write_valid && write_ready && !issuing && !fetched;
    wire commands_done = command_step != 2'd0 && !command_valid;
    wire fetched_count = fetched_word == (wide ? last_word : tail_word);
    wire fetched_header = fetched_word == (wide ? tail_word : last_word);

    always @(*) begin
        if (advance && issuing)
            buffer_address = issue_word[5:1];
        else
            buffer_address = fetched_word[5:1];
    end

    assign idle = state == IDLE && spill_grant == 6'd0 && !sending;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            spill_grant <= 6'd0;
            owner <= 6'd0;
            grant_number <= 3'd0;
            grant_low <= 1'b1;
            owner_number <= 3'd0;
            owner_low <= 1'b1;
            above_served <= 6'd0;
            spilled <= 1'b0;
            overflow <= 1'b0;
            beat_index <= 5'd0;
            hash_left <= 32'd0;
            hash_right <= 32'd0;
            hash_round <= 3'd4;
            fill <= 5'd0;
            entry_tail <= 16'd0;
            entry_count <= 2'd0;
            entry_fill1 <= 5'd0;
            entry_fill2 <= 5'd0;
            new_chunk <= 1'b0;
            narrow_full <= END_CHUNK == FIRST_CHUNK;
            wide_full <= WIDE_END_CHUNK == FIRST_CHUNK;
            next_chunk <= FIRST_CHUNK;
            received_count <= 32'd0;
            placed_chunk <= 16'd0;
            placed_slot <= 2'd0;
            placed_header <= 32'd0;
            receive_half <= 1'b0;
            send_half <= 1'b0;
            sending <= 1'b0;
            chunk <= 16'd0;
            slot <= 2'd0;
            header_word <= 32'd0;
            count_word <= 32'd0;
            issue_word <= 7'd0;
            fetched_word <= 7'd0;
            fetched <= 1'b0;
            issuing <= 1'b0;
            header_sent <= 1'b0;
            command_step <= 2'd0;
            command_valid <= 1'b0;
            command_address <= 24'd0;
            command_length <= 7'd0;
            write_valid <= 1'b0;
            write_data <= 32'd0;
        end else begin
            if (!hashed) begin
                hash_left <= hash_right;
                hash_right <= hash_left ^ round_value;
                hash_round <= hash_round + 3'd1;
            end

            if (beat) begin
                beat_index <= beat_address + 5'd1;
                if (beat_first) begin
                    hash_left <= beat_data[63:32];
                    hash_right <= beat_data[31:0];
                    hash_round <= 3'd0;
                    fill <= beat_fill;
                    received_count <= beat_count;
                end
            end

            if (clear) begin
                spilled <= 1'b0;
                overflow <= 1'b0;
                narrow_full <= END_CHUNK == FIRST_CHUNK;
                wide_full <= WIDE_END_CHUNK == FIRST_CHUNK;
                next_chunk <= FIRST_CHUNK;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        spill_grant <= 6'd0;
                        owner <= spill_grant;
                        owner_number <= grant_number;
                        owner_low <= grant_low;
                        above_served <= above_mask(engine_number(spill_grant));
                        if (!clear) begin
                            spilled <= 1'b1;
                            state <= beat && beat_last ? LOOKUP : RECEIVE;
                        end
                    end else if (clear || !enable) begin
                        spill_grant <= 6'd0;
                    end else if (spill_grant == 6'd0 && chosen) begin
                        spill_grant <= choice;
                        grant_number <= engine_number(choice);
                        grant_low <= choice[1:0] != 2'd0;
                    end
                end

                RECEIVE:
                    if (clear)
                        state <= IDLE;
                    else if (beat && beat_last)
                        state <= LOOKUP;

                LOOKUP:
                    if (clear || overflow)
                        state <= IDLE;
                    else if (hashed)
                        state <= ENTRY;

                ENTRY: begin
                    entry_tail <= table_read_data[15:0];
                    entry_count <= table_read_data[17:16];
                    entry_fill1 <= table_read_data[22:18];
                    entry_fill2 <= table_read_data[27:23];
                    new_chunk <= table_read_data[15:0] == 16'd0 || table_read_data[17:16] == 2'd3;
                    state <= clear ? IDLE : PLACE;
                end

                PLACE:
                    if (clear || overflow) begin
                        state <= IDLE;
                    end else if (no_chunk) begin
                        overflow <= 1'b1;
                        state <= IDLE;
                    end else begin
                        placed_chunk <= place_chunk;
                        placed_slot <= place_slot;
                        if (new_chunk) begin
                            next_chunk <= next_chunk + 17'd1;
                            narrow_full <= next_chunk == END_CHUNK - 17'd1;
                            wide_full <= next_chunk == WIDE_END_CHUNK - 17'd1;
                        end
                        case (place_slot)
                            2'd0:    placed_header <= {11'd0, fill, entry_tail};
                            2'd1:    placed_header <= {27'd0, fill};
                            2'd2:    placed_header <= {22'd0, fill, entry_fill1};
                            default: placed_header <= {17'd0, fill, entry_fill2, entry_fill1};
                        endcase
                        state <= WAIT;
                    end

                // placed, until the fragment before has gone
                WAIT:
                    if (clear || !sending)
                        state <= IDLE;

                default:
                    state <= IDLE;
            endcase

            // send side, which ignores a clear
            if (handover) begin
                receive_half <= !receive_half;
                send_half <= receive_half;
                chunk <= placed_chunk;
                slot <= placed_slot;
                header_word <= placed_header;
                // no beat of the next fragment arrives before the grant that follows the hand-over
                count_word <= received_count;
                command_valid <= 1'b1;
                command_address <= {placed_chunk, placed_slot, 6'd0};
                command_length <= data_length;
                issue_word <= 7'd0;
                issuing <= 1'b1;
                fetched <= 1'b0;
                header_sent <= 1'b0;
                command_step <= 2'd0;
                sending <= 1'b1;
            end else if (sending) begin
                // a controller reset has dropped the words already sent
                if (!initialized) begin
                    command_valid <= 1'b0;
                    write_valid <= 1'b0;
                    issuing <= 1'b0;
                    fetched <= 1'b0;
                    sending <= 1'b0;
                end else begin
                    // data, header word, and at N = 31 the count table word
                    if (command_valid && command_ready) begin
                        command_step <= command_step + 2'd1;
                        command_length <= 7'd1;
                        if (command_step == 2'd0)
                            command_address <= {7'd0, chunk, slot != 2'd0};
                        else if (command_step == 2'd1 && wide)
                            command_address <= {6'b111111, chunk, slot};
                        else
                            command_valid <= 1'b0;
                    end

                    // words, with the buffer read a cycle ahead
                    if (advance) begin
                        write_valid <= fetched;
                        if (fetched)
                            write_data <= fetched_count ? count_word :
                                          fetched_header ? header_word :
                                          fetched_word[0] ? buffer_data[31:0] : buffer_data[63:32];
                        fetched <= issuing;
                        fetched_word <= issue_word;
                        if (issuing) begin
                            issue_word <= issue_word + 7'd1;
                            if (issue_word == last_word)
                                issuing <= 1'b0;
                        end
                    end

                    if (sent_last)
                        header_sent <= 1'b1;
                    if ((header_sent || sent_last) && commands_done)
                        sending <= 1'b0;
                end
            end
        end
    end

endmodule
