`timescale 1ps/1ps

module tb_top;

    wire       link_a_clk;
    wire [7:0] link_a_data;
    wire       link_a_bc_clk;
    wire       link_a_bc_data;
    wire       link_b_clk;
    wire [7:0] link_b_data;
    wire       link_b_bc_clk;
    wire       link_b_bc_data;

    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [31:0] sdram_dq;
    wire [3:0]  sdram_dqm;

    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    wire       mdio_mdc;
    wire       mdio_io;
    wire       phy_reset_n;
    wire       flash_cs_n;
    wire       flash_mosi;
    wire       flash_miso;
    wire       reconfigure_n;

    reg clk_osc;

    wire [31:0] queries_released;
    wire [31:0] queries_finished;
    wire [31:0] a_sent_query;
    wire [31:0] a_sent_rows;
    wire [31:0] b_sent_query;
    wire [31:0] b_sent_rows;
    wire [31:0] a_rows_total;
    wire [31:0] b_rows_total;
    wire [63:0] a_first_row;
    wire [63:0] a_last_row;
    wire [63:0] b_first_row;
    wire [63:0] b_last_row;
    wire [63:0] a_last_row_end;
    wire [63:0] b_last_row_end;
    wire [31:0] a_pause_number;
    wire [31:0] b_pause_number;
    wire [31:0] a_pause_quiet;
    wire [31:0] b_pause_quiet;
    wire [63:0] a_window_first;
    wire [63:0] b_window_first;
    wire [31:0] a_window_rows;
    wire [31:0] b_window_rows;
    wire        a_window_open;
    wire        b_window_open;
    wire        a_window_marked;
    wire        b_window_marked;
    reg  [31:0] pauses_released = 0;
    wire [31:0] a_errors;
    wire [31:0] b_errors;
    wire [31:0] host_errors;
    wire        host_finished;
    wire        core_pll_lock_loss;
    wire        eth_pll_lock_loss;
    wire [31:0] pin_errors;
    reg         report;

    pullup (mdio_io);
    pullup (flash_miso);
    pullup (reconfigure_n);

    // sdram devices behind the board delay
    reg        board_clk;
    reg        board_cke;
    reg        board_cs_n;
    reg        board_ras_n;
    reg        board_cas_n;
    reg        board_we_n;
    reg [1:0]  board_ba;
    reg [12:0] board_a;
    reg [3:0]  board_dqm;

    always @(sdram_clk)
        board_clk <= #4750 sdram_clk;

    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or sdram_dqm)
        {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm} <= #4750
            {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

    // DQ is delayed in both directions. The card's value is passed on only while the
    // devices do not drive, and the echo of their own data that this passes back after
    // a read ends is harmless, because the next write is at least 60 ns later.
    wire [31:0] board_dq;
    wire [3:0]  device_drive = {sdram_high.drive_enable, sdram_low.drive_enable};
    reg  [3:0]  device_drive_late = 4'd0;
    reg  [31:0] device_to_card = 32'd0;
    reg  [31:0] card_to_board = 32'd0;
    genvar      lane;

    always @(device_drive)
        device_drive_late <= #4750 device_drive;

    always @(board_dq)
        device_to_card <= #4750 board_dq;

    always @(sdram_dq)
        card_to_board <= #4750 sdram_dq;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : dq_lanes
            assign sdram_dq[8*lane +: 8] = device_drive_late[lane] ? device_to_card[8*lane +: 8] : 8'hzz;
            assign board_dq[8*lane +: 8] = device_drive[lane] ? 8'hzz : card_to_board[8*lane +: 8];
        end
    endgenerate

    sdr_sdram sdram_low (
        .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
        .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm[1:0]), .dq(board_dq[15:0])
    );

    sdr_sdram sdram_high (
        .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
        .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm[3:2]), .dq(board_dq[31:16])
    );

    card_top dut (
        .link_a_clk(link_a_clk),
        .link_a_data(link_a_data),
        .link_a_bc_clk(link_a_bc_clk),
        .link_a_bc_data(link_a_bc_data),
        .link_b_clk(link_b_clk),
        .link_b_data(link_b_data),
        .link_b_bc_clk(link_b_bc_clk),
        .link_b_bc_data(link_b_bc_data),
        .clk_osc(clk_osc),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dq(sdram_dq),
        .sdram_dqm(sdram_dqm),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .mdio_mdc(mdio_mdc),
        .mdio_io(mdio_io),
        .phy_reset_n(phy_reset_n),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .reconfigure_n(reconfigure_n)
    );

    // PROGRAMN on the board, whose pulses are only reported
    realtime reconfigure_fall = 0.0;

    always @(reconfigure_n)
        if (reconfigure_n === 1'b0)
            reconfigure_fall = $realtime;
        else if (reconfigure_n === 1'b1 && reconfigure_fall > 0.0)
            $display("%0t ps: tb: reconfigure_n low for %0.1f ns", $time, ($realtime - reconfigure_fall) / 1000.0);

    // reconfigure_n and the transmit pins against the documented rules
`ifdef NO_INCLUDES
    pin_monitor pins (
        .reconfigure_n(reconfigure_n), .flash_cs_n(flash_cs_n), .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd), .clk_core(1'b0), .reg_valid(1'b0),
        .reg_ready(1'b0), .reg_write(1'b0), .reg_address(12'h000), .reg_write_data(32'h0), .reset_core_n(1'b1),
        .report(report), .errors(pin_errors)
    );
