`timescale 1ns / 1ps
module ethernet_port_tb;

    localparam [47:0] CARD_MAC = 48'h02_00_00_00_00_01;
    localparam [47:0] HOST_MAC = 48'h02_11_22_33_44_55;
    localparam [47:0] OTHER_MAC = 48'h02_00_00_00_00_02;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // clocks
    reg clock_core = 1'b0;
    reg clock_eth_tx = 1'b0;
    reg host_clock = 1'b0;
    always #5.714 clock_core = ~clock_core;
    always #4 clock_eth_tx = ~clock_eth_tx;
    // the host runs 125 ppm slow and the PHY delays RXC by a quarter period
    always #4.0005 host_clock = ~host_clock;
    wire rgmii_rxc;
    assign #2 rgmii_rxc = host_clock;

    reg reset_core_n = 1'b0;
    reg reset_eth_tx_n = 1'b0;
    reg stop_eth_tx_n = 1'b0;
    reg reset_eth_rx_n = 1'b0;

    // the reset controller moves stop_eth_tx_n two oscillator cycles ahead of the reset
    localparam real STOP_LEAD = 80.0;

    // device under test
    wire        clock_eth_rx;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    reg         rgmii_rx_ctl = 1'b0;
    reg  [3:0]  rgmii_rxd = 4'd0;
    wire        mdio_mdc;
    wire        mdio_out;
    wire        mdio_output_enable;
    wire        mdio_line;
    wire        phy_reset_n;
    wire        reg_valid;
    wire        reg_write;
    wire [11:0] reg_address;
    wire [31:0] reg_write_data;
    reg         reg_ready = 1'b0;
    reg  [31:0] reg_read_data = 32'd0;
    reg         result_valid = 1'b0;
    wire        result_ready;
    reg  [31:0] result_data = 32'd0;
    reg         result_last = 1'b0;
    reg  [1:0]  result_bytes = 2'd0;
    wire [47:0] host_mac;
    wire        host_known;
    reg         mdio_start = 1'b0;
    reg         mdio_write = 1'b0;
    reg  [4:0]  mdio_phy = 5'd0;
    reg  [4:0]  mdio_register = 5'd0;
    reg  [15:0] mdio_write_data = 16'd0;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    wire        event_frame_received;
    wire        event_frame_dropped;
    wire        event_frame_sent;
    reg  [23:0] cause_returned = 24'd0;
    wire [23:0] cause_held;

    ethernet_port #(.PHY_RESET_CYCLES(200)) dut (
        .clock_core(clock_core), .reset_core_n(reset_core_n),
        .clock_eth_tx(clock_eth_tx),
        .reset_eth_tx_n(reset_eth_tx_n), .stop_eth_tx_n(stop_eth_tx_n), .reset_eth_rx_n(reset_eth_rx_n),
        .clock_eth_rx(clock_eth_rx),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .mdio_mdc(mdio_mdc), .mdio_out(mdio_out), .mdio_output_enable(mdio_output_enable),
        .mdio_in(mdio_line), .phy_reset_n(phy_reset_n),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_ready(reg_ready), .reg_read_data(reg_read_data),
        .result_valid(result_valid), .result_ready(result_ready), .result_data(result_data),
        .result_last(result_last), .result_bytes(result_bytes),
        .card_mac(CARD_MAC), .host_mac(host_mac), .host_known(host_known),
        .mdio_start(mdio_start), .mdio_write(mdio_write), .mdio_phy(mdio_phy),
        .mdio_register(mdio_register), .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
        .cause_returned(cause_returned), .cause_held(cause_held),
        .event_frame_received(event_frame_received), .event_frame_dropped(event_frame_dropped),
        .event_frame_sent(event_frame_sent)
    );

    // event counters
    integer received_events = 0;
    integer dropped_events = 0;
    integer sent_events = 0;
    always @(posedge clock_core) begin
        if (event_frame_received) received_events = received_events + 1;
        if (event_frame_dropped) dropped_events = dropped_events + 1;
        if (event_frame_sent) sent_events = sent_events + 1;
    end

    // the transmit mac must never find its fifo empty inside a frame, except in the
    // frame that a core reset cuts
    integer underruns = 0;
    reg     cutting = 1'b0;
    always @(posedge clock_eth_tx)
        if (dut.transmit_mac.underrun && !cutting) underruns = underruns + 1;

    // The drain and the request processor sample these on the core clock, so they may
    // change only on its edges, also when a reset arrives between two edges.
    realtime core_edge = 0.0;
    integer  handshake_between_edges = 0;
    always @(posedge clock_core)
        core_edge = $realtime;
    always @(result_ready or dut.transmit_arbiter.response_done)
        if ($realtime != core_edge) begin
            handshake_between_edges = handshake_between_edges + 1;
            $display("transmit handshake changed between core edges at %0t", $time);
        end

    // the overrun and the discard paths must really be taken
    integer overruns = 0;
    integer discard_cycles = 0;
    always @(posedge clock_eth_rx)
        if (dut.receive_mac.normal_write && !dut.receive_mac.fifo_ready) overruns = overruns + 1;
    always @(posedge clock_core)
        if (dut.transmit_arbiter.state == 2'd3) discard_cycles = discard_cycles + 1;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer bit_index;
        begin
            crc_byte = crc ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_byte = crc_byte[0] ? ((crc_byte >> 1) ^ 32'hEDB88320) : (crc_byte >> 1);
        end
    endfunction

    // register file stub
    reg [31:0] registers [0:4095];
    integer    write_counts [0:4095];
    integer    read_counts [0:4095];
    integer    bus_operations = 0;
    integer    bus_latency = 2;
    integer    bus_wait = 0;
    reg        bus_pending_last = 1'b0;
    reg [43:0] bus_request_last = 44'd0;
    integer    bus_protocol_errors = 0;
    integer    index;

    initial begin
        for (index = 0; index < 4096; index = index + 1) begin
            registers[index] = 32'hA5000000 | index;
            write_counts[index] = 0;
            read_counts[index] = 0;
        end
    end

    always @(posedge clock_core) begin
        reg_ready <= 1'b0;
        // a request may not change or drop before it completes, unless a core reset drops it
        if (bus_pending_last && reset_core_n && (!reg_valid || bus_request_last != {reg_write, reg_address, reg_write_data[30:0]}))
            bus_protocol_errors = bus_protocol_errors + 1;
        bus_pending_last <= reg_valid && !reg_ready;
        bus_request_last <= {reg_write, reg_address, reg_write_data[30:0]};
        if (reg_valid && !reg_ready) begin
            if (bus_wait < bus_latency) begin
                bus_wait = bus_wait + 1;
            end else begin
                bus_wait = 0;
                reg_ready <= 1'b1;
                bus_operations = bus_operations + 1;
                if (reg_write) begin
                    registers[reg_address] = reg_write_data;
                    write_counts[reg_address] = write_counts[reg_address] + 1;
                    reg_read_data <= 32'hDEADBEEF;
                end else begin
                    reg_read_data <= registers[reg_address];
                    read_counts[reg_address] = read_counts[reg_address] + 1;
                end
            end
        end
    end

    // a RESET_CAUSE read returns the low 24 bits of its register, which the register file
    // passes to the port in the cycle before reg_ready
    always @(negedge clock_core)
        cause_returned <= reg_valid && !reg_ready && bus_wait >= bus_latency && !reg_write &&
                          reg_address == 12'h029 ? registers[12'h029][23:0] : 24'd0;

    // held bits fall only after a frame-sent event or just after a core reset, and stay
    // unchanged while the core reset is asserted
    reg [23:0] held_last = 24'd0;
    reg        sent_last = 1'b0;
    reg        reset_last = 1'b0;
    integer    cycles_after_reset = 100;
    integer    held_dropped_unsent = 0;
    integer    held_changed_in_reset = 0;
    always @(negedge clock_core) begin
        cycles_after_reset = reset_core_n ? cycles_after_reset + 1 : 0;
        if ((held_last & ~cause_held) != 24'd0 && !sent_last && cycles_after_reset > 4)
            held_dropped_unsent = held_dropped_unsent + 1;
        if (!reset_core_n && reset_last && cause_held != held_last)
            held_changed_in_reset = held_changed_in_reset + 1;
        held_last = cause_held;
        sent_last = event_frame_sent;
        reset_last = !reset_core_n;
    end

    // host transmitter
    reg [7:0] frame [0:2047];
    integer   frame_length;

    task host_send(input integer length, input corrupt, input integer error_byte);
        integer position;
        reg [31:0] crc;
        reg [7:0] value;
        begin
            crc = 32'hFFFFFFFF;
            for (position = 0; position < length; position = position + 1)
                crc = crc_byte(crc, frame[position]);
            crc = ~crc;
            if (corrupt)
                crc = crc ^ 32'h00010000;
            for (position = -8; position < length + 4; position = position + 1) begin
                if (position < -1)
                    value = 8'h55;
                else if (position == -1)
                    value = 8'hD5;
                else if (position < length)
                    value = frame[position];
                else
                    value = crc[8*(position-length) +: 8];
                @(posedge host_clock);
                rgmii_rxd <= value[3:0];
                rgmii_rx_ctl <= 1'b1;
                @(negedge host_clock);
                rgmii_rxd <= value[7:4];
                rgmii_rx_ctl <= position != error_byte;
            end
            for (position = 0; position < 12; position = position + 1) begin
                @(posedge host_clock);
                rgmii_rxd <= 4'd0;
                rgmii_rx_ctl <= 1'b0;
                @(negedge host_clock);
                rgmii_rx_ctl <= 1'b0;
            end
        end
    endtask

    task put_header(input [47:0] destination, input [15:0] ethertype, input [7:0] kind);
        integer position;
        begin
            for (position = 0; position < 6; position = position + 1) begin
                frame[position] = destination[8*(5-position) +: 8];
                frame[6+position] = HOST_MAC[8*(5-position) +: 8];
            end
            frame[12] = ethertype[15:8];
            frame[13] = ethertype[7:0];
            frame[14] = kind;
        end
    endtask

    // register requests
    reg [7:0]  operation_kind [0:127];
    reg [15:0] operation_address [0:127];
    reg [31:0] operation_data [0:127];
    reg [31:0] expected_data [0:127];

    task build_request(input [47:0] destination, input [15:0] sequence_number, input integer count,
                       input integer operations_present);
        integer operation;
        integer position;
        begin
            put_header(destination, 16'h88B5, 8'h01);
            frame[15] = 8'h00;
            frame[16] = sequence_number[15:8];
            frame[17] = sequence_number[7:0];
            frame[18] = count[15:8];
            frame[19] = count[7:0];
            for (operation = 0; operation < operations_present; operation = operation + 1) begin
                position = 20 + 8 * operation;
                frame[position] = operation_kind[operation];
                frame[position+1] = 8'h00;
                frame[position+2] = operation_address[operation][15:8];
                frame[position+3] = operation_address[operation][7:0];
                frame[position+4] = operation_data[operation][31:24];
                frame[position+5] = operation_data[operation][23:16];
                frame[position+6] = operation_data[operation][15:8];
                frame[position+7] = operation_data[operation][7:0];
            end
            frame_length = 20 + 8 * operations_present;
            for (position = frame_length; position < 60; position = position + 1)
                frame[position] = 8'h00;
            if (frame_length < 60)
                frame_length = 60;
        end
    endtask

    // expected read data from a mirror of the register stub
    reg [31:0] mirror [0:4095];
    task predict(input integer count);
        integer operation;
        begin
            for (operation = 0; operation < count; operation = operation + 1) begin
                if (operation_kind[operation] == 8'd1) begin
                    mirror[operation_address[operation]] = operation_data[operation];
                    expected_data[operation] = operation_data[operation];
                end else begin
                    expected_data[operation] = mirror[operation_address[operation]];
                end
            end
        end
    endtask

    initial begin
        for (index = 0; index < 4096; index = index + 1)
            mirror[index] = 32'hA5000000 | index;
    end

    // host receiver
    reg [7:0]  raw [0:4095];
    integer    raw_length = 0;
    reg        host_in_frame = 1'b0;
    integer    idle_bytes = 100;
    integer    gap_violations = 0;
    integer    line_errors = 0;
    reg [3:0]  low_nibble = 4'd0;
    reg        enable_rise = 1'b0;

    reg [7:0]  card_frames [0:16383];
    integer    card_lengths [0:7];
    reg        card_good [0:7];
    integer    card_written = 0;
    integer    card_read = 0;
    integer    card_bad = 0;
    reg        frame_line_error = 1'b0;
    integer    cut_without_error = 0;

    task finish_frame;
        integer position;
        integer length;
        integer slot;
        reg [31:0] crc;
        reg good;
        begin
            good = raw_length >= 72 && raw[7] == 8'hD5;
            for (position = 0; position < 7; position = position + 1)
                if (raw[position] != 8'h55) good = 1'b0;
            length = raw_length - 12;
            crc = 32'hFFFFFFFF;
            for (position = 8; position < raw_length - 4; position = position + 1)
                crc = crc_byte(crc, raw[position]);
            crc = ~crc;
            if (raw_length >= 12 && crc != {raw[raw_length-1], raw[raw_length-2], raw[raw_length-3], raw[raw_length-4]})
                good = 1'b0;
            if (!good) begin
                card_bad = card_bad + 1;
                if (!frame_line_error) begin
                    cut_without_error = cut_without_error + 1;
                    $display("frame of %0d bytes ended without TX_ER at %0t", raw_length, $time);
                end
            end else begin
                slot = card_written % 8;
                for (position = 0; position < length; position = position + 1)
                    card_frames[slot*2048 + position] = raw[8+position];
                card_lengths[slot] = length;
                card_good[slot] = good;
                card_written = card_written + 1;
            end
        end
    endtask

    // TXC must rise 2 ns after the transmit clock edge that changes the data
    realtime tx_edge = 0.0;
    realtime txc_lag_min = 100.0;
    realtime txc_lag_max = 0.0;
    always @(posedge clock_eth_tx)
        tx_edge = $realtime;
    always @(posedge rgmii_txc) begin
        if ($realtime - tx_edge < txc_lag_min)
            txc_lag_min = $realtime - tx_edge;
        if ($realtime - tx_edge > txc_lag_max)
            txc_lag_max = $realtime - tx_edge;
    end

    always @(posedge rgmii_txc) begin
        low_nibble <= rgmii_txd;
        enable_rise <= rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (enable_rise) begin
            if (!host_in_frame) begin
                host_in_frame = 1'b1;
                raw_length = 0;
                frame_line_error = 1'b0;
                if (idle_bytes < 12)
                    gap_violations = gap_violations + 1;
            end
            if (enable_rise ^ rgmii_tx_ctl) begin
                line_errors = line_errors + 1;
                frame_line_error = 1'b1;
            end
            if (raw_length < 4096)
                raw[raw_length] = {rgmii_txd, low_nibble};
            raw_length = raw_length + 1;
            idle_bytes = 0;
        end else begin
            if (host_in_frame)
                finish_frame;
            host_in_frame = 1'b0;
            idle_bytes = idle_bytes + 1;
        end
    end

    // next frame from the card into current_base and current_length
    integer current_base;
    integer current_length;
    reg     current_ok;

    task next_card_frame(input integer timeout);
        integer waited;
        begin
            waited = 0;
            while (card_read >= card_written && waited < timeout) begin
                @(posedge clock_core);
                waited = waited + 1;
            end
            current_ok = card_read < card_written;
            if (current_ok) begin
                current_base = (card_read % 8) * 2048;
                current_length = card_lengths[card_read % 8];
                card_read = card_read + 1;
            end
        end
    endtask

    function [31:0] card_word(input integer offset);
        card_word = {card_frames[current_base+offset], card_frames[current_base+offset+1],
                     card_frames[current_base+offset+2], card_frames[current_base+offset+3]};
    endfunction

    function [47:0] card_mac_at(input integer offset);
        card_mac_at = {card_word(offset), card_frames[current_base+offset+4], card_frames[current_base+offset+5]};
    endfunction

    // checks one response against the request in operation_* and expected_data
    task check_response(input [15:0] sequence_number, input [7:0] status, input integer count,
                        input [8*64-1:0] name);
        integer operation;
        integer position;
        reg match;
        begin
            next_card_frame(200000);
            check(current_ok, name);
            if (current_ok) begin
                match = card_mac_at(0) == HOST_MAC && card_mac_at(6) == CARD_MAC &&
                        card_frames[current_base+12] == 8'h88 && card_frames[current_base+13] == 8'hB5 &&
                        card_frames[current_base+14] == 8'h02 && card_frames[current_base+15] == status &&
                        card_frames[current_base+16] == sequence_number[15:8] &&
                        card_frames[current_base+17] == sequence_number[7:0] &&
                        card_frames[current_base+18] == 8'd0 && card_frames[current_base+19] == count &&
                        current_length == (20 + 8 * count < 60 ? 60 : 20 + 8 * count);
                for (operation = 0; operation < count; operation = operation + 1) begin
                    position = 20 + 8 * operation;
                    if (card_frames[current_base+position] != operation_kind[operation] ||
                        card_frames[current_base+position+1] != 8'd0 ||
                        card_frames[current_base+position+2] != operation_address[operation][15:8] ||
                        card_frames[current_base+position+3] != operation_address[operation][7:0] ||
                        card_word(position + 4) != expected_data[operation])
                        match = 1'b0;
                end
                for (position = 20 + 8 * count; position < current_length; position = position + 1)
                    if (card_frames[current_base+position] != 8'd0)
                        match = 1'b0;
                check(match, name);
            end
        end
    endtask

    // RESET_CAUSE reads of one operation
    integer cause_reads_before;

    task send_cause_read(input [15:0] sequence_number, input [23:0] bits);
        begin
            registers[12'h029] = {8'd0, bits};
            operation_kind[0] = 0; operation_address[0] = 16'h029; operation_data[0] = 32'h0;
            build_request(CARD_MAC, sequence_number, 1, 1);
            cause_reads_before = read_counts[12'h029];
            host_send(frame_length, 0, -100);
            while (read_counts[12'h029] == cause_reads_before)
                @(posedge clock_core);
        end
    endtask

    task check_cause_response(input [15:0] sequence_number, input [23:0] bits, input [8*64-1:0] name);
        begin
            next_card_frame(200000);
            check(current_ok && card_frames[current_base+14] == 8'h02 &&
                  card_frames[current_base+16] == sequence_number[15:8] &&
                  card_frames[current_base+17] == sequence_number[7:0] && card_word(24) == {8'd0, bits}, name);
        end
    endtask

    task expect_no_frame(input integer cycles, input [8*64-1:0] name);
        integer start;
        begin
            start = card_written;
            repeat (cycles) @(posedge clock_core);
            check(card_written == start, name);
        end
    endtask

    // result frames from the drain side
    reg [7:0] result_frame [0:2047];

    function [7:0] result_byte(input integer position, input integer seed);
        begin
            if (position < 6)
                result_byte = HOST_MAC[8*(5-position) +: 8];
            else if (position < 12)
                result_byte = CARD_MAC[8*(11-position) +: 8];
            else if (position == 12)
                result_byte = 8'h88;
            else if (position == 13)
                result_byte = 8'hB5;
            else if (position == 14)
                result_byte = 8'h10;
            else
                result_byte = (position * 7 + seed) & 8'hFF;
        end
    endfunction

    task send_result(input integer length, input integer seed, input integer stall_mod);
        integer position;
        integer word;
        integer words;
        begin
            for (position = 0; position < length; position = position + 1)
                result_frame[position] = result_byte(position, seed);
            words = (length + 3) / 4;
            // driven and sampled at the falling edge, so that the handshake is read the
            // same way in both simulators
            for (word = 0; word < words; word = word + 1) begin
                @(negedge clock_core);
                if (stall_mod != 0 && (word * 5 + seed) % stall_mod == 0) begin
                    result_valid = 1'b0;
                    repeat ((word + seed) % 4 + 1) @(negedge clock_core);
                end
                result_valid = 1'b1;
                result_data = {result_frame[4*word], result_frame[4*word+1], result_frame[4*word+2], result_frame[4*word+3]};
                result_last = word == words - 1;
                result_bytes = length % 4;
                #1;
                while (!result_ready) begin
                    @(negedge clock_core);
                    #1;
                end
                @(posedge clock_core);
            end
            @(negedge clock_core);
            result_valid = 1'b0;
            result_last = 1'b0;
        end
    endtask

    task check_result(input integer length, input integer seed, input [8*64-1:0] name);
        integer position;
        reg match;
        begin
            next_card_frame(200000);
            check(current_ok, name);
            if (current_ok) begin
                match = current_length == (length < 60 ? 60 : length);
                if (!match)
                    $display("result length %0d, expected %0d", current_length, length);
                for (position = 0; position < current_length; position = position + 1)
                    if (match && card_frames[current_base+position] != (position < length ? result_byte(position, seed) : 8'h00)) begin
                        $display("result byte %0d is %h", position, card_frames[current_base+position]);
                        match = 1'b0;
                    end
                check(match, name);
            end
        end
    endtask

    // mdio phy stub, clause 22
    reg [15:0] phy_registers [0:31];
    reg        phy_drive_enable = 1'b0;
    reg        phy_drive_value = 1'b1;
    assign mdio_line = mdio_output_enable ? mdio_out : (phy_drive_enable ? phy_drive_value : 1'b1);

    integer    phy_ones = 0;
    integer    phy_position = -1;
    reg [13:0] phy_header = 14'd0;
    reg [15:0] phy_data = 16'd0;
    reg [15:0] phy_shift = 16'd0;
    integer    phy_writes = 0;
    integer    phy_reads = 0;
    integer    mdio_errors = 0;
    realtime   last_rise = 0.0;
    realtime   shortest_period = 1.0e9;

    initial begin
        for (index = 0; index < 32; index = index + 1)
            phy_registers[index] = 16'h1000 | index[15:0];
    end

    always @(posedge mdio_mdc) begin
        if (last_rise > 0.0 && $realtime - last_rise < shortest_period)
            shortest_period = $realtime - last_rise;
        last_rise = $realtime;
        if (mdio_output_enable && phy_drive_enable)
            mdio_errors = mdio_errors + 1;

        if (phy_position < 0) begin
            if (mdio_line)
                phy_ones = phy_ones + 1;
            else if (phy_ones >= 32)
                phy_position = 0;
            else
                phy_ones = 0;
        end else begin
            phy_position = phy_position + 1;
            // positions count from the first start bit
            if (phy_position == 1 && !mdio_line) begin
                mdio_errors = mdio_errors + 1;
                phy_position = -1;
                phy_ones = 0;
            end else if (phy_position >= 2 && phy_position <= 13) begin
                phy_header = {phy_header[12:0], mdio_line};
            end else if (phy_position == 14) begin
                if (phy_header[11:10] == 2'b10) begin
                    if (mdio_output_enable) mdio_errors = mdio_errors + 1;
                    phy_shift = phy_registers[phy_header[4:0]];
                    #100 phy_drive_enable = 1'b1;
                    phy_drive_value = 1'b0;
                end else if (!mdio_line) begin
                    mdio_errors = mdio_errors + 1;
                end
            end else if (phy_position == 15) begin
                if (phy_header[11:10] == 2'b10) begin
                    #100 phy_drive_value = phy_shift[15];
                    phy_shift = {phy_shift[14:0], 1'b0};
                end else if (mdio_line) begin
                    mdio_errors = mdio_errors + 1;
                end
            end else if (phy_position >= 16 && phy_position <= 31) begin
                if (phy_header[11:10] == 2'b10) begin
                    if (phy_position == 31) begin
                        #100 phy_drive_enable = 1'b0;
                        phy_reads = phy_reads + 1;
                    end else begin
                        #100 phy_drive_value = phy_shift[15];
                        phy_shift = {phy_shift[14:0], 1'b0};
                    end
                end else begin
                    phy_data = {phy_data[14:0], mdio_line};
                    if (phy_position == 31) begin
                        phy_registers[phy_header[4:0]] = phy_data;
                        phy_writes = phy_writes + 1;
                    end
                end
                if (phy_position == 31) begin
                    phy_position = -1;
                    phy_ones = 0;
                end
            end
        end
    end

    task mdio_access(input write, input [4:0] phy, input [4:0] register, input [15:0] data);
        integer waited;
        begin
            @(posedge clock_core);
            mdio_start <= 1'b1;
            mdio_write <= write;
            mdio_phy <= phy;
            mdio_register <= register;
            mdio_write_data <= data;
            @(posedge clock_core);
            mdio_start <= 1'b0;
            @(posedge clock_core);
            waited = 0;
            while (mdio_busy && waited < 100000) begin
                @(posedge clock_core);
                waited = waited + 1;
            end
        end
    endtask

    task pulse_reset(input integer which);
        begin
            case (which)
                0: reset_core_n = 1'b0;
                1: reset_eth_rx_n = 1'b0;
                default: begin
                    stop_eth_tx_n = 1'b0;
                    #(STOP_LEAD);
                    reset_eth_tx_n = 1'b0;
                end
            endcase
            #640;
            reset_core_n = 1'b1;
            reset_eth_rx_n = 1'b1;
            if (!stop_eth_tx_n) begin
                stop_eth_tx_n = 1'b1;
                #(STOP_LEAD);
            end
            reset_eth_tx_n = 1'b1;
        end
    endtask

    // scenario
    integer operation;
    integer writes_before;
    integer reads_before;
    integer operations_before;
    integer dropped_before;
    integer sent_before;
    integer length;
    integer line_errors_before;
    integer line_errors_cut = 0;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("ethernet_port_tb.vcd");
            $dumpvars(0, ethernet_port_tb);
        end
        #100;
        reset_core_n = 1'b1;
        reset_eth_rx_n = 1'b1;
        stop_eth_tx_n = 1'b1;
        reset_eth_tx_n = 1'b1;
        repeat (20) @(posedge clock_core);

        check(!phy_reset_n, "phy reset held after configuration");
        check(!host_known, "no host before the first request");
        repeat (300) @(posedge clock_core);
        check(phy_reset_n, "phy reset released");

        // reads and writes
        operation_kind[0] = 1; operation_address[0] = 16'h002; operation_data[0] = 32'h12345678;
        operation_kind[1] = 0; operation_address[1] = 16'h002; operation_data[1] = 32'h0;
        operation_kind[2] = 0; operation_address[2] = 16'h000; operation_data[2] = 32'h0;
        operation_kind[3] = 1; operation_address[3] = 16'h040; operation_data[3] = 32'hCAFEF00D;
        operation_kind[4] = 0; operation_address[4] = 16'h040; operation_data[4] = 32'h0;
        predict(5);
        build_request(CARD_MAC, 16'h0101, 5, 5);
        host_send(frame_length, 0, -100);
        check_response(16'h0101, 8'd0, 5, "read and write response");
        check(registers[12'h002] == 32'h12345678 && write_counts[12'h002] == 1, "write reached the register file");
        check(host_known && host_mac == HOST_MAC, "host address learned");

        // repeated sequence number
        writes_before = write_counts[12'h002];
        reads_before = read_counts[12'h000];
        operations_before = bus_operations;
        host_send(frame_length, 0, -100);
        check_response(16'h0101, 8'd0, 5, "stored response for a repeated sequence number");
        check(write_counts[12'h002] == writes_before && read_counts[12'h000] == reads_before &&
              bus_operations == operations_before, "no operation repeated");

        // largest request, with a slow register file
        bus_latency = 5;
        for (operation = 0; operation < 64; operation = operation + 1) begin
            operation_kind[operation] = operation % 3 == 0 ? 8'd1 : 8'd0;
            operation_address[operation] = 16'h100 | (operation % 7);
            operation_data[operation] = 32'h5000_0000 + operation * 32'h01010101;
        end
        predict(64);
        build_request(CARD_MAC, 16'h0102, 64, 64);
        host_send(frame_length, 0, -100);
        check_response(16'h0102, 8'd0, 64, "64 operations in order");
        bus_latency = 0;

        // one operation, padded on the wire
        operation_kind[0] = 0; operation_address[0] = 16'h0FFF; operation_data[0] = 32'h0;
        predict(1);
        build_request(CARD_MAC, 16'h0103, 1, 1);
        host_send(frame_length, 0, -100);
        check_response(16'h0103, 8'd0, 1, "single read response");

        // malformed requests
        operations_before = bus_operations;
        operation_kind[0] = 1; operation_address[0] = 16'h002; operation_data[0] = 32'h0BADF00D;
        operation_kind[1] = 2; operation_address[1] = 16'h002; operation_data[1] = 32'h0;
        build_request(CARD_MAC, 16'h0104, 2, 2);
        host_send(frame_length, 0, -100);
        check_response(16'h0104, 8'd1, 0, "unknown operation code is malformed");
        build_request(CARD_MAC, 16'h0105, 0, 0);
        host_send(frame_length, 0, -100);
        check_response(16'h0105, 8'd1, 0, "zero count is malformed");
        operation_kind[1] = 0;
        build_request(CARD_MAC, 16'h0106, 65, 2);
        host_send(frame_length, 0, -100);
        check_response(16'h0106, 8'd1, 0, "count of 65 is malformed");
        build_request(CARD_MAC, 16'h0107, 9, 2);
        host_send(frame_length, 0, -100);
        check_response(16'h0107, 8'd1, 0, "frame shorter than its count is malformed");
        operation_address[1] = 16'h1002;
        build_request(CARD_MAC, 16'h0108, 2, 2);
        host_send(frame_length, 0, -100);
        check_response(16'h0108, 8'd1, 0, "address above 0xFFF is malformed");
        check(bus_operations == operations_before && registers[12'h002] == 32'h12345678,
              "malformed requests execute nothing");

        // a malformed request is not stored, so its sequence number can be reused
        operation_kind[0] = 1; operation_address[0] = 16'h003; operation_data[0] = 32'h00000108;
        predict(1);
        build_request(CARD_MAC, 16'h0108, 1, 1);
        host_send(frame_length, 0, -100);
        check_response(16'h0108, 8'd0, 1, "good request after a malformed one");

        // frames that are dropped
        dropped_before = dropped_events;
        operations_before = bus_operations;
        operation_kind[0] = 1; operation_address[0] = 16'h004; operation_data[0] = 32'h00000109;
        predict(1);
        build_request(CARD_MAC, 16'h0109, 1, 1);
        host_send(frame_length, 1, -100);
        expect_no_frame(3000, "no response to a bad FCS");
        host_send(frame_length, 0, 30);
        expect_no_frame(3000, "no response to a receive error");
        build_request(OTHER_MAC, 16'h0109, 1, 1);
        host_send(frame_length, 0, -100);
        expect_no_frame(3000, "no response to another address");
        build_request(CARD_MAC, 16'h0109, 1, 1);
        frame[13] = 8'hB6;
        host_send(frame_length, 0, -100);
        expect_no_frame(3000, "no response to another EtherType");
        build_request(CARD_MAC, 16'h0109, 1, 1);
        frame[14] = 8'h10;
        host_send(frame_length, 0, -100);
        expect_no_frame(3000, "no response to another kind");
        build_request(CARD_MAC, 16'h0109, 1, 1);
        host_send(40, 0, -100);
        expect_no_frame(3000, "no response to a runt");
        check(bus_operations == operations_before, "dropped frames execute nothing");
        check(dropped_events == dropped_before + 6, "six drop events");
        build_request(48'hFFFF_FFFF_FFFF, 16'h0109, 1, 1);
        host_send(frame_length, 0, -100);
        check_response(16'h0109, 8'd0, 1, "broadcast request answered");

        // result frames
        repeat (20) @(posedge clock_core);
        sent_before = sent_events;
        fork
            send_result(30, 1, 0);
            check_result(30, 1, "short result frame padded");
        join
        for (length = 61; length <= 64; length = length + 1) begin
            fork
                send_result(length, length, 3);
                check_result(length, length, "result frame of every last word size");
            join
        end
        fork
            send_result(1514, 3, 4);
            check_result(1514, 3, "longest result frame with stalls");
        join
        fork
            begin
                send_result(200, 4, 0);
                send_result(300, 5, 0);
                send_result(100, 6, 0);
            end
            begin
                check_result(200, 4, "back to back result 1");
                check_result(300, 5, "back to back result 2");
                check_result(100, 6, "back to back result 3");
            end
        join
        repeat (200) @(posedge clock_core);
        check(sent_events == sent_before + 9, "sent events");

        // a request while results stream
        operation_kind[0] = 0; operation_address[0] = 16'h002; operation_data[0] = 32'h0;
        predict(1);
        build_request(CARD_MAC, 16'h010A, 1, 1);
        fork
            begin
                send_result(1000, 7, 0);
                send_result(1000, 8, 0);
            end
            host_send(frame_length, 0, -100);
        join
        next_card_frame(200000);
        check(current_ok && card_frames[current_base+14] == 8'h10, "result frame first");
        next_card_frame(200000);
        check(current_ok && card_frames[current_base+14] != 8'h10, "response between result frames");
        next_card_frame(200000);
        check(current_ok && card_frames[current_base+14] == 8'h10, "second result frame after the response");

        // mdio
        mdio_access(1'b1, 5'd1, 5'd4, 16'hABCD);
        check(phy_writes == 1 && phy_registers[4] == 16'hABCD, "mdio write");
        mdio_access(1'b0, 5'd1, 5'd2, 16'h0000);
        check(phy_reads == 1 && mdio_read_data == 16'h1002, "mdio read");
        mdio_access(1'b0, 5'd1, 5'd4, 16'h0000);
        check(mdio_read_data == 16'hABCD, "mdio read back");
        check(mdio_errors == 0, "mdio frame format");
        check(shortest_period >= 400.0, "mdc at most 2.5 MHz");

        // receive reset in the middle of a request
        operations_before = bus_operations;
        operation_kind[0] = 1; operation_address[0] = 16'h005; operation_data[0] = 32'h0000010B;
        predict(1);
        build_request(CARD_MAC, 16'h010B, 1, 1);
        fork
            host_send(frame_length, 0, -100);
            begin
                #300;
                pulse_reset(1);
            end
        join
        expect_no_frame(3000, "frame cut by a receive reset is dropped");
        check(bus_operations == operations_before, "cut frame executes nothing");
        host_send(frame_length, 0, -100);
        check_response(16'h010B, 8'd0, 1, "request right after a receive reset");
        host_send(frame_length, 0, -100);
        check_response(16'h010B, 8'd0, 1, "stored response kept over a receive reset");
        check(write_counts[12'h005] == 1, "write done once over a receive reset");

        // transmit reset while a frame is on the wire
        fork
            send_result(1200, 9, 0);
            begin
                wait (host_in_frame);
                #2000;
                line_errors_before = line_errors;
                pulse_reset(2);
            end
        join
        expect_no_frame(3000, "frame cut on the wire is not received whole");
        check(card_bad == 1, "one cut frame seen by the host");
        check(line_errors == line_errors_before + 1, "frame cut by a transmit reset ends with one TX_ER byte");
        line_errors_cut = line_errors_cut + line_errors - line_errors_before;
        fork
            send_result(100, 10, 0);
            check_result(100, 10, "result right after a transmit reset");
        join

        // transmit reset while the drain is inside a frame
        fork
            send_result(1200, 11, 2);
            begin
                #1000;
                pulse_reset(2);
            end
        join
        expect_no_frame(3000, "result frame cut by a transmit reset is dropped");
        check(discard_cycles > 0, "tail of the cut result frame discarded");
        fork
            send_result(80, 12, 0);
            check_result(80, 12, "result after the cut one");
        join

        // transmit reset cuts a response, and the retry gets the stored one
        for (operation = 0; operation < 40; operation = operation + 1) begin
            operation_kind[operation] = operation == 0 ? 8'd1 : 8'd0;
            operation_address[operation] = 16'h006;
            operation_data[operation] = 32'h0000010E;
        end
        predict(40);
        build_request(CARD_MAC, 16'h010E, 40, 40);
        fork
            host_send(frame_length, 0, -100);
            begin
                wait (host_in_frame);
                #1000;
                line_errors_before = line_errors;
                pulse_reset(2);
            end
        join
        expect_no_frame(3000, "response cut by a transmit reset");
        check(card_bad == 2, "cut response seen by the host");
        check(line_errors == line_errors_before + 1, "response cut by a transmit reset ends with one TX_ER byte");
        line_errors_cut = line_errors_cut + line_errors - line_errors_before;
        host_send(frame_length, 0, -100);
        check_response(16'h010E, 8'd0, 40, "retry after a cut response");
        check(write_counts[12'h006] == 1 && read_counts[12'h006] == 39, "cut response not executed again");

        // core reset forgets the stored response
        pulse_reset(0);
        check(!host_known, "core reset forgets the host");
        writes_before = write_counts[12'h005];
        operation_kind[0] = 1; operation_address[0] = 16'h005; operation_data[0] = 32'h0000010B;
        predict(1);
        build_request(CARD_MAC, 16'h010B, 1, 1);
        host_send(frame_length, 0, -100);
        check_response(16'h010B, 8'd0, 1, "request right after a core reset");
        check(write_counts[12'h005] == writes_before + 1, "same sequence number runs after a core reset");

        // core reset while a result frame is on the wire
        fork
            send_result(1200, 13, 0);
            begin
                // at this time the MAC runs out of words before its flush arrives
                wait (host_in_frame);
                #2012;
                cutting = 1'b1;
                line_errors_before = line_errors;
                pulse_reset(0);
            end
        join
        expect_no_frame(3000, "frame cut by a core reset is not received whole");
        cutting = 1'b0;
        check(card_bad == 3, "one frame cut by the core reset");
        check(line_errors == line_errors_before + 1, "frame cut by a core reset ends with one TX_ER byte");
        line_errors_cut = line_errors_cut + line_errors - line_errors_before;
        operation_kind[0] = 0; operation_address[0] = 16'h002; operation_data[0] = 32'h0;
        predict(1);
        build_request(CARD_MAC, 16'h010F, 1, 1);
        host_send(frame_length, 0, -100);
        check_response(16'h010F, 8'd0, 1, "response whole after a core reset cut a frame");
        fork
            send_result(200, 14, 0);
            check_result(200, 14, "result whole after a core reset cut a frame");
        join

        // receive fifo overrun while the register file stalls
        bus_latency = 20000;
        operation_kind[0] = 0; operation_address[0] = 16'h002; operation_data[0] = 32'h0;
        predict(1);
        build_request(CARD_MAC, 16'h010C, 1, 1);
        host_send(frame_length, 0, -100);
        dropped_before = dropped_events;
        put_header(OTHER_MAC, 16'h0800, 8'h45);
        for (index = 15; index < 1500; index = index + 1)
            frame[index] = index[7:0];
        host_send(1500, 0, -100);
        host_send(1500, 0, -100);
        host_send(1500, 0, -100);
        check_response(16'h010C, 8'd0, 1, "request served during an overrun");
        bus_latency = 0;
        repeat (2000) @(posedge clock_core);
        check(overruns > 0 && dropped_events == dropped_before + 2, "overrun frame dropped whole");
        operation_kind[0] = 0; operation_address[0] = 16'h003; operation_data[0] = 32'h0;
        predict(1);
        build_request(CARD_MAC, 16'h010D, 1, 1);
        host_send(frame_length, 0, -100);
        check_response(16'h010D, 8'd0, 1, "request after an overrun");

        // RESET_CAUSE bits held from the read until their response has been sent
        check(cause_held == 24'd0, "no cause held before any RESET_CAUSE read");
        registers[12'h029] = 32'h00040000;
        operation_kind[0] = 0; operation_address[0] = 16'h029; operation_data[0] = 32'h0;
        build_request(CARD_MAC, 16'h0110, 1, 1);
        fork
            host_send(frame_length, 0, -100);
            begin
                wait (cause_returned != 24'd0);
                @(posedge clock_core);
                #1;
                check(cause_held == 24'h040000, "cause held from the cycle that ends the read");
                wait (host_in_frame);
                check(cause_held == 24'h040000, "cause held while its response is on the wire");
            end
        join
        check_cause_response(16'h0110, 24'h040000, "RESET_CAUSE response");
        repeat (20) @(posedge clock_core);
        check(cause_held == 24'd0, "cause let go once its response has been sent");

        // a later read in the card keeps only its own bits
        fork
            send_result(1514, 15, 0);
            begin
                wait (host_in_frame);
                send_cause_read(16'h0111, 24'h040000);
                send_cause_read(16'h0112, 24'h000004);
                check(cause_held == 24'h040004, "causes of two responses behind a result frame");
            end
        join
        check_result(1514, 15, "result frame ahead of two RESET_CAUSE responses");
        check_cause_response(16'h0111, 24'h040000, "first of two RESET_CAUSE responses");
        repeat (20) @(posedge clock_core);
        check(cause_held == 24'h000004, "causes let go with their response, a later read in the card");
        check_cause_response(16'h0112, 24'h000004, "second of two RESET_CAUSE responses");
        repeat (20) @(posedge clock_core);
        check(cause_held == 24'd0, "causes let go after the second response");

        // a result frame queued while the request executes does not carry its causes
        registers[12'h029] = 32'h00000400;
        operation_kind[0] = 0; operation_address[0] = 16'h029; operation_data[0] = 32'h0;
        operation_kind[1] = 0; operation_address[1] = 16'h002; operation_data[1] = 32'h0;
        build_request(CARD_MAC, 16'h0118, 2, 2);
        cause_reads_before = read_counts[12'h029];
        fork
            host_send(frame_length, 0, -100);
            begin
                while (read_counts[12'h029] == cause_reads_before)
                    @(posedge clock_core);
                bus_latency = 20000;
                send_result(300, 18, 0);
                bus_latency = 0;
            end
        join
        check_result(300, 18, "result frame queued inside a RESET_CAUSE request");
        repeat (20) @(posedge clock_core);
        check(cause_held == 24'h000400, "cause not let go with a result frame queued after the read");
        next_card_frame(200000);
        check(current_ok && card_frames[current_base+17] == 8'h18, "response after the result frame");
        repeat (20) @(posedge clock_core);
        check(cause_held == 24'd0, "cause let go with its own response");

        // the same bit read again is let go with the later response
        fork
            send_result(1514, 16, 0);
            begin
                wait (host_in_frame);
                send_cause_read(16'h0113, 24'h000020);
                send_cause_read(16'h0114, 24'h000020);
            end
        join
        check_result(1514, 16, "result frame ahead of two reads of one cause");
        check_cause_response(16'h0113, 24'h000020, "first read of one cause");
        repeat (20) @(posedge clock_core);
        check(cause_held == 24'h000020, "cause read again stays held after the first response");
        check_cause_response(16'h0114, 24'h000020, "second read of one cause");
        repeat (20) @(posedge clock_core);
        check(cause_held == 24'd0, "cause read again let go with the second response");

        // core reset while the request that read the cause is still executing
        registers[12'h029] = 32'h00000200;
        operation_kind[0] = 0; operation_address[0] = 16'h029; operation_data[0] = 32'h0;
        operation_kind[1] = 0; operation_address[1] = 16'h002; operation_data[1] = 32'h0;
        build_request(CARD_MAC, 16'h0115, 2, 2);
        cause_reads_before = read_counts[12'h029];
        fork
            host_send(frame_length, 0, -100);
            begin
                while (read_counts[12'h029] == cause_reads_before)
                    @(posedge clock_core);
                bus_latency = 20000;
                repeat (5) @(posedge clock_core);
                check(cause_held == 24'h000200, "cause held while its request executes");
                pulse_reset(0);
                bus_latency = 0;
                check(held_last == 24'h000200, "cause held until the end of a core reset");
                repeat (10) @(posedge clock_core);
                check(cause_held == 24'd0, "held cause cleared after the core reset");
            end
        join
        expect_no_frame(3000, "no response from a request cut by a core reset");

        // core reset while the response waits behind a result frame on the wire
        fork
            send_result(1200, 17, 0);
            begin
                wait (host_in_frame);
                send_cause_read(16'h0116, 24'h002000);
                repeat (5) @(posedge clock_core);
                check(cause_held == 24'h002000, "cause of a queued response held");
                cutting = 1'b1;
                line_errors_before = line_errors;
                pulse_reset(0);
                check(held_last == 24'h002000, "cause of a queued response held through a core reset");
            end
        join
        expect_no_frame(3000, "frames in the card lost in a core reset");
        cutting = 1'b0;
        check(card_bad == 4, "result frame cut by the core reset");
        check(line_errors == line_errors_before + 1, "core reset behind a response ends the frame with TX_ER");
        line_errors_cut = line_errors_cut + line_errors - line_errors_before;
        check(cause_held == 24'd0, "cause of a lost response cleared after the core reset");

        // a response cut by a transmit reset keeps its causes until the retry has been sent
        for (operation = 0; operation < 40; operation = operation + 1) begin
            operation_kind[operation] = 8'd0;
            operation_address[operation] = operation == 0 ? 16'h029 : 16'h006;
            operation_data[operation] = 32'h0;
        end
        registers[12'h029] = 32'h00100000;
        build_request(CARD_MAC, 16'h0117, 40, 40);
        fork
            host_send(frame_length, 0, -100);
            begin
                wait (host_in_frame);
                #1000;
                line_errors_before = line_errors;
                pulse_reset(2);
            end
        join
        expect_no_frame(3000, "response with a cause cut by a transmit reset");
        check(card_bad == 5, "cut response with a cause seen by the host");
        line_errors_cut = line_errors_cut + line_errors - line_errors_before;
        check(cause_held == 24'h100000, "cause of a response cut by a transmit reset stays held");
        host_send(frame_length, 0, -100);
        check_cause_response(16'h0117, 24'h100000, "retry of the cut response with a cause");
        repeat (20) @(posedge clock_core);
        check(cause_held == 24'd0, "cause let go once the retry has been sent");
        check(held_dropped_unsent == 0, "held causes fall only after a frame has been sent");
        check(held_changed_in_reset == 0, "held causes unchanged during a core reset");

        // whole run
        check(gap_violations == 0, "inter-frame gap of 12 bytes");
        check(line_errors == line_errors_cut, "no TX_ER but in the frames cut by resets");
        check(cut_without_error == 0, "no frame cut without TX_ER");
        check(underruns == 0, "no transmit underrun");
        check(handshake_between_edges == 0, "result_ready and response_done change only on core edges");
        check(bus_protocol_errors == 0, "register bus requests held until ready");
        check(card_bad == 5, "no bad frame from the card but the five cut ones");
        check(txc_lag_min > 1.999 && txc_lag_max < 2.001, "TXC rises 2 ns after the data clock edge");

        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    initial begin
        #20000000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

endmodule
