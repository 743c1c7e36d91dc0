module heap_engine (
    input  wire          clock,
    input  wire          reset_n,

    input  wire          in_valid,
    output wire          in_ready,
    input  wire          in_token,
    input  wire [63:0]   in_key,
    input  wire [63:0]   in_rank,
    input  wire [31:0]   in_count,
    input  wire [8:0]    in_set,
    input  wire [15:0]   in_tag,

    input  wire [4:0]    query_limit,
    input  wire          clear,
    output wire          busy,
    output reg           token_out,
    input  wire          drain_start,
    output reg           drain_done,
    output reg           event_evict,
    output wire          event_ecc_fixed,
    output wire          event_ecc_fatal,

    input  wire          inject_arm,
    input  wire [3:0]    inject_memory,
    input  wire          inject_double,
    input  wire [7:0]    inject_first,
    input  wire [7:0]    inject_second,
    output reg           inject_done,

    output reg           out_valid,
    input  wire          out_ready,
    output reg           out_header,
    output reg  [63:0]   out_key,
    output reg  [4:0]    out_fill,
    output reg  [63:0]   out_rank,
    output wire [31:0]   out_count,

    output reg           spill_request,
    input  wire          spill_grant,
    output reg           spill_valid,
    output reg           spill_first,
    output reg           spill_last,
    output reg  [63:0]   spill_data,
    output reg  [4:0]    spill_fill,
    output reg  [31:0]   spill_count,
    input  wire          flush_start,
    output reg           flush_done
);

    localparam REJECT   = 2'd0;
    localparam ACCEPT   = 2'd1;
    localparam ALLOCATE = 2'd2;
    localparam EVICT    = 2'd3;

    // injection memory numbers
    localparam MEMORY_DIRECTORY = 4'd0;
    localparam MEMORY_KEY       = 4'd1;
    localparam MEMORY_METADATA  = 4'd7;
    localparam MEMORY_COUNT     = 4'd8;

    wire [4:0] limit = query_limit;

    // clear after reset and on request
    reg        cleared;
    reg        clearing;
    reg [10:0] clear_count;
    wire       clear_start = clear || !cleared;

    // engine state
    reg        evicting;
    reg        reading;
    reg        flushing;
    reg        repairing;
    reg        probe_fatal;

    // error injection
    reg         inject_taken;
    wire        inject_open = inject_arm && !inject_taken;
    wire [6:0]   first_high = 7'd1 << inject_first[7:4];
    wire [15:0]  first_low = 16'd1 << inject_first[3:0];
    wire [6:0]   second_high = inject_double ? 7'd1 << inject_second[7:4] : 7'd0;
    wire [15:0]  second_low = 16'd1 << inject_second[3:0];
    wire         same_high = inject_first[7:4] == inject_second[7:4];

    // The flip pattern is built over two cycles, one flip position each, in a register
    // whose groups of 16 bits are enabled by the high half of the position. No bit
    // then needs a decode LUT of its own.
    reg          pattern_second;
    reg          pattern_ready;
    reg  [103:0] inject_mask;
    wire         pattern_first = !pattern_second && !pattern_ready;
    wire [6:0]   group_enable = pattern_first ? first_high : pattern_second ? second_high : 7'd0;
    wire [15:0]  group_data = pattern_first ? first_low : second_low | (same_high ? first_low : 16'd0);

    initial inject_mask = 104'd0;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            pattern_second <= 1'b0;
            pattern_ready <= 1'b0;
        end else begin
            pattern_second <= inject_open && pattern_first;
            pattern_ready <= inject_open && (pattern_second || pattern_ready);
        end

    genvar group;
    generate
        for (group = 0; group < 7; group = group + 1) begin : pattern
            localparam WIDTH = group == 6 ? 8 : 16;

            always @(posedge clock)
                if (!inject_open)
                    inject_mask[16 * group +: WIDTH] <= {WIDTH{1'b0}};
                else if (group_enable[group])
                    inject_mask[16 * group +: WIDTH] <= group_data[WIDTH - 1:0];
        end
    endgenerate

    wire        inject_ready = inject_open && pattern_ready;
    wire        inject_directory = inject_ready && inject_memory == MEMORY_DIRECTORY;
    wire        inject_key = inject_ready && inject_memory == MEMORY_KEY;
    wire        inject_metadata = inject_ready && inject_memory == MEMORY_METADATA;
    wire        inject_count = inject_ready && inject_memory == MEMORY_COUNT;
    wire [4:0]  inject_level = inject_ready && inject_memory >= 4'd2 && inject_memory <= 4'd6
                             ? 5'd1 << (inject_memory - 4'd2) : 5'd0;

    // flips of the directory, key store, metadata and row count, loaded in the third
    // cycle of arm, so the first write that can be flipped is in the fourth
    wire [103:0] directory_flip;
    wire [71:0]  key_flip;
    wire [24:0]  metadata_flip;
    wire [38:0]  count_flip;
    wire         directory_injected;
    wire         key_injected;
    wire         metadata_injected;
    wire         count_injected;

    // input FIFO, kept as the replay buffer until each row retires

    (* ram_style = "distributed" *)
    reg  [25:0]  row_group [0:15];
    (* ram_style = "distributed" *)
    reg  [127:0] row_data [0:15];
    (* ram_style = "distributed" *)
    reg  [31:0]  row_added [0:15];
    reg  [4:0]   write_pointer;
    reg  [4:0]   issue_pointer;
    reg  [4:0]   retire_pointer;

    // in_ready leaves from a flop, so the dispatcher sees none of this engine's logic.
    // A retire frees its entry for the port a cycle later, and a row offered in the
    // cycle of a clear request is dropped with the rest of the FIFO.
    reg  in_ready_flop;
    reg  in_ready_port;
    wire row_write = in_valid && in_ready_flop && !clear_start;
    wire clearing_next = clear_start || clearing && clear_count != 11'd1025;
    // in_valid comes from the dispatcher across the die, so it is joined last: the
    // ready after a write and the ready after none are formed without it. The keeps
    // stop synthesis from folding in_valid back into the pointer sum.
    wire [4:0] write_pointer_after = write_pointer + 5'd1;
    wire full_after_write = write_pointer_after[3:0] == retire_pointer[3:0]
                         && write_pointer_after[4] != retire_pointer[4];
    wire full_after_none = write_pointer[3:0] == retire_pointer[3:0]
                        && write_pointer[4] != retire_pointer[4];
    (* keep *) wire ready_if_none = !clearing_next && !full_after_none;
    (* keep *) wire ready_if_offer = in_ready_flop && !clear_start ? !clearing_next && !full_after_write
                                                                   : ready_if_none;
    wire in_ready_next = in_valid ? ready_if_offer : ready_if_none;

    // The port copy drives only in_ready and the other copy only the FIFO write, so
    // the placer can put each beside its loads. Both keeps are needed, because with
    // one the merge keeps that copy and drops the other.
    (* keep *)
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            in_ready_port <= 1'b0;
        else
            in_ready_port <= in_ready_next;

    (* keep *)
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            in_ready_flop <= 1'b0;
        else
            in_ready_flop <= in_ready_next;

    assign in_ready = in_ready_port;

`ifndef SYNTHESIS
    // ready copies equal
    always @(posedge clock or negedge reset_n)
        if (reset_n && in_ready_port !== in_ready_flop)
            $fatal(1, "heap_engine: in_ready copies differ, port %b, own %b", in_ready_port, in_ready_flop);
`endif

    always @(posedge clock)
        if (row_write) begin
            row_group[write_pointer[3:0]] <= {in_token, in_set, in_tag};
            row_data[write_pointer[3:0]] <= {in_key, in_rank};
            row_added[write_pointer[3:0]] <= in_count;
        end

    wire [25:0] head_entry = row_group[issue_pointer[3:0]];
    wire        head_token = head_entry[25];
    wire [24:0] head_group = head_entry[24:0];
    wire        head_waiting = issue_pointer != write_pointer;

    // free heap pool

    reg        pool_pop;
    reg        pool_push;
    reg  [6:0] pool_push_heap;
    wire [6:0] pool_head;
    wire       pool_nonempty;
    wire       pool_ready;
    wire [7:0] pool_level;

    sync_fifo #(.WIDTH(7), .ADDRESS_BITS(7)) free_pool (
        .clock(clock),
        .reset_n(reset_n),
        .clear(clear_start),
        .write_valid(pool_push),
        .write_ready(pool_ready),
        .write_data(pool_push_heap),
        .read_valid(pool_nonempty),
        .read_ready(pool_pop),
        .read_data(pool_head),
        .level(pool_level)
    );

    // The pool head is used from a register. It cannot change in the four cycles
    // before an allocation reaches S4, because the pop before it squashed every
    // younger row. The pop is made a cycle late to keep the pool pointers off the S4
    // error logic. The register holds while a launch waits, because the allocation
    // writes and launches from it after S4, and the new head is still registered
    // before the next allocation reaches S3.
    reg [6:0] free_heap;
    reg       launch_pending;

    always @(posedge clock)
        if (!launch_pending)
            free_heap <= pool_head;

    // directory, key store and metadata

    wire         directory_read_enable;
    wire [8:0]   directory_read_address;
    wire [103:0] directory_read_data;
    wire         directory_write;
    wire [8:0]   directory_write_address;
    wire [103:0] directory_write_word;
    reg          control_directory_write;
    reg  [8:0]   control_directory_address;
    reg  [103:0] control_directory_word;

    engine_ram #(.WIDTH(104), .ADDRESS_BITS(9)) directory (
        .clock(clock),
        .write_enable(directory_write),
        .write_address(directory_write_address),
        .write_data(directory_write_word ^ directory_flip),
        .read_enable(directory_read_enable),
        .read_address(directory_read_address),
        .read_data(directory_read_data)
    );

    wire        key_read_enable;
    wire [6:0]  key_read_address;
    wire [71:0] key_read_data;
    wire        key_write;
    wire [6:0]  key_write_address;
    wire [71:0] key_write_word;
    reg         control_key_write;
    reg  [6:0]  control_key_address;
    reg  [71:0] control_key_word;

    engine_ram #(.WIDTH(72), .ADDRESS_BITS(7)) key_store (
        .clock(clock),
        .write_enable(key_write),
        .write_address(key_write_address),
        .write_data(key_write_word ^ key_flip),
        .read_enable(key_read_enable),
        .read_address(key_read_address),
        .read_data(key_read_data)
    );

    // metadata {way, overflow, set, f, valid}, read with the key store
    (* ram_style = "block", no_rw_check *)
    reg  [24:0] metadata [0:127];
    reg  [24:0] metadata_word;
    wire        metadata_write;
    wire [6:0]  metadata_write_address;
    wire [24:0] metadata_write_word;
    reg         control_metadata_write;
    reg         control_count_write;
    reg  [6:0]  control_metadata_address;
    reg  [24:0] control_metadata_word;
    reg  [6:0]  control_count_address;
    reg  [38:0] control_count_word;

    always @(posedge clock) begin
        if (metadata_write)
            metadata[metadata_write_address] <= metadata_write_word ^ metadata_flip;
        if (key_read_enable)
            metadata_word <= metadata[key_read_address];
    end

    engine_flip #(.WIDTH(104)) directory_flips (
        .clock(clock), .select(inject_directory), .pattern(inject_mask), .write(directory_write),
        .flip(directory_flip), .written(directory_injected));

    engine_flip #(.WIDTH(72)) key_flips (
        .clock(clock), .select(inject_key), .pattern(inject_mask[71:0]), .write(key_write),
        .flip(key_flip), .written(key_injected));

    engine_flip #(.WIDTH(25)) metadata_flips (
        .clock(clock), .select(inject_metadata), .pattern(inject_mask[24:0]), .write(metadata_write),
        .flip(metadata_flip), .written(metadata_injected));

    wire [5:0]  metadata_syndrome;
    wire        metadata_error;

    secded_syndrome #(.DATA_BITS(19), .CHECK_BITS(6)) metadata_decoder (
        .data(metadata_word[18:0]),
        .check(metadata_word[24:19]),
        .syndrome(metadata_syndrome),
        .error(metadata_error)
    );

    // Row count store. Code bits 35:0 are in one block RAM and bits 38:36 in
    // distributed RAM beside it, so that the count takes one EBR instead of two.
    wire        count_write;
    wire [6:0]  count_write_address;
    wire [38:0] count_write_word;
    wire [35:0] count_read_low;
    reg  [2:0]  count_read_high;
    (* ram_style = "distributed" *)
    reg  [2:0]  count_high [0:127];

    engine_ram #(.WIDTH(36), .ADDRESS_BITS(7)) count_store (
        .clock(clock),
        .write_enable(count_write),
        .write_address(count_write_address),
        .write_data(count_write_word[35:0] ^ count_flip[35:0]),
        .read_enable(key_read_enable),
        .read_address(key_read_address),
        .read_data(count_read_low)
    );

    always @(posedge clock) begin
        if (count_write)
            count_high[count_write_address] <= count_write_word[38:36] ^ count_flip[38:36];
        if (key_read_enable)
            count_read_high <= count_high[key_read_address];
    end

    wire [38:0] count_read_data = {count_read_high, count_read_low};

    engine_flip #(.WIDTH(39)) count_flips (
        .clock(clock), .select(inject_count), .pattern(inject_mask[38:0]), .write(count_write),
        .flip(count_flip), .written(count_injected));

    // overflow store
    reg [7:0]  overflow_valid;
    reg [8:0]  overflow_set  [0:7];
    reg [15:0] overflow_tag  [0:7];
    reg [6:0]  overflow_heap [0:7];

    // sift pipeline and heap levels

    wire         launch_valid;
    wire [6:0]   launch_heap;
    wire [71:0]  launch_moving;
    wire [24:0]  launch_group;
    wire         sift_hold;
    wire         sift_empty;
    wire [8:0]   busy_valid;
    wire [224:0] busy_group;
    wire         root_read_enable;
    wire [6:0]   root_read_address;
    wire [71:0]  root_read_data;
    reg          root_write;
    reg  [6:0]   root_write_heap;
    reg  [71:0]  root_write_word;
    reg          access;
    reg          access_write;
    reg          access_sweep;
    reg  [6:0]   access_heap;
    reg  [9:0]   access_count;
    wire [2:0]   access_select_next;
    wire [63:0]  access_fixed;
    wire         access_error;
    wire         access_uncorrectable;
    wire [4:0]   level_injected;
    wire         sift_fixed;
    wire         sift_fatal;

    engine_sift sift (
        .clock(clock),
        .reset_n(reset_n),
        .clear(clear_start),
        .limit(limit),
        .launch_valid(launch_valid),
        .launch_heap(launch_heap),
        .launch_moving(launch_moving),
        .launch_group(launch_group),
        .hold(sift_hold),
        .empty(sift_empty),
        .busy_valid(busy_valid),
        .busy_group(busy_group),
        .root_read_enable(root_read_enable),
        .root_read_address(root_read_address),
        .root_read_data(root_read_data),
        .root_write(root_write),
        .root_write_heap(root_write_heap),
        .root_write_data(root_write_word),
        .access(access),
        .access_write(access_write),
        .access_sweep(access_sweep),
        .access_heap(access_heap),
        .access_count(access_count),
        .access_select_next(access_select_next),
        .access_fixed(access_fixed),
        .access_error(access_error),
        .access_uncorrectable(access_uncorrectable),
        .inject_level(inject_level),
        .inject_flip(inject_mask[71:0]),
        .inject_written(level_injected),
        .event_fixed(sift_fixed),
        .event_fatal(sift_fatal)
    );

    // probe pipeline, every stage carries the FIFO index of its row

    reg         s1_valid;
    reg  [4:0]  s1_index;
    reg  [8:0]  s1_set;
    reg  [15:0] s1_tag;
    reg         s1_busy;

    reg         s2_valid;
    reg         s2_retry;
    reg  [4:0]  s2_index;
    reg  [8:0]  s2_set;
    reg  [15:0] s2_tag;
    reg  [103:0] s2_word;
    reg  [11:0] s2_mask;
    reg  [6:0]  s2_found_heap;
    reg  [6:0]  s2_next_heap;
    reg         s2_heap_back;
    reg  [6:0]  s2_first_heap;

    reg         s3_valid;
    reg  [4:0]  s3_index;
    reg  [8:0]  s3_set;
    reg  [15:0] s3_tag;
    reg  [103:0] s3_word;
    reg  [11:0] s3_mask;
    reg  [6:0]  s3_heap;
    reg  [7:0]  s3_spill_free;
    reg         s3_retried;
    reg  [6:0]  s3_next_heap;

    reg         s4_valid;
    reg  [4:0]  s4_index;
    reg  [63:0] s4_key;
    reg  [63:0] s4_rank;
    reg  [31:0] s4_added;
    reg  [8:0]  s4_set;
    reg  [15:0] s4_tag;
    reg  [1:0]  s4_key_halves;
    reg         s4_low;
    reg         s4_allocate_ok;
    reg         s4_found;
    reg         s4_later;
    reg  [6:0]  s4_next_heap;
    reg  [103:0] s4_word;
    reg  [6:0]  s4_heap;
    reg  [3:0]  s4_target;
    reg         s4_in_set;
    reg  [71:0] s4_key_raw;
    reg  [71:0] s4_root_raw;
    reg  [7:0]  s4_key_syndrome;
    reg  [7:0]  s4_root_syndrome;
    reg  [24:0] s4_metadata;
    reg         s4_directory_error;
    reg  [5:0]  s4_metadata_syndrome;
    reg  [7:0]  s4_rank_check;
    reg  [7:0]  s4_key_check;
    reg  [95:0] s4_directory_new;
    reg  [7:0]  s4_directory_check;
    reg  [11:0] s4_round_mask;
    reg  [7:0]  s4_spill_free;
    reg  [38:0] s4_count_raw;
    reg  [6:0]  s4_count_syndrome;
    reg  [3:1]  s4_forward_match;
    reg         s4_same_set;

    wire stall = sift_hold;

    // read port owner, a commit counts until its launch is taken
    wire      probe_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !launch_pending;
    reg [8:0] control_set;
    reg [6:0] control_heap;
    wire      control_owns = clearing || reading || (evicting || flushing) && probe_empty;

    // The overflow store is matched in the cycle of issue and the result is held in
    // S1. Its contents change only with an allocation or an eviction, and no row
    // issues in the cycle of either.
    wire [7:0] head_overflow_match;
    reg  [6:0] head_overflow_heap;
    reg  [7:0] s1_overflow_match;
    reg  [6:0] s1_overflow_heap;
    integer    candidate;

    genvar way;
    generate
        for (way = 0; way < 8; way = way + 1) begin : overflow_way
            wire equal;

            engine_group_equal compare (
                .a({overflow_set[way], overflow_tag[way]}), .b(head_group), .equal(equal));

            assign head_overflow_match[way] = overflow_valid[way] && equal;
        end
    endgenerate

    always @(*) begin
        head_overflow_heap = 7'd0;
        for (candidate = 0; candidate < 8; candidate = candidate + 1)
            if (head_overflow_match[candidate])
                head_overflow_heap = head_overflow_heap | overflow_heap[candidate];
    end

    // the directory is read in the cycle of issue and matched in S1, and S2 reads at
    // the OR of the matching heaps, which is exact for a single match; a row with more
    // matches goes round again for each of them
    wire [3:0]  s1_directory_match;
    wire [6:0]  s1_found_heap;

    engine_match directory_match (
        .word(directory_read_data[95:0]), .tag(s1_tag), .control(control_owns),
        .control_heap(control_heap), .overflow_heap(s1_overflow_heap),
        .match(s1_directory_match), .heap(s1_found_heap));

