module secded_syndrome #(
    parameter DATA_BITS = 64,
    parameter CHECK_BITS = 8
) (
    input  wire [DATA_BITS-1:0]  data,
    input  wire [CHECK_BITS-1:0] check,
    output wire [CHECK_BITS-1:0] syndrome,
    output wire                  error
);

    localparam HAMMING_BITS = CHECK_BITS - 1;

    function integer position;
        input integer index;
        integer candidate;
        integer count;
        begin
            candidate = 2;
            count = -1;
            while (count < index) begin
                candidate = candidate + 1;
                if ((candidate & (candidate - 1)) != 0)
                    count = count + 1;
            end
            position = candidate;
        end
    endfunction

    function [DATA_BITS-1:0] parity_mask;
        input integer bit_index;
        integer index;
        begin
            for (index = 0; index < DATA_BITS; index = index + 1)
                parity_mask[index] = position(index) / (2 ** bit_index) % 2 == 1;
        end
    endfunction

    genvar j;
    generate
        for (j = 0; j < HAMMING_BITS; j = j + 1) begin : hamming
            localparam [DATA_BITS-1:0] MASK = parity_mask(j);
            assign syndrome[j] = check[j] ^ (^(data & MASK));
        end
    endgenerate

    // top bit is the overall parity of the whole code word
    assign syndrome[HAMMING_BITS] = ^{data, check};

    // The error test replaces the overall parity by its sum with the first Hamming
    // bit, which is zero for exactly the same words and takes half the inputs.
    localparam [DATA_BITS-1:0] FIRST_MASK = parity_mask(0);

    wire even_parity = ^{data & ~FIRST_MASK, check[CHECK_BITS-1:1]};

    assign error = |syndrome[HAMMING_BITS-1:0] || even_parity;

endmodule
