`timescale 1ps/1ps

// The PLL model over a long simulated time. Each output edge is computed from the
// lock time, so the product of the half-cycle count and the divider reaches 2^31 after
// 2^31 half VCO periods, 1.534 s at the core PLL's 700 MHz VCO. This bench runs a PLL
// with that VCO to 1.61 s and counts the output's rising edges in 10 ms windows before
// and after that time. The output divider of 128 keeps the number of events small, and
// the input clock stops after lock, which the model does not detect.
module tb_pll_long;

    reg clki = 1'b0;
    wire clkop;
    wire lock;

    EHXPLLL #(
        .CLKI_DIV(32),
        .CLKFB_DIV(7),
        .CLKOP_DIV(128),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(clki), .CLKFB(clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clkop), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(),
        .CLKINTFB()
    );

    integer cycle;
    initial
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            #20000 clki = 1'b1;
            #20000 clki = 1'b0;
        end

    integer rises = 0;
    realtime last_rise = 0.0;
    realtime period = 0.0;
    always @(posedge clkop) begin
        rises = rises + 1;
        period = $realtime - last_rise;
        last_rise = $realtime;
    end

    integer passed = 0;
    integer failed = 0;

    task check(input ok, input [8*64-1:0] name);
        if (ok) begin
            passed = passed + 1;
            $display("pass %0s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL %0s", name);
        end
    endtask

    // 10 ms at 700 MHz / 128 = 5.46875 MHz gives 54,687.5 rising edges
    integer first_window;
    integer last_window;
    initial begin
        #(1.0e12);
        check(lock, "locked");
        first_window = rises;
        #(1.0e10);
        first_window = rises - first_window;
        $display("rising edges from 1.00 s to 1.01 s: %0d, period %0.3f ps", first_window, period);
        check(first_window == 54687 || first_window == 54688, "54,687 or 54,688 rising edges from 1.00 s to 1.01 s");
        #(0.59e12);
        last_window = rises;
        #(1.0e10);
        last_window = rises - last_window;
        $display("rising edges from 1.60 s to 1.61 s: %0d, period %0.3f ps", last_window, period);
        check(last_window == 54687 || last_window == 54688, "54,687 or 54,688 rising edges from 1.60 s to 1.61 s");
        check(period > 182856.0 && period < 182858.0, "period 182,857 ps at 1.61 s");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
