module dispatcher (
    input  wire         clock,
    input  wire         reset_n,

    input  wire         run,
    input  wire         start,
    input  wire         flush,
    input  wire [7:0]   query_tag,
    input  wire         query_order,

    input  wire         merge,
    input  wire         merge_flush,
    input  wire         merge_valid,
    output wire         merge_ready,
    input  wire         merge_end,
    input  wire [63:0]  merge_key,
    input  wire [63:0]  merge_rank,
    input  wire [31:0]  merge_count,
    input  wire [53:0]  merge_mask,
    input  wire [53:0]  merge_pattern,

    input  wire         link_a_row_valid,
    output wire         link_a_row_ready,
    input  wire [137:0] link_a_row_entry,

    input  wire         link_b_row_valid,
    output wire         link_b_row_ready,
    input  wire [137:0] link_b_row_entry,

    output wire [5:0]   engine_in_valid,
    input  wire [5:0]   engine_in_ready,
    output reg          in_token,
    output reg  [63:0]  in_key,
    output reg  [63:0]  in_rank,
    output reg  [31:0]  in_count,
    output reg  [8:0]   in_set,
    output reg  [15:0]  in_tag,

    output reg          row_dispatched,
    output reg          tag_error
);

    // a merge flush empties the pipeline but keeps the side registers
    wire pipeline_flush = flush || merge_flush;

    localparam ENTRY_END = 128;
    localparam ENTRY_TAG = 130;
    localparam FIFO_BITS = 4;
    localparam FIFO_DEPTH = 1 << FIFO_BITS;

    // side registers of each half
    wire         a_valid;
    wire [137:0] a_entry;
    wire         b_valid;
    wire [137:0] b_entry;
    wire         take_a;
    wire         take_b;

    // Each half has two side registers: one beside its link FIFO and one beside the
    // take logic, with ready from a flop in each, so that no path crosses the die twice.
    wire         a_far_valid;
    wire         a_far_ready;
    wire [137:0] a_far_entry;
    wire         b_far_valid;
    wire         b_far_ready;
    wire [137:0] b_far_entry;

    dispatch_side side_a (
        .clock(clock), .reset_n(reset_n), .flush(flush),
        .row_valid(link_a_row_valid), .row_ready(link_a_row_ready), .row_entry(link_a_row_entry),
        .entry_valid(a_far_valid), .entry(a_far_entry), .entry_take(a_far_ready)
    );

    dispatch_side near_a (
        .clock(clock), .reset_n(reset_n), .flush(flush),
        .row_valid(a_far_valid), .row_ready(a_far_ready), .row_entry(a_far_entry),
        .entry_valid(a_valid), .entry(a_entry), .entry_take(take_a)
    );

    dispatch_side side_b (
        .clock(clock), .reset_n(reset_n), .flush(flush),
        .row_valid(link_b_row_valid), .row_ready(link_b_row_ready), .row_entry(link_b_row_entry),
        .entry_valid(b_far_valid), .entry(b_far_entry), .entry_take(b_far_ready)
    );

    dispatch_side near_b (
        .clock(clock), .reset_n(reset_n), .flush(flush),
        .row_valid(b_far_valid), .row_ready(b_far_ready), .row_entry(b_far_entry),
        .entry_valid(b_valid), .entry(b_entry), .entry_take(take_b)
    );

    // take, alternating between the halves
    // Entries are counted from the take until an engine accepts them, and the count
    // never exceeds the output FIFO, so the hash pipeline itself never stalls. An entry
    // dropped for its tag leaves the count a cycle later, through tag_error.
    reg [FIFO_BITS:0] reserved;
    reg               a_ended;
    reg               b_ended;
    reg               prefer_b;

    wire room = reserved != FIFO_DEPTH;
    wire a_eligible = a_valid && !a_ended;
    wire b_eligible = b_valid && !b_ended;
    assign take_a = run && !flush && room && a_eligible && (!b_eligible || !prefer_b);
    assign take_b = run && !flush && room && b_eligible && !take_a;
    // merge_ready leaves from a flop that looks at the count after this cycle,
    // so that the spill unit's read of the SDRAM FIFO does not wait on this unit. An
    // entry taken in the first cycle of a flush is dropped with the pipeline.
    reg  merge_ready_flop;
    assign merge_ready = merge_ready_flop;
    wire take_merge = merge_valid && merge_ready;

    wire [137:0] taken = take_a ? a_entry : b_entry;
    wire         taken_end = taken[ENTRY_END];
    wire         tag_match = taken[ENTRY_TAG +: 8] == query_tag;
    wire         take = take_a || take_b;
    wire         admit = take && tag_match || take_merge;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            a_ended <= 1'b0;
            b_ended <= 1'b0;
            prefer_b <= 1'b0;
            tag_error <= 1'b0;
        end else begin
            if (start || flush) begin
                a_ended <= 1'b0;
                b_ended <= 1'b0;
            end else begin
                if (take_a && taken_end)
                    a_ended <= 1'b1;
                if (take_b && taken_end)
                    b_ended <= 1'b1;
            end
            if (take_a)
                prefer_b <= 1'b1;
            else if (take_b)
                prefer_b <= 1'b0;
            tag_error <= take && !tag_match;
        end
    end

    // stage 0, the taken entry
    reg        stage_valid [0:5];
    reg        stage_token [0:5];
    reg [63:0] stage_key [0:5];
    reg [63:0] stage_rank [0:5];
    reg [31:0] stage_count [0:5];
    reg [31:0] stage_left [0:4];
    reg [31:0] stage_right [0:4];

    // re-injected entries carry rank words, and a merge end marker has key 0
    wire        entry_end = merge ? merge_end : taken_end;
    wire [63:0] entry_key = merge ? (merge_end ? 64'd0 : merge_key) :
                            taken_end ? {63'd0, take_b} : taken[127:64];
    wire [63:0] entry_rank = merge ? merge_rank : taken_end ? 64'd0 :
                             {taken[63:32] ^ {32{query_order}}, ~taken[31:0]};
    wire [31:0] entry_count = entry_end ? 32'd0 : merge ? merge_count : 32'd1;

    always @(posedge clock) begin
        stage_token[0] <= entry_end;
        stage_key[0] <= entry_key;
        stage_rank[0] <= entry_rank;
        stage_count[0] <= entry_count;
        stage_left[0] <= entry_key[63:32];
        stage_right[0] <= entry_key[31:0];
    end

    // hash rounds, one per stage
    genvar round;
    generate
        for (round = 0; round < 4; round = round + 1) begin : rounds
            localparam [1:0] NUMBER = round;
            wire [31:0] round_value;

            group_hash_round round_function (
                .round(NUMBER), .right(stage_right[round]), .round_value(round_value)
            );

            always @(posedge clock) begin
                stage_token[round+1] <= stage_token[round];
                stage_key[round+1] <= stage_key[round];
                stage_rank[round+1] <= stage_rank[round];
                stage_count[round+1] <= stage_count[round];
                stage_left[round+1] <= stage_right[round];
                stage_right[round+1] <= stage_left[round] ^ round_value;
            end
        end
    endgenerate

    // stage 5, engine, set and tag
    function [1:0] add_mod3(input [1:0] first, input [1:0] second);
        case ({1'b0, first} + {1'b0, second})
            3'd1, 3'd4: add_mod3 = 2'd1;
            3'd2, 3'd5: add_mod3 = 2'd2;
            default: add_mod3 = 2'd0;
        endcase
    endfunction

    // h mod 6 is 2 (h/2 mod 3) + h[0], and h/2 mod 3 is the sum of its base-4 digits mod 3
    function [2:0] engine_of(input [15:0] hash);
        reg [1:0] low;
        reg [1:0] high;
        begin
            low = add_mod3(add_mod3(hash[2:1], hash[4:3]), add_mod3(hash[6:5], hash[8:7]));
            high = add_mod3(add_mod3(hash[10:9], hash[12:11]), add_mod3(hash[14:13], {1'b0, hash[15]}));
            engine_of = {add_mod3(low, high), hash[0]};
        end
    endfunction

    reg [2:0]  stage_engine;
    reg [8:0]  stage_set;
    reg [15:0] stage_tag;

    wire [40:0] hash = {stage_left[4][8:0], stage_right[4]};

    // sub-pass filter of a merge pass, on h[51] upwards and then from h[0]
    wire [53:0] subpass = {stage_left[4][8:0], stage_right[4], stage_left[4][31:19]};
    wire        subpass_match = stage_token[4] || ((subpass ^ merge_pattern) & merge_mask) == 54'd0;
    reg         filtered;

    always @(posedge clock) begin
        stage_token[5] <= stage_token[4];
        stage_key[5] <= stage_key[4];
        stage_rank[5] <= stage_rank[4];
        stage_count[5] <= stage_count[4];
        stage_engine <= engine_of(hash[15:0]);
        stage_set <= hash[24:16];
        stage_tag <= hash[40:25];
    end

    integer stage;
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (stage = 0; stage < 6; stage = stage + 1)
                stage_valid[stage] <= 1'b0;
            filtered <= 1'b0;
        end else if (pipeline_flush) begin
            for (stage = 0; stage < 6; stage = stage + 1)
                stage_valid[stage] <= 1'b0;
            filtered <= 1'b0;
        end else begin
            stage_valid[0] <= admit;
            for (stage = 1; stage < 5; stage = stage + 1)
                stage_valid[stage] <= stage_valid[stage-1];
            stage_valid[5] <= stage_valid[4] && subpass_match;
            filtered <= stage_valid[4] && !subpass_match;
        end
    end

    // output FIFO and the register that feeds all six engines
    localparam FIFO_WIDTH = 1 + 64 + 64 + 32 + 9 + 16 + 3;

    wire                  fifo_valid;
    wire                  fifo_ready;
    wire [FIFO_WIDTH-1:0] fifo_data;
    // the reserved count keeps the FIFO from filling, so its full flag is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire                  fifo_write_ready;
    wire [FIFO_BITS:0]    fifo_level;
    /* verilator lint_on UNUSEDSIGNAL */

    sync_fifo #(.WIDTH(FIFO_WIDTH), .ADDRESS_BITS(FIFO_BITS)) output_fifo (
        .clock(clock), .reset_n(reset_n), .clear(pipeline_flush),
        .write_valid(stage_valid[5]), .write_ready(fifo_write_ready),
        .write_data({stage_token[5], stage_key[5], stage_rank[5], stage_count[5], stage_set, stage_tag,
                     stage_engine}),
        .read_valid(fifo_valid), .read_ready(fifo_ready), .read_data(fifo_data),
        .level(fifo_level)
    );

    // A token is held until every engine has taken it. out_select then marks the
    // engines still to take it, so no in_valid depends on an in_ready.
    reg       out_valid;
    reg [5:0] out_select;

    wire [5:0] token_left = out_select & ~engine_in_ready;
    wire accept = out_valid && (in_token ? token_left == 6'd0 : |(out_select & engine_in_ready));
    assign fifo_ready = !out_valid || accept;
    assign engine_in_valid = {6{out_valid}} & out_select;
    // The engines' in_ready flops are across the die, so accept is joined last: both
    // counts after this cycle are formed without it and accept selects one. The keeps
    // stop synthesis from folding accept back into the sums.
    wire [FIFO_BITS:0] reserved_kept = reserved + (take || take_merge) - tag_error - filtered;
    (* keep *) wire [FIFO_BITS:0] reserved_if_accept = pipeline_flush ? 0 : reserved_kept - 1'b1;
    (* keep *) wire [FIFO_BITS:0] reserved_if_wait = pipeline_flush ? 0 : reserved_kept;
    (* keep *) wire merge_room_if_accept = merge && !pipeline_flush && reserved_if_accept != FIFO_DEPTH;
    (* keep *) wire merge_room_if_wait = merge && !pipeline_flush && reserved_if_wait != FIFO_DEPTH;
    wire [FIFO_BITS:0] reserved_next = accept ? reserved_if_accept : reserved_if_wait;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_select <= 6'd0;
            reserved <= 0;
        end else if (pipeline_flush) begin
            out_valid <= 1'b0;
            out_select <= 6'd0;
            reserved <= 0;
        end else begin
            if (fifo_ready) begin
                out_valid <= fifo_valid;
                out_select <= fifo_data[FIFO_WIDTH-1] ? 6'b111111 : 6'd1 << fifo_data[2:0];
            end else if (in_token) begin
                out_select <= token_left;
            end
            reserved <= reserved_next;
        end
    end

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            merge_ready_flop <= 1'b0;
        else
            merge_ready_flop <= accept ? merge_room_if_accept : merge_room_if_wait;

    // counted a cycle after the accept, so that the engines' in_ready ends here
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            row_dispatched <= 1'b0;
        else
            row_dispatched <= accept && !in_token && !merge;

    always @(posedge clock) begin
        if (fifo_ready)
            {in_token, in_key, in_rank, in_count, in_set, in_tag} <= fifo_data[FIFO_WIDTH-1:3];
    end

endmodule
