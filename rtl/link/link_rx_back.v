module link_rx_back (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        train,
    input  wire        aligned,
    input  wire [1:0]  replay,
    input  wire        run,
    input  wire [7:0]  tag,
    input  wire [15:0] limit,
    input  wire [15:0] ack,

    output reg         clock_high,
    output wire        data_bit
);

    localparam [7:0] SYNC = 8'h5A;
    localparam [7:0] CRC_POLY = 8'h07;

    reg [5:0]  bit_index;
    reg [63:0] shift;
    reg [7:0]  crc;

    wire       crc_feedback = crc[7] ^ shift[63];
    wire [7:0] crc_next = {crc[6:0], 1'b0} ^ (crc_feedback ? CRC_POLY : 8'd0);

    // bits advance on the falling clock edge
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clock_high <= 1'b0;
            bit_index <= 6'd63;
            shift <= 64'd0;
            crc <= 8'd0;
        end else begin
            clock_high <= ~clock_high;
            if (clock_high) begin
                if (bit_index == 6'd63) begin
                    bit_index <= 6'd0;
                    shift <= {SYNC, train, aligned, replay, run, 3'd0, limit, ack, run ? tag : 8'd0, 8'd0};
                    crc <= 8'd0;
                end else begin
                    bit_index <= bit_index + 6'd1;
                    if (bit_index < 6'd56)
                        crc <= crc_next;
                    if (bit_index == 6'd55)
                        shift <= {crc_next, 56'd0};
                    else
                        shift <= {shift[62:0], 1'b0};
                end
            end
        end
    end

    assign data_bit = shift[63];

endmodule