`ifndef SYNTHESIS
    // no way match under control
    always @(posedge clock or negedge reset_n)
        if (reset_n && control_owns && s1_directory_match !== 4'd0)
            $fatal(1, "heap_engine: directory ways %b match while the control port owns the read",
                   s1_directory_match);
`endif

    // heap of the first matching way, tried first by a row with several matches
    integer way_index;

    always @(*) begin
        s2_first_heap = 7'd0;
        for (way_index = 11; way_index >= 0; way_index = way_index - 1)
            if (s2_mask[way_index])
                s2_first_heap = way_index < 4 ? s2_word[24*way_index +: 7] : overflow_heap[way_index - 4];
    end

    // S3 compares and decision, key and rank come from the FIFO at the row's index
    wire [127:0] s3_entry = row_data[s3_index[3:0]];
    wire [63:0]  s3_key = s3_entry[127:64];
    wire [63:0]  s3_rank = s3_entry[63:0];
    wire [31:0]  s3_added = row_added[s3_index[3:0]];

    // first matching way as a one-hot vector, and the match count up to two, found
    // in S2 from the mask that the row takes into S3
    wire [11:0] s2_next_mask = s2_retry ? s4_round_mask : s2_mask;
    reg  [11:0] s2_next_first;
    reg  [1:0]  s2_next_count;
    reg  [11:0] s3_first;
    reg  [1:0]  s3_count;

    always @(*) begin
        s2_next_first = 12'd0;
        s2_next_count = 2'd0;
        for (way_index = 0; way_index < 12; way_index = way_index + 1)
            if (s2_next_mask[way_index]) begin
                s2_next_first[way_index] = s2_next_count == 2'd0;
                if (s2_next_count != 2'd2)
                    s2_next_count = s2_next_count + 2'd1;
            end
    end

    wire        s3_found = s3_count != 2'd0;
    wire        s3_later = s3_count[1];
    wire        s3_exact = s3_retried || !s3_later;
    wire [1:0]  s3_key_halves;

    // A row whose first pass found several matching ways goes back to S2 from S3.
    // A row whose key differs from its way while a later way matches goes back from
    // S4, since the key compare is registered at the end of S3.
    wire s3_retry = s3_valid && !stall && !s3_exact;

    engine_equal #(.WIDTH(64)) key_compare (
        .a(key_read_data[63:0]), .b(s3_key), .halves_differ(s3_key_halves));

    // the room test is the borrow of one difference, taken without an inverting LUT
    wire [4:0]  s3_fill = metadata_word[5:1];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  s3_fill_difference = {1'b0, s3_fill} - {1'b0, limit};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        s3_room = s3_fill_difference[5];
    wire [3:0]  s3_way_free = ~{s3_word[95], s3_word[71], s3_word[47], s3_word[23]};

    reg [3:0] s3_target;
    integer   later;
    always @(*) begin
        s3_target = 4'd15;
        for (later = 7; later >= 0; later = later - 1)
            if (s3_spill_free[later])
                s3_target = 4'd4 + later[3:0];
        for (later = 3; later >= 0; later = later - 1)
            if (s3_way_free[later])
                s3_target = later[3:0];
    end

    // The ways left after a retry. The heap of the second of them, which the row
    // tries if it goes round once more, is taken from the S4 copy while the row is
    // back in S2, so that it is not searched for behind the S3 mask.
    wire [11:0] s3_round_mask = s3_exact ? s3_mask & ~s3_first : s3_mask;
    reg  [6:0]  s2_round_heap;
    reg  [1:0]  round_count;

    always @(*) begin
        s2_round_heap = 7'd0;
        round_count = 2'd0;
        for (way_index = 0; way_index < 12; way_index = way_index + 1)
            if (s4_round_mask[way_index]) begin
                if (round_count == 2'd1)
                    s2_round_heap = way_index < 4 ? s4_word[24*way_index +: 7] : overflow_heap[way_index - 4];
                if (round_count != 2'd2)
                    round_count = round_count + 2'd1;
            end
    end

    // The root compare is the top bit of one difference. The two places above the
    // words turn it into the low decision bit (room, then match or allocation test),
    // which is registered with the key compare, and S4 picks it or the miss value.
    wire s3_allocate_ok = pool_nonempty && s3_target != 4'd15;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [66:0] s3_root_difference = {1'b0, s3_found || s3_allocate_ok, 1'b0, root_read_data[63:0]}
                                   - {1'b0, s3_found || !s3_allocate_ok, s3_room, s3_rank};
    /* verilator lint_on UNUSEDSIGNAL */

    // Directory word of an allocation into a free way of the set. The way is the
    // first free one of the set alone, which is the target whenever the directory is
    // written, so the encoder does not wait for the search of the overflow store.
    reg  [1:0]  s3_free_way;
    reg  [95:0] s3_directory_new;
    wire [7:0]  s3_directory_check;
    integer     free_index;

    always @(*) begin
        s3_free_way = 2'd3;
        for (free_index = 2; free_index >= 0; free_index = free_index - 1)
            if (s3_way_free[free_index])
                s3_free_way = free_index[1:0];
    end

    always @(*) begin
        s3_directory_new = s3_word[95:0];
        case (s3_free_way)
            2'd0: s3_directory_new[23:0] = {1'b1, s3_tag, free_heap};
            2'd1: s3_directory_new[47:24] = {1'b1, s3_tag, free_heap};
            2'd2: s3_directory_new[71:48] = {1'b1, s3_tag, free_heap};
            default: s3_directory_new[95:72] = {1'b1, s3_tag, free_heap};
        endcase
    end

    secded_encode #(.DATA_BITS(96), .CHECK_BITS(8)) directory_encoder (
        .data(s3_directory_new), .check(s3_directory_check));

    wire [7:0] s3_word_syndrome;
    wire       s3_word_error;
    secded_syndrome #(.DATA_BITS(96), .CHECK_BITS(8)) directory_decoder (
        .data(s3_word[95:0]), .check(s3_word[103:96]),
        .syndrome(s3_word_syndrome), .error(s3_word_error));

    wire [7:0] s3_rank_check;
    wire [7:0] s3_key_check;
    secded_encode #(.DATA_BITS(64), .CHECK_BITS(8)) rank_encoder (.data(s3_rank), .check(s3_rank_check));
    secded_encode #(.DATA_BITS(64), .CHECK_BITS(8)) key_encoder (.data(s3_key), .check(s3_key_check));

    wire [7:0] s3_key_syndrome;
    wire [7:0] s3_root_syndrome;
    wire       s3_key_error;
    wire       s3_root_error;
    // the decoders of block RAM words are kept whole so that the syndrome trees are
    // not merged into the logic behind them
    (* keep_hierarchy *)
    secded_syndrome #(.DATA_BITS(64), .CHECK_BITS(8)) key_decoder (
        .data(key_read_data[63:0]), .check(key_read_data[71:64]),
        .syndrome(s3_key_syndrome), .error(s3_key_error));
    (* keep_hierarchy *)
    secded_syndrome #(.DATA_BITS(64), .CHECK_BITS(8)) root_decoder (
        .data(root_read_data[63:0]), .check(root_read_data[71:64]),
        .syndrome(s3_root_syndrome), .error(s3_root_error));

    wire [6:0] s3_count_syndrome;
    wire       s3_count_error;
    (* keep_hierarchy *)
    secded_syndrome #(.DATA_BITS(32), .CHECK_BITS(7)) count_decoder (
        .data(count_read_data[31:0]), .check(count_read_data[38:32]),
        .syndrome(s3_count_syndrome), .error(s3_count_error));

    // S4 commit
    wire        s4_key_error = s4_key_syndrome != 8'd0;
    wire        s4_root_error = s4_root_syndrome != 8'd0;
    wire        s4_metadata_error = s4_metadata_syndrome != 6'd0;
    wire [63:0] s4_key_fixed;
    wire [63:0] s4_root_fixed;
    wire [7:0]  s4_key_fixed_check;
    wire [7:0]  s4_root_fixed_check;
    wire        s4_key_bad;
    wire        s4_root_bad;
    reg  [7:0]  s4_word_syndrome;
    wire [95:0] s4_word_fixed;
    wire [7:0]  s4_word_fixed_check;
    wire        s4_word_bad;

    secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) s4_key_corrector (
        .data(s4_key_raw[63:0]), .check(s4_key_raw[71:64]), .syndrome(s4_key_syndrome),
        .data_out(s4_key_fixed), .check_out(s4_key_fixed_check), .uncorrectable(s4_key_bad));
    secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) s4_root_corrector (
        .data(s4_root_raw[63:0]), .check(s4_root_raw[71:64]), .syndrome(s4_root_syndrome),
        .data_out(s4_root_fixed), .check_out(s4_root_fixed_check), .uncorrectable(s4_root_bad));
    secded_correct #(.DATA_BITS(96), .CHECK_BITS(8)) s4_directory_corrector (
        .data(s4_word[95:0]), .check(s4_word[103:96]), .syndrome(s4_word_syndrome),
        .data_out(s4_word_fixed), .check_out(s4_word_fixed_check), .uncorrectable(s4_word_bad));

    wire [18:0] s4_metadata_fixed;
    wire [5:0]  s4_metadata_fixed_check;
    wire        s4_metadata_bad;
    secded_correct #(.DATA_BITS(19), .CHECK_BITS(6)) s4_metadata_corrector (
        .data(s4_metadata[18:0]), .check(s4_metadata[24:19]), .syndrome(s4_metadata_syndrome),
        .data_out(s4_metadata_fixed), .check_out(s4_metadata_fixed_check),
        .uncorrectable(s4_metadata_bad));

    wire [31:0] s4_count_fixed;
    wire [6:0]  s4_count_fixed_check;
    wire        s4_count_bad;
    secded_correct #(.DATA_BITS(32), .CHECK_BITS(7)) s4_count_corrector (
        .data(s4_count_raw[31:0]), .check(s4_count_raw[38:32]), .syndrome(s4_count_syndrome),
        .data_out(s4_count_fixed), .check_out(s4_count_fixed_check), .uncorrectable(s4_count_bad));

    // decision and retry from the compares registered at S3
    wire       s4_key_differs = s4_key_halves != 2'd0;
    wire [1:0] s4_decision = s4_key_differs ? {1'b1, !s4_allocate_ok} : {!s4_found, s4_low};
    wire       s4_round = s4_later && s4_key_differs;

    // The forwarding registers hold the final decisions of the last three cycles in
    // which the probe advanced, newest in 1. A row at S4 read its count word before
    // any of them was written, so the newest one of its heap replaces that word. The
    // heap matches come registered from S3, and only the valid bits are joined here.
    reg  [3:1]  forward_valid;
    reg  [6:0]  forward_heap_1;
    reg  [6:0]  forward_heap_2;
    reg  [31:0] forward_count_1;
    reg  [31:0] forward_count_2;
    reg  [31:0] forward_count_3;
    wire [3:1]  s4_forward = s4_forward_match & forward_valid;
    wire        s4_forwarded = s4_forward != 3'd0;

    // A row takes its count word only when its key matches and no forwarding register
    // holds a newer count of its heap. Any other row ignores the word and its syndrome.
    wire s4_count_error = s4_found && !s4_key_differs && !s4_forwarded && s4_count_syndrome != 7'd0;

    wire s4_read_error = s4_directory_error || s4_count_error
                      || s4_found && (s4_key_error || s4_root_error || s4_metadata_error);
    wire s4_error = s4_valid && !probe_fatal && s4_read_error;
    wire s4_bad = s4_directory_error && s4_word_bad || s4_count_error && s4_count_bad
               || s4_found && (s4_key_error && s4_key_bad || s4_root_error && s4_root_bad
                               || s4_metadata_error && s4_metadata_bad);

    wire s4_commit = s4_valid && !s4_error && !stall && !s4_round;
    wire s4_accept = s4_commit && s4_decision == ACCEPT;
    wire s4_allocate = s4_commit && s4_decision == ALLOCATE;
    wire s4_evict = s4_commit && s4_decision == EVICT;
    wire s4_retire = s4_commit && s4_decision != EVICT;
    wire [24:0] s4_group = {s4_set, s4_tag};

    wire [4:0]  s4_fill = s4_metadata[5:1];
    wire [4:0]  s4_fill_next = s4_fill < limit ? s4_fill + 5'd1 : s4_fill;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            pool_pop <= 1'b0;
        else
            pool_pop <= s4_allocate && !clear_start;

    // row count of a final decision
    reg         count_retire_write;
    wire [31:0] s4_count_base = s4_decision[1] ? 32'd0
                              : s4_forward[1] ? forward_count_1
                              : s4_forward[2] ? forward_count_2
                              : s4_forward[3] ? forward_count_3 : s4_count_raw[31:0];
    wire [32:0] s4_count_sum = {1'b0, s4_count_base} + {1'b0, s4_added};
    wire [31:0] s4_count_next = s4_count_sum[32] ? 32'hFFFFFFFF : s4_count_sum[31:0];

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            forward_valid <= 3'd0;
            count_retire_write <= 1'b0;
        end else begin
            count_retire_write <= s4_retire && !clear_start;
            if (clear_start)
                forward_valid <= 3'd0;
            else if (!stall)
                forward_valid <= {forward_valid[2:1], s4_retire};
        end

    always @(posedge clock)
        if (!stall) begin
            forward_heap_1 <= s4_decision == ALLOCATE ? free_heap : s4_heap;
            forward_heap_2 <= forward_heap_1;
            forward_count_1 <= s4_count_next;
            forward_count_2 <= forward_count_1;
            forward_count_3 <= forward_count_2;
        end

    wire [6:0] forward_check_1;
    secded_encode #(.DATA_BITS(32), .CHECK_BITS(7)) count_encoder (
        .data(forward_count_1), .check(forward_check_1));

    // An eviction or a read error decided at S4 in cycle t takes effect on the
    // eviction and repair sequencers in cycle t+1, from these flops and from the S4
    // registers, which hold the row through cycle t+1 for an eviction. The
    // uncorrectable test and the sequencer enables are then off the S4 decision.
    // No row issues and no token leaves in cycle t+1.
    reg       evict_next;
    reg       error_next;
    reg       error_next_bad;
    reg [4:0] error_next_words;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            evict_next <= 1'b0;
            error_next <= 1'b0;
        end else begin
            evict_next <= s4_evict && !clear_start;
            error_next <= s4_error && !stall && !clear_start;
        end

    always @(posedge clock) begin
        error_next_bad <= s4_bad;
        error_next_words <= {s4_count_error, s4_directory_error, s4_found && s4_key_error,
                             s4_found && s4_root_error, s4_found && s4_metadata_error};
    end

    // Every decision but a reject squashes S1 to S3, and so does a retry, which also
    // sends the S4 row back to S2. An evicted or failed row issues again. An accept
    // squashes only when the row behind it is of its own set, and the younger rows of
    // that set further back go in its write cycle.
    wire       s4_keeps_younger = s4_decision == ACCEPT && !(s3_valid && s4_same_set);
    wire       s4_act = s4_valid && !stall && (s4_decision != REJECT && !s4_keeps_younger || s4_error);
    wire       s4_retry = s4_act && !s4_error && s4_round;
    wire [4:0] s4_replay = s4_error || s4_decision == EVICT && !s4_round ? s4_index : s4_index + 5'd1;

    // Accepts and allocations write the directory, key store, metadata and overflow
    // store and launch the sift in the cycle after S4. An allocation writes from the
    // S4 registers, which hold it for that cycle, and the metadata write and the
    // launch come from the write registers. No row issues in that cycle, because its
    // directory read would miss the write, and the launch waits out a sift hold.
    reg  write_accept;
    reg  write_allocate;
    reg  write_check;
    wire s4_hold = s4_valid && s4_decision[1];

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            write_accept <= 1'b0;
            write_allocate <= 1'b0;
            write_check <= 1'b0;
            launch_pending <= 1'b0;
        end else begin
            write_accept <= s4_accept && !clear_start;
            write_allocate <= s4_allocate && !clear_start;
            write_check <= !clear_start && (s4_accept || write_check && stall);
            launch_pending <= !clear_start && (s4_accept || s4_allocate || launch_pending && sift_hold);
        end

    // Rows of the accepted set in S1 to S3 are squashed in the first cycle after the
    // accept without a stall, the oldest with every row behind it. A row back in S2
    // from a retry at S3 carries no set of its own there, and it is never of the
    // accepted set, since the accept would then have squashed it.
    reg  [71:0] write_moving;
    reg  [24:0] write_group;
    wire [8:0]  write_set = write_group[24:16];
    wire        squash_3 = write_check && !stall && s3_valid && s3_set == write_set;
    wire        squash_2 = write_check && !stall && s2_valid && !s2_retry && s2_set == write_set;
    wire        squash_1 = write_check && !stall && s1_valid && s1_set == write_set;

    // Issue, the busy check of the issuing row takes effect in S1. A repair writes the
    // directory in the cycle after it ends, so no row issues in that cycle, because its
    // directory read would meet the write.
    wire issue_open = !clearing && !reading && !flushing && !evicting && !repairing && !stall
                   && !launch_pending && !evict_next && !error_next && !control_directory_write;
    wire issue = issue_open && head_waiting && !head_token;
    wire s1_bounce = s1_valid && s1_busy;

    wire [8:0] busy_equal;

    genvar entry;
    generate
        for (entry = 0; entry < 9; entry = entry + 1) begin : busy_entry
            engine_group_equal compare (
                .a(busy_group[25*entry +: 25]), .b(head_group), .equal(busy_equal[entry]));
        end
    endgenerate

    reg head_busy;
    integer busy_index;

    always @(*) begin
        head_busy = 1'b0;
        for (busy_index = 0; busy_index < 9; busy_index = busy_index + 1)
            if (busy_valid[busy_index] && busy_equal[busy_index])
                head_busy = 1'b1;
    end

    // end token
    wire token_leaves = !clearing && !reading && !flushing && !evicting && !repairing
                     && !evict_next && !error_next
                     && head_waiting && head_token && retire_pointer == issue_pointer
                     && probe_empty && sift_empty;

    // a token leaves only with the sift empty, so never in a stall
    wire       pointer_step = !stall && (issue || token_leaves);
    wire [4:0] pointer_chosen = clear_start ? 5'd0 : s4_act ? s4_replay : squash_3 ? s3_index
                              : s3_retry ? s3_index + 5'd1 : squash_2 ? s2_index
                              : squash_1 || s1_bounce && !stall ? s1_index : issue_pointer + {4'd0, pointer_step};

    // S1 to S4 valid bits and the S2 retry flag; a row that goes round is in S2 in the
    // next cycle, and the stages it passed are left empty
    wire       back = s4_retry || !s4_act && !squash_3 && s3_retry;
    wire [4:0] valid_chosen = clear_start ? 5'd0
                            : s4_act || squash_3 || s3_retry ? {1'b0, back, back, 1'b0, 1'b0}
                            : squash_2 ? {4'd0, s3_valid}
                            : {issue && !s1_bounce && !squash_1, s1_valid && !s1_busy && !squash_1, 1'b0,
                               s2_valid, s3_valid};

    // the heap of a row in S2 comes late from the directory, so both candidates are
    // registered and chosen on the way to the read addresses
    wire [6:0] s2_heap = s2_heap_back ? s2_next_heap : s2_found_heap;

    // memory read ports
    assign directory_read_enable = !stall;
    assign directory_read_address = control_owns ? control_set : head_group[24:16];
    assign key_read_enable = !stall;
    assign key_read_address = s2_heap;
    assign root_read_enable = !stall;
    assign root_read_address = s2_heap;

    // FIFO pointers and probe registers

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            issue_pointer <= 5'd0;
            {s1_valid, s2_valid, s2_retry, s3_valid, s4_valid} <= 5'd0;
        end else begin
            issue_pointer <= pointer_chosen;
            if (clear_start || !stall)
                {s1_valid, s2_valid, s2_retry, s3_valid, s4_valid} <= valid_chosen;
        end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 5'd0;
            retire_pointer <= 5'd0;
        end else if (clear_start) begin
            write_pointer <= 5'd0;
            retire_pointer <= 5'd0;
        end else begin
            if (row_write)
                write_pointer <= write_pointer + 5'd1;
            if (token_leaves || s4_retire)
                retire_pointer <= retire_pointer + 5'd1;
        end
    end

    always @(posedge clock) begin
        if (!stall) begin
            s1_index <= issue_pointer;
            s1_set <= head_group[24:16];
            s1_tag <= head_group[15:0];
            s1_busy <= head_busy;
            s1_overflow_match <= head_overflow_match;
            s1_overflow_heap <= head_overflow_heap;

            s2_index <= s4_retry ? s4_index : s3_retry ? s3_index : s1_index;
            s2_set <= s1_set;
            s2_tag <= s1_tag;
            s2_word <= directory_read_data;
            s2_mask <= {s1_overflow_match, s1_directory_match};
            s2_found_heap <= s1_found_heap;
            s2_next_heap <= s4_retry ? s4_next_heap : s3_next_heap;
            s2_heap_back <= back;

            // S4 holds a copy of the S3 row in every cycle but the one after an S4 act,
            // and a row that went round again takes back its word, set and remaining
            // ways from it
            // a row that reaches S4 learns here whether the row behind it shares its set
            s4_same_set <= s3_set == (s2_retry ? s4_set : s2_set);

            s3_index <= s2_index;
            s3_heap <= s2_heap;
            s3_retried <= s2_retry;
            s3_next_heap <= s2_retry ? s2_round_heap : s2_first_heap;
            s3_first <= s2_next_first;
            s3_count <= s2_next_count;
            if (s2_retry) begin
                s3_set <= s4_set;
                s3_tag <= s4_tag;
                s3_word <= s4_word;
                s3_mask <= s4_round_mask;
                s3_spill_free <= s4_spill_free;
            end else begin
                s3_set <= s2_set;
                s3_tag <= s2_tag;
                s3_word <= s2_word;
                s3_mask <= s2_mask;
                s3_spill_free <= ~overflow_valid;
            end

            if (!s4_hold) begin
                s4_index <= s3_index;
                s4_key <= s3_key;
                s4_rank <= s3_rank;
                s4_added <= s3_added;
                s4_set <= s3_set;
                s4_tag <= s3_tag;
                s4_key_halves <= s3_key_halves;
                s4_low <= s3_root_difference[66];
                s4_allocate_ok <= s3_allocate_ok;
                s4_found <= s3_found;
                s4_later <= s3_found && s3_later;
                s4_next_heap <= s3_next_heap;
                s4_word <= s3_word;
                s4_heap <= s3_heap;
                s4_target <= s3_target;
                s4_in_set <= s3_target == 4'd15;
                s4_key_raw <= key_read_data;
                s4_root_raw <= root_read_data;
                s4_key_syndrome <= s3_key_syndrome;
                s4_root_syndrome <= s3_root_syndrome;
                s4_metadata <= metadata_word;
                s4_directory_error <= s3_word_error;
                s4_word_syndrome <= s3_word_syndrome;
                s4_metadata_syndrome <= metadata_syndrome;
                s4_rank_check <= s3_rank_check;
                s4_key_check <= s3_key_check;
                s4_directory_new <= s3_directory_new;
                s4_directory_check <= s3_directory_check;
                s4_round_mask <= s3_round_mask;
                s4_spill_free <= s3_spill_free;
                s4_count_raw <= count_read_data;
                s4_count_syndrome <= s3_count_syndrome;
                s4_forward_match <= {s3_heap == forward_heap_2, s3_heap == forward_heap_1,
                                     s3_heap == s4_heap};
            end
        end
    end

`ifndef SYNTHESIS
    // The FIFO, the metadata, the count bits in distributed RAM and the registers that
    // address the memories during a clear start at zero, as the bitstream leaves them.
    // Unknown values there would reach the sift compares and the probe decision in a
    // four-state simulation, though the hardware result never depends on them. After a
    // reset without reconfiguration they keep earlier values, which are defined but
    // arbitrary. Synthesis is not shown the initial values, because flops and RAMs
    // start at zero without them and init attributes change how the engine is mapped.
    integer start;

    initial begin
        for (start = 0; start < 16; start = start + 1) begin
            row_group[start] = 26'd0;
            row_data[start] = 128'd0;
            row_added[start] = 32'd0;
        end
        for (start = 0; start < 128; start = start + 1) begin
            metadata[start] = 25'd0;
            count_high[start] = 3'd0;
        end
        access_heap = 7'd0;
        control_heap = 7'd0;
        control_set = 9'd0;
    end
`endif

    // commits, eviction, read-out, clear and repair

    localparam EVICT_WAIT  = 2'd0;
    localparam EVICT_READ  = 2'd1;
    localparam EVICT_WRITE = 2'd2;

    reg [1:0]   evict_phase;
    reg [5:0]   evict_step;
    reg [6:0]   evict_heap;
    reg [6:0]   victim_pointer;
    reg [18:0]  evict_metadata;

    // victim choice, one reference bit per heap
    // A row that finds its heap at S4 marks it, and the victim pointer moves past a
    // marked heap and unmarks it in the background, one heap in two cycles. An
    // eviction then takes the heap at the pointer as it stands, without a search.
    (* ram_style = "distributed" *)
    reg        referenced [0:127];
    reg        hit;
    reg [6:0]  hit_heap;
    reg        pointer_sampled;
    reg        pointer_referenced;
    wire       sweep_step = pointer_sampled && pointer_referenced && !hit && !evict_next;

`ifndef SYNTHESIS
    integer unmarked;

    initial
        for (unmarked = 0; unmarked < 128; unmarked = unmarked + 1)
            referenced[unmarked] = 1'b0;
`endif

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            hit <= 1'b0;
            pointer_sampled <= 1'b0;
        end else begin
            hit <= s4_valid && s4_found && !s4_key_differs && !clear_start;
            pointer_sampled <= !clear_start && !clearing && !evict_next && !pointer_sampled;
        end

    always @(posedge clock) begin
        hit_heap <= s4_heap;
        pointer_referenced <= referenced[victim_pointer];
        if (clearing)
            referenced[clear_count[6:0]] <= 1'b0;
        else if (hit)
            referenced[hit_heap] <= 1'b1;
        else if (sweep_step)
            referenced[victim_pointer] <= 1'b0;
    end

    localparam FLUSH_NEXT = 1'b0;
    localparam FLUSH_META = 1'b1;

    reg         flush_phase;
    reg [7:0]   flush_heap;
    reg [1:0]   flush_delay;

    localparam READ_NEXT   = 3'd0;
    localparam READ_META   = 3'd1;
    localparam READ_KEY    = 3'd2;
    localparam READ_WAIT   = 3'd3;
    localparam READ_ROOT   = 3'd4;
    localparam READ_BEAT   = 3'd5;
    localparam READ_LAUNCH = 3'd6;

    reg [2:0]   read_phase;
    reg [7:0]   read_heap;
    reg [4:0]   read_pop;
    reg [4:0]   read_fill;
    reg [1:0]   read_delay;

    // The header beat carries the row count in the low half of out_rank, so that the
    // drain selects it with the ranks and needs no bus of its own.
    assign out_count = out_rank[31:0];

    reg         repair_directory;
    reg         repair_key;
    reg         repair_root;
    reg         repair_metadata;
    reg [8:0]   repair_set;
    reg [6:0]   repair_heap;
    reg [103:0] repair_word;
    reg [71:0]  repair_key_word;
    reg [71:0]  repair_root_word;
    reg [24:0]  repair_metadata_word;
    reg         repair_count;
    reg [38:0]  repair_count_word;

    reg         probe_fixed;
    reg         probe_bad;
    reg         control_fixed;
    reg         control_bad;
    reg         report_metadata;
    reg         report_key;
    reg         report_count;
    reg         report_root;
    reg         report_directory;
    reg         report_slot;
    reg         slot_error;
    reg         slot_bad;
    reg         evict_beats;
    reg         evict_root_step;

    // a control read is checked in the cycle after its report strobe, while its word
    // is still held, so that the corrector flags reach no sequencer
    wire report_error = report_metadata && s4_metadata_error || report_key && s4_key_error
                     || report_count && s4_count_syndrome != 7'd0
                     || report_root && s4_root_error || report_directory && s4_directory_error
                     || report_slot && slot_error;
    wire report_bad = report_metadata && s4_metadata_error && s4_metadata_bad
                   || report_key && s4_key_error && s4_key_bad
                   || report_count && s4_count_syndrome != 7'd0 && s4_count_bad
                   || report_root && s4_root_error && s4_root_bad
                   || report_directory && s4_directory_error && s4_word_bad
                   || report_slot && slot_error && slot_bad;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            control_fixed <= 1'b0;
            control_bad <= 1'b0;
        end else begin
            control_fixed <= report_error && !report_bad;
            control_bad <= report_bad;
        end

    always @(posedge clock) begin
        slot_error <= access_error;
        slot_bad <= access_uncorrectable;
    end

    // The repair words follow S4 until the cycle after a read error and are then
    // held, so that the error decision reaches only the repair flags. No other read
    // error can reach S4 while a repair waits, because the failing row squashed the
    // rest.
    always @(posedge clock)
        if (!repairing && !error_next) begin
            repair_set <= s4_set;
            repair_heap <= s4_heap;
            repair_word <= {s4_word_fixed_check, s4_word_fixed};
            repair_key_word <= {s4_key_fixed_check, s4_key_fixed};
            repair_root_word <= {s4_root_fixed_check, s4_root_fixed};
            repair_metadata_word <= {s4_metadata_fixed_check, s4_metadata_fixed};
            repair_count_word <= {s4_count_fixed_check, s4_count_fixed};
        end

    // The sift, the probe and the control reads can each correct a word in one cycle, so
    // the corrections are counted and leave as one pulse per cycle.
    reg  [2:0] fixed_pending;
    wire [3:0] fixed_total = {1'b0, fixed_pending} + {3'd0, sift_fixed} + {3'd0, probe_fixed}
                           + {3'd0, control_fixed};

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            fixed_pending <= 3'd0;
        else if (fixed_total != 4'd0)
            fixed_pending <= fixed_total > 4'd8 ? 3'd7 : fixed_total[2:0] - 3'd1;

    assign event_ecc_fixed = fixed_total != 4'd0;
    assign event_ecc_fatal = sift_fatal || probe_bad || control_bad;
    assign busy = clearing || reading || evicting;

    // write encoders
    reg  [95:0] evict_way_bit;
    wire [7:0]  evict_way_check;
    reg  [18:0] metadata_new;
    wire [5:0]  metadata_new_check;
    reg  [24:0] write_metadata;

    // clearing one valid bit flips the check bits of that bit alone
    secded_encode #(.DATA_BITS(96), .CHECK_BITS(8)) way_encoder (
        .data(evict_way_bit), .check(evict_way_check));
    secded_encode #(.DATA_BITS(19), .CHECK_BITS(6)) metadata_encoder (
        .data(metadata_new), .check(metadata_new_check));

    wire [7:0]  ones_check;
    secded_encode #(.DATA_BITS(64), .CHECK_BITS(8)) ones_encoder (
        .data({64{1'b1}}), .check(ones_check));

    wire [2:0] s4_way = s4_target[2:0];
    wire       s4_overflow = s4_target >= 4'd4;
    wire [2:0] s4_spill = s4_target[2:0] - 3'd4;
    wire [1:0] evict_way = evict_metadata[17:16];

    // slot k of a heap is at sub-bank address q and sift word w, as {q, w}
    function [5:0] slot_place;
        input [4:0] slot;
        reg [3:0] first;
        reg [3:0] position;
        reg [2:0] level;
        begin
            level = slot >= 5'd15 ? 3'd4 : slot >= 5'd7 ? 3'd3 : slot >= 5'd3 ? 3'd2 : slot >= 5'd1 ? 3'd1 : 3'd0;
            first = (4'd1 << level) - 4'd1;
            position = slot[3:0] - first;
            slot_place = level == 3'd0 ? 6'd0 : {position[3:1], level[1:0] - 2'd1, position[0]};
        end
    endfunction

    wire [5:0] issue_place = slot_place(evict_step[4:0] + 5'd1);
    wire [5:0] taken_place = slot_place(evict_step[4:0] - 5'd3);

    // the directory word is checked no earlier than step 12
    reg  [5:0] evict_last;
    reg  [5:0] evict_end;

    always @(posedge clock) begin
        evict_last <= {1'b0, limit} + 6'd3;
        evict_end <= limit > 5'd9 ? {1'b0, limit} + 6'd3 : 6'd12;
    end

    // The sift selects its corrector word with this ahead of a register, so it
    // leaves a flop loaded with the select of the next cycle. It is held at zero
    // outside the slot reads, because the sift ORs it with its rollback select.
    reg  [2:0] select_ahead;
    wire [4:0] step_ahead = evict_phase == EVICT_READ ? evict_step[4:0] + 5'd1 : 5'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] place_ahead = slot_place(step_ahead - 5'd3);
    /* verilator lint_on UNUSEDSIGNAL */
    wire       read_ahead = evicting && !clear_start && !clearing
                         && (evict_phase == EVICT_WAIT && spill_request && spill_grant
                             || evict_phase == EVICT_READ && evict_step != evict_end);

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            select_ahead <= 3'd0;
        else
            select_ahead <= read_ahead ? place_ahead[2:0] : 3'd0;

    assign access_select_next = select_ahead;

`ifndef SYNTHESIS
    // select ahead against the eviction state
    wire [2:0] select_now = evicting && evict_phase == EVICT_READ ? taken_place[2:0] : 3'd0;

    always @(posedge clock or negedge reset_n)
        if (reset_n && select_ahead !== select_now)
            $fatal(1, "heap_engine: corrector select %0d ahead of the eviction select %0d", select_ahead,
                   select_now);
`endif

    always @(*) begin
        evict_way_bit = 96'd0;
        case (evict_way)
            2'd0: evict_way_bit[23] = repair_word[23];
            2'd1: evict_way_bit[47] = repair_word[47];
            2'd2: evict_way_bit[71] = repair_word[71];
            default: evict_way_bit[95] = repair_word[95];
        endcase

        if (s4_decision == ALLOCATE)
            metadata_new = {s4_overflow ? s4_spill : s4_way, s4_overflow, s4_set, 5'd1, 1'b1};
        else
            metadata_new = {s4_metadata[18:6], s4_fill_next, 1'b1};
    end

    // The control word of the directory loads in every cycle, because it is written
    // only in the cycle after a load that raises control_directory_write. An eviction
    // takes the set's corrected word from the repair copy, which lags S4 by a cycle.
    // The word has then stood in S4 since the read steps, and no repair runs during an
    // eviction, so a repair and an eviction load from the same register.
    always @(posedge clock)
        if (clear_start || clearing)
            control_directory_word <= 104'd0;
        else
            control_directory_word <= {repair_word[103:96] ^ (evicting ? evict_way_check : 8'd0),
                                       repair_word[95:0] ^ (evicting ? evict_way_bit : 96'd0)};

`ifndef SYNTHESIS
    // repair copy at the eviction write
    always @(posedge clock or negedge reset_n)
        if (reset_n && !clear_start && !clearing && evicting && evict_phase == EVICT_WRITE && evict_step == 6'd0
                && !evict_metadata[15] && repair_word !== {s4_word_fixed_check, s4_word_fixed})
            $fatal(1, "heap_engine: repair copy %h differs from the directory word %h at the eviction write",
                   repair_word, {s4_word_fixed_check, s4_word_fixed});

    // no repair end in an eviction
    always @(posedge clock or negedge reset_n)
        if (reset_n && !clear_start && !clearing && repairing && probe_empty && sift_empty && evicting)
            $fatal(1, "heap_engine: a repair ends during an eviction");
`endif

    // memory write ports
    assign directory_write = write_allocate && !s4_overflow || control_directory_write;
    assign directory_write_address = control_directory_write ? control_directory_address : s4_set;
    assign directory_write_word = control_directory_write ? control_directory_word
                                : {s4_directory_check, s4_directory_new};

    assign key_write = write_allocate || control_key_write;
    assign key_write_address = control_key_write ? control_key_address : free_heap;
    assign key_write_word = control_key_write ? control_key_word : {s4_key_check, s4_key};

    // the heap of the write cycle is that of the newest forwarding register
    always @(posedge clock)
        if (!stall) begin
            write_moving <= {s4_rank_check, s4_rank};
            write_group <= s4_group;
            write_metadata <= {metadata_new_check, metadata_new};
        end

    assign metadata_write = write_accept || write_allocate || control_metadata_write;
    assign metadata_write_address = control_metadata_write ? control_metadata_address : forward_heap_1;
    assign metadata_write_word = control_metadata_write ? control_metadata_word : write_metadata;

    // A repair writes only while the probe is empty, so it never meets the write of a
    // final decision.
    assign count_write = count_retire_write || control_count_write;
    assign count_write_address = control_count_write ? control_count_address : forward_heap_1;
    assign count_write_word = control_count_write ? control_count_word
                            : {forward_check_1, forward_count_1};

    wire read_launch = reading && read_phase == READ_LAUNCH && !sift_hold;
    assign launch_valid = launch_pending || read_launch;
    assign launch_heap = reading ? read_heap[6:0] : forward_heap_1;
    assign launch_moving = reading ? {ones_check, {64{1'b1}}} : write_moving;
    assign launch_group = reading ? 25'd0 : write_group;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cleared <= 1'b0;
            clearing <= 1'b0;
            clear_count <= 11'd0;
            evicting <= 1'b0;
            reading <= 1'b0;
            repairing <= 1'b0;
            probe_fatal <= 1'b0;
            inject_taken <= 1'b0;
            inject_done <= 1'b0;
            overflow_valid <= 8'd0;
            token_out <= 1'b0;
            drain_done <= 1'b0;
            event_evict <= 1'b0;
            out_valid <= 1'b0;
            spill_request <= 1'b0;
            spill_valid <= 1'b0;
            flushing <= 1'b0;
            flush_done <= 1'b0;
            access <= 1'b0;
            access_write <= 1'b0;
            access_sweep <= 1'b0;
            control_directory_write <= 1'b0;
            control_key_write <= 1'b0;
            control_metadata_write <= 1'b0;
            root_write <= 1'b0;
            evict_phase <= EVICT_WAIT;
            victim_pointer <= 7'd0;
            read_phase <= READ_NEXT;
            probe_fixed <= 1'b0;
            probe_bad <= 1'b0;
            report_metadata <= 1'b0;
            report_key <= 1'b0;
            report_count <= 1'b0;
            report_root <= 1'b0;
            report_directory <= 1'b0;
            report_slot <= 1'b0;
            evict_beats <= 1'b0;
            evict_root_step <= 1'b0;
            repair_directory <= 1'b0;
            repair_key <= 1'b0;
            repair_root <= 1'b0;
            repair_metadata <= 1'b0;
            repair_count <= 1'b0;
            control_count_write <= 1'b0;
        end else begin
            token_out <= token_leaves;
            drain_done <= 1'b0;
            flush_done <= 1'b0;
            spill_valid <= 1'b0;
            spill_first <= 1'b0;
            spill_last <= 1'b0;
            event_evict <= 1'b0;
            inject_done <= 1'b0;
            control_directory_write <= 1'b0;
            control_key_write <= 1'b0;
            control_metadata_write <= 1'b0;
            control_count_write <= 1'b0;
            root_write <= 1'b0;
            probe_fixed <= 1'b0;
            probe_bad <= 1'b0;
            report_metadata <= 1'b0;
            report_key <= 1'b0;
            report_count <= 1'b0;
            report_root <= 1'b0;
            report_directory <= 1'b0;
            report_slot <= 1'b0;
            evict_root_step <= 1'b0;

            // error injection
            if (!inject_arm)
                inject_taken <= 1'b0;
            if (directory_injected || key_injected || metadata_injected || count_injected
                || level_injected != 5'd0) begin
                inject_taken <= 1'b1;
                inject_done <= 1'b1;
            end

            if (clear_start) begin
                cleared <= 1'b1;
                clearing <= 1'b1;
                clear_count <= 11'd0;
                evicting <= 1'b0;
                reading <= 1'b0;
                repairing <= 1'b0;
                probe_fatal <= 1'b0;
                overflow_valid <= 8'd0;
                out_valid <= 1'b0;
                spill_request <= 1'b0;
                flushing <= 1'b0;
                evict_beats <= 1'b0;
                access <= 1'b1;
                access_write <= 1'b0;
                access_sweep <= 1'b1;
                access_count <= 10'd0;
                evict_phase <= EVICT_WAIT;
                read_phase <= READ_NEXT;
                repair_directory <= 1'b0;
                repair_key <= 1'b0;
                repair_root <= 1'b0;
                repair_metadata <= 1'b0;
                repair_count <= 1'b0;
            end else if (clearing) begin
                // clear sweep
                clear_count <= clear_count + 11'd1;
                access_write <= clear_count < 11'd1024;
                access_count <= clear_count[9:0];
                control_directory_write <= clear_count < 11'd512;
                control_directory_address <= clear_count[8:0];
                control_metadata_write <= clear_count < 11'd128;
                control_metadata_address <= clear_count[6:0];
                control_metadata_word <= 25'd0;
                if (clear_count == 11'd1025) begin
                    clearing <= 1'b0;
                    access <= 1'b0;
                    access_write <= 1'b0;
                    access_sweep <= 1'b0;
                end
            end else begin
                if (write_allocate && s4_overflow) begin
                    overflow_valid[s4_spill] <= 1'b1;
                    overflow_set[s4_spill] <= s4_set;
                    overflow_tag[s4_spill] <= s4_tag;
                    overflow_heap[s4_spill] <= free_heap;
                end

                if (evict_next) begin
                    evicting <= 1'b1;
                    event_evict <= 1'b1;
                    evict_phase <= EVICT_WAIT;
                    evict_heap <= !s4_in_set ? victim_pointer
                                : victim_pointer[1:0] == 2'd0 ? s4_word[6:0]
                                : victim_pointer[1:0] == 2'd1 ? s4_word[30:24]
                                : victim_pointer[1:0] == 2'd2 ? s4_word[54:48] : s4_word[78:72];
                end
                if (evict_next || sweep_step)
                    victim_pointer <= victim_pointer + 7'd1;

                // probe read error of the cycle before
                if (error_next) begin
                    if (error_next_bad) begin
                        probe_fatal <= 1'b1;
                        probe_bad <= 1'b1;
                    end else begin
                        probe_fixed <= 1'b1;
                        repairing <= 1'b1;
                        {repair_count, repair_directory, repair_key, repair_root, repair_metadata}
                            <= error_next_words;
                    end
                end

                if (repairing && probe_empty && sift_empty) begin
                    repairing <= 1'b0;
                    control_directory_write <= repair_directory;
                    control_directory_address <= repair_set;
                    control_key_write <= repair_key;
                    control_key_address <= repair_heap;
                    control_key_word <= repair_key_word;
                    root_write <= repair_root;
                    root_write_heap <= repair_heap;
                    root_write_word <= repair_root_word;
                    control_metadata_write <= repair_metadata;
                    control_metadata_address <= repair_heap;
                    control_metadata_word <= repair_metadata_word;
                    control_count_write <= repair_count;
                    control_count_address <= repair_heap;
                    control_count_word <= repair_count_word;
                end

                // eviction
                if (evicting) begin
                    case (evict_phase)
                        EVICT_WAIT: begin
                            if (spill_request && spill_grant) begin
                                spill_request <= 1'b0;
                                evict_phase <= EVICT_READ;
                                evict_step <= 6'd0;
                                control_heap <= evict_heap;
                                access <= 1'b1;
                                access_sweep <= 1'b0;
                                access_heap <= evict_heap;
                                access_count <= 10'd0;
                            end else if (probe_empty && sift_empty)
                                spill_request <= 1'b1;
                        end

                        // slot k is addressed at step k and leaves the shared corrector at
                        // step k + 4, right behind the header at step 3 and the root at step 4
                        EVICT_READ: begin
                            evict_step <= evict_step + 6'd1;
                            access_count <= {7'd0, issue_place[5:3]};

                            // header beat, then the root and one slot per step
                            if (evict_step == 6'd3) begin
                                evict_metadata <= s4_metadata_fixed;
                                control_set <= s4_metadata_fixed[14:6];
                                report_metadata <= 1'b1;
                                report_key <= 1'b1;
                                report_count <= 1'b1;
                                report_root <= 1'b1;
                                evict_beats <= 1'b1;
                                evict_root_step <= 1'b1;
                                spill_valid <= 1'b1;
                                spill_first <= 1'b1;
                                spill_fill <= s4_metadata_fixed[5:1];
                                spill_count <= s4_count_fixed;
                            end

                            // the slot word from the corrector comes last, into one LUT
                            if (evict_step == 6'd3 || evict_beats)
                                spill_data <= evict_beats && !evict_root_step ? access_fixed
                                            : evict_beats ? s4_root_fixed : s4_key_fixed;

                            if (evict_beats) begin
                                spill_valid <= 1'b1;
                                spill_last <= evict_step == evict_last;
                                report_slot <= !evict_root_step;
                                if (evict_step == evict_last)
                                    evict_beats <= 1'b0;
                            end

                            if (evict_step == evict_end) begin
                                evict_phase <= EVICT_WRITE;
                                evict_step <= 6'd0;
                                access_write <= 1'b1;
                                access_count <= 10'd0;
                                report_directory <= 1'b1;
                            end
                        end

                        default: begin
                            evict_step <= evict_step + 6'd1;
                            access_count <= {4'd0, evict_step + 6'd1};
                            if (evict_step == 6'd0) begin
                                // free way and heap
                                if (evict_metadata[15])
                                    overflow_valid[evict_metadata[18:16]] <= 1'b0;
                                else begin
                                    control_directory_write <= 1'b1;
                                    control_directory_address <= evict_metadata[14:6];
                                end
                                control_metadata_write <= 1'b1;
                                control_metadata_address <= evict_heap;
                                control_metadata_word <= 25'd0;
                            end
                            if (evict_step == 6'd7) begin
                                evicting <= 1'b0;
                                evict_phase <= EVICT_WAIT;
                                access <= 1'b0;
                                access_write <= 1'b0;
                            end
                        end
                    endcase
                end

                // flush, every valid heap is evicted in heap order
                if (flush_start && !flushing) begin
                    flushing <= 1'b1;
                    flush_phase <= FLUSH_NEXT;
                    flush_heap <= 8'd0;
                end

                if (flushing && !evicting && !evict_next) begin
                    case (flush_phase)
                        FLUSH_NEXT: begin
                            if (flush_heap == 8'd128) begin
                                flushing <= 1'b0;
                                flush_done <= 1'b1;
                            end else if (probe_empty && sift_empty) begin
                                control_heap <= flush_heap[6:0];
                                flush_phase <= FLUSH_META;
                                flush_delay <= 2'd0;
                            end
                        end

                        default: begin
                            flush_delay <= flush_delay + 2'd1;
                            if (flush_delay == 2'd3) begin
                                flush_heap <= flush_heap + 8'd1;
                                flush_phase <= FLUSH_NEXT;
                                report_metadata <= 1'b1;
                                if (s4_metadata_fixed[0]) begin
                                    evicting <= 1'b1;
                                    evict_phase <= EVICT_WAIT;
                                    evict_heap <= flush_heap[6:0];
                                end
                            end
                        end
                    endcase
                end

                // read-out
                if (drain_start && !reading && !evicting && !evict_next) begin
                    reading <= 1'b1;
                    read_phase <= READ_NEXT;
                    read_heap <= 8'd0;
                end

                if (reading) begin
                    case (read_phase)
                        READ_NEXT: begin
                            if (read_heap == 8'd128) begin
                                if (!out_valid) begin
                                    reading <= 1'b0;
                                    drain_done <= 1'b1;
                                end
                            end else if (sift_empty) begin
                                control_heap <= read_heap[6:0];
                                read_phase <= READ_META;
                                read_delay <= 2'd0;
                            end
                        end

                        // the heap number reaches the metadata read three cycles later
                        READ_META: begin
                            read_delay <= read_delay + 2'd1;
                            if (read_delay == 2'd3) begin
                                read_fill <= s4_metadata_fixed[5:1];
                                read_pop <= 5'd0;
                                read_delay <= 2'd0;
                                report_metadata <= 1'b1;
                                if (s4_metadata_fixed[0])
                                    read_phase <= READ_KEY;
                                else begin
                                    read_heap <= read_heap + 8'd1;
                                    read_phase <= READ_NEXT;
                                end
                            end
                        end

                        READ_KEY: begin
                            if (read_delay != 2'd2)
                                read_delay <= read_delay + 2'd1;
                            if (read_delay == 2'd2 && !out_valid) begin
                                out_valid <= 1'b1;
                                out_header <= 1'b1;
                                out_key <= s4_key_fixed;
                                out_fill <= read_fill;
                                out_rank <= {32'd0, s4_count_fixed};
                                report_key <= 1'b1;
                                report_count <= 1'b1;
                                read_phase <= READ_WAIT;
                            end
                        end

                        READ_WAIT: begin
                            read_delay <= 2'd0;
                            if (sift_empty && !sift_hold)
                                read_phase <= READ_ROOT;
                        end

                        READ_ROOT: begin
                            read_delay <= read_delay + 2'd1;
                            if (read_delay == 2'd1)
                                read_phase <= READ_BEAT;
                        end

                        READ_BEAT: begin
                            // the first N - f pops are sentinels
                            if (!out_valid) begin
                                report_root <= 1'b1;
                                if ({1'b0, read_pop} + {1'b0, read_fill} >= {1'b0, limit}) begin
                                    out_valid <= 1'b1;
                                    out_header <= 1'b0;
                                    out_rank <= s4_root_fixed;
                                end
                                read_phase <= READ_LAUNCH;
                            end
                        end

                        default: begin
                            if (read_launch) begin
                                read_pop <= read_pop + 5'd1;
                                if (read_pop + 5'd1 == limit) begin
                                    read_heap <= read_heap + 8'd1;
                                    read_phase <= READ_NEXT;
                                end else
                                    read_phase <= READ_WAIT;
                            end
                        end
                    endcase
                end

                if (out_valid && out_ready)
                    out_valid <= 1'b0;
            end
        end
    end

    // unused decoder outputs
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = ^{s3_key_error, s3_root_error, s3_count_error, metadata_error, pool_ready, pool_level,
                    evict_metadata[5:0], issue_place[2:0], taken_place[5:3]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Free pool pushes are made a cycle late from flops, so that the clear counter and the
    // eviction state do not reach the pool's level adder in one cycle. A push decided in
    // the cycle of a clear request is dropped, as the pool's own clear would drop it.
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            pool_push <= 1'b0;
        else
            pool_push <= !clear_start && (clearing && clear_count >= 11'd1 && clear_count <= 11'd128
                                          || evicting && evict_phase == EVICT_WRITE && evict_step == 6'd0);

    always @(posedge clock)
        pool_push_heap <= clearing ? clear_count[6:0] - 7'd1 : evict_heap;

endmodule