`else
    pin_monitor pins (
        .reconfigure_n(reconfigure_n), .flash_cs_n(flash_cs_n), .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd), .clk_core(dut.clk_core), .reg_valid(dut.reg_valid),
        .reg_ready(dut.reg_ready), .reg_write(dut.reg_write), .reg_address(dut.reg_address),
        .reg_write_data(dut.reg_write_data), .reset_core_n(dut.reset_core_n), .report(report), .errors(pin_errors)
    );
`endif

    // boot flash on the configuration clock that leaves through USRMCLK
    wire flash_clock;

    spi_flash flash (
        .cs_n(flash_cs_n),
        .sclk(flash_clock),
        .mosi(flash_mosi),
        .miso(flash_miso)
    );

    link_transmitter #(.HALF("a")) link_a (
        .link_clk(link_a_clk),
        .link_data(link_a_data),
        .bc_clk(link_a_bc_clk),
        .bc_data(link_a_bc_data),
        .queries_released(queries_released),
        .queries_finished(queries_finished),
        .pauses_released(pauses_released),
        .report(report),
        .sent_query(a_sent_query),
        .sent_rows(a_sent_rows),
        .rows_total(a_rows_total),
        .first_row_ps(a_first_row),
        .last_row_ps(a_last_row),
        .last_row_end_ps(a_last_row_end),
        .pause_number(a_pause_number),
        .pause_quiet_us(a_pause_quiet),
        .window_first_ps(a_window_first),
        .window_rows(a_window_rows),
        .window_open(a_window_open),
        .window_marked(a_window_marked),
        .errors(a_errors)
    );

    link_transmitter #(.HALF("b")) link_b (
        .link_clk(link_b_clk),
        .link_data(link_b_data),
        .bc_clk(link_b_bc_clk),
        .bc_data(link_b_bc_data),
        .queries_released(queries_released),
        .queries_finished(queries_finished),
        .pauses_released(pauses_released),
        .report(report),
        .sent_query(b_sent_query),
        .sent_rows(b_sent_rows),
        .rows_total(b_rows_total),
        .first_row_ps(b_first_row),
        .last_row_ps(b_last_row),
        .last_row_end_ps(b_last_row_end),
        .pause_number(b_pause_number),
        .pause_quiet_us(b_pause_quiet),
        .window_first_ps(b_window_first),
        .window_rows(b_window_rows),
        .window_open(b_window_open),
        .window_marked(b_window_marked),
        .errors(b_errors)
    );

    rgmii_host host (
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .queries_released(queries_released),
        .queries_finished(queries_finished),
        .a_sent_query(a_sent_query),
        .a_sent_rows(a_sent_rows),
        .b_sent_query(b_sent_query),
        .b_sent_rows(b_sent_rows),
        .core_pll_lock_loss(core_pll_lock_loss),
        .eth_pll_lock_loss(eth_pll_lock_loss),
        .finished(host_finished),
        .errors(host_errors)
    );

    // pll lock loss and the flash clock
    // The gate-level run, the only build that defines NO_INCLUDES, reads a flat netlist
    // that keeps the instance names of synthesis as escaped names.
