module engine_reissue (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         clear,

    input  wire         push_valid,
    input  wire [143:0] push_row,
    input  wire [8:0]   push_set,
    input  wire [4:0]   push_arrival,

    input  wire         pop,
    output wire         head_valid,
    output wire [143:0] head_row,
    output wire [8:0]   head_set,
    output wire [4:0]   head_arrival,

    output reg  [3:0]   count,
    output reg  [7:0]   slot_valid,
    output wire [71:0]  slot_sets
);

    // rows live in distributed RAM slots, the order list keeps slot numbers
    // sorted by arrival so that the head is always the oldest squashed row
    reg [143:0] row_memory [0:7];
    reg [8:0]   slot_set [0:7];
    reg [2:0]   order_slot [0:7];
    reg [4:0]   order_arrival [0:7];

    assign head_valid = count != 4'd0;
    assign head_row = row_memory[order_slot[0]];
    assign head_set = slot_set[order_slot[0]];
    assign head_arrival = order_arrival[0];

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : sets
            assign slot_sets[9*slot+8:9*slot] = slot_set[slot];
        end
    endgenerate

    // the place of a new row with and without a pop, so that the late pop only selects
    wire [7:0] older;
    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : age
            wire [4:0] distance = push_arrival - order_arrival[position];
            assign older[position] = {1'b0, position[2:0]} < count && distance < 5'd16;
        end
    endgenerate

    reg [3:0] place_stay;
    reg [2:0] free_slot;
    integer index;

    always @(*) begin
        place_stay = 4'd0;
        for (index = 0; index < 8; index = index + 1)
            place_stay = place_stay + {3'd0, older[index]};
        free_slot = 3'd0;
        for (index = 7; index >= 0; index = index - 1)
            if (!slot_valid[index])
                free_slot = index[2:0];
    end

    wire [3:0] place_pop = place_stay - {3'd0, older[0]};
    wire       popping = pop && head_valid;

    reg [2:0] stay_slot [0:7];
    reg [4:0] stay_arrival [0:7];
    reg [2:0] pop_slot [0:7];
    reg [4:0] pop_arrival [0:7];

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (push_valid && index[3:0] == place_stay) begin
                stay_slot[index] = free_slot;
                stay_arrival[index] = push_arrival;
            end else if (push_valid && index[3:0] > place_stay) begin
                stay_slot[index] = order_slot[index - 1];
                stay_arrival[index] = order_arrival[index - 1];
            end else begin
                stay_slot[index] = order_slot[index];
                stay_arrival[index] = order_arrival[index];
            end

            if (push_valid && index[3:0] == place_pop) begin
                pop_slot[index] = free_slot;
                pop_arrival[index] = push_arrival;
            end else if ((!push_valid || index[3:0] < place_pop) && index < 7) begin
                pop_slot[index] = order_slot[index + 1];
                pop_arrival[index] = order_arrival[index + 1];
            end else begin
                pop_slot[index] = order_slot[index];
                pop_arrival[index] = order_arrival[index];
            end
        end
    end

    integer entry;

    wire [7:0] freed = popping ? 8'd1 << order_slot[0] : 8'd0;
    wire [7:0] taken = push_valid ? 8'd1 << free_slot : 8'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            count <= 4'd0;
            slot_valid <= 8'd0;
        end else if (clear) begin
            count <= 4'd0;
            slot_valid <= 8'd0;
        end else begin
            count <= count + {3'd0, push_valid} - {3'd0, popping};
            slot_valid <= (slot_valid & ~freed) | taken;
        end
    end

    always @(posedge clock) begin
        if (push_valid) begin
            row_memory[free_slot] <= push_row;
            slot_set[free_slot] <= push_set;
        end
        for (entry = 0; entry < 8; entry = entry + 1) begin
            order_slot[entry] <= popping ? pop_slot[entry] : stay_slot[entry];
            order_arrival[entry] <= popping ? pop_arrival[entry] : stay_arrival[entry];
        end
    end

endmodule
