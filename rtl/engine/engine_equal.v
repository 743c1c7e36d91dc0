// Kept through synthesis, as engine_select is, so that a compare of block RAM
// outputs is mapped for depth.
(* keep_hierarchy *)
module engine_equal #(
    parameter WIDTH = 64
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             enable,
    output wire             equal,
    output wire             differ
);

    assign equal = a == b;
    assign differ = enable && a != b;

endmodule
