module spill_reader (
    input  wire        clock,
    input  wire        reset_n,
    input  wire [4:0]  query_limit,

    input  wire        start,
    input  wire [15:0] start_chunk,
    input  wire [1:0]  start_count,
    input  wire        abandon,
    input  wire        marker,
    output wire        busy,
    output wire        fragment_issued,

    output reg         command_valid,
    input  wire        command_ready,
    output reg  [23:0] command_address,
    output reg  [6:0]  command_length,

    input  wire        read_valid,
    output wire        read_ready,
    input  wire [31:0] read_data,
    input  wire        initialized,

    output reg         entry_valid,
    input  wire        entry_ready,
    output reg         entry_end,
    output reg  [63:0] entry_key,
    output wire [63:0] entry_rank,
    output wire [31:0] entry_count
);

    localparam ISSUE_IDLE     = 3'd0;
    localparam ISSUE_HEADER   = 3'd1;
    localparam ISSUE_TABLE    = 3'd2;
    localparam ISSUE_FRAGMENT = 3'd3;
    localparam ISSUE_LINK     = 3'd4;

    localparam PARSE_IDLE      = 4'd0;
    localparam PARSE_HEADER    = 4'd1;
    localparam PARSE_FILLS     = 4'd2;
    localparam PARSE_TABLE     = 4'd3;
    localparam PARSE_KEY_HIGH  = 4'd4;
    localparam PARSE_KEY_LOW   = 4'd5;
    localparam PARSE_RANK_HIGH = 4'd6;
    localparam PARSE_RANK_LOW  = 4'd7;
    localparam PARSE_COUNT     = 4'd8;
    localparam PARSE_ZEROS     = 4'd9;

    // 2N + 3 words with the row count last, or 64 at N = 31 with the count in the table
    wire       wide = &query_limit;
    wire [6:0] fragment_words = wide ? 7'd64 : {1'b0, query_limit, 1'b0} + 7'd3;

    // chain reads, at most one chunk ahead of the words parsed
    reg [2:0]  issue_state;
    reg [15:0] issue_chunk;
    reg [1:0]  issue_last;
    reg [1:0]  issue_fragment;
    reg [15:0] link;
    reg        link_known;

    wire command_taken = command_valid && command_ready;
    wire load_command = !command_valid || command_ready;

    assign fragment_issued = issue_state == ISSUE_FRAGMENT && load_command && !abandon;

    // words still due from commands already accepted
    reg  [9:0] outstanding;
    wire       word = read_valid && read_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            outstanding <= 10'd0;
        else if (!initialized)
            outstanding <= 10'd0;
        else
            outstanding <= outstanding + (command_taken ? {3'd0, command_length} : 10'd0) - {9'd0, word};
    end

    // parser
    reg  [3:0]  parse_state;
    reg         discarding;
    reg  [1:0]  parse_last;
    reg  [1:0]  parse_fragment;
    reg  [19:0] fills;
    reg  [4:0]  slot;
    reg  [4:0]  nonzero;
    reg  [4:0]  zeros;
    reg  [31:0] rank_high;
    reg  [31:0] rank_low;
    wire [4:0]  fill = fills[5*parse_fragment +: 5];

    // row counts, the current fragment's in the low word
    reg  [127:0] counts;
    reg  [1:0]   table_word;
    reg          one_short;
    reg          holding;
    reg          entry_last;

    assign entry_count = entry_last ? counts[31:0] : 32'd0;

    reg         rank_high_zero;

    assign entry_rank = {rank_high, rank_low};

    // The read FIFO's block RAM output is registered before the parser, with its zero
    // test, because its clock-to-output leaves too little of the cycle for the rank
    // count. A skid register keeps read_ready on flops, low in reset.
    reg        accept_open;
    reg        stage_valid;
    reg [31:0] stage_data;
    reg        stage_zero;
    reg        skid_valid;
    reg [31:0] skid_data;
    reg        skid_zero;

    // a word is taken only when the entry register is free or being emptied, because
    // key and rank registers are shared with the entry
    wire entry_free = !entry_valid || entry_ready;
    wire parsing = parse_state != PARSE_IDLE && parse_state != PARSE_ZEROS;
    wire take = stage_valid && parsing && entry_free;
    assign read_ready = discarding || accept_open && !skid_valid;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            accept_open <= 1'b0;
            stage_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            accept_open <= 1'b1;
            if (abandon || discarding) begin
                stage_valid <= 1'b0;
                skid_valid <= 1'b0;
            end else if (take || !stage_valid) begin
                stage_valid <= skid_valid || word;
                skid_valid <= 1'b0;
            end else if (word)
                skid_valid <= 1'b1;
        end

    always @(posedge clock) begin
        if (take || !stage_valid) begin
            stage_data <= skid_valid ? skid_data : read_data;
            stage_zero <= skid_valid ? skid_zero : read_data == 32'd0;
        end
        if (word) begin
            skid_data <= read_data;
            skid_zero <= read_data == 32'd0;
        end
    end

    wire        rank_nonzero = !rank_high_zero || !stage_zero;
    wire [4:0]  nonzero_next = nonzero + {4'd0, rank_nonzero};
    wire        last_slot = slot == query_limit - 5'd1;
    wire        last_fragment = parse_fragment == parse_last;

    // The count words are loaded and shifted only when the entry register is free or
    // being emptied, so the count of a last entry stays in place until it is taken.
    wire table_take = take && parse_state == PARSE_TABLE;
    wire count_take = take && parse_state == PARSE_COUNT;
    wire fragment_done = parse_state == PARSE_ZEROS && entry_free && zeros == 5'd0;

    always @(posedge clock) begin
        if (table_take)
            counts[127:96] <= stage_data;
        if (table_take || fragment_done)
            counts[95:32] <= counts[127:64];
        if (table_take || fragment_done || count_take)
            counts[31:0] <= count_take ? stage_data : counts[63:32];
    end

    assign busy = issue_state != ISSUE_IDLE || parse_state != PARSE_IDLE || discarding ||
                  command_valid || entry_valid;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            issue_state <= ISSUE_IDLE;
            issue_chunk <= 16'd0;
            issue_last <= 2'd0;
            issue_fragment <= 2'd0;
            command_valid <= 1'b0;
            command_address <= 24'd0;
            command_length <= 7'd0;
            link <= 16'd0;
            link_known <= 1'b0;
            parse_state <= PARSE_IDLE;
            discarding <= 1'b0;
            parse_last <= 2'd0;
            parse_fragment <= 2'd0;
            fills <= 20'd0;
            slot <= 5'd0;
            nonzero <= 5'd0;
            zeros <= 5'd0;
            rank_high <= 32'd0;
            rank_high_zero <= 1'b1;
            rank_low <= 32'd0;
            table_word <= 2'd0;
            one_short <= 1'b0;
            holding <= 1'b0;
            entry_valid <= 1'b0;
            entry_end <= 1'b0;
            entry_key <= 64'd0;
            entry_last <= 1'b0;
        end else if (abandon) begin
            // a command already offered is withdrawn, one being taken is counted
            issue_state <= ISSUE_IDLE;
            command_valid <= 1'b0;
            link_known <= 1'b0;
            parse_state <= PARSE_IDLE;
            discarding <= 1'b1;
            holding <= 1'b0;
            entry_valid <= 1'b0;
            entry_end <= 1'b0;
        end else begin
            if (command_taken)
                command_valid <= 1'b0;

            if (entry_valid && entry_ready) begin
                entry_valid <= 1'b0;
                entry_end <= 1'b0;
            end

            // issue
            case (issue_state)
                ISSUE_IDLE:
                    if (start) begin
                        issue_chunk <= start_chunk;
                        issue_last <= start_count;
                        issue_state <= ISSUE_HEADER;
                    end

                ISSUE_HEADER:
                    if (load_command) begin
                        command_valid <= 1'b1;
                        command_address <= {7'd0, issue_chunk, 1'b0};
                        command_length <= 7'd2;
                        issue_fragment <= 2'd0;
                        issue_state <= wide ? ISSUE_TABLE : ISSUE_FRAGMENT;
                    end

                ISSUE_TABLE:
                    if (load_command) begin
                        command_valid <= 1'b1;
                        command_address <= {6'b111111, issue_chunk, 2'd0};
                        command_length <= 7'd4;
                        issue_state <= ISSUE_FRAGMENT;
                    end

                ISSUE_FRAGMENT:
                    if (load_command) begin
                        command_valid <= 1'b1;
                        command_address <= {issue_chunk, issue_fragment, 6'd0};
                        command_length <= fragment_words;
                        issue_fragment <= issue_fragment + 2'd1;
                        if (issue_fragment == issue_last)
                            issue_state <= ISSUE_LINK;
                    end

                default:
                    if (link_known) begin
                        link_known <= 1'b0;
                        issue_chunk <= link;
                        issue_last <= 2'd3;
                        issue_state <= link == 16'd0 ? ISSUE_IDLE : ISSUE_HEADER;
                    end
            endcase

            // parse
            if (discarding && outstanding == 10'd0 && !command_valid)
                discarding <= 1'b0;

            if (start) begin
                parse_last <= start_count;
                parse_state <= PARSE_HEADER;
            end

            if (marker) begin
                entry_valid <= 1'b1;
                entry_end <= 1'b1;
                entry_last <= 1'b0;
                rank_high <= 32'd0;
                rank_high_zero <= 1'b1;
                rank_low <= 32'd0;
            end

            if (take)
                case (parse_state)
                    PARSE_HEADER: begin
                        link <= stage_data[15:0];
                        link_known <= 1'b1;
                        fills[4:0] <= stage_data[20:16];
                        parse_state <= PARSE_FILLS;
                    end

                    PARSE_FILLS: begin
                        fills[19:5] <= stage_data[14:0];
                        parse_fragment <= 2'd0;
                        table_word <= 2'd0;
                        parse_state <= wide ? PARSE_TABLE : PARSE_KEY_HIGH;
                    end

                    PARSE_TABLE: begin
                        table_word <= table_word + 2'd1;
                        if (table_word == 2'd3)
                            parse_state <= PARSE_KEY_HIGH;
                    end

                    PARSE_KEY_HIGH: begin
                        entry_key[63:32] <= stage_data;
                        parse_state <= PARSE_KEY_LOW;
                    end

                    PARSE_KEY_LOW: begin
                        entry_key[31:0] <= stage_data;
                        slot <= 5'd0;
                        nonzero <= 5'd0;
                        one_short <= fill == 5'd1;
                        parse_state <= PARSE_RANK_HIGH;
                    end

                    PARSE_RANK_HIGH: begin
                        if (!holding) begin
                            rank_high <= stage_data;
                            rank_high_zero <= stage_zero;
                        end
                        parse_state <= PARSE_RANK_LOW;
                    end

                    // A slot that brings the non-zero slots up to f is the fragment's last
                    // entry. Below N = 31 its count is still to come, so the entry is held
                    // and the slots after it, which are all zero, are passed over.
                    PARSE_RANK_LOW: begin
                        if (!holding) begin
                            rank_low <= stage_data;
                            if (rank_nonzero) begin
                                one_short <= nonzero + 5'd2 == fill;
                                if (one_short && !wide) begin
                                    holding <= 1'b1;
                                end else begin
                                    entry_valid <= 1'b1;
                                    entry_last <= one_short;
                                end
                            end
                            nonzero <= nonzero_next;
                        end
                        slot <= slot + 5'd1;
                        if (!last_slot)
                            parse_state <= PARSE_RANK_HIGH;
                        else if (!wide)
                            parse_state <= PARSE_COUNT;
                        else begin
                            zeros <= fill > nonzero_next ? fill - nonzero_next : 5'd0;
                            parse_state <= PARSE_ZEROS;
                        end
                    end

                    default: begin
                        if (holding) begin
                            holding <= 1'b0;
                            entry_valid <= 1'b1;
                            entry_last <= 1'b1;
                        end
                        zeros <= fill > nonzero ? fill - nonzero : 5'd0;
                        parse_state <= PARSE_ZEROS;
                    end
                endcase

            // real rows of rank word zero, told from sentinels by f
            if (parse_state == PARSE_ZEROS && entry_free) begin
                if (zeros != 5'd0) begin
                    entry_valid <= 1'b1;
                    entry_last <= zeros == 5'd1;
                    rank_high <= 32'd0;
                    rank_high_zero <= 1'b1;
                    rank_low <= 32'd0;
                    zeros <= zeros - 5'd1;
                end else begin
                    parse_fragment <= parse_fragment + 2'd1;
                    if (!last_fragment)
                        parse_state <= PARSE_KEY_HIGH;
                    else if (link == 16'd0)
                        parse_state <= PARSE_IDLE;
                    else begin
                        parse_last <= 2'd3;
                        parse_state <= PARSE_HEADER;
                    end
                end
            end
        end
    end

endmodule
