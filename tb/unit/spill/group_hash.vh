    function [31:0] rotate_left;
        input [31:0] value;
        input integer amount;
        begin
            rotate_left = (value << amount) | (value >> (32 - amount));
        end
    endfunction

    function [63:0] group_hash;
        input [63:0] key;
        reg [31:0] left;
        reg [31:0] right;
        reg [31:0] mixed;
        reg [31:0] round_key;
        integer round;
        begin
            left = key[63:32];
            right = key[31:0];
            for (round = 0; round < 4; round = round + 1) begin
                case (round)
                    0: round_key = 32'h9E3779B9;
                    1: round_key = 32'h7F4A7C15;
                    2: round_key = 32'h85EBCA6B;
                    default: round_key = 32'hC2B2AE35;
                endcase
                mixed = ((right + round_key) ^ rotate_left(right, 7)) + rotate_left(right, 19);
                mixed = left ^ mixed;
                left = right;
                right = mixed;
            end
            group_hash = {left, right};
        end
    endfunction

    function integer hash_engine;
        input [63:0] hash;
        begin
            hash_engine = hash[15:0] % 6;
        end
    endfunction

    function integer hash_partition;
        input [63:0] hash;
        begin
            hash_partition = hash[50:41];
        end
    endfunction

    // sub-pass filter bits, h[51] first
    function [53:0] hash_subpass;
        input [63:0] hash;
        begin
            hash_subpass = {hash[40:0], hash[63:51]};
        end
    endfunction
