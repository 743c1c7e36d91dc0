`timescale 1ps/1ps
// Simulation model of the ECP5 fixed delay element, written for this project. The delay
// is DEL_VALUE steps of 25 ps, the step size assumed in the RGMII timing budget of the
// interface document. The model has its own time unit so that the delay is the same in
// every testbench, whatever unit the files around it use.
/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    /* verilator lint_on UNUSEDPARAM */

    localparam integer STEP_PS = 25;

    assign #(DEL_VALUE * STEP_PS) Z = A;

endmodule
