/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);
    /* verilator lint_on UNUSEDPARAM */
    /* verilator lint_on UNUSEDSIGNAL */

    localparam HALF_PERIOD = (DIV == "4.0") ? 2 : 1;

    reg [1:0] count;

    initial begin
        CDIVX = 1'b0;
        count = 2'd0;
        if (DIV != "2.0" && DIV != "4.0") begin
            $display("CLKDIVF: DIV %s is not modelled", DIV);
            $finish;
        end
    end

    // ALIGNWD would slip the divider by one input cycle and is not modelled
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            count <= 2'd0;
            CDIVX <= 1'b0;
        end else if (count == HALF_PERIOD - 1) begin
            count <= 2'd0;
            CDIVX <= ~CDIVX;
        end else begin
            count <= count + 2'd1;
        end
    end

endmodule
