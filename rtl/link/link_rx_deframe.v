module link_rx_deframe (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        active,
    input  wire [31:0] word,

    output reg         frame_start,
    output reg         body_valid,
    output reg  [4:0]  body_index,
    output reg  [31:0] body_word,

    output reg         frame_done,
    output reg         frame_crc_good,
    output reg         frame_end,
    output reg  [3:0]  frame_rows,
    output reg  [7:0]  frame_tag,
    output reg  [15:0] frame_sequence,
    output reg  [15:0] frame_end_count,

    output reg         lost
);

    localparam [31:0] IDLE_WORD   = 32'hC5C5C5C5;
    localparam [31:0] TRAIN_FIRST = 32'h88888888;
    localparam [31:0] TRAIN_THIRD = 32'hFFFFFFFF;
    localparam [31:0] CRC_POLY    = 32'h04C11DB7;

    localparam [1:0] OUTSIDE = 2'd0;
    localparam [1:0] BODY    = 2'd1;
    localparam [1:0] CHECK   = 2'd2;

    function [31:0] crc_step;
        input [31:0] crc;
        input [31:0] data;
        integer bit_index;
        begin
            crc_step = crc;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1)
                crc_step = {crc_step[30:0], 1'b0} ^ ((crc_step[31] ^ data[bit_index]) ? CRC_POLY : 32'd0);
        end
    endfunction

    // CRC taps per output bit, on crc ^ data
    function [31:0] crc_taps;
        input [4:0] output_bit;
        integer input_bit;
        reg [31:0] column;
        begin
            for (input_bit = 0; input_bit < 32; input_bit = input_bit + 1) begin
                column = crc_step(32'd1 << input_bit, 32'd0);
                crc_taps[input_bit] = column[output_bit];
            end
        end
    endfunction

    // word classes
    wire word_row_header = word[31:28] == 4'd1 && word[27:24] != 4'd0 && word[27:24] <= 4'd8;
    wire word_end_header = word[31:28] == 4'd2 && word[27:24] == 4'd0;

    reg [31:0] current;
    reg        row_header;
    reg        end_header;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            current <= 32'd0;
            row_header <= 1'b0;
            end_header <= 1'b0;
        end else begin
            current <= word;
            row_header <= word_row_header;
            end_header <= word_end_header;
        end
    end

    wire       header = row_header || end_header;
    wire [3:0] current_count = current[27:24];

    reg [1:0]  state;
    reg [1:0]  state_next;
    reg [4:0]  remaining;
    reg        body_last;

    always @(*) begin
        case (state)
            OUTSIDE: state_next = header ? BODY : OUTSIDE;
            BODY:    state_next = body_last ? CHECK : BODY;
            default: state_next = OUTSIDE;
        endcase
        if (!active)
            state_next = OUTSIDE;
    end

    // the CRC register is loaded on a flag set one word early and holds the initial value otherwise.
    // It is kept XORed with current (crc_sum), because a whole word moves the CRC as the zero
    // word moves crc ^ word. Every next bit is then one XOR over crc_sum, and the check of the
    // last word is a test for zero.
    reg        crc_load;
    reg [31:0] crc_sum;
    wire [31:0] crc_next;

    // flat XOR per bit, so that synthesis builds balanced trees
    genvar output_bit;
    generate
        for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1) begin : crc_bits
            localparam [31:0] TAPS = crc_taps(output_bit);
            assign crc_next[output_bit] = ^(crc_sum & TAPS);
        end
    endgenerate

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            crc_load <= 1'b0;
            crc_sum <= 32'hFFFFFFFF;
        end else begin
            crc_load <= state_next == BODY || (state_next == OUTSIDE && active && (word_row_header || word_end_header));
            crc_sum <= (crc_load ? crc_next : 32'hFFFFFFFF) ^ word;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= OUTSIDE;
            remaining <= 5'd0;
            body_last <= 1'b1;
            frame_start <= 1'b0;
            body_valid <= 1'b0;
            body_index <= 5'd0;
            body_word <= 32'd0;
            frame_done <= 1'b0;
            frame_crc_good <= 1'b0;
            frame_end <= 1'b0;
            frame_rows <= 4'd0;
            frame_tag <= 8'd0;
            frame_sequence <= 16'd0;
            frame_end_count <= 16'd0;
        end else begin
            state <= state_next;
            frame_start <= 1'b0;
            body_valid <= 1'b0;
            frame_done <= 1'b0;
            frame_crc_good <= 1'b0;
            body_word <= current;

            if (active) begin
                case (state)
                    OUTSIDE: begin
                        if (header) begin
                            frame_start <= 1'b1;
                            frame_end <= end_header;
                            frame_rows <= current_count;
                            frame_tag <= current[23:16];
                            frame_sequence <= current[15:0];
                            remaining <= end_header ? 5'd0 : {current_count[2:0] - 3'd1, 2'b11};
                            body_last <= end_header;
                            body_index <= 5'd31;
                        end
                    end

                    BODY: begin
                        body_valid <= 1'b1;
                        body_index <= body_index + 5'd1;
                        if (frame_end)
                            frame_end_count <= current[15:0];
                        remaining <= remaining - 5'd1;
                        body_last <= remaining == 5'd1;
                    end

                    default: begin
                        frame_done <= 1'b1;
                        frame_crc_good <= crc_sum == 32'd0;
                    end
                endcase
            end
        end
    end

    // four bad words in a row outside a frame lose the alignment, judged one word late
    reg       outside_word;
    reg       good_word;
    reg [1:0] bad_words;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            outside_word <= 1'b0;
            good_word <= 1'b0;
            bad_words <= 2'd0;
            lost <= 1'b0;
        end else begin
            outside_word <= active && state == OUTSIDE;
            good_word <= row_header || end_header || current == IDLE_WORD || current == TRAIN_FIRST ||
                         current == TRAIN_THIRD || current == 32'd0;
            lost <= 1'b0;
            if (!active || !outside_word || good_word) begin
                bad_words <= 2'd0;
            end else begin
                bad_words <= bad_words + 2'd1;
                if (bad_words == 2'd3)
                    lost <= 1'b1;
            end
        end
    end

endmodule
