// Kept through synthesis, as engine_select is, so that a compare of block RAM
// outputs is mapped for depth.
(* keep_hierarchy *)
module engine_equal #(
    parameter WIDTH = 64
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             enable,
    output wire             differ,
    output wire [1:0]       halves_differ
);

    localparam HALF = WIDTH / 2;

    assign differ = enable && a != b;
    assign halves_differ = {a[WIDTH-1:HALF] != b[WIDTH-1:HALF], a[HALF-1:0] != b[HALF-1:0]};

endmodule
