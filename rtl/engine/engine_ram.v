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

`ifndef SYNTHESIS
    // The words start at zero, as the bitstream leaves the block RAM, so that a
    // four-state simulation reads no unknown word from an address not yet written.
    // After a reset without reconfiguration the old contents remain instead.
    // Synthesis is not shown the initial values, because the block RAM starts at
    // zero without them and they would change how the engine is mapped.
    integer word;

    initial
        for (word = 0; word < (1 << ADDRESS_BITS); word = word + 1)
            memory[word] = {WIDTH{1'b0}};
`endif

    always @(posedge clock) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            read_data <= memory[read_address];
    end

endmodule
