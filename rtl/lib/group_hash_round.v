module group_hash_round (
    input  wire [1:0]  round,
    input  wire [31:0] right,
    output wire [31:0] round_value
);

    reg [31:0] round_key;

    always @(*) begin
        case (round)
            2'd0:    round_key = 32'h9E3779B9;
            2'd1:    round_key = 32'h7F4A7C15;
            2'd2:    round_key = 32'h85EBCA6B;
            default: round_key = 32'hC2B2AE35;
        endcase
    end

    wire [31:0] keyed = right + round_key;
    wire [31:0] left_rotated = {right[24:0], right[31:25]};
    wire [31:0] right_rotated = {right[12:0], right[31:13]};

`ifdef SYNTHESIS
    // The XOR is folded into the LUTs of the second adder's carry chain, which saves a
    // LUT per bit. Each half adds C ^ D to A and takes A as its carry generate, which is
    // right because A equals C ^ D whenever the half does not propagate. Simulation
    // builds the plain sum below, and a formal check shows the two equal.
    wire [16:0] carry;
    assign carry[0] = 1'b0;

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : chain
            CCU2C #(.INIT0(16'hA55A), .INIT1(16'hA55A), .INJECT1_0("NO"), .INJECT1_1("NO")) add (
                .CIN(carry[pair]),
                .A0(right_rotated[2*pair]), .B0(1'b0), .C0(keyed[2*pair]), .D0(left_rotated[2*pair]),
                .A1(right_rotated[2*pair+1]), .B1(1'b0), .C1(keyed[2*pair+1]), .D1(left_rotated[2*pair+1]),
                .S0(round_value[2*pair]), .S1(round_value[2*pair+1]), .COUT(carry[pair+1])
            );
        end
    endgenerate
`else
    assign round_value = (keyed ^ left_rotated) + right_rotated;
`endif

endmodule
