module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);

    // the configuration clock pin as the flash sees it, for testbenches to probe
    /* verilator lint_off UNUSEDSIGNAL */
    wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
