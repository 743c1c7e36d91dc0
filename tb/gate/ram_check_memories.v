module ram_check_memories (
    input  wire        clock,
    input  wire        reset,

    input  wire        frame_write,
    input  wire [9:0]  frame_write_address,
    input  wire [31:0] frame_write_data,
    input  wire        frame_read,
    input  wire [9:0]  frame_read_address,
    output reg  [31:0] frame_read_data,

    input  wire        heap_write,
    input  wire [6:0]  heap_write_address,
    input  wire [71:0] heap_write_data,
    input  wire        heap_read,
    input  wire [6:0]  heap_read_address,
    output reg  [71:0] heap_read_data,

    input  wire [3:0]  lane_write,
    input  wire [8:0]  lane_write_address,
    input  wire [35:0] lane_write_data,
    input  wire [8:0]  lane_read_address,
    output reg  [35:0] lane_read_data,

    input  wire        shared_write,
    input  wire [9:0]  shared_address,
    input  wire [17:0] shared_write_data,
    output reg  [17:0] shared_read_data,
    input  wire [9:0]  second_address,
    output reg  [17:0] second_read_data
);

    // frame store of the drain
    reg [31:0] frames [0:1023];

    always @(posedge clock) begin
        if (frame_write)
            frames[frame_write_address] <= frame_write_data;
        if (frame_read)
            frame_read_data <= frames[frame_read_address];
    end

    // heap level of an engine
    (* no_rw_check *)
    reg [71:0] heap [0:127];

    always @(posedge clock) begin
        if (heap_write)
            heap[heap_write_address] <= heap_write_data;
        if (heap_read)
            heap_read_data <= heap[heap_read_address];
    end

    // byte lanes with an asynchronously cleared output
    reg [35:0] lanes [0:511];

    integer lane;

    always @(posedge clock)
        for (lane = 0; lane < 4; lane = lane + 1)
            if (lane_write[lane])
                lanes[lane_write_address][9 * lane +: 9] <= lane_write_data[9 * lane +: 9];

    always @(posedge clock or posedge reset)
        if (reset)
            lane_read_data <= 36'd0;
        else
            lane_read_data <= lanes[lane_read_address];

    // read before write on one port, a second read port
    reg [17:0] shared [0:1023];

    always @(posedge clock) begin
        if (shared_write)
            shared[shared_address] <= shared_write_data;
        shared_read_data <= shared[shared_address];
        second_read_data <= shared[second_address];
    end

endmodule
