// Kept through synthesis, so that each of the scoreboard and overflow store compares
// of the issuing group maps to 18 LUTs. Flattened, the mapper spreads them for depth
// at about 30 LUTs each. The pair and quad wires are kept for the same reason.
(* keep_hierarchy *)
module engine_group_equal (
    input  wire [24:0] a,
    input  wire [24:0] b,
    output wire        equal
);

    (* keep *) wire [12:0] pair;
    (* keep *) wire [3:0]  quad;

    genvar index;
    generate
        for (index = 0; index < 12; index = index + 1) begin : bits
            assign pair[index] = a[2*index+1:2*index] == b[2*index+1:2*index];
        end
    endgenerate

    assign pair[12] = a[24] == b[24];
    assign quad = {&pair[12:9], &pair[8:6], &pair[5:3], &pair[2:0]};
    assign equal = &quad;

endmodule
