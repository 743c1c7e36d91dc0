`timescale 1ns/1ps

module ram_check;

    reg        clock = 1'b0;
    reg        reset = 1'b0;
    reg        frame_write, frame_read, heap_write, heap_read, shared_write;
    reg [3:0]  lane_write;
    reg [9:0]  frame_write_address, frame_read_address, shared_address, second_address;
    reg [6:0]  heap_write_address, heap_read_address;
    reg [8:0]  lane_write_address, lane_read_address;
    reg [31:0] frame_write_data;
    reg [71:0] heap_write_data;
    reg [35:0] lane_write_data;
    reg [17:0] shared_write_data;

    wire [193:0] reference;
    wire [193:0] netlist;

    ram_check_memories memories (
        clock, reset,
        frame_write, frame_write_address, frame_write_data, frame_read, frame_read_address, reference[31:0],
        heap_write, heap_write_address, heap_write_data, heap_read, heap_read_address, reference[103:32],
        lane_write, lane_write_address, lane_write_data, lane_read_address, reference[139:104],
        shared_write, shared_address, shared_write_data, reference[157:140], second_address, reference[175:158]
    );

    ram_check_netlist gates (
        clock, reset,
        frame_write, frame_write_address, frame_write_data, frame_read, frame_read_address, netlist[31:0],
        heap_write, heap_write_address, heap_write_data, heap_read, heap_read_address, netlist[103:32],
        lane_write, lane_write_address, lane_write_data, lane_read_address, netlist[139:104],
        shared_write, shared_address, shared_write_data, netlist[157:140], second_address, netlist[175:158]
    );

    assign reference[193:176] = 18'd0;
    assign netlist[193:176] = 18'd0;

    always #5 clock = ~clock;

    integer cycle;
    integer errors = 0;
    integer seed = 1;

    initial begin
        // fill every word, because the block RAM starts at zero and the RTL at unknown
        {frame_write, heap_write, shared_write, lane_write} = 7'h7f;
        {frame_read, heap_read} = 2'b00;
        {frame_read_address, heap_read_address, lane_read_address, second_address} = 0;
        for (cycle = 0; cycle < 1024; cycle = cycle + 1) begin
            @(negedge clock);
            {frame_write_address, heap_write_address, lane_write_address, shared_address} = {4{cycle[9:0]}};
            frame_write_data = $random(seed);
            heap_write_data = {$random(seed), $random(seed), $random(seed)};
            lane_write_data = {$random(seed), $random(seed)};
            shared_write_data = $random(seed);
        end

        // random traffic on a few words, so that reads often meet writes
        for (cycle = 0; cycle < 40000; cycle = cycle + 1) begin
            @(negedge clock);
            if (cycle > 2 && netlist !== reference) begin
                if (errors < 5)
                    $display("ram_check: ERROR cycle %0d netlist %h reference %h", cycle, netlist, reference);
                errors = errors + 1;
            end
            {frame_write, frame_read, heap_write, heap_read, shared_write, lane_write} = $random(seed);
            frame_write_address = $random(seed) & 31;
            frame_read_address = $random(seed) & 31;
            heap_write_address = $random(seed) & 15;
            heap_read_address = $random(seed) & 15;
            lane_write_address = $random(seed) & 15;
            lane_read_address = $random(seed) & 15;
            shared_address = $random(seed) & 15;
            second_address = $random(seed) & 15;
            frame_write_data = $random(seed);
            heap_write_data = {$random(seed), $random(seed), $random(seed)};
            lane_write_data = {$random(seed), $random(seed)};
            shared_write_data = $random(seed);

            // the heap memory leaves a read of the word being written undefined
            if (heap_read && heap_write && heap_read_address == heap_write_address)
                heap_read = 1'b0;
            reset = cycle % 997 == 500;
        end

        if (errors == 0)
            $display("ram_check: PASS, %0d cycles", cycle);
        else
            $display("ram_check: FAIL, %0d of %0d cycles differ", errors, cycle);
        $finish;
    end

endmodule
