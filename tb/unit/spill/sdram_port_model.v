`timescale 1ns / 1ps
module sdram_port_model #(
    parameter MEMORY_WORDS = 655360,
    parameter INIT_CYCLES = 300,
    parameter SEED = 7
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        domain_reset,

    input  wire        command_valid,
    output reg         command_ready,
    input  wire        command_write,
    input  wire [23:0] command_address,
    input  wire [6:0]  command_length,

    input  wire        write_valid,
    output reg         write_ready,
    input  wire [31:0] write_data,

    output reg         read_valid,
    input  wire        read_ready,
    output reg  [31:0] read_data,

    output reg         initialized
);

    localparam COMMAND_DEPTH = 4;
    localparam FIFO_DEPTH = 512;

    reg [31:0] memory [0:MEMORY_WORDS-1];

    // the top 1,024 chunks, where the count table lies at N = 31, kept apart when the
    // memory above is smaller
    localparam TOP_BASE = 16515072;
    localparam TOP_WORDS = 262144;
    reg [31:0] top_memory [0:TOP_WORDS-1];

    integer seed = SEED;
    integer init_cycles = INIT_CYCLES;
    integer init_left = INIT_CYCLES;

    // latency settings, changed by the testbench
    integer latency_min = 1;
    integer latency_max = 24;
    integer stall_percent = 5;
    integer ready_percent = 80;

    // accepted commands
    reg        queue_write [0:COMMAND_DEPTH-1];
    reg [23:0] queue_address [0:COMMAND_DEPTH-1];
    reg [6:0]  queue_length [0:COMMAND_DEPTH-1];
    integer    queue_head = 0;
    integer    queue_count = 0;

    reg [31:0] write_fifo [0:FIFO_DEPTH-1];
    integer    write_head = 0;
    integer    write_count = 0;

    reg [31:0] read_fifo [0:FIFO_DEPTH-1];
    integer    read_head = 0;
    integer    read_count = 0;

    integer delay = -1;
    integer index;
    integer slot;

    initial begin
        command_ready = 1'b0;
        write_ready = 1'b0;
        read_valid = 1'b0;
        read_data = 32'h0;
        initialized = 1'b0;
        for (index = 0; index < MEMORY_WORDS; index = index + 1)
            memory[index] = $random(seed);
        for (index = 0; index < TOP_WORDS; index = index + 1)
            top_memory[index] = $random(seed);
    end

    task store(input integer address, input [31:0] value);
        begin
            if (address < MEMORY_WORDS)
                memory[address] = value;
            else if (address >= TOP_BASE)
                top_memory[address - TOP_BASE] = value;
        end
    endtask

    function [31:0] fetch(input integer address);
        begin
            if (address < MEMORY_WORDS)
                fetch = memory[address];
            else if (address >= TOP_BASE)
                fetch = top_memory[address - TOP_BASE];
            else
                fetch = 32'hDEADBEEF;
        end
    endfunction

    function integer random_range;
        input integer low;
        input integer high;
        begin
            random_range = low + {$random(seed)} % (high - low + 1);
        end
    endfunction

    task restart;
        begin
            queue_count = 0;
            write_count = 0;
            read_count = 0;
            delay = -1;
            init_left = init_cycles;
            command_ready <= 1'b0;
            write_ready <= 1'b0;
            read_valid <= 1'b0;
            initialized <= 1'b0;
        end
    endtask

    always @(posedge clock or negedge reset_n or posedge domain_reset) begin
        if (!reset_n || domain_reset) begin
            restart;
        end else begin
            if (init_left > 0)
                init_left = init_left - 1;

            // transfers of this edge
            if (command_valid && command_ready) begin
                slot = (queue_head + queue_count) % COMMAND_DEPTH;
                queue_write[slot] = command_write;
                queue_address[slot] = command_address;
                queue_length[slot] = command_length;
                queue_count = queue_count + 1;
            end
            if (write_valid && write_ready) begin
                write_fifo[(write_head + write_count) % FIFO_DEPTH] = write_data;
                write_count = write_count + 1;
            end
            if (read_valid && read_ready) begin
                read_head = (read_head + 1) % FIFO_DEPTH;
                read_count = read_count - 1;
            end

            // one command at a time, in order
            if (queue_count > 0) begin
                if (delay < 0) begin
                    delay = random_range(latency_min, latency_max);
                    if (random_range(1, 100) <= stall_percent)
                        delay = delay + random_range(60, 200);
                end
                if (delay > 0) begin
                    delay = delay - 1;
                end else if (queue_write[queue_head] && write_count >= queue_length[queue_head]) begin
                    for (index = 0; index < queue_length[queue_head]; index = index + 1) begin
                        store(queue_address[queue_head] + index, write_fifo[write_head]);
                        write_head = (write_head + 1) % FIFO_DEPTH;
                        write_count = write_count - 1;
                    end
                    queue_head = (queue_head + 1) % COMMAND_DEPTH;
                    queue_count = queue_count - 1;
                    delay = -1;
                end else if (!queue_write[queue_head] && read_count + queue_length[queue_head] <= FIFO_DEPTH) begin
                    for (index = 0; index < queue_length[queue_head]; index = index + 1) begin
                        slot = (read_head + read_count) % FIFO_DEPTH;
                        read_fifo[slot] = fetch(queue_address[queue_head] + index);
                        read_count = read_count + 1;
                    end
                    queue_head = (queue_head + 1) % COMMAND_DEPTH;
                    queue_count = queue_count - 1;
                    delay = -1;
                end
            end

            // port outputs for the next edge
            initialized <= init_left == 0;
            command_ready <= init_left == 0 && queue_count < COMMAND_DEPTH && random_range(1, 100) <= ready_percent;
            write_ready <= init_left == 0 && write_count < FIFO_DEPTH && random_range(1, 100) <= ready_percent;
            if (read_count > 0 && ((read_valid && !read_ready) || random_range(1, 100) <= ready_percent)) begin
                read_valid <= 1'b1;
                read_data <= read_fifo[read_head];
            end else begin
                read_valid <= 1'b0;
                read_data <= 32'hxxxxxxxx;
            end
        end
    end

endmodule
