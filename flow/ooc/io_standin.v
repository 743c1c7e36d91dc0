// Fabric flops in place of the I/O registers, which nextpnr cannot place out of
// context. They keep the register ends of the pin paths so that the fabric side of
// each path is timed.
module ooc_oddrx1f #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first_bit;
    reg second_bit;

    always @(posedge SCLK) begin
        first_bit <= D0;
        second_bit <= D1;
    end

    // an XOR would cancel the usual D0 = D1 and take the whole data path with it
    assign Q = first_bit | second_bit;

endmodule

module ooc_iddrx1f #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    // Q1 from the falling edge, as in the I/O cell, so the two outputs stay apart
    reg falling_bit;

    always @(negedge SCLK)
        falling_bit <= D;

    always @(posedge SCLK) begin
        Q0 <= D;
        Q1 <= falling_bit;
    end

endmodule

module ooc_delayg #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    assign Z = A;

endmodule
