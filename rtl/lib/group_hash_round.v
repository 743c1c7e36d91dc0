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

    assign round_value = ((right + round_key) ^ {right[24:0], right[31:25]}) + {right[12:0], right[31:13]};

endmodule
