module spill_stub (
    input  wire       clock,
    input  wire       reset_n,
    input  wire       clear,

    input  wire [5:0] spill_valid,
    output reg  [5:0] spill_ready,

    output reg        spilled
);

    // every fragment is taken and dropped, and the query is marked
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            spill_ready <= 6'd0;
            spilled <= 1'b0;
        end else begin
            spill_ready <= 6'h3f;
            if (clear)
                spilled <= 1'b0;
            else if (|(spill_valid & spill_ready))
                spilled <= 1'b1;
        end
    end

endmodule
