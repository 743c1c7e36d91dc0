module clock_generator (
    input  wire clock_oscillator,

    output wire clock_core,
    output wire clock_sdram,
    output wire clock_sdram_capture,
    output wire core_pll_locked,

    output wire clock_eth_tx,
    output wire eth_pll_locked
);

    // core and sdram pll, vco 700 MHz
    // CPHASE follows the ecppll convention of half the divider for zero phase. The
    // capture clock lags clock_sdram by 0.75 vco cycles (1.07 ns), the centre of the
    // read window in the sdram timing budget.
    wire core_feedback;

    // placed at the upper left site, which clk_osc reaches on dedicated routing
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "87.5" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(2),
        .CLKFB_DIV(7),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(8),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(7),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(7),
        .CLKOS2_CPHASE(4),
        .CLKOS2_FPHASE(6),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) core_pll (
        .CLKI(clock_oscillator),
        .CLKFB(core_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(core_feedback),
        .CLKOS(clock_sdram),
        .CLKOS2(clock_sdram_capture),
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKOS3(),
        .LOCK(core_pll_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign clock_core = core_feedback;

    // ethernet transmit pll, vco 500 MHz
    // Only CLKOP is used. The transmit clock at the pin is delayed by the output delay of
    // its I/O cell (ethernet_port), not by a second PLL output, so that the card needs no
    // more than the eight global clocks that the placer gives to nets that also drive
    // block RAM and PLL inputs (Clocks in the specification).
    wire eth_feedback;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) eth_pll (
        .CLKI(clock_oscillator),
        .CLKFB(eth_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(eth_feedback),
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(eth_pll_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign clock_eth_tx = eth_feedback;

endmodule
