/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    /* verilator lint_on UNUSEDPARAM */

    reg first_bit;
    reg second_bit;

    initial begin
        first_bit = 1'b0;
        second_bit = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first_bit <= 1'b0;
            second_bit <= 1'b0;
        end else begin
            first_bit <= D0;
            second_bit <= D1;
        end
    end

    // D0 goes out while SCLK is high, D1 while it is low
    assign Q = SCLK ? first_bit : second_bit;

endmodule
