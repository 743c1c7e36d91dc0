module sync_reset #(
    parameter STAGES = 2
) (
    input  wire clock,
    input  wire reset_in_n,
    output wire reset_out_n
);

    (* keep *) reg [STAGES-1:0] sync_stage;

    // asserted asynchronously, released on this clock
    always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n)
            sync_stage <= {STAGES{1'b0}};
        else
            sync_stage <= {sync_stage[STAGES-2:0], 1'b1};
    end

    assign reset_out_n = sync_stage[STAGES-1];

endmodule
