module spill_merge #(
    parameter CHUNKS = 65024,
    parameter PASS_FRAGMENTS = 512
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         clear,
    input  wire [4:0]   query_limit,
    output wire         spilled,
    output wire         overflow,
    input  wire         merge_start,
    output reg          merge_done,

    input  wire [5:0]   spill_request,
    output wire [5:0]   spill_grant,
    input  wire [5:0]   spill_valid,
    input  wire [5:0]   spill_first,
    input  wire [5:0]   spill_last,
    input  wire [383:0] spill_data,
    input  wire [29:0]  spill_fill,
    input  wire [191:0] spill_count,
    output reg          flush_start,
    input  wire [5:0]   flush_done,
    input  wire [5:0]   token_out,
    input  wire [5:0]   engine_busy,

    output reg          pass_clear,
    output reg          pass_go,
    input  wire         pass_done,

    output wire         merge_valid,
    input  wire         merge_ready,
    output wire         merge_end,
    output wire [63:0]  merge_key,
    output wire [63:0]  merge_rank,
    output wire [31:0]  merge_count,
    output reg  [53:0]  merge_mask,
    output reg  [53:0]  merge_pattern,

    output wire         command_valid,
    input  wire         command_ready,
    output wire         command_write,
    output wire [23:0]  command_address,
    output wire [6:0]   command_length,
    output wire         write_valid,
    input  wire         write_ready,
    output wire [31:0]  write_data,
    input  wire         read_valid,
    output wire         read_ready,
    input  wire [31:0]  read_data,
    input  wire         initialized
);

    localparam IDLE    = 4'd0;
    localparam FLUSH   = 4'd1;
    localparam PASS    = 4'd2;
    localparam TABLE   = 4'd3;
    localparam ENTRY   = 4'd4;
    localparam READ    = 4'd5;
    localparam NEXT    = 4'd6;
    localparam FINISH  = 4'd7;
    localparam MARKER  = 4'd8;
    localparam TOKENS  = 4'd9;
    localparam DRAIN   = 4'd10;
    localparam CLEAR   = 4'd11;
    localparam ADVANCE = 4'd12;
    localparam LOOK    = 4'd13;

    localparam LAST_PARTITION = 10'd1023;
    localparam LAST_SHIFT = 4'd9;

    reg  [3:0] state;
    wire       in_pass = state >= PASS;

    // partition table, cleared by a sweep after reset and at every clear
    reg        sweeping;
    reg  [9:0] sweep_address;

    wire        writer_table_read;
    wire [9:0]  writer_table_address;
    wire        writer_table_write;
    wire [27:0] writer_table_data;
    reg  [9:0]  cursor;

    (* no_rw_check *)
    reg  [27:0] partitions [0:1023];
    reg  [27:0] table_data;

    wire        table_read = writer_table_read || state == TABLE;
    wire [9:0]  table_read_address = in_pass ? cursor : writer_table_address;
    wire        table_write = sweeping || writer_table_write;
    wire [9:0]  table_write_address = sweeping ? sweep_address : writer_table_address;

    always @(posedge clock) begin
        if (table_write)
            partitions[table_write_address] <= sweeping ? 28'd0 : writer_table_data;
        if (table_read)
            table_data <= partitions[table_read_address];
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sweeping <= 1'b1;
            sweep_address <= 10'd0;
        end else if (clear) begin
            sweeping <= 1'b1;
            sweep_address <= 10'd0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 10'd1;
            if (sweep_address == LAST_PARTITION)
                sweeping <= 1'b0;
        end
    end

    // write path
    wire        writer_idle;
    wire        writer_command_valid;
    wire [23:0] writer_command_address;
    wire [6:0]  writer_command_length;

    spill_writer #(.CHUNKS(CHUNKS)) writer (
        .clock(clock),
        .reset_n(reset_n),
        .clear(clear),
        .enable(!sweeping && !in_pass && initialized),
        .query_limit(query_limit),
        .spill_request(spill_request),
        .spill_grant(spill_grant),
        .spill_valid(spill_valid),
        .spill_first(spill_first),
        .spill_last(spill_last),
        .spill_data(spill_data),
        .spill_fill(spill_fill),
        .spill_count(spill_count),
        .spilled(spilled),
        .overflow(overflow),
        .idle(writer_idle),
        .table_read(writer_table_read),
        .table_address(writer_table_address),
        .table_read_data(table_data),
        .table_write(writer_table_write),
        .table_write_data(writer_table_data),
        .command_valid(writer_command_valid),
        .command_ready(command_ready),
        .command_address(writer_command_address),
        .command_length(writer_command_length),
        .write_valid(write_valid),
        .write_ready(write_ready),
        .write_data(write_data),
        .initialized(initialized)
    );

    // chain reads
    reg         reader_start;
    reg         reader_abandon;
    reg         reader_marker;
    wire        reader_busy;
    wire        fragment_issued;
    wire        reader_command_valid;
    wire [23:0] reader_command_address;
    wire [6:0]  reader_command_length;

    spill_reader reader (
        .clock(clock),
        .reset_n(reset_n),
        .query_limit(query_limit),
        .start(reader_start),
        .start_chunk(table_data[15:0]),
        .start_count(table_data[17:16]),
        .abandon(reader_abandon),
        .marker(reader_marker),
        .busy(reader_busy),
        .fragment_issued(fragment_issued),
        .command_valid(reader_command_valid),
        .command_ready(command_ready && !writer_command_valid),
        .command_address(reader_command_address),
        .command_length(reader_command_length),
        .read_valid(read_valid),
        .read_ready(read_ready),
        .read_data(read_data),
        .initialized(initialized),
        .entry_valid(merge_valid),
        .entry_ready(merge_ready),
        .entry_end(merge_end),
        .entry_key(merge_key),
        .entry_rank(merge_rank),
        .entry_count(merge_count)
    );

    // the two never overlap, the writer goes first if they did
    assign command_valid = writer_command_valid || reader_command_valid;
    assign command_write = writer_command_valid;
    assign command_address = writer_command_valid ? writer_command_address : reader_command_address;
    assign command_length = writer_command_valid ? writer_command_length : reader_command_length;

    // merge sequence
    reg  [5:0] flush_seen;
    reg  [5:0] token_seen;
    reg  [9:0] pass_first;
    reg  [9:0] pass_fragments;
    reg        pass_taken;
    reg        pass_several;
    reg  [3:0] shift;
    reg        abandoning;
    reg  [4:0] clear_wait;
    reg        busy_any;
    reg        request_any;
    reg        request_seen;
    reg        busy_seen;
    reg        entry_empty;

    wire [9:0]  pass_limit = PASS_FRAGMENTS[9:0] >> shift;
    wire [53:0] mask_top = merge_mask & ~(merge_mask >> 1);
    wire        watching = state >= TABLE && state <= TOKENS || state == LOOK;
    // An engine's spill request, never granted in a pass, stays high until the clear,
    // so the two cycles it takes through request_any and request_seen only delay the
    // abandon. An engine passes no token while it evicts, and the read-out also waits
    // until both flops are low, so it never starts inside those two cycles.
    wire        evicting = watching && request_seen;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            merge_done <= 1'b0;
            flush_start <= 1'b0;
            pass_clear <= 1'b0;
            pass_go <= 1'b0;
            merge_mask <= 54'd0;
            merge_pattern <= 54'd0;
            reader_start <= 1'b0;
            reader_abandon <= 1'b0;
            reader_marker <= 1'b0;
            flush_seen <= 6'd0;
            token_seen <= 6'd0;
            cursor <= 10'd0;
            pass_first <= 10'd0;
            pass_fragments <= 10'd0;
            pass_taken <= 1'b0;
            pass_several <= 1'b0;
            shift <= 4'd0;
            abandoning <= 1'b0;
            clear_wait <= 5'd0;
            busy_any <= 1'b0;
            busy_seen <= 1'b0;
            request_any <= 1'b0;
            request_seen <= 1'b0;
            entry_empty <= 1'b0;
        end else begin
            merge_done <= 1'b0;
            flush_start <= 1'b0;
            pass_clear <= 1'b0;
            pass_go <= 1'b0;
            reader_start <= 1'b0;
            reader_abandon <= 1'b0;
            reader_marker <= 1'b0;

            // The six flags are joined in one flop, wherever the placer puts it, and
            // taken again into a flop of the merge's own, so that the wires across the
            // die end at flops and not in the state logic.
            busy_any <= engine_busy != 6'd0;
            busy_seen <= busy_any;
            request_any <= spill_request != 6'd0;
            request_seen <= request_any;
            // the chain head read from the partition table is tested in the cycle after
            // it arrives, because the table's block RAM may be placed far from this logic
            entry_empty <= table_data[15:0] == 16'd0;
            flush_seen <= flush_seen | flush_done;
            token_seen <= token_seen | token_out;
            if (clear_wait != 5'd0)
                clear_wait <= clear_wait - 5'd1;
            if (fragment_issued && pass_fragments != 10'h3ff)
                pass_fragments <= pass_fragments + 10'd1;

            if (clear) begin
                state <= IDLE;
                reader_abandon <= 1'b1;
                merge_mask <= 54'd0;
                merge_pattern <= 54'd0;
            end else if (evicting) begin
                // the pass is repeated in smaller parts once the engines are clear
                state <= CLEAR;
                abandoning <= 1'b1;
                reader_abandon <= 1'b1;
                pass_clear <= 1'b1;
                clear_wait <= 5'd16;
            end else begin
                case (state)
                    IDLE:
                        if (merge_start) begin
                            flush_start <= 1'b1;
                            flush_seen <= 6'd0;
                            cursor <= 10'd0;
                            shift <= 4'd0;
                            merge_mask <= 54'd0;
                            merge_pattern <= 54'd0;
                            state <= FLUSH;
                        end

                    FLUSH:
                        if (flush_seen == 6'h3f && writer_idle && spill_request == 6'd0) begin
                            if (overflow) begin
                                merge_done <= 1'b1;
                                state <= IDLE;
                            end else begin
                                state <= PASS;
                            end
                        end

                    PASS: begin
                        token_seen <= 6'd0;
                        pass_fragments <= 10'd0;
                        pass_taken <= 1'b0;
                        pass_several <= 1'b0;
                        abandoning <= 1'b0;
                        state <= TABLE;
                    end

                    TABLE:
                        state <= LOOK;

                    LOOK:
                        state <= ENTRY;

                    ENTRY:
                        if (entry_empty) begin
                            state <= NEXT;
                        end else begin
                            if (pass_taken)
                                pass_several <= 1'b1;
                            else
                                pass_first <= cursor;
                            pass_taken <= 1'b1;
                            reader_start <= 1'b1;
                            state <= READ;
                        end

                    READ:
                        if (!reader_busy && !reader_start)
                            state <= NEXT;

                    NEXT:
                        if (cursor == LAST_PARTITION || merge_mask != 54'd0 || pass_fragments >= pass_limit)
                            state <= FINISH;
                        else begin
                            cursor <= cursor + 10'd1;
                            state <= TABLE;
                        end

                    FINISH:
                        if (!pass_taken) begin
                            merge_done <= 1'b1;
                            state <= IDLE;
                        end else if (!reader_busy) begin
                            reader_marker <= 1'b1;
                            state <= MARKER;
                        end

                    MARKER:
                        if (!reader_busy && !reader_marker)
                            state <= TOKENS;

                    TOKENS:
                        if (token_seen == 6'h3f && !request_any && !request_seen) begin
                            pass_go <= 1'b1;
                            state <= DRAIN;
                        end

                    DRAIN:
                        if (pass_done) begin
                            pass_clear <= 1'b1;
                            clear_wait <= 5'd16;
                            if (shift != 4'd0)
                                shift <= shift - 4'd1;
                            state <= CLEAR;
                        end

                    CLEAR:
                        // The engines' busy flags cross the die, so they are seen two cycles
                        // late, through busy_any and busy_seen. The clear reaches the engines
                        // about four cycles after pass_clear and their busy flags reach
                        // busy_seen two cycles after that, well inside the wait of 16.
                        if (clear_wait == 5'd0 && !busy_seen && !reader_busy) begin
                            if (!abandoning) begin
                                state <= ADVANCE;
                            end else begin
                                if (pass_taken)
                                    cursor <= pass_first;
                                if (pass_several) begin
                                    if (shift != LAST_SHIFT)
                                        shift <= shift + 4'd1;
                                end else if (pass_taken && !merge_mask[53]) begin
                                    merge_mask <= {merge_mask[52:0], 1'b1};
                                end
                                state <= PASS;
                            end
                        end

                    ADVANCE:
                        // sub-passes of a split partition, depth first
                        if (merge_mask == 54'd0) begin
                            if (cursor == LAST_PARTITION) begin
                                merge_done <= 1'b1;
                                state <= IDLE;
                            end else begin
                                cursor <= cursor + 10'd1;
                                state <= PASS;
                            end
                        end else if ((merge_pattern & mask_top) != 54'd0) begin
                            merge_pattern <= merge_pattern & ~mask_top;
                            merge_mask <= merge_mask >> 1;
                        end else begin
                            merge_pattern <= merge_pattern | mask_top;
                            state <= PASS;
                        end

                    default:
                        state <= IDLE;
                endcase
            end
        end
    end

endmodule
