module ethernet_rx_mac (
    input  wire        clock,
    input  wire        reset_n,

    input  wire [7:0]  rx_data,
    input  wire        rx_dv,
    input  wire        rx_er,

    output wire        fifo_valid,
    input  wire        fifo_ready,
    output wire [35:0] fifo_data
);

    localparam IDLE     = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam FRAME    = 2'd2;
    localparam SKIP     = 2'd3;

    localparam CRC_RESIDUE = 32'hDEBB20E3;

    reg [1:0]  state;
    reg        dv_last;
    reg [31:0] crc;
    reg [6:0]  length;
    reg        line_error;

    reg [31:0] held;
    reg [2:0]  held_count;
    reg        emit_valid;
    reg [7:0]  emit_byte;

    reg        frame_end;
    reg        frame_bad;

    reg [31:0] word;
    reg [2:0]  word_fill;
    reg        discard;
    reg        terminator_pending;

    wire [31:0] crc_next;
    ethernet_crc_step crc_step (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

    wire frame_start = (state == IDLE && rx_dv && !dv_last && rx_data == 8'hD5) ||
                       (state == PREAMBLE && rx_dv && rx_data == 8'hD5);

    // fifo writes
    wire full_write = emit_valid && word_fill == 3'd4;
    wire end_write = frame_end && word_fill != 3'd0;
    wire normal_write = (full_write || end_write) && !discard;

    assign fifo_valid = normal_write || terminator_pending;
    assign fifo_data = terminator_pending ? {1'b1, 1'b1, 2'b00, 32'd0} :
                       end_write          ? {frame_bad, 1'b1, word_fill[1:0], word} :
                                            {1'b0, 1'b0, 2'b00, word};

    // preamble, sfd and frame
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            dv_last <= 1'b1;
            crc <= 32'hFFFFFFFF;
            length <= 7'd0;
            line_error <= 1'b0;
            held <= 32'd0;
            held_count <= 3'd0;
            emit_valid <= 1'b0;
            emit_byte <= 8'd0;
            frame_end <= 1'b0;
            frame_bad <= 1'b0;
        end else begin
            dv_last <= rx_dv;
            emit_valid <= 1'b0;
            frame_end <= 1'b0;

            if (frame_start) begin
                crc <= 32'hFFFFFFFF;
                length <= 7'd0;
                held_count <= 3'd0;
            end

            // receive errors from the first preamble byte, seen in IDLE, to the last FCS byte
            if (state == IDLE)
                line_error <= rx_er;
            else if (rx_dv)
                line_error <= line_error | rx_er;

            case (state)
                IDLE:
                    if (rx_dv && !dv_last)
                        state <= rx_data == 8'h55 ? PREAMBLE :
                                 rx_data == 8'hD5 ? FRAME : SKIP;
                PREAMBLE:
                    if (!rx_dv)
                        state <= IDLE;
                    else if (rx_data == 8'hD5)
                        state <= FRAME;
                    else if (rx_data != 8'h55)
                        state <= SKIP;
                FRAME:
                    if (rx_dv) begin
                        crc <= crc_next;
                        if (!length[6])
                            length <= length + 1'b1;
                        held <= {held[23:0], rx_data};
                        if (held_count == 3'd4) begin
                            emit_valid <= 1'b1;
                            emit_byte <= held[31:24];
                        end else begin
                            held_count <= held_count + 1'b1;
                        end
                    end else begin
                        frame_end <= 1'b1;
                        frame_bad <= crc != CRC_RESIDUE || !length[6] || line_error;
                        state <= IDLE;
                    end
                default:
                    if (!rx_dv)
                        state <= IDLE;
            endcase
        end
    end

    // word packing and overrun
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word <= 32'd0;
            word_fill <= 3'd0;
            discard <= 1'b0;
            terminator_pending <= 1'b0;
        end else begin
            if (emit_valid) begin
                case (word_fill)
                    3'd1:    begin word[23:16] <= emit_byte; word_fill <= 3'd2; end
                    3'd2:    begin word[15:8] <= emit_byte; word_fill <= 3'd3; end
                    3'd3:    begin word[7:0] <= emit_byte; word_fill <= 3'd4; end
                    default: begin word <= {emit_byte, 24'd0}; word_fill <= 3'd1; end
                endcase
            end
            if (frame_end)
                word_fill <= 3'd0;

            if (terminator_pending && fifo_ready)
                terminator_pending <= 1'b0;

            // a refused word loses the rest of the frame, and a terminator with the
            // error bit follows when there is room so that the core drops what got in
            if (normal_write && !fifo_ready) begin
                discard <= 1'b1;
                terminator_pending <= 1'b1;
            end

            if (frame_start)
                discard <= (terminator_pending || normal_write) && !fifo_ready;
        end
    end

endmodule
