module sync_bits #(
    parameter WIDTH = 1,
    parameter STAGES = 2
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    (* keep *) reg [WIDTH-1:0] sync_stage [0:STAGES-1];
    integer index;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (index = 0; index < STAGES; index = index + 1)
                sync_stage[index] <= {WIDTH{1'b0}};
        end else begin
            sync_stage[0] <= in;
            for (index = 1; index < STAGES; index = index + 1)
                sync_stage[index] <= sync_stage[index-1];
        end
    end

    assign out = sync_stage[STAGES-1];

endmodule
