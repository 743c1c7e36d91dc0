module dispatch_side #(
    parameter WIDTH = 138
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire             flush,

    input  wire             row_valid,
    output reg              row_ready,
    input  wire [WIDTH-1:0] row_entry,

    output reg              entry_valid,
    output reg  [WIDTH-1:0] entry,
    input  wire             entry_take
);

    // Two entries, so that row_ready comes from a flop and the take decision, made
    // across the die, never reaches the link's FIFO in the same cycle.
    reg             spare_valid;
    reg [WIDTH-1:0] spare_entry;

    wire load = row_valid && row_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid <= 1'b0;
            spare_valid <= 1'b0;
            row_ready <= 1'b0;
        end else if (flush) begin
            entry_valid <= 1'b0;
            spare_valid <= 1'b0;
            row_ready <= 1'b0;
        end else begin
            if (!entry_valid || entry_take) begin
                entry_valid <= spare_valid || load;
                spare_valid <= 1'b0;
            end else if (load) begin
                spare_valid <= 1'b1;
            end
            row_ready <= !(entry_valid && !entry_take && (spare_valid || load));
        end
    end

    always @(posedge clock) begin
        if (!entry_valid || entry_take)
            entry <= spare_valid ? spare_entry : row_entry;
        if (load && entry_valid && !entry_take)
            spare_entry <= row_entry;
    end

endmodule
