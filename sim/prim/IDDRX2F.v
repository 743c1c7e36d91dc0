/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q3,
    output reg  Q2,
    output reg  Q1,
    output reg  Q0
);
    /* verilator lint_on UNUSEDPARAM */
    /* verilator lint_on UNUSEDSIGNAL */

    reg       rise_bit;
    reg [1:0] previous;
    reg [3:0] word;

    initial begin
        {Q0, Q1, Q2, Q3} = 4'b0000;
        rise_bit = 1'b0;
        previous = 2'b00;
        word = 4'b0000;
    end

    always @(posedge ECLK)
        rise_bit <= D;

    // the word is taken at the falling edge before each SCLK rise, so it never races SCLK
    always @(negedge ECLK) begin
        previous <= {rise_bit, D};
        if (!SCLK)
            word <= {previous, rise_bit, D};
    end

    // ALIGNWD is not modelled, word alignment is done in the fabric
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q0, Q1, Q2, Q3} <= 4'b0000;
        else
            {Q0, Q1, Q2, Q3} <= word;
    end

endmodule
