module engine_flip #(
    parameter WIDTH = 72
) (
    input  wire             clock,
    input  wire             select,
    input  wire [WIDTH-1:0] pattern,
    input  wire             write,
    output reg  [WIDTH-1:0] flip,
    output wire             written
);

    // The flips are held in flops whose sync reset clears them, so that a write data
    // bit takes one flop into its mux LUT. They are loaded in the cycle after select
    // and go onto the first write after that.
    reg  armed;
    wire load = select && !written;

    initial begin
        armed = 1'b0;
        flip = {WIDTH{1'b0}};
    end

    always @(posedge clock) begin
        armed <= load;
        flip <= load ? pattern : {WIDTH{1'b0}};
    end

    assign written = armed && write;

endmodule
