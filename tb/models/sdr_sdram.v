`timescale 1ns / 1ps
// the full-size runs define SDR_SDRAM_ALL_ROWS, so that every row of the device can be written
module sdr_sdram #(
`ifdef SDR_SDRAM_ALL_ROWS
    parameter ROW_SLOTS = 32768,
`else
    parameter ROW_SLOTS = 2048,
`endif
    parameter INIT_REFRESHES = 8,
    parameter T_MRD = 2,
    parameter real T_INIT = 200000.0,
    parameter real T_RCD = 20.0,
    parameter real T_RP = 20.0,
    parameter real T_RC = 70.0,
    parameter real T_RAS = 45.0,
    parameter real T_WR = 15.0,
    parameter real T_RFC = 70.0,
    parameter real T_RRD = 15.0,
    parameter real T_REFRESH = 64000000.0,
    parameter real T_AC2 = 6.0,
    parameter real T_AC3 = 5.4,
    parameter real T_OH = 2.7,
    parameter real T_LZ = 1.0,
    parameter real T_HZ = 6.0,
    parameter real T_IS = 1.5,
    parameter real T_IH = 0.8
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    inout  wire [15:0] dq
);

    localparam ROWS = 8192;
    localparam COLUMNS = 512;

    localparam [3:0] NOP = 4'b0111;
    localparam [3:0] ACTIVE = 4'b0011;
    localparam [3:0] READ = 4'b0101;
    localparam [3:0] WRITE = 4'b0100;
    localparam [3:0] TERMINATE = 4'b0110;
    localparam [3:0] PRECHARGE = 4'b0010;
    localparam [3:0] REFRESH = 4'b0001;
    localparam [3:0] LOAD_MODE = 4'b0000;

    // counters read by testbenches
    integer errors = 0;
    integer activates = 0;
    integer reads = 0;
    integer writes = 0;
    integer refreshes = 0;
    integer precharge_alls = 0;
    integer mode_loads = 0;
    realtime last_refresh_time = -1.0e9;
    realtime last_precharge_all_time = -1.0e9;
    realtime last_mode_time = -1.0e9;
    realtime last_activate_time = -1.0e9;

    // storage, allocated by row on first write
    reg [15:0] storage [0:ROW_SLOTS*COLUMNS-1];
    integer    slot_of_row [0:4*ROWS-1];
    realtime   restored [0:4*ROWS-1];
    integer    slots_used = 0;

    // mode and power-up state
    integer cas_latency = 0;
    reg     mode_set = 1'b0;
    reg     init_precharged = 1'b0;
    integer init_refreshes = 0;
    integer edge_count = 0;
    integer mode_edge = -100;
    integer refresh_row = 0;

    // banks
    reg [3:0]  bank_active = 4'b0000;
    reg [12:0] open_row [0:3];
    realtime   activate_time [0:3];
    realtime   precharge_time [0:3];
    realtime   write_time [0:3];
    integer    last_column [0:3];

    // read output, index 0 is driven on this edge
    reg        output_valid [0:3];
    reg [15:0] output_word [0:3];
    reg [1:0]  dqm_last = 2'b11;
    reg [15:0] drive_data = 16'h0000;
    reg [1:0]  drive_enable = 2'b00;
    reg [15:0] drive_expected = 16'hzzzz;
    reg        driving = 1'b0;

    assign dq[7:0] = drive_enable[0] ? drive_data[7:0] : 8'hzz;
    assign dq[15:8] = drive_enable[1] ? drive_data[15:8] : 8'hzz;

    // input timing
    realtime clock_time = -1.0e9;
    realtime control_change = -1.0e9;
    realtime data_change = -1.0e9;
    reg      write_edge = 1'b0;

    integer index;
    initial begin
        for (index = 0; index < 4*ROWS; index = index + 1) begin
            slot_of_row[index] = -1;
            restored[index] = 0.0;
        end
        for (index = 0; index < 4; index = index + 1) begin
            open_row[index] = 0;
            activate_time[index] = -1.0e9;
            precharge_time[index] = -1.0e9;
            write_time[index] = -1.0e9;
            last_column[index] = -1;
            output_valid[index] = 1'b0;
            output_word[index] = 16'hxxxx;
        end
    end

    task fail(input [8*48-1:0] what, input real value);
        begin
            errors = errors + 1;
            $display("ERROR %m at %0.3f ns: %0s (%0.3f)", $realtime, what, value);
        end
    endtask

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        control_change = $realtime;
        if (edge_count > 0 && control_change - clock_time < T_IH - 0.001)
            fail("hold of command, address or DQM", control_change - clock_time);
    end

    always @(dq) begin
        if (!driving) begin
            data_change = $realtime;
            if (write_edge && data_change - clock_time < T_IH - 0.001)
                fail("hold of write data", data_change - clock_time);
        end
    end

    // one row of one bank
    function integer row_key(input [1:0] bank, input [12:0] row);
        row_key = {bank, row};
    endfunction

    task store(input [1:0] bank, input [12:0] row, input [8:0] column, input [15:0] value, input [1:0] mask);
        integer key;
        integer slot;
        begin
            key = row_key(bank, row);
            if (slot_of_row[key] < 0) begin
                if (slots_used == ROW_SLOTS) begin
                    fail("model storage full, rows", slots_used);
                end else begin
                    slot_of_row[key] = slots_used;
                    for (index = 0; index < COLUMNS; index = index + 1)
                        storage[slots_used*COLUMNS + index] = 16'hxxxx;
                    slots_used = slots_used + 1;
                end
            end
            slot = slot_of_row[key];
            if (slot >= 0) begin
                if (!mask[0])
                    storage[slot*COLUMNS + column][7:0] = value[7:0];
                if (!mask[1])
                    storage[slot*COLUMNS + column][15:8] = value[15:8];
            end
        end
    endtask

    function [15:0] fetch(input [1:0] bank, input [12:0] row, input [8:0] column);
        integer key;
        begin
            key = row_key(bank, row);
            if (slot_of_row[key] < 0)
                fetch = 16'hxxxx;
            else
                fetch = storage[slot_of_row[key]*COLUMNS + column];
        end
    endfunction

    // data in a row not restored by ACTIVE or AUTO REFRESH within T_REFRESH is lost
    task check_retention(input [1:0] bank, input [12:0] row);
        integer key;
        integer slot;
        begin
            key = row_key(bank, row);
            if ($realtime - restored[key] > T_REFRESH && slot_of_row[key] >= 0) begin
                fail("row not refreshed in time, ns since", $realtime - restored[key]);
                slot = slot_of_row[key];
                for (index = 0; index < COLUMNS; index = index + 1)
                    storage[slot*COLUMNS + index] = 16'hxxxx;
            end
            restored[key] = $realtime;
        end
    endtask

    reg [3:0] command;
    realtime  now;
    integer   bank;
    integer   latency;
    reg [15:0] word;

    always @(posedge clk) begin
        now = $realtime;
        clock_time = now;
        edge_count = edge_count + 1;
        command = cke ? {cs_n, ras_n, cas_n, we_n} : 4'b1111;
        write_edge = 1'b0;

        if (cke && now - control_change < T_IS - 0.001)
            fail("setup of command, address or DQM", now - control_change);

        // read output pipeline
        for (index = 0; index < 3; index = index + 1) begin
            output_valid[index] = output_valid[index+1];
            output_word[index] = output_word[index+1];
        end
        output_valid[3] = 1'b0;

        if (driving && dq !== drive_expected)
            fail("DQ contention while the device drives", 0.0);

        if (command[3] == 1'b0 && command != NOP) begin
            if (now < T_INIT)
                fail("command before the power-up wait, ns", now);
            if (edge_count - mode_edge < T_MRD)
                fail("tMRD, cycles", edge_count - mode_edge);
        end

        case (command)
            ACTIVE: begin
                bank = ba;
                activates = activates + 1;
                if (!mode_set)
                    fail("ACTIVE before the mode register is loaded", 0.0);
                if (bank_active[bank])
                    fail("ACTIVE to an active bank", bank);
                if (now - precharge_time[bank] < T_RP - 0.001)
                    fail("tRP before ACTIVE", now - precharge_time[bank]);
                if (now - activate_time[bank] < T_RC - 0.001)
                    fail("tRC", now - activate_time[bank]);
                if (now - last_refresh_time < T_RFC - 0.001)
                    fail("tRFC before ACTIVE", now - last_refresh_time);
                if (now - last_activate_time < T_RRD - 0.001)
                    fail("tRRD", now - last_activate_time);
                check_retention(ba, a);
                bank_active[bank] = 1'b1;
                last_column[bank] = -1;
                open_row[bank] = a;
                activate_time[bank] = now;
                last_activate_time = now;
            end

            READ, WRITE: begin
                bank = ba;
                if (!bank_active[bank])
                    fail("READ or WRITE to an idle bank", bank);
                if (now - activate_time[bank] < T_RCD - 0.001)
                    fail("tRCD", now - activate_time[bank]);
                if (a[10])
                    fail("auto precharge is not modelled", 0.0);
                // The simulation stops on a column at or below the one before in the same
                // activation. The controller opens a row for each command and steps the column
                // by one, so such a burst has run past column 511 and wrapped inside its row.
                if (bank_active[bank] && last_column[bank] >= 0 && a[8:0] <= last_column[bank])
                    $fatal(1, "%m at %0.3f ns: burst wrapped inside row %0d of bank %0d, column %0d after %0d",
                        $realtime, open_row[bank], bank, a[8:0], last_column[bank]);
                last_column[bank] = a[8:0];
                if (command == WRITE) begin
                    writes = writes + 1;
                    write_edge = 1'b1;
                    if (now - data_change < T_IS - 0.001)
                        fail("setup of write data", now - data_change);
                    if ((!dqm[0] && ^dq[7:0] === 1'bx) || (!dqm[1] && ^dq[15:8] === 1'bx))
                        fail("WRITE with undriven or unknown data", 0.0);
                    store(ba, open_row[bank], a[8:0], dq, dqm);
                    write_time[bank] = now;
                end else begin
                    reads = reads + 1;
                    latency = cas_latency;
                    output_valid[latency-1] = 1'b1;
                    output_word[latency-1] = fetch(ba, open_row[bank], a[8:0]);
                end
            end

            TERMINATE: ;

            PRECHARGE: begin
                if (a[10]) begin
                    precharge_alls = precharge_alls + 1;
                    last_precharge_all_time = now;
                    if (!mode_set && now >= T_INIT)
                        init_precharged = 1'b1;
                end
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    if ((a[10] || ba == bank) && bank_active[bank]) begin
                        if (now - activate_time[bank] < T_RAS - 0.001)
                            fail("tRAS", now - activate_time[bank]);
                        if (write_time[bank] > activate_time[bank] && now - write_time[bank] < T_WR - 0.001)
                            fail("tWR", now - write_time[bank]);
                        bank_active[bank] = 1'b0;
                        precharge_time[bank] = now;
                    end
                end
            end

            REFRESH: begin
                refreshes = refreshes + 1;
                if (bank_active != 4'b0000)
                    fail("AUTO REFRESH with a bank active", bank_active);
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    if (now - precharge_time[bank] < T_RP - 0.001)
                        fail("tRP before AUTO REFRESH", now - precharge_time[bank]);
                    if (now - activate_time[bank] < T_RC - 0.001)
                        fail("tRC before AUTO REFRESH", now - activate_time[bank]);
                end
                if (now - last_refresh_time < T_RFC - 0.001)
                    fail("tRFC", now - last_refresh_time);
                for (bank = 0; bank < 4; bank = bank + 1)
                    check_retention(bank, refresh_row);
                refresh_row = (refresh_row + 1) % ROWS;
                last_refresh_time = now;
                if (!mode_set) begin
                    if (!init_precharged)
                        fail("power-up AUTO REFRESH before PRECHARGE ALL", 0.0);
                    init_refreshes = init_refreshes + 1;
                end
            end

            LOAD_MODE: begin
                mode_loads = mode_loads + 1;
                if (bank_active != 4'b0000)
                    fail("LOAD MODE REGISTER with a bank active", bank_active);
                for (bank = 0; bank < 4; bank = bank + 1)
                    if (now - precharge_time[bank] < T_RP - 0.001)
                        fail("tRP before LOAD MODE REGISTER", now - precharge_time[bank]);
                if (now - last_refresh_time < T_RFC - 0.001)
                    fail("tRFC before LOAD MODE REGISTER", now - last_refresh_time);
                if (!mode_set && init_refreshes < INIT_REFRESHES)
                    fail("power-up refreshes before LOAD MODE REGISTER", init_refreshes);
                if (a[2:0] != 3'b000)
                    fail("burst length other than 1 is not modelled", a[2:0]);
                if (a[3])
                    fail("interleaved bursts are not modelled", 1.0);
                if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
                    fail("CAS latency other than 2 or 3", a[6:4]);
                if (a[8:7] != 2'b00 || a[12:10] != 3'b000)
                    fail("reserved mode bits set", a);
                cas_latency = a[6:4] == 3'd3 ? 3 : 2;
                mode_set = 1'b1;
                mode_edge = edge_count;
                last_mode_time = now;
            end

            default: ;
        endcase

        // read dqm latency is 2, so a word valid at the next edge takes the dqm of the previous one
        if (output_valid[0]) begin
            word = output_word[0];
            if (!driving)
                drive_data <= #(T_LZ) 16'hxxxx;
            else
                drive_data <= #(T_OH) 16'hxxxx;
            drive_data <= #(cas_latency == 3 ? T_AC3 : T_AC2) word;
            drive_enable <= #(driving ? T_OH : T_LZ) ~dqm_last;
            drive_expected = {dqm_last[1] ? 8'hzz : word[15:8], dqm_last[0] ? 8'hzz : word[7:0]};
            driving = 1'b1;
        end else if (driving) begin
            drive_data <= #(T_OH) 16'hxxxx;
            drive_enable <= #(T_HZ) 2'b00;
            drive_expected = 16'hzzzz;
            driving = 1'b0;
        end
        dqm_last = cke ? dqm : dqm_last;
    end

endmodule
