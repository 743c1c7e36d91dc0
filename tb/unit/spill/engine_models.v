`timescale 1ns / 1ps
module engine_models #(
    parameter MAX_HEAPS = 128,
    parameter QUEUE_DEPTH = 8192,
    parameter SEED = 11
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         clear,
    input  wire [4:0]   query_limit,

    output reg  [5:0]   spill_request,
    input  wire [5:0]   spill_grant,
    output wire [5:0]   spill_valid,
    output wire [5:0]   spill_first,
    output wire [5:0]   spill_last,
    output wire [383:0] spill_data,
    output wire [29:0]  spill_fill,
    output wire [191:0] spill_count,
    input  wire         flush_start,
    output reg  [5:0]   flush_done,
    output reg  [5:0]   token_out,
    output reg  [5:0]   busy
);

    localparam IDLE = 0;
    localparam CLEARING = 1;
    localparam REQUEST = 2;
    localparam SENDING = 3;
    localparam FLUSH_NEXT = 4;
    localparam FLUSH_END = 5;

    integer seed = SEED;

    // settings, changed by the testbench
    integer heap_limit [0:5];
    integer process_percent = 75;
    integer gap_percent = 30;
    integer clear_cycles_max = 300;

    // input queues: rows and tokens in run, re-injected entries in merge
    reg        queue_token [0:6*QUEUE_DEPTH-1];
    reg [63:0] queue_key [0:6*QUEUE_DEPTH-1];
    reg [63:0] queue_rank [0:6*QUEUE_DEPTH-1];
    reg [31:0] queue_rows [0:6*QUEUE_DEPTH-1];
    integer    queue_head [0:5];
    integer    queue_count [0:5];

    // heaps
    reg        heap_valid [0:6*MAX_HEAPS-1];
    reg [63:0] heap_key [0:6*MAX_HEAPS-1];
    integer    heap_fill [0:6*MAX_HEAPS-1];
    reg [31:0] heap_rows [0:6*MAX_HEAPS-1];
    reg [63:0] heap_slot [0:6*MAX_HEAPS*32-1];
    integer    heaps_used [0:5];
    integer    victim_pointer [0:5];

    // engine state
    integer    state [0:5];
    integer    clear_left [0:5];
    reg        readout_busy [0:5];
    reg        flushing [0:5];
    integer    flush_index [0:5];
    integer    flush_delay [0:5];
    reg        pending_valid [0:5];
    reg [63:0] pending_key [0:5];
    reg [63:0] pending_rank [0:5];
    reg [31:0] pending_rows [0:5];
    reg        flush_wanted [0:5];

    // fragment being sent
    reg [63:0] fragment_key [0:5];
    integer    fragment_fill [0:5];
    reg [31:0] fragment_rows [0:5];
    reg [63:0] fragment_slot [0:6*32-1];
    integer    beat_index [0:5];
    reg        header_at_start [0:5];

    // fragments and heaps placed by the testbench
    localparam SCRIPT_DEPTH = 64;
    reg [63:0] script_key [0:6*SCRIPT_DEPTH-1];
    integer    script_fill [0:6*SCRIPT_DEPTH-1];
    reg [31:0] script_rows [0:6*SCRIPT_DEPTH-1];
    reg [63:0] script_slot [0:6*SCRIPT_DEPTH*32-1];
    integer    script_head [0:5];
    integer    script_count [0:5];

    // registered beats, and the header beat driven in the start cycle
    reg [5:0]   beat_valid;
    reg [5:0]   beat_first;
    reg [5:0]   beat_last;
    reg [383:0] beat_data;
    reg [29:0]  beat_fill;
    reg [191:0] beat_rows;
    wire [5:0]  start_beat;

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : lanes
            assign start_beat[lane] = spill_request[lane] && spill_grant[lane] && header_at_start[lane];
            assign spill_valid[lane] = beat_valid[lane] || start_beat[lane];
            assign spill_first[lane] = start_beat[lane] ? 1'b1 : beat_first[lane];
            assign spill_last[lane] = start_beat[lane] ? 1'b0 : beat_last[lane];
            assign spill_data[64*lane +: 64] = start_beat[lane] ? fragment_key[lane] : beat_data[64*lane +: 64];
            assign spill_fill[5*lane +: 5] = start_beat[lane] ? fragment_fill[lane] : beat_fill[5*lane +: 5];
            assign spill_count[32*lane +: 32] = start_beat[lane] ? fragment_rows[lane] : beat_rows[32*lane +: 32];
        end
    endgenerate

    integer e;
    integer index;
    integer limit = 1;
    integer found;
    integer heap;
    reg        entry_token;
    reg [63:0] entry_key;
    reg [63:0] entry_rank;
    reg [31:0] entry_rows;

    function integer random_range;
        input integer low;
        input integer high;
        begin
            random_range = low + {$random(seed)} % (high - low + 1);
        end
    endfunction

    initial begin
        for (e = 0; e < 6; e = e + 1) begin
            heap_limit[e] = MAX_HEAPS;
            header_at_start[e] = 1'b0;
            readout_busy[e] = 1'b0;
            fragment_key[e] = 64'h0;
            fragment_fill[e] = 0;
            fragment_rows[e] = 32'h0;
        end
        spill_request = 6'h0;
        beat_valid = 6'h0;
        beat_first = 6'h0;
        beat_last = 6'h0;
        beat_data = 384'h0;
        beat_fill = 30'h0;
        beat_rows = 192'h0;
        flush_done = 6'h0;
        token_out = 6'h0;
        busy = 6'h0;
        for (e = 0; e < 6; e = e + 1)
            wipe(e, 0);
    end

    // queue access for the testbench and the dispatcher model, with the row count of the entry
    task push_entry(input integer engine, input token, input [63:0] key, input [63:0] rank, input [31:0] rows);
        integer slot;
        begin
            slot = engine * QUEUE_DEPTH + (queue_head[engine] + queue_count[engine]) % QUEUE_DEPTH;
            queue_token[slot] = token;
            queue_key[slot] = key;
            queue_rank[slot] = rank;
            queue_rows[slot] = rows;
            queue_count[engine] = queue_count[engine] + 1;
        end
    endtask

    task wipe(input integer engine, input integer cycles);
        integer slot;
        begin
            for (slot = 0; slot < MAX_HEAPS; slot = slot + 1)
                heap_valid[engine * MAX_HEAPS + slot] = 1'b0;
            heaps_used[engine] = 0;
            victim_pointer[engine] = 0;
            script_head[engine] = 0;
            script_count[engine] = 0;
            queue_head[engine] = 0;
            queue_count[engine] = 0;
            pending_valid[engine] = 1'b0;
            flushing[engine] = 1'b0;
            flush_wanted[engine] = 1'b0;
            clear_left[engine] = cycles;
            state[engine] = cycles > 0 ? CLEARING : IDLE;
        end
    endtask

    // heap insert on the work buffer, sentinels are zero
    reg [63:0] work_slot [0:31];
    integer    work_fill;
    reg [31:0] work_rows;

    task work_insert(input [63:0] rank);
        integer position;
        integer child;
        integer stop;
        reg [63:0] swap;
        begin
            work_rows = work_rows + 32'h1;
            if (work_fill < limit || rank > work_slot[0]) begin
                if (work_fill < limit)
                    work_fill = work_fill + 1;
                work_slot[0] = rank;
                position = 0;
                stop = 0;
                while (!stop) begin
                    child = 2 * position + 1;
                    if (child >= limit) begin
                        stop = 1;
                    end else begin
                        if (child + 1 < limit && work_slot[child + 1] < work_slot[child])
                            child = child + 1;
                        if (work_slot[child] < work_slot[position]) begin
                            swap = work_slot[child];
                            work_slot[child] = work_slot[position];
                            work_slot[position] = swap;
                            position = child;
                        end else begin
                            stop = 1;
                        end
                    end
                end
            end
        end
    endtask

    task work_clear;
        integer slot;
        begin
            work_fill = 0;
            work_rows = 32'h0;
            for (slot = 0; slot < 32; slot = slot + 1)
                work_slot[slot] = 64'h0;
        end
    endtask

    task sift_insert(input integer engine, input integer slot_heap, input [63:0] rank);
        integer base;
        integer slot;
        begin
            base = (engine * MAX_HEAPS + slot_heap) * 32;
            work_fill = heap_fill[engine * MAX_HEAPS + slot_heap];
            for (slot = 0; slot < 32; slot = slot + 1)
                work_slot[slot] = heap_slot[base + slot];
            work_insert(rank);
            heap_fill[engine * MAX_HEAPS + slot_heap] = work_fill;
            for (slot = 0; slot < 32; slot = slot + 1)
                heap_slot[base + slot] = work_slot[slot];
        end
    endtask

    task allocate_and_insert(input integer engine, input [63:0] key, input [63:0] rank, input [31:0] rows);
        integer slot;
        begin
            slot = 0;
            while (heap_valid[engine * MAX_HEAPS + slot])
                slot = slot + 1;
            heap_valid[engine * MAX_HEAPS + slot] = 1'b1;
            heap_key[engine * MAX_HEAPS + slot] = key;
            heap_fill[engine * MAX_HEAPS + slot] = 0;
            heap_rows[engine * MAX_HEAPS + slot] = rows;
            for (index = 0; index < 32; index = index + 1)
                heap_slot[(engine * MAX_HEAPS + slot) * 32 + index] = 64'h0;
            heaps_used[engine] = heaps_used[engine] + 1;
            sift_insert(engine, slot, rank);
        end
    endtask

    // a victim's key, f and slots go to the fragment buffer, and the heap is freed
    task take_victim(input integer engine, input integer slot);
        begin
            fragment_key[engine] = heap_key[engine * MAX_HEAPS + slot];
            fragment_fill[engine] = heap_fill[engine * MAX_HEAPS + slot];
            fragment_rows[engine] = heap_rows[engine * MAX_HEAPS + slot];
            for (index = 0; index < 32; index = index + 1)
                fragment_slot[engine * 32 + index] = index < limit ?
                    heap_slot[(engine * MAX_HEAPS + slot) * 32 + index] : 64'h0;
            heap_valid[engine * MAX_HEAPS + slot] = 1'b0;
            heaps_used[engine] = heaps_used[engine] - 1;
            header_at_start[engine] = random_range(0, 1);
            beat_index[engine] = 0;
            spill_request[engine] <= 1'b1;
            state[engine] = REQUEST;
        end
    endtask

    task queue_script(input integer engine, input [63:0] key);
        integer slot;
        integer position;
        begin
            slot = engine * SCRIPT_DEPTH + (script_head[engine] + script_count[engine]) % SCRIPT_DEPTH;
            script_key[slot] = key;
            script_fill[slot] = work_fill;
            script_rows[slot] = work_rows;
            for (position = 0; position < 32; position = position + 1)
                script_slot[slot * 32 + position] = work_slot[position];
            script_count[engine] = script_count[engine] + 1;
        end
    endtask

    task plant_heap(input integer engine, input [63:0] key);
        integer slot;
        integer position;
        begin
            slot = 0;
            while (heap_valid[engine * MAX_HEAPS + slot])
                slot = slot + 1;
            heap_valid[engine * MAX_HEAPS + slot] = 1'b1;
            heap_key[engine * MAX_HEAPS + slot] = key;
            heap_fill[engine * MAX_HEAPS + slot] = work_fill;
            heap_rows[engine * MAX_HEAPS + slot] = work_rows;
            for (position = 0; position < 32; position = position + 1)
                heap_slot[(engine * MAX_HEAPS + slot) * 32 + position] = work_slot[position];
            heaps_used[engine] = heaps_used[engine] + 1;
        end
    endtask

    task take_script(input integer engine);
        integer slot;
        integer position;
        begin
            slot = engine * SCRIPT_DEPTH + script_head[engine];
            fragment_key[engine] = script_key[slot];
            fragment_fill[engine] = script_fill[slot];
            fragment_rows[engine] = script_rows[slot];
            for (position = 0; position < 32; position = position + 1)
                fragment_slot[engine * 32 + position] = script_slot[slot * 32 + position];
            script_head[engine] = (script_head[engine] + 1) % SCRIPT_DEPTH;
            script_count[engine] = script_count[engine] - 1;
            header_at_start[engine] = random_range(0, 1);
            beat_index[engine] = 0;
            spill_request[engine] <= 1'b1;
            state[engine] = REQUEST;
        end
    endtask

    task process_entry(input integer engine);
        integer slot;
        begin
            slot = engine * QUEUE_DEPTH + queue_head[engine];
            entry_token = queue_token[slot];
            entry_key = queue_key[slot];
            entry_rank = queue_rank[slot];
            entry_rows = queue_rows[slot];
            queue_head[engine] = (queue_head[engine] + 1) % QUEUE_DEPTH;
            queue_count[engine] = queue_count[engine] - 1;
            if (entry_token) begin
                token_out[engine] <= 1'b1;
            end else begin
                found = -1;
                for (heap = 0; heap < MAX_HEAPS; heap = heap + 1)
                    if (found < 0 && heap_valid[engine * MAX_HEAPS + heap] && heap_key[engine * MAX_HEAPS + heap] == entry_key)
                        found = heap;
                // every entry adds its count, also one that does not enter the heap
                if (found >= 0) begin
                    sift_insert(engine, found, entry_rank);
                    heap_rows[engine * MAX_HEAPS + found] = heap_rows[engine * MAX_HEAPS + found] + entry_rows;
                end else if (heaps_used[engine] < heap_limit[engine]) begin
                    allocate_and_insert(engine, entry_key, entry_rank, entry_rows);
                end else begin
                    pending_valid[engine] = 1'b1;
                    pending_key[engine] = entry_key;
                    pending_rank[engine] = entry_rank;
                    pending_rows[engine] = entry_rows;
                    heap = victim_pointer[engine];
                    while (!heap_valid[engine * MAX_HEAPS + heap])
                        heap = (heap + 1) % MAX_HEAPS;
                    victim_pointer[engine] = (heap + 1) % MAX_HEAPS;
                    take_victim(engine, heap);
                end
            end
        end
    endtask

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (e = 0; e < 6; e = e + 1)
                wipe(e, 0);
            spill_request <= 6'h0;
            beat_valid <= 6'h0;
            flush_done <= 6'h0;
            token_out <= 6'h0;
            busy <= 6'h0;
        end else begin
            limit = query_limit;
            flush_done <= 6'h0;
            token_out <= 6'h0;
            for (e = 0; e < 6; e = e + 1) begin
                if (clear) begin
                    wipe(e, random_range(0, 3) == 0 ? random_range(1, 12) : random_range(20, clear_cycles_max));
                    spill_request[e] <= 1'b0;
                    beat_valid[e] <= 1'b0;
                end else begin
                    if (flush_start)
                        flush_wanted[e] = 1'b1;
                    case (state[e])
                        CLEARING: begin
                            clear_left[e] = clear_left[e] - 1;
                            if (clear_left[e] <= 0)
                                state[e] = IDLE;
                        end

                        IDLE: begin
                            if (flush_wanted[e] && queue_count[e] == 0 && script_count[e] == 0 && !readout_busy[e]) begin
                                flush_wanted[e] = 1'b0;
                                flushing[e] = 1'b1;
                                flush_index[e] = 0;
                                state[e] = FLUSH_NEXT;
                            end else if (script_count[e] > 0 && !readout_busy[e] &&
                                    random_range(1, 100) <= process_percent) begin
                                take_script(e);
                            end else if (queue_count[e] > 0 && script_count[e] == 0 && !readout_busy[e] &&
                                    random_range(1, 100) <= process_percent) begin
                                process_entry(e);
                            end
                        end

                        REQUEST: begin
                            if (spill_request[e] && spill_grant[e]) begin
                                spill_request[e] <= 1'b0;
                                beat_index[e] = header_at_start[e] ? 1 : 0;
                                state[e] = SENDING;
                                beat_valid[e] <= 1'b0;
                                if (random_range(0, 1) == 0)
                                    send_beat(e);
                            end
                        end

                        SENDING: begin
                            if (beat_index[e] > limit) begin
                                beat_valid[e] <= 1'b0;
                                if (flushing[e]) begin
                                    state[e] = FLUSH_NEXT;
                                end else begin
                                    if (pending_valid[e])
                                        allocate_and_insert(e, pending_key[e], pending_rank[e], pending_rows[e]);
                                    pending_valid[e] = 1'b0;
                                    state[e] = IDLE;
                                end
                            end else if (random_range(1, 100) <= gap_percent) begin
                                beat_valid[e] <= 1'b0;
                            end else begin
                                send_beat(e);
                            end
                        end

                        FLUSH_NEXT: begin
                            found = -1;
                            for (heap = MAX_HEAPS - 1; heap >= flush_index[e]; heap = heap - 1)
                                if (heap_valid[e * MAX_HEAPS + heap])
                                    found = heap;
                            if (found >= 0) begin
                                flush_index[e] = found + 1;
                                take_victim(e, found);
                            end else begin
                                flush_delay[e] = random_range(0, 4);
                                state[e] = FLUSH_END;
                            end
                        end

                        FLUSH_END: begin
                            if (flush_delay[e] > 0) begin
                                flush_delay[e] = flush_delay[e] - 1;
                            end else begin
                                flush_done[e] <= 1'b1;
                                flushing[e] = 1'b0;
                                state[e] = IDLE;
                            end
                        end
                    endcase
                end
                busy[e] <= state[e] != IDLE || readout_busy[e] || flushing[e];
            end
        end
    end

    task send_beat(input integer engine);
        begin
            beat_valid[engine] <= 1'b1;
            beat_first[engine] <= beat_index[engine] == 0;
            beat_last[engine] <= beat_index[engine] == limit;
            beat_fill[5*engine +: 5] <= fragment_fill[engine];
            // the count is valid with beat 0 only, so every other beat carries a wrong one
            beat_rows[32*engine +: 32] <= beat_index[engine] == 0 ? fragment_rows[engine] : ~fragment_rows[engine];
            beat_data[64*engine +: 64] <= beat_index[engine] == 0 ? fragment_key[engine] :
                fragment_slot[engine * 32 + beat_index[engine] - 1];
            beat_index[engine] = beat_index[engine] + 1;
        end
    endtask

endmodule
