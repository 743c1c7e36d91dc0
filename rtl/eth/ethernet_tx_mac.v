module ethernet_tx_mac (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        flush,

    input  wire        token_valid,
    output wire        token_ready,

    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [34:0] fifo_data,

    output reg  [7:0]  tx_data,
    output reg         tx_en,
    output reg         tx_er,
    output reg         frame_sent
);

    localparam IDLE     = 3'd0;
    localparam PREAMBLE = 3'd1;
    localparam DATA     = 3'd2;
    localparam PAD      = 3'd3;
    localparam FCS      = 3'd4;
    localparam GAP      = 3'd5;

    localparam MINIMUM_LENGTH = 6'd60;

    reg [2:0]  state;
    reg [3:0]  count;
    reg [1:0]  byte_index;
    reg [5:0]  length;

    // the fifo word is copied to a register first, away from the block RAM output
    reg         word_valid;
    reg  [34:0] word_register;
    wire        word_last = word_register[34];
    wire [1:0]  word_bytes = word_register[33:32];
    wire [31:0] word = word_register[31:0];
    wire [1:0]  last_index = (word_last && word_bytes != 2'd0) ? word_bytes - 1'b1 : 2'd3;
    wire        word_end = byte_index == last_index;

    reg [7:0] data_byte;
    always @(*) begin
        case (byte_index)
            2'd0:    data_byte = word[31:24];
            2'd1:    data_byte = word[23:16];
            2'd2:    data_byte = word[15:8];
            default: data_byte = word[7:0];
        endcase
    end

    wire underrun = state == DATA && !word_valid;
    wire [5:0] length_next = length == MINIMUM_LENGTH ? length : length + 1'b1;
    wire word_done = state == DATA && word_valid && word_end;

    wire in_frame = state == PREAMBLE || state == DATA || state == PAD || state == FCS;
    wire on_wire = in_frame && !(state == PREAMBLE && count == 4'd0);

    assign token_ready = state == IDLE && !flush;
    assign fifo_ready = !flush && (state == PREAMBLE || state == DATA) && (!word_valid || (word_done && !word_last));

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
            word_register <= 35'd0;
        end else if (flush) begin
            word_valid <= 1'b0;
        end else if (fifo_ready && fifo_valid) begin
            word_valid <= 1'b1;
            word_register <= fifo_data;
        end else if (word_done) begin
            word_valid <= 1'b0;
        end
    end

    // byte sequence
    reg [7:0] stage_byte;
    reg       stage_en;
    reg       stage_er;
    reg       stage_start;
    reg       stage_crc;
    reg       stage_fcs;
    reg       stage_end;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            count <= 4'd0;
            byte_index <= 2'd0;
            length <= 6'd0;
            stage_byte <= 8'd0;
            stage_en <= 1'b0;
            stage_er <= 1'b0;
            stage_start <= 1'b0;
            stage_crc <= 1'b0;
            stage_fcs <= 1'b0;
            stage_end <= 1'b0;
        end else begin
            stage_byte <= 8'd0;
            stage_en <= 1'b0;
            stage_er <= 1'b0;
            stage_start <= 1'b0;
            stage_crc <= 1'b0;
            stage_fcs <= 1'b0;
            stage_end <= 1'b0;

            // The FIFOs behind the MAC are cleared, or will be at the transmit reset that
            // follows, so a frame being sent ends with one byte with TX_EN and TX_ER.
            // Continuing it would send the start of the next frame as its tail and leave
            // every later token one frame behind its data. A frame with no byte out yet
            // is dropped silently, because a lone error byte is no frame.
            if (flush && in_frame) begin
                stage_en <= on_wire;
                stage_er <= on_wire;
                count <= 4'd0;
                state <= GAP;
            end else case (state)
                IDLE: begin
                    count <= 4'd0;
                    if (token_valid && token_ready)
                        state <= PREAMBLE;
                end

                PREAMBLE: begin
                    stage_en <= 1'b1;
                    stage_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
                    stage_start <= count == 4'd0;
                    count <= count + 1'b1;
                    length <= 6'd0;
                    byte_index <= 2'd0;
                    if (count == 4'd7)
                        state <= DATA;
                end

                // Every word of a frame is in the FIFO before its token, so an empty
                // word register here means the FIFO was cleared under the MAC. The frame
                // ends at once with one TX_ER byte, because the flush that follows the
                // FIFO reset comes a few cycles later and would add a second one.
                DATA: begin
                    stage_en <= 1'b1;
                    stage_byte <= data_byte;
                    if (underrun) begin
                        stage_er <= 1'b1;
                        count <= 4'd0;
                        state <= GAP;
                    end else begin
                        stage_crc <= 1'b1;
                        length <= length_next;
                        byte_index <= word_end ? 2'd0 : byte_index + 1'b1;
                        count <= 4'd0;
                        if (word_end && word_last)
                            state <= length_next == MINIMUM_LENGTH ? FCS : PAD;
                    end
                end

                PAD: begin
                    stage_en <= 1'b1;
                    stage_crc <= 1'b1;
                    length <= length_next;
                    if (length_next == MINIMUM_LENGTH)
                        state <= FCS;
                end

                FCS: begin
                    stage_en <= 1'b1;
                    stage_fcs <= 1'b1;
                    count <= count + 1'b1;
                    if (count == 4'd3) begin
                        stage_end <= 1'b1;
                        state <= GAP;
                        count <= 4'd0;
                    end
                end

                default: begin
                    count <= count + 1'b1;
                    if (count == 4'd10)
                        state <= IDLE;
                end
            endcase
        end
    end

    // fcs and output
    reg  [31:0] crc;
    wire [31:0] crc_next;
    ethernet_crc_step crc_step (.crc_in(crc), .data(stage_byte), .crc_out(crc_next));

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            crc <= 32'hFFFFFFFF;
            tx_data <= 8'd0;
            tx_en <= 1'b0;
            tx_er <= 1'b0;
            frame_sent <= 1'b0;
        end else begin
            tx_en <= stage_en;
            tx_er <= stage_er;
            frame_sent <= stage_end;
            tx_data <= stage_fcs ? ~crc[7:0] : stage_byte;
            if (stage_start)
                crc <= 32'hFFFFFFFF;
            else if (stage_fcs)
                crc <= {8'd0, crc[31:8]};
            else if (stage_crc)
                crc <= crc_next;
        end
    end

endmodule
