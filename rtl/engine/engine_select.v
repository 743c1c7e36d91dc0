// The module is kept through synthesis so that the select is mapped into one LUT
// after the late inputs. The mapper knows no delay for block RAM outputs, and inside
// the engine it would bury the key compare deep in the logic of each register.
(* keep_hierarchy *)
module engine_select #(
    parameter WIDTH = 1
) (
    input  wire [1:0]       late,
    input  wire [WIDTH-1:0] when_late,
    input  wire [WIDTH-1:0] otherwise,
    output wire [WIDTH-1:0] result
);

    assign result = late != 2'd0 ? when_late : otherwise;

endmodule
