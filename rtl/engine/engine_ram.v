module engine_ram #(
    parameter WIDTH = 72,
    parameter ADDRESS_BITS = 7
) (
    input  wire                    clock,

    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]        write_data,

    input  wire                    read_enable,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output reg  [WIDTH-1:0]        read_data
);

    // a read that meets a write of the same word is never used, so no
    // collision logic is wanted in front of the block RAM
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];

    always @(posedge clock) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            read_data <= memory[read_address];
    end

endmodule
