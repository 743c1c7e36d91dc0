module link_rx_align (
    input  wire        clock,
    input  wire        reset_n,
    input  wire [31:0] lane_bits,
    input  wire        restart,
    output wire [31:0] word,
    output reg         aligned
);

    localparam [15:0] LANE_BLOCK = 16'h80F0;
    localparam [31:0] TRAIN_FIRST = 32'h88888888;
    localparam [31:0] TRAIN_THIRD = 32'hFFFFFFFF;

    localparam [1:0] WAIT   = 2'd0;
    localparam [1:0] SEARCH = 2'd1;
    localparam [1:0] CHECK  = 2'd2;
    localparam [1:0] LOCKED = 2'd3;

    reg [1:0] state;
    reg [1:0] block_phase;
    reg [1:0] match_phase;
    reg [9:0] wait_cycles;

    wire [7:0] lane_seen;
    wire [3:0] lane_block_end [0:7];
    wire       measure = state == SEARCH && match_phase == 2'd0 && &lane_seen;

    // lane 0 is placed at 8 to 11 bits of delay and every other lane within -8..+7 of it
    wire [4:0] reference_delay = {3'b010, lane_block_end[0][1:0]};

    // The delay selects take a LUT less per bit than a plain mux. Each step passes a
    // select bit on to the next when its own inputs are not chosen, which needs delay_low
    // (a whole-cycle delay below 2) from a flop of its own and holds because no delay
    // reaches 20 bits.
    function whole_cycles(input [22:0] bits, input integer position, input [2:0] cycles, input low);
        reg upper;
        reg middle;
        begin
            upper = cycles[2] ? bits[16 + position] : cycles[0];
            middle = cycles[1] ? (upper ? bits[12 + position] : bits[8 + position]) : upper;
            whole_cycles = low ? (middle ? bits[4 + position] : bits[position]) : middle;
        end
    endfunction

    function bit_step(input [6:0] bits, input integer position, input [1:0] shift);
        reg lower;
        begin
            lower = shift[1] ? shift[0] : (shift[0] ? bits[position + 1] : bits[position]);
            bit_step = shift[1] ? (lower ? bits[position + 3] : bits[position + 2]) : lower;
        end
    endfunction

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            reg [22:0] history;
            reg        seen;
            reg [3:0]  block_end;
            reg [4:0]  delay;
            reg        delay_low;
            integer    position;
            reg [6:0]  coarse;
            reg [3:0]  nibble;
            reg [3:0]  match;

            wire [1:0] match_offset = match[3] ? 2'd3 : match[2] ? 2'd2 : match[1] ? 2'd1 : 2'd0;
            wire [3:0] skew = block_end - lane_block_end[0];
            wire [4:0] delay_next = reference_delay + {skew[3], skew};

            assign lane_seen[lane] = seen;
            assign lane_block_end[lane] = block_end;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    history <= 23'd0;
                    match <= 4'd0;
                    seen <= 1'b0;
                    block_end <= 4'd0;
                    delay <= 5'd0;
                    delay_low <= 1'b1;
                    coarse <= 7'd0;
                    nibble <= 4'd0;
                end else begin
                    history <= {history[18:0], lane_bits[4*lane+3 -: 4]};
                    match[0] <= history[15:0] == LANE_BLOCK;
                    match[1] <= history[16:1] == LANE_BLOCK;
                    match[2] <= history[17:2] == LANE_BLOCK;
                    match[3] <= history[18:3] == LANE_BLOCK;

                    // block end position
                    if (state != SEARCH)
                        seen <= 1'b0;
                    else if (match_phase == 2'd0)
                        seen <= |match;
                    else if (|match)
                        seen <= 1'b1;
                    if (state == SEARCH && |match)
                        block_end <= {~match_phase, match_offset};

                    if (measure) begin
                        delay <= delay_next;
                        delay_low <= delay_next[4:3] == 2'd0;
                    end

                    // whole cycles first, then bits
                    for (position = 0; position < 7; position = position + 1)
                        coarse[position] <= whole_cycles(history, position, delay[4:2], delay_low);
                    for (position = 0; position < 4; position = position + 1)
                        nibble[position] <= bit_step(coarse, position, delay[1:0]);
                end
            end

            assign word[4*lane+3 -: 4] = nibble;
        end
    endgenerate

    // word check
    reg        check_started;
    reg [1:0]  check_position;
    reg [3:0]  check_timer;
    reg [3:0]  blocks;
    reg        word_first;
    reg        word_zero;
    reg        word_ones;

    reg        word_expected;
    always @(*) begin
        case (check_position)
            2'd0:    word_expected = word_first;
            2'd2:    word_expected = word_ones;
            default: word_expected = word_zero;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= WAIT;
            wait_cycles <= 10'd0;
            block_phase <= 2'd0;
            match_phase <= 2'd0;
            word_first <= 1'b0;
            word_zero <= 1'b0;
            word_ones <= 1'b0;
            aligned <= 1'b0;
            check_started <= 1'b0;
            check_position <= 2'd0;
            check_timer <= 4'd0;
            blocks <= 4'd0;
        end else begin
            block_phase <= block_phase + 2'd1;
            match_phase <= block_phase;
            word_first <= word == TRAIN_FIRST;
            word_zero <= word == 32'd0;
            word_ones <= word == TRAIN_THIRD;

            if (restart) begin
                state <= WAIT;
                wait_cycles <= 10'd0;
                aligned <= 1'b0;
            end else begin
                case (state)
                    // blocks still in flight from before the request are ignored
                    WAIT: begin
                        wait_cycles <= wait_cycles + 10'd1;
                        if (wait_cycles == 10'd1023)
                            state <= SEARCH;
                    end

                    SEARCH: begin
                        check_started <= 1'b0;
                        check_position <= 2'd0;
                        check_timer <= 4'd0;
                        blocks <= 4'd0;
                        if (measure)
                            state <= CHECK;
                    end

                    // the first three compares still see the old delays
                    CHECK: begin
                        if (!check_started) begin
                            check_timer <= check_timer + 4'd1;
                            if (check_timer >= 4'd3 && word_first) begin
                                check_started <= 1'b1;
                                check_position <= 2'd1;
                            end else if (check_timer == 4'd15) begin
                                state <= SEARCH;
                            end
                        end else if (!word_expected) begin
                            state <= SEARCH;
                        end else begin
                            check_position <= check_position + 2'd1;
                            if (check_position == 2'd3) begin
                                blocks <= blocks + 4'd1;
                                if (blocks == 4'd15) begin
                                    state <= LOCKED;
                                    aligned <= 1'b1;
                                end
                            end
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

endmodule
