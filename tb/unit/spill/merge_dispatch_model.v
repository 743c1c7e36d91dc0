`timescale 1ns / 1ps
module merge_dispatch_model #(
    parameter SEED = 13
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        clear,

    input  wire        merge_valid,
    output reg         merge_ready,
    input  wire        merge_end,
    input  wire [63:0] merge_key,
    input  wire [63:0] merge_rank,
    input  wire [31:0] merge_count,
    input  wire [53:0] merge_mask,
    input  wire [53:0] merge_pattern
);

`include "group_hash.vh"

    localparam DEPTH = 16;
    localparam LATENCY = 6;

    integer seed = SEED;
    integer ready_percent = 85;
    reg     plant_filter = 1'b0;

    // entries counted from the take until an engine has them
    reg        entry_token [0:DEPTH-1];
    reg [63:0] entry_key [0:DEPTH-1];
    reg [63:0] entry_rank [0:DEPTH-1];
    reg [31:0] entry_rows [0:DEPTH-1];
    integer    entry_engine [0:DEPTH-1];
    integer    entry_ready_at [0:DEPTH-1];
    integer    head = 0;
    integer    count = 0;
    integer    cycle = 0;

    reg [63:0] hash;
    reg [53:0] filter;
    integer    slot;
    integer    engine;
    reg        room;

    initial merge_ready = 1'b0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            count = 0;
            merge_ready <= 1'b0;
        end else begin
            cycle = cycle + 1;
            if (clear) begin
                count = 0;
            end else begin
                // hash, tag check and sub-pass filter
                if (merge_valid && merge_ready) begin
                    hash = group_hash(merge_key);
                    filter = plant_filter ? merge_mask << 1 : merge_mask;
                    slot = (head + count) % DEPTH;
                    if (merge_end) begin
                        entry_token[slot] = 1'b1;
                        entry_key[slot] = 64'h0;
                        entry_ready_at[slot] = cycle + LATENCY;
                        count = count + 1;
                    end else if (((hash_subpass(hash) ^ merge_pattern) & filter) == 54'h0) begin
                        entry_token[slot] = 1'b0;
                        entry_key[slot] = merge_key;
                        entry_rank[slot] = merge_rank;
                        entry_rows[slot] = merge_count;
                        entry_engine[slot] = hash_engine(hash);
                        entry_ready_at[slot] = cycle + LATENCY;
                        count = count + 1;
                    end
                end

                // the register that drives all six engines
                if (count > 0 && entry_ready_at[head] <= cycle) begin
                    if (entry_token[head]) begin
                        room = 1'b1;
                        for (engine = 0; engine < 6; engine = engine + 1)
                            if (spill_merge_tb.engines.queue_count[engine] >= 16)
                                room = 1'b0;
                        if (room) begin
                            for (engine = 0; engine < 6; engine = engine + 1)
                                spill_merge_tb.engines.push_entry(engine, 1'b1, 64'h0, 64'h0, 32'h0);
                            head = (head + 1) % DEPTH;
                            count = count - 1;
                        end
                    end else if (spill_merge_tb.engines.queue_count[entry_engine[head]] < 16) begin
                        spill_merge_tb.engines.push_entry(entry_engine[head], 1'b0, entry_key[head], entry_rank[head],
                            entry_rows[head]);
                        head = (head + 1) % DEPTH;
                        count = count - 1;
                    end
                end
            end
            merge_ready <= !clear && count < DEPTH - 1 && {$random(seed)} % 100 < ready_percent;
        end
    end

endmodule
