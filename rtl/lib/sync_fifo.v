module sync_fifo #(
    parameter WIDTH = 32,
    parameter ADDRESS_BITS = 4
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire             clear,

    input  wire             write_valid,
    output wire             write_ready,
    input  wire [WIDTH-1:0] write_data,

    output wire             read_valid,
    input  wire             read_ready,
    output wire [WIDTH-1:0] read_data,

    output reg  [ADDRESS_BITS:0] level
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [ADDRESS_BITS-1:0] write_pointer;
    reg [ADDRESS_BITS-1:0] read_pointer;

    assign write_ready = level != DEPTH;
    assign read_valid = level != 0;
    assign read_data = memory[read_pointer];

    wire write_enable = write_valid && write_ready;
    wire read_enable = read_valid && read_ready;

    // read_ready may come from far away, so it selects between two levels formed
    // without it; the keeps stop synthesis from folding it back into the sums
    (* keep *) wire [ADDRESS_BITS:0] level_if_read = level + write_enable - 1'b1;
    (* keep *) wire [ADDRESS_BITS:0] level_if_none = level + write_enable;

    always @(posedge clock) begin
        if (write_enable)
            memory[write_pointer] <= write_data;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 0;
            read_pointer <= 0;
            level <= 0;
        end else if (clear) begin
            write_pointer <= 0;
            read_pointer <= 0;
            level <= 0;
        end else begin
            if (write_enable)
                write_pointer <= write_pointer + 1'b1;
            if (read_enable)
                read_pointer <= read_pointer + 1'b1;
            level <= read_enable ? level_if_read : level_if_none;
        end
    end

endmodule
