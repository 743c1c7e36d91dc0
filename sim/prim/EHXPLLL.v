// every port and parameter of the primitive is kept so that the same instance maps to
// hardware, although the model uses only some of them
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // dynamic phase, standby and the CLKFB input are not modelled
    localparam LOCK_INPUT_CYCLES = 16;

    localparam FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
                              FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                              FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
    localparam FEEDBACK_PHASE = FEEDBK_PATH == "CLKOS"  ? CLKOS_CPHASE * 8 + CLKOS_FPHASE :
                                FEEDBK_PATH == "CLKOS2" ? CLKOS2_CPHASE * 8 + CLKOS2_FPHASE :
                                FEEDBK_PATH == "CLKOS3" ? CLKOS3_CPHASE * 8 + CLKOS3_FPHASE :
                                CLKOP_CPHASE * 8 + CLKOP_FPHASE;

    reg clock_op = 1'b0;
    reg clock_os = 1'b0;
    reg clock_os2 = 1'b0;
    reg clock_os3 = 1'b0;
    reg locked = 1'b0;

    // lock loss, set by a testbench through the hierarchical name of the instance
    // While it is set the model behaves as under RST, with LOCK low and the outputs
    // stopped low, which the device may also do while unlocked. Afterwards it measures
    // the input again and locks as at power-up.
    reg lock_loss = 1'b0;
    wire halted = RST || lock_loss;

    realtime last_edge = 0.0;
    realtime input_period = 0.0;
    realtime vco_period = 0.0;
    realtime start_time = 0.0;
    integer input_edges = 0;
    integer generation = 0;

    // input measurement and lock
    always @(posedge CLKI or posedge halted) begin
        if (halted) begin
            input_edges = 0;
            locked <= 1'b0;
            generation = generation + 1;
        end else begin
            if (input_edges > 0)
                input_period = $realtime - last_edge;
            last_edge = $realtime;
            input_edges = input_edges + 1;
            if (input_edges == 3) begin
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                start_time = $realtime;
                generation = generation + 1;
            end
            if (input_edges == LOCK_INPUT_CYCLES)
                locked <= 1'b1;
        end
    end

    // edge offset of one output from the reference edge, in 1/8 vco cycles
    function integer phase_offset(input integer coarse, input integer fine, input integer divider);
        integer offset;
        begin
            offset = coarse * 8 + fine - FEEDBACK_PHASE;
            while (offset < 0)
                offset = offset + divider * 8;
            phase_offset = offset;
        end
    endfunction

    // one generator per output; each edge time is computed from the start so that
    // rounding to the time precision never accumulates
    task automatic run_output(input integer divider, input integer coarse, input integer fine,
                              input integer output_index);
        integer my_generation;
        integer half_cycles;
        realtime offset;
        realtime edge_time;
        begin
            my_generation = generation;
            offset = phase_offset(coarse, fine, divider) * vco_period / 8.0;
            half_cycles = 0;
            while (my_generation == generation && !halted) begin
                // The count is made real before it meets the divider. As an integer
                // product the two passed 2^31 after 2^31 half VCO periods (1.534 s at
                // 700 MHz), and the edges then fell in the past, so that the loop ran
                // without advancing time. Below that the product and the edges are the
                // same as before, because a double holds the product exactly.
                edge_time = start_time + offset + $itor(half_cycles) * divider * vco_period / 2.0;
                if (edge_time > $realtime)
                    #(edge_time - $realtime);
                if (my_generation == generation && !halted) begin
                    case (output_index)
                        0: clock_op = half_cycles % 2 == 0;
                        1: clock_os = half_cycles % 2 == 0;
                        2: clock_os2 = half_cycles % 2 == 0;
                        default: clock_os3 = half_cycles % 2 == 0;
                    endcase
                end
                half_cycles = half_cycles + 1;
            end
            case (output_index)
                0: clock_op = 1'b0;
                1: clock_os = 1'b0;
                2: clock_os2 = 1'b0;
                default: clock_os3 = 1'b0;
            endcase
        end
    endtask

    always begin
        @(generation);
        if (CLKOP_ENABLE == "ENABLED" && vco_period > 0.0 && !halted)
            run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
    end

    always begin
        @(generation);
        if (CLKOS_ENABLE == "ENABLED" && vco_period > 0.0 && !halted)
            run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
    end

    always begin
        @(generation);
        if (CLKOS2_ENABLE == "ENABLED" && vco_period > 0.0 && !halted)
            run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
    end

    always begin
        @(generation);
        if (CLKOS3_ENABLE == "ENABLED" && vco_period > 0.0 && !halted)
            run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
    end

    assign CLKOP = clock_op;
    assign CLKOS = clock_os;
    assign CLKOS2 = clock_os2;
    assign CLKOS3 = clock_os3;
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = clock_op;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
