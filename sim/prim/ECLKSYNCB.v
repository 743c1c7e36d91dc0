module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg stopped;

    initial stopped = 1'b0;

    // STOP takes effect only while the clock is low, so no pulse is cut short
    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule
