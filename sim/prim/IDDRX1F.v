/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    /* verilator lint_on UNUSEDPARAM */

    reg rise_bit;
    reg fall_bit;

    initial begin
        {Q0, Q1} = 2'b00;
        rise_bit = 1'b0;
        fall_bit = 1'b0;
    end

    always @(posedge SCLK)
        rise_bit <= D;

    always @(negedge SCLK)
        fall_bit <= D;

    // Q0 is the bit of a rising edge and Q1 that of the falling edge after it
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q0, Q1} <= 2'b00;
        else
            {Q0, Q1} <= {rise_bit, fall_bit};
    end

endmodule
