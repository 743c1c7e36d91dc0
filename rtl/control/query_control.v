module query_control (
    input  wire       clock,
    input  wire       reset_n,
    input  wire       core_cold,

    input  wire       arm,
    input  wire       abort_request,
    input  wire       link_a_reset_write,
    input  wire       link_b_reset_write,
    input  wire       sdram_reset_write,

    output wire [2:0] query_state,
    output wire [7:0] query_status,
    output wire       query_start,

    input  wire [4:0] setting_limit,
    input  wire [7:0] setting_tag,
    input  wire       setting_order,
    output reg  [4:0] query_limit,
    output reg  [7:0] query_tag,
    output reg        query_order,

    input  wire       link_a_aligned,
    input  wire       link_a_clock_present,
    input  wire       link_a_crc_burst,
    input  wire       link_a_align_lost,
    input  wire       link_a_protocol_error,
    output reg        link_a_retrain,

    input  wire       link_b_aligned,
    input  wire       link_b_clock_present,
    input  wire       link_b_crc_burst,
    input  wire       link_b_align_lost,
    input  wire       link_b_protocol_error,
    output reg        link_b_retrain,

    output wire       dispatch_run,
    output wire       dispatch_merge,
    output wire       dispatch_flush,
    input  wire       dispatch_tag_error,

    output reg        engine_clear,
    output wire       engine_clear_next,
    input  wire [5:0] engine_busy,
    input  wire [5:0] engine_token_out,
    input  wire [5:0] engine_ecc_fatal,

    input  wire       spill_spilled,
    input  wire       spill_overflow,
    output reg        spill_clear,
    output reg        merge_start,
    input  wire       merge_done,
    input  wire       merge_clear,

    output reg        drain_go,
    output reg  [7:0] drain_status,
    output reg        drain_merge,
    output reg        drain_merge_end,
    output wire       drain_abort,
    input  wire       drain_finished
);

    localparam IDLE = 3'd0;
    localparam ARMED = 3'd1;
    localparam RUN = 3'd2;
    localparam MERGE = 3'd3;
    localparam DRAIN = 3'd4;
    localparam DONE = 3'd5;
    localparam ABORT = 3'd6;

    localparam STATUS_NONE = 8'h00;
    localparam STATUS_DONE = 8'h01;
    localparam STATUS_OVERFLOW = 8'h02;
    localparam STATUS_CLOCK_LOST_A = 8'h10;
    localparam STATUS_CLOCK_LOST_B = 8'h11;
    localparam STATUS_CRC_BURST_A = 8'h12;
    localparam STATUS_CRC_BURST_B = 8'h13;
    localparam STATUS_ALIGN_LOST_A = 8'h14;
    localparam STATUS_ALIGN_LOST_B = 8'h15;
    localparam STATUS_ECC = 8'h20;
    localparam STATUS_PROTOCOL = 8'h21;
    localparam STATUS_HOST_ABORT = 8'h30;
    localparam STATUS_RESET_LINK_A = 8'h40;
    localparam STATUS_RESET_LINK_B = 8'h41;
    localparam STATUS_RESET_CORE = 8'h42;
    localparam STATUS_RESET_SDRAM = 8'h43;

    localparam CLEAR_WAIT = 4'd8;

    reg [2:0] state;
    reg [7:0] status;
    reg       started;
    reg [2:0] startup;

    // The first cycle after a core reset already reads as idle or done, so that a
    // register access in that cycle sees the state that follows.
    assign query_state = started ? state : core_cold ? IDLE : DONE;
    assign query_status = started ? status : core_cold ? STATUS_NONE : STATUS_RESET_CORE;

    wire active = state == ARMED || state == RUN || state == MERGE || state == DRAIN;
    wire can_arm = state == IDLE || state == DONE;
    assign query_start = started && arm && can_arm;

    // Every unit takes the settings from these copies, so a register write during a
    // query reaches only the next one.
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            query_limit <= 5'd1;
            query_tag <= 8'd0;
            query_order <= 1'b0;
        end else if (query_start) begin
            query_limit <= setting_limit;
            query_tag <= setting_tag;
            query_order <= setting_order;
        end

    // The abort causes come from every side of the die, so each is taken into a flop
    // here first and an abort is decided one cycle after its cause.
    reg       link_a_present_now;
    reg       link_b_present_now;
    reg       link_a_present_last;
    reg       link_b_present_last;
    reg [1:0] crc_burst;
    reg [1:0] align_lost;
    reg       protocol_error;
    reg       ecc_fatal;
    reg       host_abort;
    reg [2:0] reset_write;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            link_a_present_now <= 1'b0;
            link_b_present_now <= 1'b0;
            crc_burst <= 2'd0;
            align_lost <= 2'd0;
            protocol_error <= 1'b0;
            ecc_fatal <= 1'b0;
            host_abort <= 1'b0;
            reset_write <= 3'd0;
        end else begin
            link_a_present_now <= link_a_clock_present;
            link_b_present_now <= link_b_clock_present;
            crc_burst <= {link_b_crc_burst, link_a_crc_burst};
            align_lost <= {link_b_align_lost, link_a_align_lost};
            protocol_error <= link_a_protocol_error || link_b_protocol_error || dispatch_tag_error;
            ecc_fatal <= |engine_ecc_fatal;
            host_abort <= abort_request;
            reset_write <= {sdram_reset_write, link_b_reset_write, link_a_reset_write};
        end

    // abort causes, lowest code first
    wire lost_a = link_a_present_last && !link_a_present_now;
    wire lost_b = link_b_present_last && !link_b_present_now;

    reg [7:0] abort_code;
    always @(*) begin
        if (lost_a)
            abort_code = STATUS_CLOCK_LOST_A;
        else if (lost_b)
            abort_code = STATUS_CLOCK_LOST_B;
        else if (crc_burst[0])
            abort_code = STATUS_CRC_BURST_A;
        else if (crc_burst[1])
            abort_code = STATUS_CRC_BURST_B;
        else if (align_lost[0])
            abort_code = STATUS_ALIGN_LOST_A;
        else if (align_lost[1])
            abort_code = STATUS_ALIGN_LOST_B;
        else if (ecc_fatal)
            abort_code = STATUS_ECC;
        else if (protocol_error)
            abort_code = STATUS_PROTOCOL;
        else if (host_abort)
            abort_code = STATUS_HOST_ABORT;
        else if (reset_write[0])
            abort_code = STATUS_RESET_LINK_A;
        else if (reset_write[1])
            abort_code = STATUS_RESET_LINK_B;
        else if (reset_write[2])
            abort_code = STATUS_RESET_SDRAM;
        else
            abort_code = STATUS_NONE;
    end

    // A cause is dropped while drain_finished is high. The query ended when RESULT_ACK
    // passed its end frame, one cycle before the drain reports it. abort_cause is kept
    // so that synthesis joins drain_finished, which comes from the drain, near the end
    // of the abort logic rather than at its start.
    (* keep *) wire abort_cause = started && active && abort_code != STATUS_NONE;
    wire abort_now = abort_cause && !drain_finished;

    // The card keeps a copy of engine_clear beside each engine, loaded from this.
    assign engine_clear_next = started && (abort_now || can_arm && arm || state == MERGE && merge_clear);

    // end of query, two tokens from every engine
    reg [11:0] tokens;
    integer    engine;

    wire all_tokens = tokens == {6{2'd2}};

    // halves must read aligned after a retrain has had time to take effect
    reg [5:0] retrain_hold;
    reg [3:0] clear_wait;
    // engine and link status, also through flops because of where they come from
    reg [5:0] busy_seen;
    reg       aligned_seen;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            busy_seen <= 6'd0;
            aligned_seen <= 1'b0;
        end else begin
            busy_seen <= engine_busy;
            aligned_seen <= link_a_aligned && link_b_aligned;
        end

    wire      engines_idle = clear_wait == 4'd0 && busy_seen == 6'd0;
    wire      links_ready = retrain_hold == 6'd0 && aligned_seen;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            status <= STATUS_NONE;
            started <= 1'b0;
            startup <= 3'd0;
            link_a_retrain <= 1'b0;
            link_b_retrain <= 1'b0;
            engine_clear <= 1'b0;
            spill_clear <= 1'b0;
            merge_start <= 1'b0;
            drain_go <= 1'b0;
            drain_status <= STATUS_NONE;
            drain_merge <= 1'b0;
            drain_merge_end <= 1'b0;
            link_a_present_last <= 1'b0;
            link_b_present_last <= 1'b0;
            retrain_hold <= 6'd0;
            clear_wait <= 4'd0;
            tokens <= 12'd0;
        end else begin
            link_a_retrain <= 1'b0;
            link_b_retrain <= 1'b0;
            engine_clear <= engine_clear_next;
            spill_clear <= query_start || abort_now;
            merge_start <= 1'b0;
            drain_go <= 1'b0;
            drain_merge_end <= 1'b0;
            link_a_present_last <= link_a_present_now;
            link_b_present_last <= link_b_present_now;
            if (retrain_hold != 6'd0)
                retrain_hold <= retrain_hold - 1'b1;
            if (clear_wait != 4'd0)
                clear_wait <= clear_wait - 1'b1;

            for (engine = 0; engine < 6; engine = engine + 1)
                if (engine_token_out[engine] && tokens[2*engine +: 2] != 2'd2)
                    tokens[2*engine +: 2] <= tokens[2*engine +: 2] + 1'b1;

            // Both halves are retrained after every core reset. The request waits until
            // the halves' own crossings have left the same reset, which takes a few cycles.
            if (startup != 3'd7)
                startup <= startup + 1'b1;
            if (startup == 3'd6) begin
                link_a_retrain <= 1'b1;
                link_b_retrain <= 1'b1;
                retrain_hold <= 6'h3f;
            end

            if (!started) begin
                started <= 1'b1;
                state <= query_state;
                status <= query_status;
                retrain_hold <= 6'h3f;
            end else if (abort_now) begin
                state <= ABORT;
                status <= abort_code;
                clear_wait <= CLEAR_WAIT;
                link_a_retrain <= 1'b1;
                link_b_retrain <= 1'b1;
                retrain_hold <= 6'h3f;
            end else begin
                case (state)
                    IDLE, DONE: begin
                        if (arm) begin
                            state <= ARMED;
                            status <= STATUS_NONE;
                            clear_wait <= CLEAR_WAIT;
                            tokens <= 12'd0;
                        end
                    end
                    ARMED: begin
                        if (engines_idle && links_ready)
                            state <= RUN;
                    end
                    RUN: begin
                        // a spilled query is read out pass by pass during merge
                        if (all_tokens) begin
                            drain_go <= 1'b1;
                            drain_status <= spill_overflow ? STATUS_OVERFLOW : STATUS_DONE;
                            drain_merge <= spill_spilled && !spill_overflow;
                            if (spill_spilled && !spill_overflow) begin
                                state <= MERGE;
                                merge_start <= 1'b1;
                            end else begin
                                state <= DRAIN;
                            end
                        end
                    end
                    MERGE: begin
                        if (merge_done) begin
                            state <= DRAIN;
                            if (spill_overflow)
                                drain_status <= STATUS_OVERFLOW;
                            drain_merge_end <= 1'b1;
                        end
                    end
                    DRAIN: begin
                        if (drain_finished) begin
                            state <= DONE;
                            status <= drain_status;
                        end
                    end
                    ABORT: begin
                        if (engines_idle && links_ready)
                            state <= DONE;
                    end
                    default: state <= IDLE;
                endcase
            end
        end
    end

    assign dispatch_run = state == RUN;
    assign dispatch_merge = state == MERGE;
    assign dispatch_flush = state == ABORT;
    assign drain_abort = state == ABORT;

endmodule
