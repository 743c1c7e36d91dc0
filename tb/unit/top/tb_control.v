`timescale 1ns / 1ps
module tb_control;

    reg clk_osc = 1'b0;
    always #20 clk_osc = !clk_osc;

    // clocks and resets
    wire clk_core;
    wire clk_sdram;
    wire clk_sdram_capture;
    wire clk_eth_tx;
    wire core_pll_locked;
    wire eth_pll_locked;

    clock_generator clocks (
        .clock_oscillator(clk_osc), .clock_core(clk_core), .clock_sdram(clk_sdram),
        .clock_sdram_capture(clk_sdram_capture), .core_pll_locked(core_pll_locked),
        .clock_eth_tx(clk_eth_tx), .eth_pll_locked(eth_pll_locked)
    );

    wire        reset_link_a_n;
    wire        reset_link_b_n;
    wire        reset_core_n;
    wire        reset_sdram_n;
    wire        reset_eth_rx_n;
    wire        reset_eth_tx_n;
    wire        core_cold;
    wire        reset_pulse;
    wire [5:0]  reset_domains;
    wire [23:0] reset_cause;
    wire        cause_clear_request;
    wire [23:0] cause_clear_mask;
    wire        cause_clear_acknowledge;
    reg         link_a_clock_present = 1'b1;
    reg         link_b_clock_present = 1'b1;
    wire [23:0] cause_returned;
    reg  [23:0] cause_held = 24'd0;
    reg         lock_glitch = 1'b0;

    reset_controller resets (
        .clock_oscillator(clk_osc), .core_pll_locked(core_pll_locked && !lock_glitch),
        .eth_pll_locked(eth_pll_locked),
        .clock_core(clk_core), .clock_sdram(clk_sdram),
        .control_pulse(reset_pulse), .control_domains(reset_domains),
        .link_a_clock_present(link_a_clock_present), .link_b_clock_present(link_b_clock_present),
        .cause_clear_request(cause_clear_request), .cause_clear_mask(cause_clear_mask),
        .cause_clear_acknowledge(cause_clear_acknowledge), .cause_held(cause_held),
        .cause(reset_cause), .core_cold(core_cold),
        .reset_link_a_n(reset_link_a_n), .reset_link_b_n(reset_link_b_n), .reset_core_n(reset_core_n),
        .reset_sdram_n(reset_sdram_n), .reset_eth_rx_n(reset_eth_rx_n), .reset_eth_tx_n(reset_eth_tx_n)
    );

    // stand-ins for the units around control
    reg        link_a_aligned = 1'b1;
    reg        link_b_aligned = 1'b1;
    reg        link_a_crc_burst = 1'b0;
    reg        link_b_crc_burst = 1'b0;
    reg        link_a_align_lost = 1'b0;
    reg        link_b_align_lost = 1'b0;
    reg        link_a_protocol_error = 1'b0;
    reg        link_b_protocol_error = 1'b0;
    reg        dispatch_tag_error = 1'b0;
    reg        row_dispatched = 1'b0;
    reg  [5:0] engine_token_out = 6'd0;
    reg  [5:0] engine_ecc_fatal = 6'd0;
    reg  [5:0] engine_evict = 6'd0;
    reg  [5:0] engine_ecc_fixed = 6'd0;
    reg  [5:0] inject_done = 6'd0;
    reg        spill_spilled = 1'b0;
    reg        spill_overflow = 1'b0;
    reg        merge_done = 1'b0;
    reg        merge_clear = 1'b0;
    reg        drain_finished = 1'b0;
    reg [31:0] link_a_crc_errors = 32'd11;
    reg [31:0] link_b_frames_accepted = 32'd22;
    reg        mdio_busy = 1'b0;

    wire       link_a_retrain;
    wire       link_b_retrain;
    wire       dispatch_run;
    wire       dispatch_merge;
    wire       dispatch_flush;
    wire       engine_clear;
    wire       spill_clear;
    wire       merge_start;
    wire       drain_go;
    wire [7:0] drain_status;
    wire       drain_merge;
    wire       drain_merge_end;
    wire       drain_abort;
    wire [2:0] query_state;
    wire [7:0] query_status;
    wire       query_start;
    wire       arm;
    wire       abort_request;
    wire [4:0] setting_limit;
    wire [7:0] setting_tag;
    wire       setting_order;
    wire [4:0] query_limit;
    wire [7:0] query_tag;
    wire       query_order;

    // engines stay busy for a while after a clear
    reg  [5:0] engine_busy = 6'd0;
    integer    busy_cycles = 0;
    always @(posedge clk_core) begin
        if (engine_clear)
            busy_cycles <= 60;
        else if (busy_cycles != 0)
            busy_cycles <= busy_cycles - 1;
        engine_busy <= busy_cycles > 1 ? 6'h3f : 6'd0;
    end

    query_control control (
        .clock(clk_core), .reset_n(reset_core_n), .core_cold(core_cold),
        .arm(arm), .abort_request(abort_request),
        .link_a_reset_write(reset_pulse && reset_domains[0]),
        .link_b_reset_write(reset_pulse && reset_domains[1]),
        .sdram_reset_write(reset_pulse && reset_domains[3]),
        .query_state(query_state), .query_status(query_status), .query_start(query_start),
        .setting_limit(setting_limit), .setting_tag(setting_tag), .setting_order(setting_order),
        .query_limit(query_limit), .query_tag(query_tag), .query_order(query_order),
        .link_a_aligned(link_a_aligned), .link_a_clock_present(link_a_clock_present),
        .link_a_crc_burst(link_a_crc_burst), .link_a_align_lost(link_a_align_lost),
        .link_a_protocol_error(link_a_protocol_error), .link_a_retrain(link_a_retrain),
        .link_b_aligned(link_b_aligned), .link_b_clock_present(link_b_clock_present),
        .link_b_crc_burst(link_b_crc_burst), .link_b_align_lost(link_b_align_lost),
        .link_b_protocol_error(link_b_protocol_error), .link_b_retrain(link_b_retrain),
        .dispatch_run(dispatch_run), .dispatch_merge(dispatch_merge), .dispatch_flush(dispatch_flush),
        .dispatch_tag_error(dispatch_tag_error),
        .engine_clear(engine_clear), .engine_busy(engine_busy), .engine_token_out(engine_token_out),
        .engine_ecc_fatal(engine_ecc_fatal),
        .spill_spilled(spill_spilled), .spill_overflow(spill_overflow), .spill_clear(spill_clear),
        .merge_start(merge_start), .merge_done(merge_done), .merge_clear(merge_clear),
        .drain_go(drain_go), .drain_status(drain_status), .drain_merge(drain_merge),
        .drain_merge_end(drain_merge_end), .drain_abort(drain_abort),
        .drain_finished(drain_finished)
    );

    // spill unit stand-in, its marks are cleared at arm and abort
    always @(posedge clk_core)
        if (spill_clear) begin
            spill_spilled <= 1'b0;
            spill_overflow <= 1'b0;
        end

    reg         reg_valid = 1'b0;
    reg         reg_write = 1'b0;
    reg  [11:0] reg_address = 12'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire        reg_ready;
    wire [31:0] reg_read_data;
    wire [15:0] result_ack;
    wire        resend;
    wire [15:0] resend_sequence;
    wire        mdio_start;
    wire        mdio_write;
    wire [4:0]  mdio_phy;
    wire [4:0]  mdio_register;
    wire [15:0] mdio_write_data;
    wire        flash_select;
    wire        flash_send;
    wire [7:0]  flash_send_byte;
    wire        flash_busy;
    wire        flash_refused;
    wire [7:0]  flash_received_byte;
    wire [47:0] card_mac;
    wire [5:0]  inject_arm;
    wire [3:0]  inject_memory;
    wire        inject_double;
    wire [7:0]  inject_first;
    wire [7:0]  inject_second;

    wire        reconfigure_drive;

    register_file registers (
        .clock(clk_core), .reset_n(reset_core_n),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_ready(reg_ready), .reg_read_data(reg_read_data),
        .query_state(query_state), .query_status(query_status), .query_start(query_start),
        .arm(arm), .abort_request(abort_request),
        .setting_limit(setting_limit), .setting_tag(setting_tag), .setting_order(setting_order),
        .row_dispatched(row_dispatched), .engine_evict(engine_evict), .engine_ecc_fixed(engine_ecc_fixed),
        .groups_sent(32'd5), .rows_sent(32'd9), .next_sequence(16'd4),
        .result_ack(result_ack), .resend(resend), .resend_sequence(resend_sequence),
        .link_a_aligned(link_a_aligned), .link_a_clock_present(link_a_clock_present),
        .link_a_crc_errors(link_a_crc_errors), .link_a_replay_requests(32'd0),
        .link_a_frames_accepted(32'd0),
        .link_b_aligned(link_b_aligned), .link_b_clock_present(link_b_clock_present),
        .link_b_crc_errors(32'd0), .link_b_replay_requests(32'd0),
        .link_b_frames_accepted(link_b_frames_accepted),
        .reset_pulse(reset_pulse), .reset_domains(reset_domains), .reset_cause(reset_cause),
        .cause_clear_request(cause_clear_request), .cause_clear_mask(cause_clear_mask),
        .cause_clear_acknowledge(cause_clear_acknowledge), .cause_returned(cause_returned),
        .mdio_start(mdio_start), .mdio_write(mdio_write), .mdio_phy(mdio_phy), .mdio_register(mdio_register),
        .mdio_write_data(mdio_write_data), .mdio_busy(mdio_busy), .mdio_read_data(16'hBEEF),
        .flash_select(flash_select), .flash_send(flash_send), .flash_send_byte(flash_send_byte),
        .flash_busy(flash_busy), .flash_refused(flash_refused), .flash_received_byte(flash_received_byte),
        .reconfigure_drive(reconfigure_drive), .card_mac(card_mac),
        .inject_arm(inject_arm), .inject_memory(inject_memory), .inject_double(inject_double),
        .inject_first(inject_first), .inject_second(inject_second), .inject_done(inject_done)
    );

    wire flash_cs_n;
    wire flash_mosi;
    reg  flash_miso = 1'b0;

    flash_access flash (
        .clock(clk_core), .reset_n(reset_core_n),
        .select(flash_select), .send(flash_send), .send_byte(flash_send_byte),
        .busy(flash_busy), .refused(flash_refused), .received_byte(flash_received_byte),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
    );

    // flash stand-in: counts clocks while selected, records the bytes and answers 0xEF
    wire    flash_clock = flash.configuration_clock.MCLK;
    integer flash_clocks = 0;
    integer flash_selections = 0;
    reg [7:0] flash_shift_in = 8'd0;
    reg [7:0] flash_shift_out = 8'hEF;
    reg [31:0] flash_last_bytes = 32'd0;
    always @(negedge flash_cs_n) begin
        flash_selections = flash_selections + 1;
        flash_shift_out = 8'hEF;
        flash_miso = flash_shift_out[7];
    end
    always @(posedge flash_clock) begin
        if (!flash_cs_n) begin
            flash_clocks = flash_clocks + 1;
            flash_shift_in = {flash_shift_in[6:0], flash_mosi};
            if (flash_clocks % 8 == 0)
                flash_last_bytes = {flash_last_bytes[23:0], flash_shift_in};
        end
    end
    always @(negedge flash_clock) begin
        if (!flash_cs_n) begin
            flash_shift_out = {flash_shift_out[6:0], flash_shift_out[7]};
            flash_miso = flash_shift_out[7];
        end
    end

    // drain stand-in, a merged query ends after merge_end
    reg [7:0] end_status = 8'h00;
    always @(posedge clk_core) begin
        drain_finished <= 1'b0;
        if (drain_go)
            fork
                begin
                    if (drain_merge)
                        while (!drain_merge_end && !drain_abort)
                            @(posedge clk_core);
                    end_status = drain_status;
                    repeat (20) @(posedge clk_core);
                    if (!drain_abort)
                        drain_finished <= 1'b1;
                end
            join
    end

    // results
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*56-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("pass %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    // register bus master, one access at a time
    reg [31:0] read_data;

    task bus(input write, input [11:0] address, input [31:0] value);
        integer wait_cycles;
        begin
            @(posedge clk_core);
            #1;
            reg_valid = 1'b1;
            reg_write = write;
            reg_address = address;
            reg_write_data = value;
            wait_cycles = 0;
            @(posedge clk_core);
            #1;
            while (!reg_ready && wait_cycles < 2000) begin
                @(posedge clk_core);
                #1;
                wait_cycles = wait_cycles + 1;
            end
            read_data = reg_read_data;
            @(posedge clk_core);
            #1;
            reg_valid = 1'b0;
        end
    endtask

    task write_register(input [11:0] address, input [31:0] value);
        bus(1'b1, address, value);
    endtask

    task read_register(input [11:0] address);
        bus(1'b0, address, 32'd0);
    endtask

    // one request: each operation is issued in the cycle after the previous reg_ready,
    // sooner than the register request processor can
    reg         op_write [0:7];
    reg  [11:0] op_address [0:7];
    reg  [31:0] op_data [0:7];
    reg  [31:0] op_result [0:7];

    task operation(input integer index, input write, input [11:0] address, input [31:0] value);
        begin
            op_write[index] = write;
            op_address[index] = address;
            op_data[index] = value;
        end
    endtask

    task request(input integer count);
        integer op;
        integer wait_cycles;
        begin
            @(posedge clk_core);
            #1;
            for (op = 0; op < count; op = op + 1) begin
                reg_valid = 1'b1;
                reg_write = op_write[op];
                reg_address = op_address[op];
                reg_write_data = op_data[op];
                wait_cycles = 0;
                @(posedge clk_core);
                #1;
                while (!reg_ready && wait_cycles < 2000) begin
                    @(posedge clk_core);
                    #1;
                    wait_cycles = wait_cycles + 1;
                end
                op_result[op] = reg_read_data;
            end
            reg_valid = 1'b0;
        end
    endtask

    // settings: register values, then the copies of the arm
    task check_settings(input [4:0] limit, input [7:0] tag, input order, input [4:0] copy_limit,
                        input [7:0] copy_tag, input copy_order, input [8*56-1:0] name);
        reg [31:0] limit_read;
        reg [31:0] tag_read;
        begin
            read_register(12'h005);
            limit_read = read_data;
            read_register(12'h006);
            tag_read = read_data;
            read_register(12'h007);
            check(limit_read == {27'd0, limit} && tag_read == {24'd0, tag} && read_data == {31'd0, order}
                  && query_limit == copy_limit && query_tag == copy_tag && query_order == copy_order, name);
            if (limit_read != {27'd0, limit} || tag_read != {24'd0, tag} || read_data != {31'd0, order}
                || query_limit != copy_limit || query_tag != copy_tag || query_order != copy_order)
                $display("  registers %0d %h %0d, copies %0d %h %0d", limit_read, tag_read, read_data,
                         query_limit, query_tag, query_order);
        end
    endtask

    // event pulses, one core cycle long
    task pulse_tokens(input [5:0] engines);
        begin
            @(posedge clk_core);
            #1 engine_token_out = engines;
            @(posedge clk_core);
            #1 engine_token_out = 6'd0;
        end
    endtask

    // observers
    integer clear_pulses = 0;
    integer retrain_pulses_a = 0;
    integer retrain_pulses_b = 0;
    integer drain_go_pulses = 0;
    integer merge_start_pulses = 0;
    integer end_pulses = 0;
    integer spill_clears = 0;
    integer flush_cycles = 0;
    integer run_cycles = 0;
    always @(posedge clk_core) begin
        if (engine_clear)
            clear_pulses = clear_pulses + 1;
        if (link_a_retrain)
            retrain_pulses_a = retrain_pulses_a + 1;
        if (link_b_retrain)
            retrain_pulses_b = retrain_pulses_b + 1;
        if (drain_go)
            drain_go_pulses = drain_go_pulses + 1;
        if (merge_start)
            merge_start_pulses = merge_start_pulses + 1;
        if (drain_merge_end)
            end_pulses = end_pulses + 1;
        if (spill_clear)
            spill_clears = spill_clears + 1;
        if (dispatch_flush && drain_abort)
            flush_cycles = flush_cycles + 1;
        if (dispatch_run)
            run_cycles = run_cycles + 1;
    end

    // domain reset pulse lengths, in oscillator cycles
    integer low_cycles [0:5];
    integer domain;
    initial
        for (domain = 0; domain < 6; domain = domain + 1)
            low_cycles[domain] = 0;
    always @(posedge clk_osc) begin
        if (!resets.reset_link_a_n) low_cycles[0] = low_cycles[0] + 1;
        if (!resets.reset_link_b_n) low_cycles[1] = low_cycles[1] + 1;
        if (!resets.reset_core_request_n) low_cycles[2] = low_cycles[2] + 1;
        if (!resets.reset_sdram_request_n) low_cycles[3] = low_cycles[3] + 1;
        if (!resets.reset_eth_rx_n) low_cycles[4] = low_cycles[4] + 1;
        if (!resets.reset_eth_tx_n) low_cycles[5] = low_cycles[5] + 1;
    end

    integer cleared;
    task clear_low_cycles;
        for (cleared = 0; cleared < 6; cleared = cleared + 1)
            low_cycles[cleared] = 0;
    endtask

    task wait_state(input [2:0] state, input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (query_state != state && cycles < limit) begin
                @(posedge clk_core);
                cycles = cycles + 1;
            end
        end
    endtask

    // a query that is armed and running
    task start_query;
        begin
            write_register(12'h004, 32'h1);
            wait_state(3'd2, 1000);
        end
    endtask

    task finish_query;
        begin
            pulse_tokens(6'h3f);
            pulse_tokens(6'h3f);
            wait_state(3'd5, 1000);
        end
    endtask

    // one abort cause, then the status it must leave
    task abort_case(input integer cause, input [7:0] expected, input [8*56-1:0] name);
        begin
            start_query;
            clear_pulses = 0;
            retrain_pulses_a = 0;
            retrain_pulses_b = 0;
            flush_cycles = 0;
            @(posedge clk_core);
            #1;
            case (cause)
                0: link_a_clock_present = 1'b0;
                1: link_b_clock_present = 1'b0;
                2: link_a_crc_burst = 1'b1;
                3: link_b_crc_burst = 1'b1;
                4: link_a_align_lost = 1'b1;
                5: link_b_align_lost = 1'b1;
                6: engine_ecc_fatal = 6'b000100;
                7: link_b_protocol_error = 1'b1;
                8: dispatch_tag_error = 1'b1;
                9: begin link_a_crc_burst = 1'b1; link_b_align_lost = 1'b1; end
                default: ;
            endcase
            @(posedge clk_core);
            #1;
            link_a_crc_burst = 1'b0;
            link_b_crc_burst = 1'b0;
            link_a_align_lost = 1'b0;
            link_b_align_lost = 1'b0;
            engine_ecc_fatal = 6'd0;
            link_b_protocol_error = 1'b0;
            dispatch_tag_error = 1'b0;
            if (cause == 10)
                write_register(12'h004, 32'h2);
            if (cause == 11)
                write_register(12'h028, 32'h1);
            if (cause == 12)
                write_register(12'h028, 32'h2);
            if (cause == 13)
                write_register(12'h028, 32'h8);
            wait_state(3'd6, 100);
            check(query_state == 3'd6 || cause >= 10, {name, ": abort state"});
            wait_state(3'd5, 1000);
            read_register(12'h009);
            check(read_data == expected && query_state == 3'd5, {name, ": status"});
            check(clear_pulses == 1 && retrain_pulses_a == 1 && retrain_pulses_b == 1 && flush_cycles > 0,
                  {name, ": clear, retrain, flush"});
            link_a_clock_present = 1'b1;
            link_b_clock_present = 1'b1;
            repeat (70) @(posedge clk_core);
        end
    endtask

    // Ethernet port stand-in for the held causes: it takes the returned bits, lets go of
    // them 20 cycles later as if their response had been sent unless cause_kept is set,
    // keeps them through a core reset and clears them after it
    reg        cause_kept = 1'b0;
    integer    send_delay = 0;
    reg [1:0]  port_running;
    always @(posedge clk_core or negedge reset_core_n)
        if (!reset_core_n)
            port_running <= 2'b00;
        else
            port_running <= {port_running[0], 1'b1};
    always @(posedge clk_core)
        if (port_running == 2'b01) begin
            cause_held <= 24'd0;
            send_delay <= 0;
        end else if (port_running == 2'b11) begin
            if (cause_returned != 24'd0) begin
                cause_held <= cause_held | cause_returned;
                send_delay <= 20;
            end else if (send_delay == 1 && !cause_kept) begin
                cause_held <= 24'd0;
                send_delay <= 0;
            end else if (send_delay > 1) begin
                send_delay <= send_delay - 1;
            end
        end

    // the bits of a RESET_CAUSE read reach cause_returned in the cycle that drops the take
    // request, and are the bits that the read returns
    reg        return_due = 1'b0;
    reg [23:0] return_bits = 24'd0;
    integer    returns_seen = 0;
    integer    return_errors = 0;
    always @(negedge clk_core) begin
        if (return_due && (!reg_ready || reg_read_data != {8'd0, return_bits} || cause_clear_request))
            return_errors = return_errors + 1;
        return_due = registers.read && reg_address == 12'h029;
        return_bits = cause_returned;
        if (return_due)
            returns_seen = returns_seen + 1;
        else if (cause_returned != 24'd0)
            return_errors = return_errors + 1;
    end

    // lent bits at the give-back of a core reset
    integer lent_given = 0;
    always @(posedge clk_osc)
        if (resets.give_back && resets.lent_bits != 24'd0)
            lent_given = lent_given + 1;

    // clock periods and phases from the pll model
    realtime core_edge = 0.0;
    realtime core_period = 0.0;
    realtime sdram_edge = 0.0;
    realtime sdram_period = 0.0;
    realtime capture_lag = 0.0;
    realtime tx_edge = 0.0;
    realtime tx_period = 0.0;
    always @(posedge clk_core) begin
        core_period = $realtime - core_edge;
        core_edge = $realtime;
    end
    always @(posedge clk_sdram) begin
        sdram_period = $realtime - sdram_edge;
        sdram_edge = $realtime;
    end
    always @(posedge clk_sdram_capture)
        capture_lag = $realtime - sdram_edge;
    always @(posedge clk_eth_tx) begin
        tx_period = $realtime - tx_edge;
        tx_edge = $realtime;
    end

    function near(input real value, input real target);
        near = value > target - 0.002 && value < target + 0.002;
    endfunction

    // reconfiguration pulse, in core cycles
    integer core_cycle = 0;
    integer write_cycle = 0;
    integer drive_start = 0;
    integer reconfigure_cycles = 0;
    reg     drive_last = 1'b0;
    always @(posedge clk_core) begin
        core_cycle = core_cycle + 1;
        if (reconfigure_drive === 1'b1) begin
            if (!drive_last)
                drive_start = core_cycle;
            reconfigure_cycles = reconfigure_cycles + 1;
        end
        drive_last = reconfigure_drive === 1'b1;
    end

    integer start_count;
    integer offset;
    integer cycles;
    integer core_reset_cycle;
    integer early;
    reg     finish_seen;
    reg     inject_kept;

    initial begin
        // power-up
        repeat (10) @(posedge clk_osc);
        check(reset_core_n === 1'b0 && reset_eth_tx_n === 1'b0 && reset_sdram_n === 1'b0 && !core_pll_locked,
              "domains held in reset before pll lock");
        wait (core_pll_locked && eth_pll_locked);
        repeat (4) @(posedge clk_osc);
        check(near(core_period, 11.429) && near(sdram_period, 10.0) && near(tx_period, 8.0),
              "pll model: 87.5, 100 and 125 MHz");
        check(near(capture_lag, 1.071), "pll model: capture 1.07 ns late");
        wait (reset_core_n);
        @(posedge clk_core);
        #1;
        check(query_state == 3'd0 && query_status == 8'h00, "power-up: idle in the first cycle");
        repeat (10) @(posedge clk_core);
        check(retrain_pulses_a == 1 && retrain_pulses_b == 1, "power-up: both halves retrained");
        read_register(12'h000);
        check(read_data == 32'h514F4331, "ID");
        read_register(12'h001);
        check(read_data == 32'hBB2AAFDE, "IMAGE reads the unpatched identity word");
        read_register(12'h040);
        check(read_data == 32'h00000001, "MAC_LOW reset value");
        read_register(12'h041);
        check(read_data == 32'h00000200 && card_mac == 48'h020000000001, "MAC_HIGH reset value");
        read_register(12'h005);
        check(read_data == 32'd1, "QUERY_LIMIT reset value");
        read_register(12'h029);
        check(read_data == 32'h111111, "RESET_CAUSE after power-up");
        read_register(12'h029);
        check(read_data == 32'h0, "RESET_CAUSE cleared on read");
        repeat (300) @(posedge clk_core);
        read_register(12'h029);
        check(read_data == 32'h0, "RESET_CAUSE stays cleared");

        // plain registers
        write_register(12'h002, 32'hA5A5_0F0F);
        read_register(12'h002);
        check(read_data == 32'hA5A5_0F0F, "SCRATCH");
        read_register(12'h07F);
        check(read_data == 32'd0, "unused address reads 0");
        check_settings(5'd1, 8'h00, 1'b0, 5'd1, 8'h00, 1'b0, "settings and copies after power-up: 1, 0, 0");
        write_register(12'h005, 32'd17);
        read_register(12'h005);
        check(read_data == 32'd17 && query_limit == 5'd1, "QUERY_LIMIT write, copy kept until arm");
        write_register(12'h005, 32'd0);
        write_register(12'h005, 32'd40);
        write_register(12'h005, 32'h0000_0103);
        read_register(12'h005);
        check(read_data == 32'd17, "QUERY_LIMIT ignores 0, 40 and 0x103");
        write_register(12'h006, 32'h1C3);
        read_register(12'h006);
        check(read_data == 32'hC3 && query_tag == 8'h00, "QUERY_TAG bits 7:0, copy kept until arm");
        write_register(12'h007, 32'hFFFF_FFFE);
        read_register(12'h007);
        check(read_data == 32'd0, "QUERY_ORDER ignores bits 31:1");
        write_register(12'h007, 32'h8000_0003);
        read_register(12'h007);
        check(read_data == 32'd1 && query_order == 1'b0, "QUERY_ORDER bit 0, copy kept until arm");
        read_register(12'h011);
        check(read_data == 32'd11, "LINK_A_CRC");
        read_register(12'h01B);
        check(read_data == 32'd22, "LINK_B_FRAMES");
        read_register(12'h010);
        check(read_data == 32'd3, "LINK_A_STATUS aligned and clock present");
        write_register(12'h041, 32'h0000_1234);
        write_register(12'h040, 32'h5678_9ABC);
        check(card_mac == 48'h1234_5678_9ABC, "MAC address registers");
        read_register(12'h00B);
        check(read_data == 32'd5, "GROUPS_OUT");
        read_register(12'h022);
        check(read_data == 32'd4, "RESULT_NEXT");

        // arm waits for the engines and both halves
        link_b_aligned = 1'b0;
        clear_pulses = 0;
        write_register(12'h004, 32'h1);
        check(query_limit == 5'd17 && query_tag == 8'hC3 && query_order == 1'b1, "arm copies the three settings");
        repeat (200) @(posedge clk_core);
        check(query_state == 3'd1 && clear_pulses == 1, "armed: engines cleared, waits for half B");
        read_register(12'h018);
        check(read_data == 32'd6, "LINK_B_STATUS training while not aligned");
        write_register(12'h005, 32'd12);
        write_register(12'h007, 32'd0);
        check_settings(5'd12, 8'hC3, 1'b0, 5'd17, 8'hC3, 1'b1, "settings taken in armed, copies kept");
        link_b_aligned = 1'b1;
        wait_state(3'd2, 100);
        check(query_state == 3'd2 && dispatch_run, "run once both halves are aligned");

        // registers during the query
        write_register(12'h005, 32'd9);
        write_register(12'h006, 32'h11);
        write_register(12'h005, 32'd32);
        check_settings(5'd9, 8'h11, 1'b0, 5'd17, 8'hC3, 1'b1, "settings taken in run, copies kept");
        clear_pulses = 0;
        write_register(12'h004, 32'h1);
        check(query_state == 3'd2 && clear_pulses == 0 && query_limit == 5'd17 && query_tag == 8'hC3,
              "arm ignored while running, copies kept");
        repeat (10) begin
            @(posedge clk_core);
            #1 row_dispatched = 1'b1;
        end
        @(posedge clk_core);
        #1 row_dispatched = 1'b0;
        engine_evict = 6'b110101;
        engine_ecc_fixed = 6'b000011;
        @(posedge clk_core);
        #1;
        engine_evict = 6'd0;
        engine_ecc_fixed = 6'd0;
        read_register(12'h00A);
        check(read_data == 32'd10, "ROWS_IN counts dispatched rows");
        read_register(12'h00D);
        check(read_data == 32'd4, "EVICTIONS counts pulses of one cycle");
        read_register(12'h00E);
        check(read_data == 32'd2, "ECC_CORRECTED");
        write_register(12'h020, 32'h0003);
        check(result_ack == 16'd3, "RESULT_ACK");
        write_register(12'h021, 32'h0002);
        check(resend_sequence == 16'd2, "RESULT_RESEND");

        // end of query: two tokens from each engine
        drain_go_pulses = 0;
        pulse_tokens(6'b111110);
        pulse_tokens(6'b111111);
        repeat (5) @(posedge clk_core);
        check(query_state == 3'd2 && drain_go_pulses == 0, "one engine short of its second token");
        pulse_tokens(6'b000001);
        repeat (3) @(posedge clk_core);
        check(query_state == 3'd4 && drain_go_pulses == 1 && drain_status == 8'h01, "drain after all tokens");
        read_register(12'h009);
        check(read_data == 32'h00, "status 0 while the query runs");
        write_register(12'h006, 32'h22);
        check(query_state == 3'd4 && query_tag == 8'hC3, "QUERY_TAG written in drain, copy kept");
        wait_state(3'd5, 200);
        read_register(12'h009);
        check(query_state == 3'd5 && read_data == 32'h01, "done with status 0x01");

        // a spilled query merges, and the drain reads it out pass by pass
        start_query;
        read_register(12'h00A);
        check(read_data == 32'd0 && result_ack == 16'd0, "arm clears ROWS_IN and RESULT_ACK");
        spill_spilled = 1'b1;
        drain_go_pulses = 0;
        merge_start_pulses = 0;
        pulse_tokens(6'h3f);
        pulse_tokens(6'h3f);
        repeat (3) @(posedge clk_core);
        check(query_state == 3'd3 && merge_start_pulses == 1 && drain_go_pulses == 1 && drain_merge &&
              drain_status == 8'h01 && dispatch_merge && !dispatch_run, "merge after all tokens of a spilled query");
        clear_pulses = 0;
        @(posedge clk_core);
        #1 merge_clear = 1'b1;
        @(posedge clk_core);
        #1 merge_clear = 1'b0;
        repeat (3) @(posedge clk_core);
        check(clear_pulses == 1 && query_state == 3'd3, "merge: a pass clear clears the engines");
        repeat (200) @(posedge clk_core);
        check(query_state == 3'd3 && end_pulses == 0, "merge: no drain state before merge_done");
        write_register(12'h005, 32'd31);
        write_register(12'h006, 32'h66);
        write_register(12'h007, 32'h1);
        check_settings(5'd31, 8'h66, 1'b1, 5'd9, 8'h22, 1'b0, "settings taken in merge, copies kept");
        end_pulses = 0;
        #1 merge_done = 1'b1;
        @(posedge clk_core);
        #1 merge_done = 1'b0;
        repeat (2) @(posedge clk_core);
        #1;
        check(query_state == 3'd4 && end_pulses == 1 && drain_status == 8'h01, "merge_done: drain, then merge_end");
        wait_state(3'd5, 200);
        read_register(12'h009);
        check(read_data == 32'h01, "merged query done with 0x01");

        // overflow in run, and overflow in the flush of a merge
        start_query;
        check(!spill_spilled && !spill_overflow, "spill marks cleared at arm");
        check(query_limit == 5'd31 && query_tag == 8'h66 && query_order == 1'b1, "next arm takes the settings of merge");
        spill_spilled = 1'b1;
        spill_overflow = 1'b1;
        merge_start_pulses = 0;
        finish_query;
        read_register(12'h009);
        check(read_data == 32'h02 && merge_start_pulses == 0 && end_status == 8'h02,
              "overflow in run: drain with 0x02, no merge");
        start_query;
        spill_spilled = 1'b1;
        pulse_tokens(6'h3f);
        pulse_tokens(6'h3f);
        wait_state(3'd3, 10);
        spill_overflow = 1'b1;
        #1 merge_done = 1'b1;
        @(posedge clk_core);
        #1 merge_done = 1'b0;
        wait_state(3'd5, 200);
        read_register(12'h009);
        check(read_data == 32'h02 && end_status == 8'h02, "overflow in the flush: 0x02 at merge_end");

        // abort while merging
        start_query;
        spill_spilled = 1'b1;
        pulse_tokens(6'h3f);
        pulse_tokens(6'h3f);
        wait_state(3'd3, 10);
        clear_pulses = 0;
        spill_clears = 0;
        write_register(12'h004, 32'h2);
        wait_state(3'd5, 1000);
        read_register(12'h009);
        check(read_data == 32'h30 && clear_pulses == 1 && spill_clears == 1 && !spill_spilled,
              "host abort in merge: engines and spill unit cleared");

        // abort causes
        abort_case(0, 8'h10, "link A clock lost");
        abort_case(1, 8'h11, "link B clock lost");
        abort_case(2, 8'h12, "link A CRC burst");
        abort_case(3, 8'h13, "link B CRC burst");
        abort_case(4, 8'h14, "link A alignment lost");
        abort_case(5, 8'h15, "link B alignment lost");
        abort_case(6, 8'h20, "uncorrectable ECC error");
        abort_case(7, 8'h21, "link protocol error");
        abort_case(8, 8'h21, "dispatcher tag error");
        abort_case(9, 8'h12, "two causes, lowest code");
        abort_case(10, 8'h30, "host abort");
        abort_case(11, 8'h40, "link A reset");
        abort_case(12, 8'h41, "link B reset");
        abort_case(13, 8'h43, "SDRAM reset");

        // abort outside a query does nothing, and the status stays until the next arm
        write_register(12'h004, 32'h2);
        repeat (20) @(posedge clk_core);
        read_register(12'h009);
        check(query_state == 3'd5 && read_data == 32'h43, "abort in done ignored, status kept");
        write_register(12'h004, 32'h1);
        read_register(12'h009);
        check(read_data == 32'h00, "arm clears the status");
        wait_state(3'd2, 1000);
        link_a_crc_burst = 1'b1;
        write_register(12'h004, 32'h2);
        link_a_crc_burst = 1'b0;
        wait_state(3'd5, 1000);
        read_register(12'h009);
        check(read_data == 32'h12, "first cause wins over a later one");

        // abort ends only once both halves are aligned again
        start_query;
        link_a_aligned = 1'b0;
        link_a_align_lost = 1'b1;
        @(posedge clk_core);
        #1 link_a_align_lost = 1'b0;
        repeat (300) @(posedge clk_core);
        check(query_state == 3'd6, "abort waits while half A is not aligned");
        write_register(12'h005, 32'd5);
        write_register(12'h007, 32'h0);
        check_settings(5'd5, 8'h66, 1'b0, 5'd31, 8'h66, 1'b1, "settings taken in abort, copies kept");
        link_a_aligned = 1'b1;
        wait_state(3'd5, 100);
        read_register(12'h009);
        check(query_state == 3'd5 && read_data == 32'h14, "abort ends when half A is aligned again");

        // abort during drain
        start_query;
        pulse_tokens(6'h3f);
        pulse_tokens(6'h3f);
        wait_state(3'd4, 100);
        write_register(12'h004, 32'h2);
        wait_state(3'd5, 1000);
        read_register(12'h009);
        check(read_data == 32'h30, "host abort during drain");

        // cause beside the drain's end
        // The stand-in raises drain_finished 20 edges after the one that takes drain_go. A
        // cause that reaches its flop together with drain_finished comes after the end of
        // the query and must leave no trace. One that comes a cycle earlier aborts it.
        for (early = 0; early < 2; early = early + 1) begin
            start_query;
            pulse_tokens(6'h3f);
            pulse_tokens(6'h3f);
            wait (drain_go);
            @(posedge clk_core);
            repeat (19 - early) @(posedge clk_core);
            #1 link_a_crc_burst = 1'b1;
            clear_pulses = 0;
            retrain_pulses_a = 0;
            spill_clears = 0;
            @(posedge clk_core);
            #1 link_a_crc_burst = 1'b0;
            finish_seen = drain_finished;
            wait_state(3'd5, 1000);
            read_register(12'h009);
            if (early == 0)
                check(finish_seen && read_data == 32'h01 && clear_pulses == 0 && retrain_pulses_a == 0 &&
                      spill_clears == 0, "cause with drain_finished dropped, status 0x01");
            else
                check(!finish_seen && read_data == 32'h12 && clear_pulses == 1 && retrain_pulses_a == 1 &&
                      spill_clears == 1, "cause a cycle before drain_finished aborts");
        end

        // per-domain resets: length, other domains untouched, cause, core still answering
        for (domain = 0; domain < 6; domain = domain + 1) begin
            if (domain != 2) begin
                read_register(12'h029);
                clear_low_cycles;
                write_register(12'h028, 32'd1 << domain);
                repeat (40) @(posedge clk_osc);
                check(low_cycles[domain] == 16 && low_cycles[0] + low_cycles[1] + low_cycles[2] + low_cycles[3]
                      + low_cycles[4] + low_cycles[5] == 16, "RESET_CONTROL pulse of 16 cycles, one domain");
                read_register(12'h029);
                check(read_data == 32'd4 << (4 * domain), "RESET_CAUSE names RESET_CONTROL");
            end
        end

        // back-to-back RESET_CONTROL writes both arrive
        clear_low_cycles;
        write_register(12'h028, 32'h10);
        write_register(12'h028, 32'h20);
        repeat (60) @(posedge clk_osc);
        check(low_cycles[4] == 16 && low_cycles[5] == 16, "back-to-back RESET_CONTROL writes both take effect");

        // register access in the first cycle after a link reset ends
        write_register(12'h028, 32'h1);
        wait (!resets.reset_link_a_n);
        wait (resets.reset_link_a_n);
        @(posedge clk_core);
        #1;
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_address = 12'h002;
        @(posedge clk_core);
        #1;
        check(reg_ready && reg_read_data == 32'hA5A5_0F0F, "access in the first cycle after a link reset");
        @(posedge clk_core);
        #1 reg_valid = 1'b0;

        // core reset: delayed, then done with 0x42 from the first cycle
        start_query;
        clear_low_cycles;
        retrain_pulses_a = 0;
        retrain_pulses_b = 0;
        write_register(12'h028, 32'h4);
        cycles = 0;
        while (reset_core_n) begin
            @(posedge clk_osc);
            cycles = cycles + 1;
        end
        check(cycles > 1024, "core reset waits for the register response");
        #1;
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_address = 12'h009;
        repeat (10) @(posedge clk_osc);
        check(!reg_ready, "no register transfer during the core reset");
        wait (reset_core_n);
        @(posedge clk_core);
        #1;
        check(reg_ready && reg_read_data == 32'h42, "QUERY_STATUS 0x42 in the first cycle after a core reset");
        @(posedge clk_core);
        #1 reg_valid = 1'b0;
        check(low_cycles[2] >= 16 && low_cycles[0] == 0 && low_cycles[3] == 0, "core reset alone");
        read_register(12'h008);
        check(read_data == 32'd5, "state done after a core reset");
        repeat (10) @(posedge clk_core);
        check(retrain_pulses_a == 1 && retrain_pulses_b == 1, "both halves retrained after a core reset");
        read_register(12'h029);
        check(read_data[11:8] == 4'd4, "RESET_CAUSE core bit");
        read_register(12'h002);
        check(read_data == 32'd0, "SCRATCH cleared by the core reset");
        check_settings(5'd1, 8'h00, 1'b0, 5'd1, 8'h00, 1'b0, "core reset: settings and copies 1, 0, 0");
        start_query;
        finish_query;
        read_register(12'h009);
        check(read_data == 32'h01, "good query after a core reset");

        // settings and arm in one request: the arm takes the writes before it only
        operation(0, 1'b1, 12'h005, 32'd3);
        operation(1, 1'b1, 12'h006, 32'h9A);
        operation(2, 1'b1, 12'h007, 32'h1);
        operation(3, 1'b1, 12'h004, 32'h1);
        operation(4, 1'b1, 12'h005, 32'd4);
        operation(5, 1'b1, 12'h006, 32'h9B);
        operation(6, 1'b1, 12'h007, 32'h0);
        operation(7, 1'b0, 12'h005, 32'd0);
        request(8);
        check(op_result[7] == 32'd4 && query_state == 3'd1, "one request: armed, limit reads the later write");
        check_settings(5'd4, 8'h9B, 1'b0, 5'd3, 8'h9A, 1'b1, "one request: copies of the writes before the arm");
        wait_state(3'd2, 1000);
        finish_query;
        start_query;
        check(query_limit == 5'd4 && query_tag == 8'h9B && query_order == 1'b0,
              "one request: the next arm takes the writes after it");
        finish_query;

        // clock presence is reported as a reset cause of the half
        read_register(12'h029);
        link_b_clock_present = 1'b0;
        repeat (10) @(posedge clk_osc);
        link_b_clock_present = 1'b1;
        repeat (10) @(posedge clk_osc);
        read_register(12'h029);
        check(read_data == 32'h20, "RESET_CAUSE clock lost on half B");

        // error injection
        write_register(12'h050, 32'h0302_0121);
        check(inject_arm == 6'b000010 && inject_memory == 4'd2 && inject_first == 8'h02 && !inject_double,
              "ECC_INJECT arms engine 1");
        write_register(12'h050, 32'h0000_0105);
        check(inject_arm == 6'b000010, "ECC_INJECT write ignored while armed");
        @(posedge clk_core);
        #1 inject_done = 6'b000010;
        @(posedge clk_core);
        #1 inject_done = 6'd0;
        read_register(12'h050);
        check(inject_arm == 6'd0 && read_data[8] == 1'b0, "ECC_INJECT arm cleared by inject_done");
        write_register(12'h050, 32'h0000_0306);
        check(inject_arm == 6'd0, "ECC_INJECT engine 6 never arms");
        write_register(12'h050, 32'h2511_0385);
        read_register(12'h050);
        check(inject_arm == 6'b100000 && inject_memory == 4'd8 && inject_double && inject_first == 8'h11
              && inject_second == 8'h25 && read_data == 32'h2511_0385, "ECC_INJECT memory 8, the row count store");
        @(posedge clk_core);
        #1 inject_done = 6'b100000;
        @(posedge clk_core);
        #1 inject_done = 6'd0;
        inject_kept = 1'b1;
        for (cycles = 9; cycles < 16; cycles = cycles + 1) begin
            write_register(12'h050, {8'h07, 8'h30, 7'd0, 1'b1, cycles[3:0], 4'd3});
            read_register(12'h050);
            if (inject_arm != 6'd0 || inject_memory != cycles[3:0]
                || read_data != {8'h07, 8'h30, 7'd0, 1'b0, cycles[3:0], 4'd3})
                inject_kept = 1'b0;
        end
        check(inject_kept, "ECC_INJECT memory 9 to 15 stored, arm left clear");

        // mdio
        write_register(12'h030, {1'b1, 1'b1, 4'd0, 5'd3, 5'd9, 16'h1234});
        check(mdio_write && mdio_phy == 5'd3 && mdio_register == 5'd9 && mdio_write_data == 16'h1234,
              "MDIO_CONTROL fields");
        read_register(12'h031);
        check(read_data == 32'h0000BEEF, "MDIO_STATUS read data");

        // flash: an identity read goes out, chip erase and a golden-image erase do not
        write_register(12'h038, 32'h1);
        write_register(12'h039, 32'h9F);
        write_register(12'h039, 32'h00);
        read_register(12'h039);
        check(read_data == 32'hEF && flash_clocks == 16 && flash_last_bytes[15:0] == 16'h9F00,
              "flash identity read");
        write_register(12'h038, 32'h0);
        flash_clocks = 0;
        flash_selections = 0;
        write_register(12'h038, 32'h1);
        write_register(12'h039, 32'hC7);
        read_register(12'h03A);
        check(read_data == 32'h2 && flash_selections == 0 && flash_clocks == 0, "chip erase refused");
        write_register(12'h038, 32'h0);
        write_register(12'h038, 32'h1);
        write_register(12'h039, 32'hD8);
        write_register(12'h039, 32'h3F);
        write_register(12'h039, 32'h00);
        read_register(12'h03A);
        check(read_data == 32'h2 && flash_clocks == 8 && flash_cs_n, "erase below 0x400000 refused");
        write_register(12'h038, 32'h0);
        flash_clocks = 0;
        write_register(12'h038, 32'h1);
        write_register(12'h039, 32'hD8);
        write_register(12'h039, 32'h40);
        write_register(12'h039, 32'h00);
        write_register(12'h039, 32'h00);
        read_register(12'h039);
        read_register(12'h03A);
        check(read_data == 32'h0 && flash_clocks == 32 && flash_last_bytes == 32'hD8400000,
              "erase at 0x400000 goes out");
        write_register(12'h038, 32'h0);

        // reconfiguration: a wrong key does nothing, an open flash command refuses the key
        reconfigure_cycles = 0;
        read_register(12'h03B);
        check(read_data == 32'h0 && !reconfigure_drive, "RECONFIGURE idle after reset");
        write_register(12'h03B, 32'h424F4F55);
        read_register(12'h03B);
        repeat (6000) @(posedge clk_core);
        check(read_data == 32'h0 && reconfigure_cycles == 0, "RECONFIGURE wrong key ignored");
        write_register(12'h038, 32'h1);
        write_register(12'h03B, 32'h424F4F54);
        read_register(12'h03B);
        check(read_data == 32'h2, "RECONFIGURE refused while select is 1");
        write_register(12'h038, 32'h0);
        repeat (6000) @(posedge clk_core);
        check(reconfigure_cycles == 0, "RECONFIGURE refused request drives nothing");

        // the key, then flash writes that must send nothing while the request is pending
        write_register(12'h03B, 32'h424F4F54);
        write_cycle = core_cycle;
        read_register(12'h03B);
        check(read_data == 32'h1, "RECONFIGURE pending, refused cleared");
        flash_clocks = 0;
        flash_selections = 0;
        write_register(12'h038, 32'h1);
        write_register(12'h039, 32'h05);
        write_register(12'h038, 32'h0);
        check(flash_clocks == 0 && flash_selections == 0, "RECONFIGURE pending blocks flash bytes");
        write_register(12'h03B, 32'h424F4F54);
        wait (reconfigure_cycles != 0 && !reconfigure_drive);
        check(drive_start - write_cycle == 4096 && reconfigure_cycles == 1024,
              "RECONFIGURE pulse 1,024 cycles, 4,096 after the write");
        read_register(12'h03B);
        check(read_data == 32'h0, "RECONFIGURE pending clear after the pulse");

        // a core reset in the delay cancels the request
        reconfigure_cycles = 0;
        write_register(12'h03B, 32'h424F4F54);
        write_register(12'h028, 32'h4);
        wait (!reset_core_n);
        check(!reconfigure_drive, "RECONFIGURE not driven in the core reset");
        wait (reset_core_n);
        repeat (6000) @(posedge clk_core);
        check(reconfigure_cycles == 0, "RECONFIGURE cancelled by a core reset");
        read_register(12'h03B);
        check(read_data == 32'h0, "RECONFIGURE reads 0 after the core reset");

        // a cause whose response has left is not given back at a core reset
        read_register(12'h029);
        write_register(12'h028, 32'h10);
        repeat (40) @(posedge clk_osc);
        read_register(12'h029);
        check(read_data == 32'h040000 && cause_held == 24'h040000, "RESET_CAUSE read held by the port");
        repeat (30) @(posedge clk_core);
        check(cause_held == 24'd0, "port lets go of the cause of a sent response");
        write_register(12'h028, 32'h4);
        repeat (3) begin
            read_register(12'h029);
            check(read_data == 32'h0, "RESET_CAUSE read in the core reset delay returns 0");
        end
        wait (!reset_core_n);
        wait (reset_core_n);
        read_register(12'h029);
        check(read_data == 32'h000400, "sent cause not given back at a core reset");

        // a cause whose response is still in the card is given back
        write_register(12'h028, 32'h10);
        repeat (40) @(posedge clk_osc);
        cause_kept = 1'b1;
        read_register(12'h029);
        check(read_data == 32'h040000 && cause_held == 24'h040000, "RESET_CAUSE read held again");
        write_register(12'h028, 32'h4);
        wait (!reset_core_n);
        wait (reset_core_n);
        repeat (4) @(posedge clk_core);
        check(cause_held == 24'd0, "port clears its held causes after the core reset");
        read_register(12'h029);
        check(read_data == 32'h040400, "held cause given back at a RESET_CONTROL core reset");
        cause_kept = 1'b0;

        // the same at a lock loss of PLL 1, which stops the core clock
        write_register(12'h028, 32'h1);
        repeat (40) @(posedge clk_osc);
        cause_kept = 1'b1;
        read_register(12'h029);
        check(read_data == 32'h000004 && cause_held == 24'h000004, "link A cause held by the port");
        repeat (10) @(posedge clk_osc);
        check(resets.lent_bits == 24'd0, "lent bits cleared once the port holds the cause");
        // changed off the oscillator edge, because a change on it left the model's
        // outputs stopped
        #3 clocks.core_pll.lock_loss = 1'b1;
        repeat (50) @(posedge clk_osc);
        #3 clocks.core_pll.lock_loss = 1'b0;
        wait (!reset_core_n);
        wait (reset_core_n);
        read_register(12'h029);
        check(read_data == 32'h002204, "held cause given back at a PLL 1 lock loss");
        cause_kept = 1'b0;

        // a lock loss seen for one oscillator cycle, with the core clock running
        write_register(12'h028, 32'h2);
        repeat (40) @(posedge clk_osc);
        cause_kept = 1'b1;
        read_register(12'h029);
        check(read_data == 32'h000040 && cause_held == 24'h000040, "link B cause held by the port");
        @(posedge clk_osc);
        clear_low_cycles;
        #1 lock_glitch = 1'b1;
        @(posedge clk_osc);
        #1 lock_glitch = 1'b0;
        repeat (20) @(posedge clk_osc);
        check(low_cycles[2] == 5, "core reset of a one-cycle lock loss lasts 5 cycles");
        check(cause_held == 24'd0, "port clears its held causes after a short core reset");
        read_register(12'h029);
        check(read_data == 32'h002240, "held cause given back at a one-cycle lock loss");
        cause_kept = 1'b0;

        // a read cut by a core reset at each oscillator cycle around its take
        lent_given = 0;
        for (offset = 0; offset < 8; offset = offset + 1) begin
            write_register(12'h028, 32'h10);
            repeat (40) @(posedge clk_osc);
            cause_kept = 1'b1;
            @(posedge clk_core);
            #1;
            reg_valid = 1'b1;
            reg_write = 1'b0;
            reg_address = 12'h029;
            repeat (offset) @(posedge clk_osc);
            #1 lock_glitch = 1'b1;
            @(posedge clk_osc);
            #1 lock_glitch = 1'b0;
            wait (!reset_core_n);
            reg_valid = 1'b0;
            wait (reset_core_n);
            repeat (4) @(posedge clk_core);
            read_register(12'h029);
            check(read_data == 32'h042200, "cause of a read cut by a core reset returned after it");
            cause_kept = 1'b0;
            repeat (30) @(posedge clk_core);
        end
        check(lent_given > 0, "some cut read gave its lent bits back");
        check(returns_seen > 10 && return_errors == 0, "returned causes reach the port as the read drops");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
