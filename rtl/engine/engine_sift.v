module engine_sift (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         clear,
    input  wire [4:0]   limit,

    input  wire         launch_valid,
    input  wire [6:0]   launch_heap,
    input  wire [71:0]  launch_moving,
    input  wire [24:0]  launch_group,
    output wire         hold,
    output wire         empty,

    output wire [8:0]   busy_valid,
    output wire [224:0] busy_group,

    input  wire         root_read_enable,
    input  wire [6:0]   root_read_address,
    output wire [71:0]  root_read_data,
    input  wire         root_write,
    input  wire [6:0]   root_write_heap,
    input  wire [71:0]  root_write_data,

    input  wire         access,
    input  wire         access_write,
    input  wire         access_sweep,
    input  wire [6:0]   access_heap,
    input  wire [9:0]   access_count,
    input  wire [2:0]   access_select_next,
    output wire [63:0]  access_fixed,
    output wire         access_error,
    output wire         access_uncorrectable,

    input  wire [4:0]   inject_level,
    input  wire [71:0]  inject_flip,
    output wire [4:0]   inject_written,

    output reg          event_fixed,
    output reg          event_fatal
);

    localparam RUN       = 3'd0;
    localparam ROLLBACK  = 3'd1;
    localparam WRITE     = 3'd2;
    localparam WRITE_END = 3'd3;
    localparam REREAD    = 3'd4;

    reg [2:0] state;
    reg [2:0] rollback_word;
    reg       in_write;
    reg       fatal;

    // The word error test ends in error_seen, a flop with few loads that can sit
    // beside the decoders, and the rollback cycle is decoded from it in the next
    // cycle. state stays at RUN through that cycle, and the run and hold flops are
    // masked by it, because their selects reach most of the sift's registers and
    // would otherwise pull the end of the test across the engine. follow is left
    // unmasked, so that the compares and read addresses take it from a flop. The
    // words read in the rollback cycle are never used.
    reg       error_seen;
    reg       error_armed;
    reg       run_state;
    reg       follow;
    reg       hold_state;

    (* keep *) wire in_rollback = error_seen && error_armed;
    (* keep *) wire running = run_state && !in_rollback;
    wire [2:0]      phase = in_rollback ? ROLLBACK : state;

    assign hold = hold_state || in_rollback;

    // stages 0 to 4 sift, entries stay two more places so that a rollback
    // can take every stage back two cycles
    reg [6:0]  entry_valid;
    reg [4:0]  entry_active;
    reg [6:0]  entry_heap     [0:6];
    reg [3:0]  entry_position [0:6];
    reg [71:0] entry_moving   [0:6];
    reg [24:0] entry_group    [0:6];
    reg [4:0]  previous_active;
    reg [4:0]  earlier_active;

    reg [1:0]  pending_valid;
    reg [6:0]  pending_heap   [0:1];
    reg [71:0] pending_moving [0:1];
    reg [24:0] pending_group  [0:1];

    // compare results and raw words
    reg [3:0]  chose_right;
    reg [71:0] raw_left  [0:3];
    reg [71:0] raw_right [0:3];
    reg [7:0]  raw_used;

    // level writes land two cycles after the compare so that a late error can stop them
    reg [4:0]  commit1_valid;
    reg [4:0]  commit1_bank;
    reg [9:0]  commit1_address [0:4];
    reg [4:0]  commit2_valid;
    reg [4:0]  commit2_bank;
    reg [9:0]  commit2_address [0:4];
    reg [71:0] commit2_data    [0:4];

    reg [71:0] held_word     [0:7];
    reg [7:0]  held_syndrome [0:7];
    reg [7:0]  held_error;

    reg [9:0]  alternative_address [1:4];

    // level memories
    wire [71:0] read_left  [1:4];
    wire [71:0] read_right [1:4];
    wire [9:0]  read_address [1:4];

    wire        level_write_left  [0:4];
    wire        level_write_right [0:4];
    wire [9:0]  level_write_address [0:4];
    wire [71:0] level_write_left_data  [0:4];
    wire [71:0] level_write_right_data [0:4];

    engine_ram #(.WIDTH(72), .ADDRESS_BITS(7)) level0 (
        .clock(clock),
        .write_enable(level_write_left[0]),
        .write_address(level_write_address[0][6:0]),
        .write_data(level_write_left_data[0]),
        .read_enable(root_read_enable),
        .read_address(root_read_address),
        .read_data(root_read_data)
    );

    genvar level;
    generate
        for (level = 1; level <= 4; level = level + 1) begin : bank
            engine_ram #(.WIDTH(72), .ADDRESS_BITS(6 + level)) left (
                .clock(clock),
                .write_enable(level_write_left[level]),
                .write_address(level_write_address[level][5+level:0]),
                .write_data(level_write_left_data[level]),
                .read_enable(1'b1),
                .read_address(read_address[level][5+level:0]),
                .read_data(read_left[level])
            );
            engine_ram #(.WIDTH(72), .ADDRESS_BITS(6 + level)) right (
                .clock(clock),
                .write_enable(level_write_right[level]),
                .write_address(level_write_address[level][5+level:0]),
                .write_data(level_write_right_data[level]),
                .read_enable(1'b1),
                .read_address(read_address[level][5+level:0]),
                .read_data(read_right[level])
            );
        end
    endgenerate

    // write ports, slots from N on hold the all-ones rank so that they never win a compare
    wire [7:0]  ones_check;
    wire [71:0] ones_word = {ones_check, {64{1'b1}}};

    secded_encode #(.DATA_BITS(64), .CHECK_BITS(8)) ones (
        .data({64{1'b1}}),
        .check(ones_check)
    );

    wire blocked = in_rollback;

    generate
        for (level = 0; level <= 4; level = level + 1) begin : port
            localparam [9:0] ADDRESS_MASK = level == 0 ? 10'd127 : (10'd64 << level) - 10'd1;
            localparam [9:0] SLOTS = level == 0 ? 10'd1 : 10'd1 << (level - 1);
            localparam [2:0] LOW_MASK = SLOTS[2:0] - 3'd1;

            wire [9:0] sweep_address = access_count & ADDRESS_MASK;
            wire [9:0] slot_address = level == 0 ? {3'b000, access_heap}
                                    : ({3'b000, access_heap} << (level - 1)) | {7'd0, access_count[2:0]};
            wire slot_write = access_write && access_count < SLOTS;
            wire sweep_write = access_write && (access_count & ~ADDRESS_MASK) == 10'd0;
            wire access_enable = access_sweep ? sweep_write : slot_write;
            wire [9:0] address = access ? (access_sweep ? sweep_address : slot_address)
                               : level == 0 && root_write ? {3'b000, root_write_heap}
                               : commit2_address[level];

            // Slots 2^L - 1 + 2q and the next one share sub-bank address q within the heap.
            // q is taken from the count, where both kinds of access hold it, and not
            // from the write address behind its select.
            wire [5:0] left_slot = (6'd1 << level) - 6'd1 + {2'b00, access_count[2:0] & LOW_MASK, 1'b0};
            wire left_absent = left_slot >= {1'b0, limit};
            wire right_absent = left_slot + 6'd1 >= {1'b0, limit};

            wire write_left = access ? access_enable
                            : level == 0 && root_write ? 1'b1
                            : commit2_valid[level] && !commit2_bank[level] && !blocked;
            wire write_right = access ? access_enable && level != 0
                                      : commit2_valid[level] && commit2_bank[level] && !blocked;
            wire [71:0] flip;

            engine_flip #(.WIDTH(72)) flips (
                .clock(clock), .select(inject_level[level]), .pattern(inject_flip),
                .write(write_left || write_right), .flip(flip), .written(inject_written[level]));

            assign level_write_left[level] = write_left;
            assign level_write_right[level] = write_right;
            assign level_write_address[level] = address;
            assign level_write_left_data[level] = flip ^ (access ? (left_absent ? ones_word : 72'd0)
                                                         : level == 0 && root_write ? root_write_data
                                                         : commit2_data[level]);
            assign level_write_right_data[level] = flip ^ (!access ? commit2_data[level]
                                                          : right_absent ? ones_word : 72'd0);
        end
    endgenerate

    // next stage 0 entry
    wire        take_pending = pending_valid[0];
    wire        take_launch = launch_valid && !hold;
    wire        next_valid = running && (take_pending || take_launch);
    wire [6:0]  next_heap = take_pending ? pending_heap[0] : launch_heap;
    wire [71:0] next_moving = take_pending ? pending_moving[0] : launch_moving;
    wire [24:0] next_group = take_pending ? pending_group[0] : launch_group;

    // Each compare is the top bit of a 66-bit difference, so the inversion stays in
    // the carry chain, and the place above the words takes the address select or the
    // active enable that would otherwise be a LUT after it. The right-first bit is
    // read only for active entries, and they never meet a cycle without follow.
    wire [3:0] right_first;
    wire [3:0] child_wins;

`ifndef SYNTHESIS
    // active entries follow
    always @(posedge clock or negedge reset_n)
        if (reset_n && running && !clear && entry_active[3:0] != 4'd0 && !follow)
            $fatal(1, "engine_sift: active stages %b in a cycle without follow", entry_active[3:0]);
`endif

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : compare
            wire [63:0] left = read_left[stage + 1][63:0];
            wire [63:0] right = read_right[stage + 1][63:0];
            wire [63:0] moving = entry_moving[stage][63:0];
            wire        active = entry_active[stage] && running && !clear;
            wire        alternative;

            if (stage < 3) begin : address
                assign alternative = alternative_address[stage + 2][0];
            end else begin : last
                assign alternative = 1'b0;
            end

            // only the top bit of each difference is used
            /* verilator lint_off UNUSEDSIGNAL */
            wire [65:0] right_left = {1'b0, follow || !alternative, right} - {1'b0, follow || alternative, left};
            wire [65:0] left_moving = {2'b01, left} - {1'b0, active, moving};
            wire [65:0] right_moving = {2'b01, right} - {1'b0, active, moving};
            /* verilator lint_on UNUSEDSIGNAL */

            assign right_first[stage] = right_left[65];
            assign child_wins[stage] = right_first[stage] ? right_moving[65] : left_moving[65];
        end
    endgenerate

    // read addresses, the low bit comes straight from the compare of the stage above
    generate
        for (level = 1; level <= 4; level = level + 1) begin : reader
            if (level == 1) begin : first
                assign read_address[level] = follow ? {3'b000, next_heap} : alternative_address[level];
            end else begin : later
                localparam [3:0] PARENT_MASK = (4'd1 << (level - 2)) - 4'd1;
                wire [8:0] parent = ({2'b00, entry_heap[level - 2]} << (level - 2))
                                  | {5'd0, entry_position[level - 2] & PARENT_MASK};
                assign read_address[level] = {follow ? parent : alternative_address[level][9:1],
                                              right_first[level - 2]};
            end
        end
    endgenerate

    // syndromes one cycle later
    wire [7:0] word_syndrome [0:7];
    wire [7:0] word_error;

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : check
            wire [71:0] raw = word % 2 == 1 ? raw_right[word / 2] : raw_left[word / 2];
            wire syndrome_error;
            secded_syndrome #(.DATA_BITS(64), .CHECK_BITS(8)) decoder (
                .data(raw[63:0]),
                .check(raw[71:64]),
                .syndrome(word_syndrome[word]),
                .error(syndrome_error)
            );
            assign word_error[word] = raw_used[word] && syndrome_error;
        end
    endgenerate

    // no clear or state term, so that the last OR of the test drives the flop
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            error_seen <= 1'b0;
        else
            error_seen <= |word_error;

    // One corrector, shared by the rollback and the engine's slot reads. The engine
    // holds its select at zero outside RUN, and the rollback word is zero in RUN, so
    // the two selects are ORed. The rollback cycle keeps state at RUN, so it sets
    // only the low bit, and the upper bits of the select do not wait for it.
    wire [2:0]  rollback_word_next = (state == WRITE ? rollback_word + 3'd1 : rollback_word)
                                   | {2'b00, in_rollback};
    wire [2:0]  fix_select_next = access_select_next | (clear ? 3'd0 : rollback_word_next);

    // The syndrome is selected into a register at the edge that loads held_syndrome,
    // from the word syndromes while they follow, so that the decode runs beside the
    // word select instead of behind it.
    reg  [2:0]  fix_select;
    reg  [7:0]  fix_syndrome;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            fix_select <= 3'd0;
        else
            fix_select <= fix_select_next;

    wire [71:0] fix_word = held_word[fix_select];

    always @(posedge clock) begin
        if (running && !clear)
            fix_syndrome <= word_syndrome[fix_select_next];
        else
            fix_syndrome <= held_syndrome[fix_select_next];
    end

    wire [71:0] corrected;
    wire        corrected_bad;

    secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) correct (
        .data(fix_word[63:0]),
        .check(fix_word[71:64]),
        .syndrome(fix_syndrome),
        .data_out(corrected[63:0]),
        .check_out(corrected[71:64]),
        .uncorrectable(corrected_bad)
    );

    assign access_fixed = corrected[63:0];
    assign access_error = fix_syndrome != 8'd0;
    assign access_uncorrectable = corrected_bad;

`ifndef SYNTHESIS
    // fix syndrome against the held syndromes
    reg       fix_checked;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            fix_checked <= 1'b0;
        else
            fix_checked <= 1'b1;

    // The held syndromes keep their value through a reset while the fix register
    // loads, so the check starts a cycle after the reset ends.
    always @(posedge clock or negedge reset_n)
        if (reset_n && fix_checked && fix_syndrome !== held_syndrome[fix_select])
            $fatal(1, "engine_sift: fix syndrome differs from held syndrome %0d", fix_select);

    // select low outside run
    reg [2:0] access_select;

    always @(posedge clock)
        access_select <= access_select_next;

    always @(posedge clock or negedge reset_n)
        if (reset_n && phase != RUN && access_select !== 3'd0)
            $fatal(1, "engine_sift: access_select %0d in sift state %0d", access_select, phase);
`endif

    // the abort is decided for all words at once from the syndromes alone, by the
    // same rule as the corrector (odd with a pointer past position 71, or even and non-zero)
    wire [7:0] word_uncorrectable;

    generate
        for (word = 0; word < 8; word = word + 1) begin : grade
            wire [7:0] syndrome = held_syndrome[word];
            wire uncorrectable = syndrome[7] ? syndrome[6:0] > 7'd71 : syndrome[6:0] != 7'd0;
            assign word_uncorrectable[word] = held_error[word] && uncorrectable;
        end
    endgenerate

    wire [7:0] word_repair = held_error & ~word_uncorrectable;

    // scoreboard list
    generate
        for (stage = 0; stage < 7; stage = stage + 1) begin : busy
            assign busy_valid[stage] = entry_valid[stage];
            assign busy_group[25*stage+24:25*stage] = entry_group[stage];
        end
    endgenerate

    assign busy_valid[8:7] = pending_valid;
    assign busy_group[199:175] = pending_group[0];
    assign busy_group[224:200] = pending_group[1];

    assign empty = running && entry_valid == 7'd0 && commit1_valid == 5'd0 && commit2_valid == 5'd0
                && pending_valid == 2'd0;

    integer index;
    integer step;
    integer place;

    // the clear and the state reach the active bits ahead of the compares, so that
    // each carry out meets one LUT
    wire [4:0] active_next = {child_wins, next_valid && !clear}
                           | (in_rollback && !clear ? earlier_active : 5'd0);

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            entry_active <= 5'd0;
        else if (clear || running || in_rollback)
            entry_active <= active_next;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= RUN;
            in_write <= 1'b0;
            rollback_word <= 3'd0;
            error_armed <= 1'b0;
            run_state <= 1'b1;
            follow <= 1'b1;
            fatal <= 1'b0;
            hold_state <= 1'b0;
            entry_valid <= 7'd0;
            previous_active <= 5'd0;
            earlier_active <= 5'd0;
            pending_valid <= 2'd0;
            commit1_valid <= 5'd0;
            commit2_valid <= 5'd0;
            raw_used <= 8'd0;
            held_error <= 8'd0;
            event_fixed <= 1'b0;
            event_fatal <= 1'b0;
        end else if (clear) begin
            state <= RUN;
            in_write <= 1'b0;
            rollback_word <= 3'd0;
            error_armed <= 1'b0;
            run_state <= 1'b1;
            follow <= !access;
            fatal <= 1'b0;
            hold_state <= 1'b0;
            entry_valid <= 7'd0;
            previous_active <= 5'd0;
            earlier_active <= 5'd0;
            pending_valid <= 2'd0;
            commit1_valid <= 5'd0;
            commit2_valid <= 5'd0;
            raw_used <= 8'd0;
            held_error <= 8'd0;
            event_fixed <= 1'b0;
            event_fatal <= 1'b0;
        end else begin
            event_fixed <= 1'b0;
            event_fatal <= 1'b0;
            error_armed <= running && !fatal;
            raw_used <= running ? {{2{entry_active[3]}}, {2{entry_active[2]}},
                                   {2{entry_active[1]}}, {2{entry_active[0]}}}
                                : 8'd0;

            // the words of the failing cycle stay held once the rollback starts
            if (running) begin
                held_error <= word_error;
                for (index = 0; index < 8; index = index + 1)
                    held_syndrome[index] <= word_syndrome[index];
            end

            case (phase)
                RUN: begin
                    follow <= !access;
                    entry_valid <= {entry_valid[5:0], next_valid};
                    previous_active <= entry_active;
                    earlier_active <= previous_active;
                    commit1_valid <= entry_active;
                    commit2_valid <= commit1_valid;

                    if (take_pending)
                        pending_valid <= {1'b0, pending_valid[1]};
                    hold_state <= take_pending && pending_valid[1];
                end

                ROLLBACK: begin
                    state <= WRITE;
                    run_state <= 1'b0;
                    follow <= 1'b0;
                    hold_state <= 1'b1;
                    in_write <= 1'b1;
                    rollback_word <= 3'd1;
                    if (|word_uncorrectable) begin
                        fatal <= 1'b1;
                        event_fatal <= 1'b1;
                    end else begin
                        event_fixed <= 1'b1;
                    end

                    // Every stage goes back two cycles and the two launches made
                    // since then are queued again in order, the older in pending 0.
                    // When only the newer one was valid, the first write cycle moves
                    // it to pending 0, so that pending 0 takes no select of its own.
                    entry_valid <= {2'b00, earlier_active};
                    commit1_valid <= 5'd0;
                    commit2_valid <= {4'd0, word_repair[0]} << 1;
                    pending_valid <= {entry_valid[0], entry_valid[1]};
                end

                // corrected words go back one per cycle, word w is level w/2 + 1
                WRITE: begin
                    if (pending_valid == 2'b10)
                        pending_valid <= 2'b01;
                    rollback_word <= rollback_word + 3'd1;
                    if (rollback_word == 3'd7) begin
                        state <= WRITE_END;
                        in_write <= 1'b0;
                    end
                    commit2_valid <= {4'd0, word_repair[rollback_word]}
                                     << ({1'b0, rollback_word[2:1]} + 3'd1);
                end

                WRITE_END: begin
                    state <= REREAD;
                    commit2_valid <= 5'd0;
                end

                default: begin
                    state <= RUN;
                    run_state <= 1'b1;
                    follow <= !access;
                    hold_state <= pending_valid != 2'd0;
                end
            endcase
        end
    end

    // Level write data, the winner in RUN and corrected words in a rollback. The
    // active bit of the next stage tells whether a child won, because an entry
    // that reaches a commit was active in the cycle of its compare.
    always @(posedge clock)
        for (place = 0; place < 5; place = place + 1)
            if (running)
                commit2_data[place] <= place == 4 ? entry_moving[5]
                                     : !entry_active[place + 1] ? entry_moving[place + 1]
                                     : chose_right[place] ? raw_right[place] : raw_left[place];
            else if (in_write && place != 0 || in_rollback && place == 1)
                commit2_data[place] <= corrected;

    // data registers
    always @(posedge clock) begin
        for (step = 0; step < 4; step = step + 1) begin
            raw_left[step] <= read_left[step + 1];
            raw_right[step] <= read_right[step + 1];
        end
        chose_right <= right_first;

        for (step = 1; step <= 4; step = step + 1)
            alternative_address[step] <= access
                ? ({3'b000, access_heap} << (step - 1)) | {7'd0, access_count[2:0]}
                : ({3'b000, entry_heap[step - 1]} << (step - 1))
                  | ({6'd0, entry_position[step - 1]} & ((10'd1 << (step - 1)) - 10'd1));

        if (running)
            for (step = 0; step < 4; step = step + 1) begin
                held_word[2*step] <= raw_left[step];
                held_word[2*step + 1] <= raw_right[step];
            end

        if (running) begin
            entry_heap[0] <= next_heap;
            entry_position[0] <= 4'd0;
            entry_moving[0] <= next_moving;
            entry_group[0] <= next_group;
            for (step = 0; step < 6; step = step + 1) begin
                entry_heap[step + 1] <= entry_heap[step];
                entry_moving[step + 1] <= entry_moving[step];
                entry_group[step + 1] <= entry_group[step];
            end
            for (step = 0; step < 4; step = step + 1)
                entry_position[step + 1] <= {entry_position[step][2:0], right_first[step]};
            entry_position[5] <= entry_position[4];
            entry_position[6] <= entry_position[5];

            // stage L writes level L at its own position, the winner is
            // picked from the held words one cycle after the compare
            commit1_bank[0] <= 1'b0;
            commit1_address[0] <= {3'b000, entry_heap[0]};
            for (step = 1; step < 5; step = step + 1) begin
                commit1_bank[step] <= entry_position[step][0];
                commit1_address[step] <= ({3'b000, entry_heap[step]} << (step - 1))
                                        | ({6'd0, entry_position[step]} >> 1);
            end
            commit2_bank <= commit1_bank;
            for (step = 0; step < 5; step = step + 1)
                commit2_address[step] <= commit1_address[step];

            if (take_pending) begin
                pending_heap[0] <= pending_heap[1];
                pending_moving[0] <= pending_moving[1];
                pending_group[0] <= pending_group[1];
            end
        end else if (in_rollback) begin
            for (step = 0; step < 5; step = step + 1) begin
                entry_heap[step] <= entry_heap[step + 2];
                entry_moving[step] <= entry_moving[step + 2];
                entry_group[step] <= entry_group[step + 2];
            end
            for (step = 0; step < 3; step = step + 1)
                entry_position[step] <= entry_position[step + 2] >> 2;
            entry_position[3] <= entry_position[5] >> 1;
            entry_position[4] <= entry_position[6];

            pending_heap[0] <= entry_heap[1];
            pending_moving[0] <= entry_moving[1];
            pending_group[0] <= entry_group[1];
            pending_heap[1] <= entry_heap[0];
            pending_moving[1] <= entry_moving[0];
            pending_group[1] <= entry_group[0];

            commit2_bank <= 5'b00000;
            for (step = 0; step < 3; step = step + 1)
                commit2_address[step + 1] <= ({3'b000, entry_heap[step + 2]} << step)
                                            | ({6'd0, entry_position[step + 2]} >> 2);
            commit2_address[4] <= ({3'b000, entry_heap[5]} << 3) | ({6'd0, entry_position[5]} >> 1);
        end else if (in_write) begin
            commit2_bank <= {4{rollback_word[0]}} << 1;
            if (pending_valid == 2'b10) begin
                pending_heap[0] <= pending_heap[1];
                pending_moving[0] <= pending_moving[1];
                pending_group[0] <= pending_group[1];
            end
        end
    end

endmodule
