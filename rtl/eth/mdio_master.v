module mdio_master #(
    parameter HALF_PERIOD = 18
) (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        start,
    input  wire        write,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] write_data,
    output reg         busy,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_output_enable,
    input  wire        mdio_in
);

    // the station drives 46 bits of a read and all 64 of a write
    localparam FRAME_BITS = 64;
    localparam READ_DRIVEN_BITS = 46;

    wire mdio_in_synced;
    sync_bits #(.WIDTH(1)) mdio_in_sync (.clock(clock), .reset_n(reset_n), .in(mdio_in), .out(mdio_in_synced));

    reg [63:0] shift;
    reg [6:0]  bit_count;
    reg [5:0]  phase_count;
    reg        operation_write;

    wire phase_end = phase_count == HALF_PERIOD - 1;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            read_data <= 16'd0;
            mdc <= 1'b0;
            mdio_out <= 1'b1;
            mdio_output_enable <= 1'b0;
            shift <= 64'd0;
            bit_count <= 7'd0;
            phase_count <= 6'd0;
            operation_write <= 1'b0;
        end else if (!busy) begin
            mdc <= 1'b0;
            mdio_output_enable <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                operation_write <= write;
                shift <= {32'hFFFFFFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                          write ? 2'b10 : 2'b00, write ? write_data : 16'd0};
                bit_count <= 7'd0;
                phase_count <= 6'd0;
            end
        end else begin
            phase_count <= phase_end ? 6'd0 : phase_count + 1'b1;

            // next bit just after the falling edge
            if (!mdc && phase_count == 6'd0) begin
                mdio_out <= shift[63];
                mdio_output_enable <= operation_write || bit_count < READ_DRIVEN_BITS;
            end

            // the PHY drives read data up to 300 ns after a rising edge, so the bit
            // is taken at the end of the low half, just before the next one
            if (!mdc && phase_end) begin
                mdc <= 1'b1;
                shift <= {shift[62:0], mdio_in_synced};
            end

            if (mdc && phase_end) begin
                mdc <= 1'b0;
                bit_count <= bit_count + 1'b1;
                if (bit_count == FRAME_BITS - 1) begin
                    busy <= 1'b0;
                    mdio_output_enable <= 1'b0;
                    if (!operation_write)
                        read_data <= shift[15:0];
                end
            end
        end
    end

endmodule
