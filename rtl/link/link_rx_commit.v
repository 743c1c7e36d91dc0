module link_rx_commit (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         active,

    input  wire         frame_start,
    input  wire         frame_end,
    input  wire [3:0]   frame_rows,
    input  wire [7:0]   frame_tag,
    input  wire         body_valid,
    input  wire [4:0]   body_index,
    input  wire [31:0]  body_word,

    output wire         room,
    input  wire         accept,

    output wire         fifo_valid,
    input  wire         fifo_ready,
    output wire [143:0] fifo_data
);

    // frame buffer ring
    reg [31:0] key_high [0:15];
    reg [31:0] key_low  [0:15];
    reg [31:0] value    [0:15];
    reg [31:0] row_id   [0:15];
    reg [9:0]  flags    [0:15];

    // entries up to commit_pointer belong to accepted frames, the frame being received is written beyond it
    reg [4:0] commit_pointer;
    reg [4:0] read_pointer;
    reg       skipped;

    wire [2:0] row = frame_end ? 3'd0 : body_index[4:2];
    wire [4:0] used = commit_pointer - read_pointer;
    wire       fits = used + {2'd0, row} < 5'd16;
    wire [3:0] position = commit_pointer[3:0] + {1'b0, row};
    wire       row_last = row == frame_rows[2:0] - 3'd1;
    wire       write = active && body_valid && fits;

    // writes land one cycle after the space check, before the frame can be accepted
    reg        pending_write;
    reg [3:0]  pending_position;
    reg [31:0] pending_word;
    reg [31:0] pending_row_id;
    reg [4:0]  pending_select;
    reg [9:0]  pending_flags;

    // A marker is written with zeros in every field but its count, so that the read
    // side needs no mask. The zeros come from the flops' synchronous reset, not from LUTs.
    always @(posedge clock) begin
        pending_position <= position;
        pending_word <= frame_end ? 32'd0 : body_word;
        pending_row_id <= frame_end ? {16'd0, body_word[15:0]} : body_word;
        pending_select[0] <= frame_end || body_index[1:0] == 2'd0;
        pending_select[1] <= frame_end || body_index[1:0] == 2'd1;
        pending_select[2] <= frame_end || body_index[1:0] == 2'd2;
        pending_select[3] <= frame_end || body_index[1:0] == 2'd3;
        pending_select[4] <= frame_end || body_index[1:0] == 2'd0;
        pending_flags <= {frame_tag, frame_end || row_last, frame_end};

        if (pending_write && pending_select[0])
            key_high[pending_position] <= pending_word;
        if (pending_write && pending_select[1])
            key_low[pending_position] <= pending_word;
        if (pending_write && pending_select[2])
            value[pending_position] <= pending_word;
        if (pending_write && pending_select[3])
            row_id[pending_position] <= pending_row_id;
        if (pending_write && pending_select[4])
            flags[pending_position] <= pending_flags;
    end

    assign room = !skipped;

    // drain into the row FIFO
    wire [3:0]   read_address = read_pointer[3:0];
    wire [9:0]   read_flags = flags[read_address];
    wire [127:0] read_row = {key_high[read_address], key_low[read_address], value[read_address], row_id[read_address]};

    // the valid flag is prepared for both outcomes so that fifo_ready only selects
    reg        entry_ready;
    reg [4:0]  read_following;
    reg [4:0]  commit_after;
    wire       drain_step = entry_ready && fifo_ready;
    wire [4:0] commit_next = accept ? commit_after : commit_pointer;

    // accept arrives late, so the pointer compares are made for both of its outcomes
    wire       step_if_accept = read_following != commit_after;
    wire       step_if_not = read_following != commit_pointer;
    wire       hold_if_accept = read_pointer != commit_after;
    wire       hold_if_not = read_pointer != commit_pointer;
    wire       ready_if_step = accept ? step_if_accept : step_if_not;
    wire       ready_if_hold = accept ? hold_if_accept : hold_if_not;

    assign fifo_valid = entry_ready;
    assign fifo_data = {6'd0, read_flags, read_row};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_write <= 1'b0;
            commit_pointer <= 5'd0;
            commit_after <= 5'd0;
            read_pointer <= 5'd0;
            read_following <= 5'd1;
            entry_ready <= 1'b0;
            skipped <= 1'b0;
        end else if (!active) begin
            pending_write <= 1'b0;
            commit_pointer <= 5'd0;
            commit_after <= 5'd0;
            read_pointer <= 5'd0;
            read_following <= 5'd1;
            entry_ready <= 1'b0;
            skipped <= 1'b0;
        end else begin
            pending_write <= write;

            // a frame with a row that found no free entry can never be accepted
            if (frame_start)
                skipped <= 1'b0;
            else if (body_valid && !fits)
                skipped <= 1'b1;

            // the frame fields and commit_pointer are steady for cycles before an accept
            commit_after <= commit_pointer + (frame_end ? 5'd1 : {1'b0, frame_rows});
            commit_pointer <= commit_next;
            entry_ready <= drain_step ? ready_if_step : ready_if_hold;
            if (drain_step) begin
                read_pointer <= read_following;
                read_following <= read_following + 5'd1;
            end
        end
    end

endmodule