`ifdef NO_INCLUDES
    assign flash_clock = dut.\flash.configuration_clock .MCLK;

    always @(core_pll_lock_loss)
        dut.\clocks.core_pll .lock_loss = core_pll_lock_loss;

    always @(eth_pll_lock_loss)
        dut.\clocks.eth_pll .lock_loss = eth_pll_lock_loss;
`else
    assign flash_clock = dut.flash.configuration_clock.MCLK;

    always @(core_pll_lock_loss)
        dut.clocks.core_pll.lock_loss = core_pll_lock_loss;

    always @(eth_pll_lock_loss)
        dut.clocks.eth_pll.lock_loss = eth_pll_lock_loss;
`endif

    // A PLL 2 lock loss right after a RESET_CAUSE read completes on the card's register
    // bus, while the host asks for one. The gate-level netlist has no such bus.
`ifndef NO_INCLUDES
    always @(posedge dut.clk_core)
        if (host.cause_trigger && dut.reg_valid && dut.reg_ready && !dut.reg_write && dut.reg_address == 12'h029) begin
            host.cause_trigger = 1'b0;
            dut.clocks.eth_pll.lock_loss = 1'b1;
            #200000;
            dut.clocks.eth_pll.lock_loss = 1'b0;
        end

    // The CRC burst pulse of half A is forced on the core side of its crossing, because
    // the way through the link from the pins takes no fixed number of core cycles. Cycle
    // 1 is the one that follows the clock edge at which RESULT_ACK takes the write.
    always @(posedge dut.clk_core)
        if (host.ack_cause_armed && dut.reg_valid && !dut.reg_ready && dut.reg_write && dut.reg_address == 12'h020) begin
            host.ack_cause_armed = 1'b0;
            repeat (host.ack_cause_cycles - 1)
                @(posedge dut.clk_core);
            #1;
            force dut.link_a_crc_burst = 1'b1;
            @(posedge dut.clk_core);
            #1;
            release dut.link_a_crc_burst;
        end
`endif

    // pauses of the row files
    // A pause ends once both halves wait at it with every frame acknowledged and the
    // SDRAM devices have taken no write command for its quiet time. During the run the
    // card writes only fragments there.
    real last_write = 0.0;
    real pause_since = 0.0;
    real quiet_from;

    always @(posedge board_clk)
        if (board_cke && !board_cs_n && !board_cas_n && !board_we_n) begin
            if (board_ras_n)
                last_write = $realtime;
            else
                $display("%0t ps: tb: SDRAM mode register loaded", $time);
        end

    always @(posedge clk_osc)
        if (a_pause_number != pauses_released + 1 || b_pause_number != pauses_released + 1) begin
            pause_since = 0.0;
        end else begin
            if (pause_since == 0.0)
                pause_since = $realtime;
            quiet_from = (last_write > pause_since) ? last_write : pause_since;
            if ($realtime - quiet_from >= a_pause_quiet * 1.0e6) begin
                $display("%0t ps: tb: pause %0d ends, both halves waiting from %0.1f us, last SDRAM write at %0.1f us",
                         $time, pauses_released + 1, pause_since / 1.0e6, last_write / 1.0e6);
                pauses_released = pauses_released + 1;
                pause_since = 0.0;
            end
        end

    // case settings for the card itself
    real    osc_ppm;
    real    deadline_ps;
    real    rate_minimum;
    real    eviction_minimum;
    integer sdram_inits;
    integer values [0:3];

    task read_case;
        reg [8*512-1:0] path;
        reg [8*64-1:0] item;
        reg [8*64-1:0] name;
        reg [8*512-1:0] rest;
        integer file;
        integer count;
        begin
            osc_ppm = 0.0;
            deadline_ps = 2.0e9;
            rate_minimum = 0.0;
            eviction_minimum = 0.0;
            sdram_inits = -1;
            path = 0;
            if ($value$plusargs("case=%s", path) == 0) begin
                $display("tb: ERROR no case file given (+case=)");
                $finish;
            end
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("tb: ERROR cannot open %0s", path);
                $finish;
            end
            while ($fscanf(file, "%s", item) == 1) begin
                name = 0;
                if (item == "clock") begin
                    count = $fscanf(file, "%s %d %d %d", name, values[0], values[1], values[2]);
                    if (name == "osc")
                        osc_ppm = values[0];
                end else if (item == "deadline") begin
                    count = $fscanf(file, "%d", values[0]);
                    deadline_ps = values[0] * 1.0e6;
                end else if (item == "rate") begin
                    count = $fscanf(file, "%d", values[0]);
                    rate_minimum = values[0];
                end else if (item == "eviction_rate") begin
                    count = $fscanf(file, "%d", values[0]);
                    eviction_minimum = values[0] / 1000.0;
                end else if (item == "sdram_inits") begin
                    count = $fscanf(file, "%d", values[0]);
                    sdram_inits = values[0];
                end
                count = $fgets(rest, file);
            end
            $fclose(file);
        end
    endtask

    // 25 MHz oscillator
    real osc_half;
    real osc_edge;
    initial begin
        clk_osc = 0;
        report = 0;
        read_case;
        osc_half = 20000.0 / (1.0 + osc_ppm * 1.0e-6);
        osc_edge = 0.0;
        forever begin
            osc_edge = osc_edge + osc_half;
            #(osc_edge - $realtime);
            clk_osc = ~clk_osc;
        end
    end

    // evictions and spill fragments, seen at the engines' ports
    integer evictions = 0;
    integer evictions_at_last_row = 0;
    integer fragments = 0;
    integer rows_at_first_eviction = 0;
    integer evictions_at_window_start = -1;
    integer evictions_at_window_end = 0;
    real    first_eviction = 0.0;

`ifndef NO_INCLUDES
    integer engine_index;

    always @(posedge dut.clk_core) begin
        for (engine_index = 0; engine_index < 6; engine_index = engine_index + 1) begin
            if (dut.engine_evict[engine_index]) begin
                if (evictions == 0) begin
                    first_eviction = $realtime;
                    rows_at_first_eviction = a_rows_total + b_rows_total;
                end
                evictions = evictions + 1;
            end
            if (dut.spill_valid[engine_index] && dut.spill_first[engine_index])
                fragments = fragments + 1;
        end
    end

    always @(a_last_row or b_last_row)
        evictions_at_last_row = evictions;

    always @(a_window_first or b_window_first)
        if (evictions_at_window_start < 0 && (a_window_first != 0 || b_window_first != 0)) begin
            evictions_at_window_start = evictions;
            $display("%0t ps: tb: rate window starts after %0d evictions and %0d fragments", $time, evictions,
                     fragments);
        end

    always @(a_last_row_end or b_last_row_end)
        evictions_at_window_end = evictions;

    always @(posedge dut.flush_start)
        $display("%0t ps: tb: flush after %0d evictions and %0d fragments", $time, evictions, fragments);

    always @(posedge dut.spill_overflow)
        $display("%0t ps: tb: spill store overflow at fragment %0d, query state %0d", $time, fragments,
                 dut.query_state);
`endif

    integer errors;
    integer late;
    reg     card_responding = 0;
    integer unknown_outputs = 0;
    real    span;
    real    rate;
    reg [63:0] first;
    reg [63:0] last;

    // The window runs from the start of the first row frame after a W line of the row
    // files to the end of the last row frame, and its rates replace those of the whole run.
    task check_window;
        begin
            first = (a_window_first == 0 || (b_window_first != 0 && b_window_first < a_window_first))
                    ? b_window_first : a_window_first;
            last = (a_last_row_end > b_last_row_end) ? a_last_row_end : b_last_row_end;
            span = last - first;
            if (a_window_first == 0 || b_window_first == 0 || span <= 0.0) begin
                $display("tb: ERROR rate window not measured, half a from %0d ps, half b from %0d ps, last row ends at %0d ps",
                         a_window_first, b_window_first, last);
                errors = errors + 1;
            end else begin
                rate = (a_window_rows + b_window_rows) / span * 1.0e6;
                $display("tb: %0d rows in the window from %0.1f us to %0.1f us, %0.2f M rows/s (minimum %0.2f)",
                         a_window_rows + b_window_rows, first / 1.0e6, last / 1.0e6, rate, rate_minimum);
                if (rate < rate_minimum) begin
                    $display("tb: ERROR row rate %0.2f M rows/s in the window, below the minimum", rate);
                    errors = errors + 1;
                end
                rate = (evictions_at_window_end - evictions_at_window_start) / span * 1.0e6;
                $display("tb: %0d evictions in the window, %0.3f M evictions/s (minimum %0.3f)",
                         evictions_at_window_end - evictions_at_window_start, rate, eviction_minimum);
                if (rate < eviction_minimum) begin
                    $display("tb: ERROR eviction rate %0.3f M evictions/s in the window, below the minimum", rate);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task finish_run;
        begin
            report = 1;
            #1;
            errors = a_errors + b_errors + host_errors + late + sdram_low.errors + sdram_high.errors
                   + flash.errors + (unknown_outputs != 0) + pin_errors;
            $display("tb: SDRAM %0d mode loads, %0d refreshes, %0d activates, %0d errors", sdram_low.mode_loads,
                     sdram_low.refreshes, sdram_low.activates, sdram_low.errors + sdram_high.errors);
            $display("tb: flash %0d commands, %0d programs, %0d erases, %0d dropped, %0d without write enable, %0d errors",
                     flash.commands, flash.programs, flash.erases, flash.dropped, flash.without_enable, flash.errors);
            if (sdram_inits >= 0 && (sdram_low.mode_loads != sdram_inits || sdram_high.mode_loads != sdram_inits)) begin
                $display("tb: ERROR %0d SDRAM mode loads, %0d expected", sdram_low.mode_loads, sdram_inits);
                errors = errors + 1;
            end
            if (a_window_first != 0 || b_window_first != 0) begin
                check_window;
            end else if (rate_minimum > 0.0) begin
                first = (a_first_row < b_first_row) ? a_first_row : b_first_row;
                last = (a_last_row > b_last_row) ? a_last_row : b_last_row;
                span = last - first;
                rate = (span > 0.0) ? (a_rows_total + b_rows_total) / span * 1.0e6 : 0.0;
                $display("tb: %0d rows in %0.1f us, %0.2f M rows/s (minimum %0.2f)", a_rows_total + b_rows_total,
                         span / 1.0e6, rate, rate_minimum);
                if (rate < rate_minimum) begin
                    $display("tb: ERROR row rate below the minimum");
                    errors = errors + 1;
                end

                // the heaps fill before the first eviction, so the rate is checked again after it
                if (evictions_at_last_row > 0 && last > first_eviction) begin
                    span = last - first_eviction;
                    rate = (a_rows_total + b_rows_total - rows_at_first_eviction) / span * 1.0e6;
                    $display("tb: %0d evictions from %0.1f us to the last row, %0.3f M evictions/s, %0.2f M rows/s",
                             evictions_at_last_row, first_eviction / 1.0e6, evictions_at_last_row / span * 1.0e6,
                             rate);
                    if (rate < rate_minimum) begin
                        $display("tb: ERROR row rate below the minimum after the first eviction");
                        errors = errors + 1;
                    end
                end
            end

            // the eviction rate over the same span, from the event pulses
            if (eviction_minimum > 0.0 && a_window_first == 0 && b_window_first == 0) begin
                last = (a_last_row > b_last_row) ? a_last_row : b_last_row;
                span = last - first_eviction;
                rate = (evictions_at_last_row > 0 && span > 0.0) ? evictions_at_last_row / span * 1.0e6 : 0.0;
                $display("tb: %0.3f M evictions/s after the first eviction (minimum %0.3f)", rate, eviction_minimum);
                if (rate < eviction_minimum) begin
                    $display("tb: ERROR eviction rate below the minimum");
                    errors = errors + 1;
                end
            end
            $display("tb: %0d evictions, %0d spill fragments", evictions, fragments);
            if (errors == 0)
                $display("tb: PASS at %0.1f us", $realtime / 1.0e6);
            else
                $display("tb: FAIL, %0d errors, at %0.1f us", errors, $realtime / 1.0e6);
            $finish;
        end
    endtask

    always @(posedge host_finished)
        finish_run;

    // unknown control outputs, seen only by a four-state simulator
    // An unknown enable of mdio_io or reconfigure_n shows as x on the pin. The DQ enable is
    // taken inside the card, because the SDRAM devices drive DQ too and leave it floating.
`ifdef NO_INCLUDES
    wire dq_output_enable = 1'b0;
`else
    wire dq_output_enable = dut.sdram_dq_output_enable;
`endif

    wire [38:0] control_outputs = {link_a_bc_clk, link_a_bc_data, link_b_bc_clk, link_b_bc_data, sdram_clk,
                                   sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                                   sdram_a, sdram_dqm, dq_output_enable, rgmii_txc, rgmii_tx_ctl, mdio_mdc,
                                   mdio_io, phy_reset_n, flash_clock, flash_cs_n, flash_mosi, reconfigure_n};

    // the first frame the card sends marks the end of its resets
    reg tx_ctl_low = 0;

    always @(posedge rgmii_txc) begin
        if (tx_ctl_low && rgmii_tx_ctl === 1'b1)
            card_responding = 1;
        tx_ctl_low = rgmii_tx_ctl === 1'b0;
    end

    // reconfigure_n is also checked at every change, since the pulse checks compare it with 0 and 1 only
    always @(posedge clk_osc or posedge rgmii_txc or reconfigure_n)
        if (card_responding && ^control_outputs === 1'bx) begin
            if (unknown_outputs == 0)
                $display("%0t ps: tb: ERROR unknown control output %b", $time, control_outputs);
            unknown_outputs = unknown_outputs + 1;
        end

`ifdef RESET_PROBE
    // debug only, names the card's internal nets
    always @(dut.reset_link_a_n or dut.reset_link_b_n or dut.reset_core_n or dut.reset_sdram_n
             or dut.reset_eth_rx_n or dut.reset_eth_tx_n)
        $display("%0t ps: probe: resets link a %b, link b %b, core %b, sdram %b, eth rx %b, eth tx %b", $time,
                 dut.reset_link_a_n, dut.reset_link_b_n, dut.reset_core_n, dut.reset_sdram_n,
                 dut.reset_eth_rx_n, dut.reset_eth_tx_n);

    always @(posedge dut.clk_core)
        if (dut.reg_valid && dut.reg_ready)
            $display("%0t ps: probe: register %s %03x data %08x", $time, dut.reg_write ? "write" : "read",
                     dut.reg_address, dut.reg_write ? dut.reg_write_data : dut.reg_read_data);
`endif

`ifdef SPILL_PROBE
    // debug only, where the core clocks of the run go while engines evict, inside the rate
    // window where the row files mark one
    wire probe_counting = dut.query_state == 3'd2
                          && (a_window_open || b_window_open || !a_window_marked && !b_window_marked);
    integer run_cycles = 0;
    integer request_cycles = 0;
    integer beat_cycles = 0;
    integer blocked_cycles = 0;

    always @(posedge dut.clk_core)
        if (probe_counting) begin
            run_cycles = run_cycles + 1;
            request_cycles = request_cycles + $countones(dut.spill_request);
            beat_cycles = beat_cycles + (|dut.spill_valid);
            blocked_cycles = blocked_cycles + (|(dut.engine_in_valid & ~dut.engine_in_ready));
        end

    always @(posedge report)
        $display("probe: %0d run cycles, %0d engine cycles with spill_request, %0d cycles with a spill beat, %0d cycles with an engine input blocked",
                 run_cycles, request_cycles, beat_cycles, blocked_cycles);

    // dispatcher stalls by cause
    wire [5:0] engine_busy_evicting;
    integer dispatched_rows = 0;
    integer stall_engine = 0;
    integer stall_evicting = 0;
    integer stall_token = 0;
    integer count_full = 0;
    integer halves_empty = 0;

    always @(posedge dut.clk_core)
        if (probe_counting) begin
            dispatched_rows = dispatched_rows + (dut.dispatch.accept && !dut.dispatch.in_token);
            if (dut.dispatch.out_valid && !dut.dispatch.accept) begin
                if (dut.dispatch.in_token)
                    stall_token = stall_token + 1;
                else begin
                    stall_engine = stall_engine + 1;
                    stall_evicting = stall_evicting + (|(dut.dispatch.out_select & engine_busy_evicting));
                end
            end
            count_full = count_full + !dut.dispatch.room;
            halves_empty = halves_empty + (!dut.dispatch.a_valid && !dut.dispatch.b_valid);
        end

    always @(posedge report)
        $display("probe: dispatcher %0d rows, %0d cycles stalled on an engine input (%0d on an evicting engine), %0d on a token, %0d with the count full, %0d with neither half valid",
                 dispatched_rows, stall_engine, stall_evicting, stall_token, count_full, halves_empty);

    // engine cycles by cause

    genvar probed;
    generate
        for (probed = 0; probed < 6; probed = probed + 1) begin : engine_probe
            integer evictions_seen = 0;
            integer accepts = 0;
            integer allocations = 0;
            integer drain_cycles = 0;
            integer grant_cycles = 0;
            integer read_cycles = 0;
            integer write_cycles = 0;
            integer full_cycles = 0;
            integer refused_cycles = 0;

            assign engine_busy_evicting[probed] = dut.engines[probed].heap.evicting
                                               || dut.engines[probed].heap.evict_next;

            always @(posedge dut.clk_core)
                if (probe_counting) begin
                    evictions_seen = evictions_seen + dut.engines[probed].heap.event_evict;
                    accepts = accepts + dut.engines[probed].heap.write_accept;
                    allocations = allocations + dut.engines[probed].heap.write_allocate;
                    if (dut.engines[probed].heap.evict_next
                        || dut.engines[probed].heap.evicting && dut.engines[probed].heap.evict_phase == 2'd0
                           && !dut.engines[probed].heap.spill_request)
                        drain_cycles = drain_cycles + 1;
                    grant_cycles = grant_cycles + dut.engines[probed].heap.spill_request;
                    read_cycles = read_cycles + (dut.engines[probed].heap.evicting
                                                 && dut.engines[probed].heap.evict_phase == 2'd1);
                    write_cycles = write_cycles + (dut.engines[probed].heap.evicting
                                                   && dut.engines[probed].heap.evict_phase == 2'd2);
                    full_cycles = full_cycles + !dut.engine_in_ready[probed];
                    refused_cycles = refused_cycles + (dut.engine_in_valid[probed] && !dut.engine_in_ready[probed]);
                end

            always @(posedge report)
                $display("probe: engine %0d %0d evictions, %0d accepts, %0d allocations, stopped %0d drain, %0d grant, %0d read, %0d write, input full %0d, refused %0d",
                         probed, evictions_seen, accepts, allocations, drain_cycles, grant_cycles, read_cycles,
                         write_cycles, full_cycles, refused_cycles);
        end
    endgenerate
`endif

    initial begin
        late = 0;
        #1;
        #(deadline_ps);
        late = 1;
        $display("tb: ERROR simulated time limit of %0.0f us reached", deadline_ps / 1.0e6);
        $display("%0t ps: queries released %0d, finished %0d, half a at query %0d row %0d, half b at query %0d row %0d",
                 $time, queries_released, queries_finished, a_sent_query, a_sent_rows, b_sent_query, b_sent_rows);
        finish_run;
    end

endmodule
