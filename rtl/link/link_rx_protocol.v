module link_rx_protocol (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        active,

    input  wire        frame_done,
    input  wire        frame_crc_good,
    input  wire        frame_end,
    input  wire [15:0] frame_sequence,
    input  wire [15:0] frame_end_count,
    input  wire        room,

    output wire        accept,
    output reg  [15:0] expected,
    output reg  [1:0]  replay,

    output reg         crc_drop,
    output reg         replay_request,
    output reg         crc_burst,
    output reg         protocol_error
);

    localparam [8:0] PENDING_CYCLES = 9'd511;
    localparam [8:0] BURST = 9'd8;

    // the sequence offset is taken one cycle ahead, E only moves at an accept three or more cycles earlier
    reg [15:0] offset;
    reg        in_order;
    reg        duplicate;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            offset <= 16'd0;
            in_order <= 1'b0;
            duplicate <= 1'b0;
        end else begin
            offset <= frame_sequence - expected;
            in_order <= offset == 16'd0;
            duplicate <= offset[15];
        end
    end

    // frame_crc_good is a pulse within frame_done
    assign accept = active && frame_crc_good && in_order && room;
    wire loss = frame_done && !accept && !(frame_crc_good && duplicate);

    // sequence, replay request and end frame count
    reg        pending;
    reg [8:0]  pending_cycles;
    reg [15:0] row_frames;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            expected <= 16'd0;
            replay <= 2'd0;
            pending <= 1'b0;
            pending_cycles <= 9'd0;
            row_frames <= 16'd0;
            replay_request <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            replay_request <= 1'b0;
            protocol_error <= 1'b0;

            if (!active) begin
                expected <= 16'd0;
                pending <= 1'b0;
                row_frames <= 16'd0;
            end else if (accept) begin
                expected <= expected + 16'd1;
                pending <= 1'b0;
                if (frame_end) begin
                    row_frames <= 16'd0;
                    protocol_error <= frame_end_count != row_frames;
                end else begin
                    row_frames <= row_frames + 16'd1;
                end
            end else if (loss && !pending) begin
                replay <= replay + 2'd1;
                pending <= 1'b1;
                pending_cycles <= 9'd0;
                replay_request <= 1'b1;
            end else if (pending) begin
                pending_cycles <= pending_cycles + 9'd1;
                if (pending_cycles == PENDING_CYCLES)
                    pending <= 1'b0;
            end
        end
    end

    // CRC window of 256 frames
    // The window shifts on every frame_done, so its last bit is the one written 256 frames
    // ago. Flops in place of a RAM take no logic cells and need no read address.
    reg [255:0] window;
    reg [7:0]   window_index;
    reg         window_full;
    reg         window_oldest;
    reg [8:0]   window_bad;
    reg         burst_seen;

    wire bad_crc = frame_done && !frame_crc_good;

    always @(posedge clock) begin
        if (frame_done)
            window <= {window[254:0], bad_crc};
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            window_index <= 8'd0;
            window_full <= 1'b0;
            window_oldest <= 1'b0;
            window_bad <= 9'd0;
            burst_seen <= 1'b0;
            crc_drop <= 1'b0;
            crc_burst <= 1'b0;
        end else begin
            crc_drop <= bad_crc;
            window_oldest <= window_full && window[255];
            burst_seen <= window_bad >= BURST;
            crc_burst <= window_bad >= BURST && !burst_seen;
            if (!active) begin
                window_index <= 8'd0;
                window_full <= 1'b0;
                window_bad <= 9'd0;
            end else if (frame_done) begin
                window_index <= window_index + 8'd1;
                if (window_index == 8'd255)
                    window_full <= 1'b1;
                window_bad <= window_bad + {8'd0, bad_crc} - {8'd0, window_oldest};
            end
        end
    end

endmodule
