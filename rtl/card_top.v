module card_top (
    input  wire        clk_osc,

    input  wire        link_a_clk,
    input  wire [7:0]  link_a_data,
    output wire        link_a_bc_clk,
    output wire        link_a_bc_data,

    input  wire        link_b_clk,
    input  wire [7:0]  link_b_data,
    output wire        link_b_bc_clk,
    output wire        link_b_bc_data,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdio_mdc,
    inout  wire        mdio_io,
    output wire        phy_reset_n,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,

    output wire        reconfigure_n
);

    localparam ENGINES = 6;

    // clocks
    wire clk_core;
    wire clk_sdram;
    wire clk_eth_tx;
    wire core_pll_locked;
    wire eth_pll_locked;

    wire clk_sdram_capture;

    // unit clocks brought out under the net names the constraints use
    /* verilator lint_off UNUSEDSIGNAL */
    wire clk_eth_rx;
    wire link_a_sclk;
    wire link_b_sclk;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_generator clocks (
        .clock_oscillator(clk_osc),
        .clock_core(clk_core),
        .clock_sdram(clk_sdram),
        .clock_sdram_capture(clk_sdram_capture),
        .core_pll_locked(core_pll_locked),
        .clock_eth_tx(clk_eth_tx),
        .eth_pll_locked(eth_pll_locked)
    );

    // resets
    wire        reset_link_a_n;
    wire        reset_link_b_n;
    wire        reset_core_n;
    wire        reset_sdram_n;
    wire        reset_eth_rx_n;
    wire        reset_eth_tx_n;
    wire        stop_eth_tx_n;
    wire        core_cold;
    wire        reset_pulse;
    wire [5:0]  reset_domains;
    wire [23:0] reset_cause;
    wire        cause_clear_request;
    wire [23:0] cause_clear_mask;
    wire        cause_clear_acknowledge;
    wire [23:0] cause_returned;
    wire [23:0] cause_held;
    wire        link_a_clock_present;
    wire        link_b_clock_present;

    reset_controller resets (
        .clock_oscillator(clk_osc),
        .core_pll_locked(core_pll_locked),
        .eth_pll_locked(eth_pll_locked),
        .clock_core(clk_core),
        .clock_sdram(clk_sdram),
        .control_pulse(reset_pulse),
        .control_domains(reset_domains),
        .link_a_clock_present(link_a_clock_present),
        .link_b_clock_present(link_b_clock_present),
        .cause_clear_request(cause_clear_request),
        .cause_clear_mask(cause_clear_mask),
        .cause_clear_acknowledge(cause_clear_acknowledge),
        .cause_held(cause_held),
        .cause(reset_cause),
        .core_cold(core_cold),
        .reset_link_a_n(reset_link_a_n),
        .reset_link_b_n(reset_link_b_n),
        .reset_core_n(reset_core_n),
        .reset_sdram_n(reset_sdram_n),
        .reset_eth_rx_n(reset_eth_rx_n),
        .reset_eth_tx_n(reset_eth_tx_n),
        .stop_eth_tx_n(stop_eth_tx_n)
    );

    // link halves, A on the left and B on the right
    wire         dispatch_run;
    wire [7:0]   query_tag;
    wire         query_order;
    wire         link_a_row_valid;
    wire         link_a_row_ready;
    wire [137:0] link_a_row_entry;
    wire         link_a_aligned;
    wire         link_a_crc_burst;
    wire         link_a_align_lost;
    wire         link_a_protocol_error;
    wire         link_a_retrain;
    wire [31:0]  link_a_crc_errors;
    wire [31:0]  link_a_replay_requests;
    wire [31:0]  link_a_frames_accepted;

    link_rx_half link_a (
        .link_clk(link_a_clk),
        .link_data(link_a_data),
        .bc_clk(link_a_bc_clk),
        .bc_data(link_a_bc_data),
        .sclk(link_a_sclk),
        .reset_link_n(reset_link_a_n),
        .clock_core(clk_core),
        .reset_core_n(reset_core_n),
        .row_valid(link_a_row_valid),
        .row_ready(link_a_row_ready),
        .row_entry(link_a_row_entry),
        .aligned(link_a_aligned),
        .clock_present(link_a_clock_present),
        .event_crc_burst(link_a_crc_burst),
        .event_align_lost(link_a_align_lost),
        .event_protocol(link_a_protocol_error),
        .retrain(link_a_retrain),
        .query_run(dispatch_run),
        .query_tag(query_tag),
        .crc_errors(link_a_crc_errors),
        .replay_requests(link_a_replay_requests),
        .frames_accepted(link_a_frames_accepted)
    );

    wire         link_b_row_valid;
    wire         link_b_row_ready;
    wire [137:0] link_b_row_entry;
    wire         link_b_aligned;
    wire         link_b_crc_burst;
    wire         link_b_align_lost;
    wire         link_b_protocol_error;
    wire         link_b_retrain;
    wire [31:0]  link_b_crc_errors;
    wire [31:0]  link_b_replay_requests;
    wire [31:0]  link_b_frames_accepted;

    link_rx_half link_b (
        .link_clk(link_b_clk),
        .link_data(link_b_data),
        .bc_clk(link_b_bc_clk),
        .bc_data(link_b_bc_data),
        .sclk(link_b_sclk),
        .reset_link_n(reset_link_b_n),
        .clock_core(clk_core),
        .reset_core_n(reset_core_n),
        .row_valid(link_b_row_valid),
        .row_ready(link_b_row_ready),
        .row_entry(link_b_row_entry),
        .aligned(link_b_aligned),
        .clock_present(link_b_clock_present),
        .event_crc_burst(link_b_crc_burst),
        .event_align_lost(link_b_align_lost),
        .event_protocol(link_b_protocol_error),
        .retrain(link_b_retrain),
        .query_run(dispatch_run),
        .query_tag(query_tag),
        .crc_errors(link_b_crc_errors),
        .replay_requests(link_b_replay_requests),
        .frames_accepted(link_b_frames_accepted)
    );

    // dispatcher
    wire               dispatch_merge;
    wire               pass_clear;
    wire               merge_valid;
    wire               merge_ready;
    wire               merge_end;
    wire [63:0]        merge_key;
    wire [63:0]        merge_rank;
    wire [31:0]        merge_count;
    wire [53:0]        merge_mask;
    wire [53:0]        merge_pattern;
    wire               dispatch_flush;
    wire               dispatch_tag_error;
    wire               query_start;
    wire               row_dispatched;
    wire [ENGINES-1:0] engine_in_valid;
    wire [ENGINES-1:0] engine_in_ready;
    wire               in_token;
    wire [63:0]        in_key;
    wire [63:0]        in_rank;
    wire [31:0]        in_count;
    wire [8:0]         in_set;
    wire [15:0]        in_tag;

    dispatcher dispatch (
        .clock(clk_core),
        .reset_n(reset_core_n),
        .run(dispatch_run),
        .start(query_start),
        .flush(dispatch_flush),
        .query_tag(query_tag),
        .query_order(query_order),
        .merge(dispatch_merge),
        .merge_flush(pass_clear),
        .merge_valid(merge_valid),
        .merge_ready(merge_ready),
        .merge_end(merge_end),
        .merge_key(merge_key),
        .merge_rank(merge_rank),
        .merge_count(merge_count),
        .merge_mask(merge_mask),
        .merge_pattern(merge_pattern),
        .link_a_row_valid(link_a_row_valid),
        .link_a_row_ready(link_a_row_ready),
        .link_a_row_entry(link_a_row_entry),
        .link_b_row_valid(link_b_row_valid),
        .link_b_row_ready(link_b_row_ready),
        .link_b_row_entry(link_b_row_entry),
        .engine_in_valid(engine_in_valid),
        .engine_in_ready(engine_in_ready),
        .in_token(in_token),
        .in_key(in_key),
        .in_rank(in_rank),
        .in_count(in_count),
        .in_set(in_set),
        .in_tag(in_tag),
        .row_dispatched(row_dispatched),
        .tag_error(dispatch_tag_error)
    );

    // heap engines
    wire [4:0]            query_limit;
    wire                  engine_clear;
    wire                  engine_clear_next;
    wire [ENGINES-1:0]    engine_busy;
    wire [ENGINES-1:0]    engine_token_out;
    wire [ENGINES-1:0]    engine_drain_start;
    wire [ENGINES-1:0]    engine_drain_done;
    wire [ENGINES-1:0]    engine_evict;
    wire [ENGINES-1:0]    engine_ecc_fixed;
    wire [ENGINES-1:0]    engine_ecc_fatal;
    wire [ENGINES-1:0]    inject_arm;
    wire [3:0]            inject_memory;
    wire                  inject_double;
    wire [7:0]            inject_first;
    wire [7:0]            inject_second;
    wire [ENGINES-1:0]    inject_done;
    wire [ENGINES-1:0]    engine_out_valid;
    wire [ENGINES-1:0]    engine_out_ready;
    wire [ENGINES-1:0]    engine_out_header;
    wire [64*ENGINES-1:0] engine_out_key;
    wire [5*ENGINES-1:0]  engine_out_fill;
    wire [64*ENGINES-1:0] engine_out_rank;
    wire [ENGINES-1:0]    spill_request;
    wire [ENGINES-1:0]    spill_grant;
    wire [ENGINES-1:0]    spill_valid;
    wire [ENGINES-1:0]    spill_first;
    wire [ENGINES-1:0]    spill_last;
    wire [64*ENGINES-1:0] spill_data;
    wire [5*ENGINES-1:0]  spill_fill;
    wire [32*ENGINES-1:0] spill_count;
    wire                  flush_start;
    wire [ENGINES-1:0]    flush_done;

    genvar engine;
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : engines
            // Each engine has its own copy of the clear flop and of the query limit,
            // which the placer puts beside it. The keep stops synthesis from merging the
            // six copies. The limit changes only while no query runs, so the copy may lag
            // the register by a cycle, as the spill unit's does.
            reg clear;
            reg [4:0] limit;

            (* keep *)
            always @(posedge clk_core or negedge reset_core_n)
                if (!reset_core_n) begin
                    clear <= 1'b0;
                    limit <= 5'd1;
                end else begin
                    clear <= engine_clear_next;
                    limit <= query_limit;
                end

            // The engine's reset comes from a copy of its own, which the core reset
            // sets at once and releases a cycle later. One flop whose net reached every
            // engine's enables across the die limited a routed seed.
            reg reset_n;

            (* keep *)
            always @(posedge clk_core or negedge reset_core_n)
                if (!reset_core_n)
                    reset_n <= 1'b0;
                else
                    reset_n <= 1'b1;

            heap_engine heap (
                .clock(clk_core),
                .reset_n(reset_n),
                .in_valid(engine_in_valid[engine]),
                .in_ready(engine_in_ready[engine]),
                .in_token(in_token),
                .in_key(in_key),
                .in_rank(in_rank),
                .in_count(in_count),
                .in_set(in_set),
                .in_tag(in_tag),
                .query_limit(limit),
                .clear(clear),
                .busy(engine_busy[engine]),
                .token_out(engine_token_out[engine]),
                .drain_start(engine_drain_start[engine]),
                .drain_done(engine_drain_done[engine]),
                .event_evict(engine_evict[engine]),
                .event_ecc_fixed(engine_ecc_fixed[engine]),
                .event_ecc_fatal(engine_ecc_fatal[engine]),
                .inject_arm(inject_arm[engine]),
                .inject_memory(inject_memory),
                .inject_double(inject_double),
                .inject_first(inject_first),
                .inject_second(inject_second),
                .inject_done(inject_done[engine]),
                .out_valid(engine_out_valid[engine]),
                .out_ready(engine_out_ready[engine]),
                .out_header(engine_out_header[engine]),
                .out_key(engine_out_key[64*engine +: 64]),
                .out_fill(engine_out_fill[5*engine +: 5]),
                .out_rank(engine_out_rank[64*engine +: 64]),
                /* verilator lint_off PINCONNECTEMPTY */
                .out_count(),
                /* verilator lint_on PINCONNECTEMPTY */
                .spill_request(spill_request[engine]),
                .spill_grant(spill_grant[engine]),
                .spill_valid(spill_valid[engine]),
                .spill_first(spill_first[engine]),
                .spill_last(spill_last[engine]),
                .spill_data(spill_data[64*engine +: 64]),
                .spill_fill(spill_fill[5*engine +: 5]),
                .spill_count(spill_count[32*engine +: 32]),
                .flush_start(flush_start),
                .flush_done(flush_done[engine])
            );
        end
    endgenerate

    // spill and merge
    wire        spill_clear;
    wire        spilled;
    wire        spill_overflow;
    wire        merge_start;
    wire        merge_done;
    wire        pass_go;
    wire        pass_done;
    wire        sdram_command_valid;
    wire        sdram_command_ready;
    wire        sdram_command_write;
    wire [23:0] sdram_command_address;
    wire [6:0]  sdram_command_length;
    wire        sdram_write_valid;
    wire        sdram_write_ready;
    wire [31:0] sdram_write_data;
    wire        sdram_read_valid;
    wire        sdram_read_ready;
    wire [31:0] sdram_read_data;
    wire        sdram_initialized;

    reg [4:0] spill_limit;

    (* keep *)
    always @(posedge clk_core or negedge reset_core_n)
        if (!reset_core_n)
            spill_limit <= 5'd1;
        else
            spill_limit <= query_limit;

    spill_merge spill (
        .clock(clk_core),
        .reset_n(reset_core_n),
        .clear(spill_clear),
        .query_limit(spill_limit),
        .spilled(spilled),
        .overflow(spill_overflow),
        .merge_start(merge_start),
        .merge_done(merge_done),
        .spill_request(spill_request),
        .spill_grant(spill_grant),
        .spill_valid(spill_valid),
        .spill_first(spill_first),
        .spill_last(spill_last),
        .spill_data(spill_data),
        .spill_fill(spill_fill),
        .spill_count(spill_count),
        .flush_start(flush_start),
        .flush_done(flush_done),
        .token_out(engine_token_out),
        .engine_busy(engine_busy),
        .pass_clear(pass_clear),
        .pass_go(pass_go),
        .pass_done(pass_done),
        .merge_valid(merge_valid),
        .merge_ready(merge_ready),
        .merge_end(merge_end),
        .merge_key(merge_key),
        .merge_rank(merge_rank),
        .merge_count(merge_count),
        .merge_mask(merge_mask),
        .merge_pattern(merge_pattern),
        .command_valid(sdram_command_valid),
        .command_ready(sdram_command_ready),
        .command_write(sdram_command_write),
        .command_address(sdram_command_address),
        .command_length(sdram_command_length),
        .write_valid(sdram_write_valid),
        .write_ready(sdram_write_ready),
        .write_data(sdram_write_data),
        .read_valid(sdram_read_valid),
        .read_ready(sdram_read_ready),
        .read_data(sdram_read_data),
        .initialized(sdram_initialized)
    );

    // result drain
    wire        drain_go;
    wire [7:0]  drain_status;
    wire        drain_merge;
    wire        drain_merge_end;
    wire        drain_abort;
    wire        drain_finished;
    wire [15:0] result_ack;
    wire        resend;
    wire [15:0] resend_sequence;
    wire [15:0] next_sequence;
    wire [31:0] groups_sent;
    wire [31:0] rows_sent;
    wire [47:0] card_mac;
    wire [47:0] card_address;
    wire [47:0] host_mac;
    wire        result_valid;
    wire        result_ready;
    wire [31:0] result_data;
    wire        result_last;
    wire [1:0]  result_bytes;

    result_drain drain (
        .clock(clk_core),
        .reset_n(reset_core_n),
        .drain_go(drain_go),
        .drain_status(drain_status),
        .drain_merge(drain_merge),
        .merge_end(drain_merge_end),
        .pass_go(pass_go),
        .pass_done(pass_done),
        .query_tag(query_tag),
        .query_order(query_order),
        .result_ack(result_ack),
        .resend(resend),
        .resend_sequence(resend_sequence),
        .abort(drain_abort),
        .drain_finished(drain_finished),
        .next_sequence(next_sequence),
        .groups_sent(groups_sent),
        .rows_sent(rows_sent),
        .engine_drain_start(engine_drain_start),
        .engine_drain_done(engine_drain_done),
        .engine_out_valid(engine_out_valid),
        .engine_out_ready(engine_out_ready),
        .engine_out_header(engine_out_header),
        .engine_out_key(engine_out_key),
        .engine_out_fill(engine_out_fill),
        .engine_out_rank(engine_out_rank),
        .card_mac(card_address),
        .host_mac(host_mac),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_data(result_data),
        .result_last(result_last),
        .result_bytes(result_bytes)
    );

    // ethernet port and register bus
    wire        reg_valid;
    wire        reg_write;
    wire [11:0] reg_address;
    wire [31:0] reg_write_data;
    wire        reg_ready;
    wire [31:0] reg_read_data;
    wire        mdio_out;
    wire        mdio_output_enable;
    wire        mdio_start;
    wire        mdio_write;
    wire [4:0]  mdio_phy;
    wire [4:0]  mdio_register;
    wire [15:0] mdio_write_data;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;

    /* verilator lint_off UNUSEDSIGNAL */
    wire        host_known;
    wire        frame_received;
    wire        frame_dropped;
    wire        frame_sent;
    /* verilator lint_on UNUSEDSIGNAL */

    ethernet_port ethernet (
        .clock_core(clk_core),
        .reset_core_n(reset_core_n),
        .clock_eth_tx(clk_eth_tx),
        .reset_eth_tx_n(reset_eth_tx_n),
        .stop_eth_tx_n(stop_eth_tx_n),
        .reset_eth_rx_n(reset_eth_rx_n),
        .clock_eth_rx(clk_eth_rx),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .mdio_mdc(mdio_mdc),
        .mdio_out(mdio_out),
        .mdio_output_enable(mdio_output_enable),
        .mdio_in(mdio_io),
        .phy_reset_n(phy_reset_n),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_ready(reg_ready),
        .reg_read_data(reg_read_data),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_data(result_data),
        .result_last(result_last),
        .result_bytes(result_bytes),
        .card_mac(card_mac),
        .card_address(card_address),
        .host_mac(host_mac),
        .host_known(host_known),
        .mdio_start(mdio_start),
        .mdio_write(mdio_write),
        .mdio_phy(mdio_phy),
        .mdio_register(mdio_register),
        .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy),
        .mdio_read_data(mdio_read_data),
        .cause_returned(cause_returned),
        .cause_held(cause_held),
        .event_frame_received(frame_received),
        .event_frame_dropped(frame_dropped),
        .event_frame_sent(frame_sent)
    );

    assign mdio_io = mdio_output_enable ? mdio_out : 1'bz;

    // query control and registers
    wire [2:0] query_state;
    wire [7:0] query_status;
    wire       arm;
    wire       abort_request;
    wire [4:0] setting_limit;
    wire [7:0] setting_tag;
    wire       setting_order;

    query_control control (
        .clock(clk_core),
        .reset_n(reset_core_n),
        .core_cold(core_cold),
        .arm(arm),
        .abort_request(abort_request),
        .link_a_reset_write(reset_pulse && reset_domains[0]),
        .link_b_reset_write(reset_pulse && reset_domains[1]),
        .sdram_reset_write(reset_pulse && reset_domains[3]),
        .query_state(query_state),
        .query_status(query_status),
        .query_start(query_start),
        .setting_limit(setting_limit),
        .setting_tag(setting_tag),
        .setting_order(setting_order),
        .query_limit(query_limit),
        .query_tag(query_tag),
        .query_order(query_order),
        .link_a_aligned(link_a_aligned),
        .link_a_clock_present(link_a_clock_present),
        .link_a_crc_burst(link_a_crc_burst),
        .link_a_align_lost(link_a_align_lost),
        .link_a_protocol_error(link_a_protocol_error),
        .link_a_retrain(link_a_retrain),
        .link_b_aligned(link_b_aligned),
        .link_b_clock_present(link_b_clock_present),
        .link_b_crc_burst(link_b_crc_burst),
        .link_b_align_lost(link_b_align_lost),
        .link_b_protocol_error(link_b_protocol_error),
        .link_b_retrain(link_b_retrain),
        .dispatch_run(dispatch_run),
        .dispatch_merge(dispatch_merge),
        .dispatch_flush(dispatch_flush),
        .dispatch_tag_error(dispatch_tag_error),
        .engine_clear(engine_clear),
        .engine_clear_next(engine_clear_next),
        .engine_busy(engine_busy),
        .engine_token_out(engine_token_out),
        .engine_ecc_fatal(engine_ecc_fatal),
        .spill_spilled(spilled),
        .spill_overflow(spill_overflow),
        .spill_clear(spill_clear),
        .merge_start(merge_start),
        .merge_done(merge_done),
        .merge_clear(pass_clear),
        .drain_go(drain_go),
        .drain_status(drain_status),
        .drain_merge(drain_merge),
        .drain_merge_end(drain_merge_end),
        .drain_abort(drain_abort),
        .drain_finished(drain_finished)
    );

    wire       flash_select;
    wire       flash_send;
    wire [7:0] flash_send_byte;
    wire       flash_busy;
    wire       flash_refused;
    wire [7:0] flash_received_byte;
    wire       reconfigure_drive;

    // open drain onto PROGRAMN, released unless a pulse is being driven
    assign reconfigure_n = reconfigure_drive ? 1'b0 : 1'bz;

    register_file registers (
        .clock(clk_core),
        .reset_n(reset_core_n),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_ready(reg_ready),
        .reg_read_data(reg_read_data),
        .query_state(query_state),
        .query_status(query_status),
        .query_start(query_start),
        .arm(arm),
        .abort_request(abort_request),
        .setting_limit(setting_limit),
        .setting_tag(setting_tag),
        .setting_order(setting_order),
        .row_dispatched(row_dispatched),
        .engine_evict(engine_evict),
        .engine_ecc_fixed(engine_ecc_fixed),
        .groups_sent(groups_sent),
        .rows_sent(rows_sent),
        .next_sequence(next_sequence),
        .result_ack(result_ack),
        .resend(resend),
        .resend_sequence(resend_sequence),
        .link_a_aligned(link_a_aligned),
        .link_a_clock_present(link_a_clock_present),
        .link_a_crc_errors(link_a_crc_errors),
        .link_a_replay_requests(link_a_replay_requests),
        .link_a_frames_accepted(link_a_frames_accepted),
        .link_b_aligned(link_b_aligned),
        .link_b_clock_present(link_b_clock_present),
        .link_b_crc_errors(link_b_crc_errors),
        .link_b_replay_requests(link_b_replay_requests),
        .link_b_frames_accepted(link_b_frames_accepted),
        .reset_pulse(reset_pulse),
        .reset_domains(reset_domains),
        .reset_cause(reset_cause),
        .cause_clear_request(cause_clear_request),
        .cause_clear_mask(cause_clear_mask),
        .cause_clear_acknowledge(cause_clear_acknowledge),
        .cause_returned(cause_returned),
        .mdio_start(mdio_start),
        .mdio_write(mdio_write),
        .mdio_phy(mdio_phy),
        .mdio_register(mdio_register),
        .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy),
        .mdio_read_data(mdio_read_data),
        .flash_select(flash_select),
        .flash_send(flash_send),
        .flash_send_byte(flash_send_byte),
        .flash_busy(flash_busy),
        .flash_refused(flash_refused),
        .flash_received_byte(flash_received_byte),
        .reconfigure_drive(reconfigure_drive),
        .card_mac(card_mac),
        .inject_arm(inject_arm),
        .inject_memory(inject_memory),
        .inject_double(inject_double),
        .inject_first(inject_first),
        .inject_second(inject_second),
        .inject_done(inject_done)
    );

    flash_access flash (
        .clock(clk_core),
        .reset_n(reset_core_n),
        .select(flash_select),
        .send(flash_send),
        .send_byte(flash_send_byte),
        .busy(flash_busy),
        .refused(flash_refused),
        .received_byte(flash_received_byte),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso)
    );

    // sdram controller, core side from the spill unit
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_output_enable;

    assign sdram_dq = sdram_dq_output_enable ? sdram_dq_out : 32'bz;

    sdram_controller sdram (
        .clock_core(clk_core),
        .reset_core_n(reset_core_n),
        .command_valid(sdram_command_valid),
        .command_ready(sdram_command_ready),
        .command_write(sdram_command_write),
        .command_address(sdram_command_address),
        .command_length(sdram_command_length),
        .write_valid(sdram_write_valid),
        .write_ready(sdram_write_ready),
        .write_data(sdram_write_data),
        .read_valid(sdram_read_valid),
        .read_ready(sdram_read_ready),
        .read_data(sdram_read_data),
        .initialized(sdram_initialized),
        .clock_sdram(clk_sdram),
        .clock_sdram_capture(clk_sdram_capture),
        .reset_sdram_n(reset_sdram_n),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_output_enable(sdram_dq_output_enable),
        .sdram_dq_in(sdram_dq),
        .sdram_dqm(sdram_dqm)
    );

`ifndef SYNTHESIS
    // The arm copies change only with an arm, and the limit copies of the engines and
    // the spill unit follow a cycle later, in the first cycle of armed.
    localparam QUERY_ARMED = 3'd1;

    reg [13:0] settings_before;
    reg        arm_before;

    always @(posedge clk_core) begin
        settings_before <= {query_limit, query_tag, query_order};
        arm_before <= query_start || !reset_core_n;
        if (reset_core_n && !arm_before && {query_limit, query_tag, query_order} != settings_before)
            $fatal(1, "card_top: query settings changed without an arm");
        if (reset_core_n && query_limit != spill_limit && query_state != QUERY_ARMED)
            $fatal(1, "card_top: query limit changed while a query runs");
    end

    // an engine drops a row offered in the cycle of its clear, which only an abort may cause
    always @(posedge clk_core)
        if (reset_core_n && engine_clear && |engine_in_valid && !dispatch_flush)
            $fatal(1, "card_top: row offered to an engine in the cycle of a clear outside an abort");
`endif

endmodule
