/* verilator lint_off UNUSEDPARAM */
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);
    /* verilator lint_on UNUSEDPARAM */

    localparam [6:0] TAP_FIRST = DEL_VALUE;
    localparam [6:0] TAP_LAST = 7'd127;

    // the tap is kept for inspection only, the model adds no delay
    reg [6:0] tap;

    initial tap = TAP_FIRST;

    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            tap <= TAP_FIRST;
        else if (!DIRECTION && tap != TAP_LAST)
            tap <= tap + 7'd1;
        else if (DIRECTION && tap != 7'd0)
            tap <= tap - 7'd1;
    end

    assign Z = A;
    assign CFLAG = DIRECTION ? (tap == 7'd0) : (tap == TAP_LAST);

endmodule
