`timescale 1ps/1ps

module rgmii_host #(
    parameter MAX_QUERIES = 256,
    parameter MAX_EVENTS = 128,
    parameter MAX_ACCESSES = 512,
    parameter MAX_RESULT_FRAMES = 8192
) (
    output reg        rgmii_rxc,
    output reg        rgmii_rx_ctl,
    output reg [3:0]  rgmii_rxd,
    input  wire       rgmii_txc,
    input  wire       rgmii_tx_ctl,
    input  wire [3:0] rgmii_txd,

    output reg [31:0] queries_released,
    output reg [31:0] queries_finished,
    input  wire [31:0] a_sent_query,
    input  wire [31:0] a_sent_rows,
    input  wire [31:0] b_sent_query,
    input  wire [31:0] b_sent_rows,

    output reg        core_pll_lock_loss,
    output reg        eth_pll_lock_loss,

    output reg        finished,
    output reg [31:0] errors
);

    localparam [47:0] CARD_MAC = 48'h02_00_00_00_00_01;
    localparam [47:0] HOST_MAC = 48'h02_00_00_00_00_FE;
    localparam [47:0] MOVED_HOST_MAC = 48'h02_00_00_00_00_FD;
    localparam [15:0] ETHERTYPE = 16'h88B5;

    localparam [11:0] ID = 12'h000;
    localparam [11:0] SCRATCH = 12'h002;
    localparam [11:0] QUERY_CONTROL = 12'h004;
    localparam [11:0] QUERY_LIMIT = 12'h005;
    localparam [11:0] QUERY_TAG = 12'h006;
    localparam [11:0] QUERY_ORDER = 12'h007;
    localparam [11:0] QUERY_STATE = 12'h008;
    localparam [11:0] QUERY_STATUS = 12'h009;
    localparam [11:0] ROWS_IN = 12'h00A;
    localparam [11:0] GROUPS_OUT = 12'h00B;
    localparam [11:0] ROWS_OUT = 12'h00C;
    localparam [11:0] EVICTIONS = 12'h00D;
    localparam [11:0] ECC_CORRECTED = 12'h00E;
    localparam [11:0] LINK_A_CRC = 12'h011;
    localparam [11:0] LINK_A_REPLAY = 12'h012;
    localparam [11:0] LINK_A_FRAMES = 12'h013;
    localparam [11:0] LINK_B_CRC = 12'h019;
    localparam [11:0] LINK_B_REPLAY = 12'h01A;
    localparam [11:0] LINK_B_FRAMES = 12'h01B;
    localparam [11:0] RESULT_ACK = 12'h020;
    localparam [11:0] RESULT_RESEND = 12'h021;
    localparam [11:0] RESULT_NEXT = 12'h022;
    localparam [11:0] RESULT_REFUSED = 12'h023;
    localparam [11:0] RESET_CONTROL = 12'h028;
    localparam [11:0] RESET_CAUSE = 12'h029;
    localparam [11:0] MAC_LOW = 12'h040;
    localparam [11:0] MAC_HIGH = 12'h041;
    localparam [11:0] ECC_INJECT = 12'h050;

    localparam [31:0] ID_VALUE = 32'h514F4331;

    localparam STATE_IDLE = 0;
    localparam STATE_ARMED = 1;
    localparam STATE_RUN = 2;
    localparam STATE_MERGE = 3;
    localparam STATE_DRAIN = 4;
    localparam STATE_DONE = 5;
    localparam STATE_ABORT = 6;

    // timing in ps
    localparam real RESPONSE_TIMEOUT = 60.0e6;
    localparam real POLL_INTERVAL = 5.0e6;
    localparam real RESEND_TIMEOUT = 40.0e6;
    localparam RETRIES = 6;

    // queries from half A's row file
    reg [7:0] query_tag [0:MAX_QUERIES-1];
    integer   query_limit [0:MAX_QUERIES-1];
    integer   query_order [0:MAX_QUERIES-1];
    reg       query_kept [0:MAX_QUERIES-1];
    integer   query_total;

    // case events
    real    ppm;
    real    query_timeout;
    real    drift_ppm;
    real    drift_period_ps;

    integer reset_count;
    integer reset_bit [0:MAX_EVENTS-1];
    integer reset_query [0:MAX_EVENTS-1];
    integer reset_half [0:MAX_EVENTS-1];
    integer reset_row [0:MAX_EVENTS-1];
    integer reset_gap [0:MAX_EVENTS-1];
    reg     reset_done [0:MAX_EVENTS-1];
    integer lock_loss_count;
    integer lock_loss_pll [0:MAX_EVENTS-1];
    integer lock_loss_query [0:MAX_EVENTS-1];
    integer lock_loss_half [0:MAX_EVENTS-1];
    integer lock_loss_row [0:MAX_EVENTS-1];
    integer lock_loss_time [0:MAX_EVENTS-1];
    reg     lock_loss_done [0:MAX_EVENTS-1];
    integer abort_count;
    integer abort_query [0:MAX_EVENTS-1];
    integer abort_half [0:MAX_EVENTS-1];
    integer abort_row [0:MAX_EVENTS-1];
    reg     abort_done [0:MAX_EVENTS-1];
    integer drop_response_count;
    integer drop_response_query [0:MAX_EVENTS-1];
    integer drop_response_half [0:MAX_EVENTS-1];
    integer drop_response_row [0:MAX_EVENTS-1];
    reg     drop_response_done [0:MAX_EVENTS-1];
    integer drop_result_count;
    integer drop_result_query [0:MAX_EVENTS-1];
    integer drop_result_sequence [0:MAX_EVENTS-1];
    reg     drop_result_done [0:MAX_EVENTS-1];
    integer ecc_count;
    integer ecc_query [0:MAX_EVENTS-1];
    reg [31:0] ecc_value [0:MAX_EVENTS-1];
    integer write_count;
    integer write_query [0:MAX_ACCESSES-1];
    reg [1:0]  write_kind [0:MAX_ACCESSES-1];
    integer    write_group [0:MAX_ACCESSES-1];
    integer    group_pending;
    reg [11:0] write_address [0:MAX_ACCESSES-1];
    reg [31:0] write_value [0:MAX_ACCESSES-1];
    integer cause_race_count;
    integer cause_race_query [0:MAX_EVENTS-1];
    integer ack_back_count;
    integer ack_back_query [0:MAX_EVENTS-1];
    integer ack_back_frames [0:MAX_EVENTS-1];
    integer ack_back_step [0:MAX_EVENTS-1];
    reg     ack_back_done [0:MAX_EVENTS-1];
    integer at_count;
    integer at_query [0:MAX_EVENTS-1];
    integer at_half [0:MAX_EVENTS-1];
    integer at_row [0:MAX_EVENTS-1];
    integer at_first [0:MAX_EVENTS-1];
    integer at_length [0:MAX_EVENTS-1];
    reg     at_done [0:MAX_EVENTS-1];
    integer at_pending;
    reg     write_deferred [0:MAX_ACCESSES-1];
    integer pair_count;
    integer pair_query [0:MAX_EVENTS-1];
    integer delay_count;
    integer delay_query [0:MAX_EVENTS-1];
    integer moved_count;
    integer moved_query [0:MAX_EVENTS-1];
    integer final_abort_count;
    integer final_abort_query [0:MAX_EVENTS-1];
    reg     final_abort_done [0:MAX_EVENTS-1];
    integer host_move_count;
    integer host_move_query [0:MAX_EVENTS-1];
    integer host_move_half [0:MAX_EVENTS-1];
    integer host_move_row [0:MAX_EVENTS-1];
    reg     host_move_done [0:MAX_EVENTS-1];
    integer resend_pair_count;
    integer resend_pair_query [0:MAX_EVENTS-1];
    integer resend_pair_half [0:MAX_EVENTS-1];
    integer resend_pair_row [0:MAX_EVENTS-1];
    integer resend_pair_first [0:MAX_EVENTS-1];
    integer resend_pair_second [0:MAX_EVENTS-1];
    reg     resend_pair_done [0:MAX_EVENTS-1];
    integer retrain_count;
    integer retrain_query [0:MAX_EVENTS-1];
    integer retrain_half [0:MAX_EVENTS-1];
    integer retrain_row [0:MAX_EVENTS-1];
    reg     retrain_done [0:MAX_EVENTS-1];
    integer ack_cause_count;
    integer ack_cause_query [0:MAX_EVENTS-1];
    integer ack_cause_delay [0:MAX_EVENTS-1];
    reg     ack_cause_done [0:MAX_EVENTS-1];
    integer core_cut_count;
    integer core_cut_query [0:MAX_EVENTS-1];
    integer core_cut_half [0:MAX_EVENTS-1];
    integer core_cut_row [0:MAX_EVENTS-1];
    integer core_cut_lead [0:MAX_EVENTS-1];
    reg     core_cut_done [0:MAX_EVENTS-1];
    integer cause_cut_count;
    integer cause_cut_query [0:MAX_EVENTS-1];
    integer cause_cut_lead [0:MAX_EVENTS-1];
    integer cause_burst_count;
    integer cause_burst_query [0:MAX_EVENTS-1];
    reg     cause_burst_loss [0:MAX_EVENTS-1];
    integer cause_burst_rounds [0:MAX_EVENTS-1];
    integer cause_burst_seed [0:MAX_EVENTS-1];
    integer cause_burst_gap [0:MAX_EVENTS-1];
    integer rx_error_count;
    integer rx_error_query [0:MAX_EVENTS-1];
    integer rx_error_preamble [0:MAX_EVENTS-1];
    integer rx_error_byte [0:MAX_EVENTS-1];
    integer check_count;
    integer check_query [0:MAX_EVENTS-1];
    reg [11:0] check_address [0:MAX_EVENTS-1];
    reg [31:0] check_value [0:MAX_EVENTS-1];

    integer dump;
    reg     trace;
    reg [31:0] reset_cause_expected;
    integer tail_us;

    function [7:0] first_char(input [8*64-1:0] text);
        integer byte_index;
        begin
            first_char = 8'h00;
            for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1)
                if (text[8*byte_index +: 8] != 8'h00)
                    first_char = text[8*byte_index +: 8];
        end
    endfunction

    function [31:0] crc32_byte(input [31:0] crc_in, input [7:0] data);
        integer bit_index;
        reg [31:0] crc;
        begin
            crc = crc_in ^ {24'h0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
            crc32_byte = crc;
        end
    endfunction

    task fail(input [8*120-1:0] message);
        begin
            errors = errors + 1;
            $display("%0t ps: host: ERROR %0s", $time, message);
        end
    endtask

    function integer domain_bit(input [8*64-1:0] name);
        begin
            if (name == "link_a")
                domain_bit = 0;
            else if (name == "link_b")
                domain_bit = 1;
            else if (name == "core")
                domain_bit = 2;
            else if (name == "sdram")
                domain_bit = 3;
            else if (name == "eth_rx")
                domain_bit = 4;
            else if (name == "eth_tx")
                domain_bit = 5;
            else
                domain_bit = -1;
        end
    endfunction

    function integer trigger_source(input [8*64-1:0] name);
        begin
            if (name == "b")
                trigger_source = 1;
            else if (name == "r")
                trigger_source = 2;
            else if (name == "w")
                trigger_source = 3;
            else if (name == "s")
                trigger_source = 4;
            else if (name == "e")
                trigger_source = 5;
            else
                trigger_source = 0;
        end
    endfunction

    task read_files;
        reg [8*512-1:0] path;
        reg [8*64-1:0] item;
        reg [8*64-1:0] name;
        reg [8*512-1:0] rest;
        integer file;
        integer count;
        integer values [0:4];
        begin
            ppm = 0.0;
            drift_ppm = 0.0;
            drift_period_ps = 1.0e8;
            reset_count = 0;
            lock_loss_count = 0;
            abort_count = 0;
            drop_response_count = 0;
            drop_result_count = 0;
            ecc_count = 0;
            write_count = 0;
            group_pending = 1;
            cause_race_count = 0;
            ack_back_count = 0;
            at_count = 0;
            at_pending = 0;
            pair_count = 0;
            delay_count = 0;
            moved_count = 0;
            final_abort_count = 0;
            host_move_count = 0;
            resend_pair_count = 0;
            retrain_count = 0;
            ack_cause_count = 0;
            core_cut_count = 0;
            cause_cut_count = 0;
            cause_burst_count = 0;
            rx_error_count = 0;
            check_count = 0;
            tail_us = 0;
            query_timeout = 4.0e9;
            reset_cause_expected = 32'h00111111;
            for (count = 0; count < MAX_QUERIES; count = count + 1)
                query_kept[count] = 0;

            path = 0;
            if ($value$plusargs("case=%s", path) == 0) begin
                $display("host: ERROR no case file given (+case=)");
                $finish;
            end
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("host: ERROR cannot open %0s", path);
                $finish;
            end
            while ($fscanf(file, "%s", item) == 1) begin
                name = 0;
                if (item == "clock") begin
                    count = $fscanf(file, "%s %d %d %d", name, values[0], values[1], values[2]);
                    if (name == "host") begin
                        ppm = values[0];
                        drift_ppm = values[1];
                        drift_period_ps = values[2] * 1.0e6;
                    end
                end else if (item == "reset") begin
                    count = $fscanf(file, "%s %d %s %d %d", name, values[0], item, values[1], values[2]);
                    reset_bit[reset_count] = domain_bit(name);
                    if (count != 5 || reset_bit[reset_count] < 0) begin
                        $display("host: ERROR malformed reset line in %0s", path);
                        $finish;
                    end
                    reset_query[reset_count] = values[0];
                    reset_half[reset_count] = trigger_source(item);
                    reset_row[reset_count] = values[1];
                    reset_gap[reset_count] = values[2];
                    reset_done[reset_count] = 0;
                    reset_count = reset_count + 1;
                end else if (item == "lock_loss") begin
                    count = $fscanf(file, "%d %d %s %d %d", values[0], values[1], name, values[2], values[3]);
                    if (count != 5 || (values[0] != 1 && values[0] != 2)) begin
                        $display("host: ERROR malformed lock_loss line in %0s", path);
                        $finish;
                    end
                    lock_loss_pll[lock_loss_count] = values[0];
                    lock_loss_query[lock_loss_count] = values[1];
                    lock_loss_half[lock_loss_count] = trigger_source(name);
                    lock_loss_row[lock_loss_count] = values[2];
                    lock_loss_time[lock_loss_count] = values[3];
                    lock_loss_done[lock_loss_count] = 0;
                    lock_loss_count = lock_loss_count + 1;
                end else if (item == "abort") begin
                    count = $fscanf(file, "%d %s %d", values[0], name, values[1]);
                    abort_query[abort_count] = values[0];
                    abort_half[abort_count] = trigger_source(name);
                    abort_row[abort_count] = values[1];
                    abort_done[abort_count] = 0;
                    abort_count = abort_count + 1;
                end else if (item == "drop_response") begin
                    count = $fscanf(file, "%d %s %d", values[0], name, values[1]);
                    drop_response_query[drop_response_count] = values[0];
                    drop_response_half[drop_response_count] = trigger_source(name);
                    drop_response_row[drop_response_count] = values[1];
                    drop_response_done[drop_response_count] = 0;
                    drop_response_count = drop_response_count + 1;
                end else if (item == "drop_result") begin
                    count = $fscanf(file, "%d %d", values[0], values[1]);
                    drop_result_query[drop_result_count] = values[0];
                    drop_result_sequence[drop_result_count] = values[1];
                    drop_result_done[drop_result_count] = 0;
                    drop_result_count = drop_result_count + 1;
                end else if (item == "ecc") begin
                    count = $fscanf(file, "%d %h", values[0], values[1]);
                    ecc_query[ecc_count] = values[0];
                    ecc_value[ecc_count] = values[1];
                    ecc_count = ecc_count + 1;
                end else if (item == "clock_stop_time") begin
                    count = $fscanf(file, "%s %d %d", name, values[0], values[1]);
                    if (values[0] + values[1] < 20000 && values[1] >= 1000)
                        reset_cause_expected = reset_cause_expected | ((name == "b") ? 32'h20 : 32'h2);
                end else if (item == "write" || item == "read" || item == "wait") begin
                    if (item == "wait")
                        count = $fscanf(file, "%d %d", values[0], values[2]);
                    else
                        count = $fscanf(file, "%d %h %h", values[0], values[1], values[2]);
                    if (write_count == MAX_ACCESSES) begin
                        $display("host: ERROR more than %0d write, read and wait lines in %0s", MAX_ACCESSES, path);
                        $finish;
                    end
                    write_query[write_count] = values[0];
                    write_kind[write_count] = item == "write" ? 2'd0 : item == "read" ? 2'd1 : 2'd2;
                    write_address[write_count] = values[1];
                    write_value[write_count] = values[2];
                    write_group[write_count] = group_pending;
                    group_pending = 1;
                    write_deferred[write_count] = at_pending > 0;
                    if (at_pending > 0) begin
                        if (item == "wait" || values[0] != at_query[at_count - 1]) begin
                            $display("host: ERROR an at line takes write and read lines of its own query in %0s", path);
                            $finish;
                        end
                        at_pending = at_pending - 1;
                    end
                    write_count = write_count + 1;
                end else if (item == "request") begin
                    count = $fscanf(file, "%d %d", values[0], values[1]);
                    if (values[1] < 1 || values[1] > 64) begin
                        $display("host: ERROR a request holds 1 to 64 accesses in %0s", path);
                        $finish;
                    end
                    group_pending = values[1];
                end else if (item == "at") begin
                    count = $fscanf(file, "%d %s %d %d", values[0], name, values[1], values[2]);
                    if (count != 4 || values[2] < 1 || values[2] > 64 || at_pending > 0) begin
                        $display("host: ERROR malformed at line in %0s", path);
                        $finish;
                    end
                    if ((trigger_source(name) == 4 && (values[1] < STATE_ARMED || values[1] > STATE_DRAIN))
                            || (trigger_source(name) == 5 && values[1] < 1)) begin
                        $display("host: ERROR an at line waits for state 1 to 4 or for end frame copy 1 or later in %0s", path);
                        $finish;
                    end
                    at_query[at_count] = values[0];
                    at_half[at_count] = trigger_source(name);
                    at_row[at_count] = values[1];
                    at_first[at_count] = write_count;
                    at_length[at_count] = values[2];
                    at_done[at_count] = 0;
                    at_count = at_count + 1;
                    at_pending = values[2];
                    group_pending = values[2];
                end else if (item == "keep_settings") begin
                    count = $fscanf(file, "%d", values[0]);
                    if (count != 1 || values[0] < 0 || values[0] >= MAX_QUERIES) begin
                        $display("host: ERROR malformed keep_settings line in %0s", path);
                        $finish;
                    end
                    query_kept[values[0]] = 1;
                end else if (item == "request_pair") begin
                    count = $fscanf(file, "%d", values[0]);
                    pair_query[pair_count] = values[0];
                    pair_count = pair_count + 1;
                end else if (item == "cause_delay") begin
                    count = $fscanf(file, "%d", values[0]);
                    delay_query[delay_count] = values[0];
                    delay_count = delay_count + 1;
                end else if (item == "retry_moved") begin
                    count = $fscanf(file, "%d", values[0]);
                    moved_query[moved_count] = values[0];
                    moved_count = moved_count + 1;
                end else if (item == "final_ack_abort") begin
                    count = $fscanf(file, "%d", values[0]);
                    final_abort_query[final_abort_count] = values[0];
                    final_abort_done[final_abort_count] = 0;
                    final_abort_count = final_abort_count + 1;
                end else if (item == "host_move") begin
                    count = $fscanf(file, "%d %s %d", values[0], name, values[1]);
                    host_move_query[host_move_count] = values[0];
                    host_move_half[host_move_count] = trigger_source(name);
                    host_move_row[host_move_count] = values[1];
                    host_move_done[host_move_count] = 0;
                    host_move_count = host_move_count + 1;
                end else if (item == "resend_pair") begin
                    count = $fscanf(file, "%d %s %d %d %d", values[0], name, values[1], values[2], values[3]);
                    if (count != 5 || values[2] < 0 || values[3] < 0) begin
                        $display("host: ERROR malformed resend_pair line in %0s", path);
                        $finish;
                    end
                    resend_pair_query[resend_pair_count] = values[0];
                    resend_pair_half[resend_pair_count] = trigger_source(name);
                    resend_pair_row[resend_pair_count] = values[1];
                    resend_pair_first[resend_pair_count] = values[2];
                    resend_pair_second[resend_pair_count] = values[3];
                    resend_pair_done[resend_pair_count] = 0;
                    resend_pair_count = resend_pair_count + 1;
                end else if (item == "retrain_counters") begin
                    count = $fscanf(file, "%d %s %d", values[0], name, values[1]);
                    retrain_query[retrain_count] = values[0];
                    retrain_half[retrain_count] = trigger_source(name);
                    retrain_row[retrain_count] = values[1];
                    retrain_done[retrain_count] = 0;
                    retrain_count = retrain_count + 1;
                end else if (item == "ack_cause") begin
                    count = $fscanf(file, "%d %d", values[0], values[1]);
                    if (count != 2 || values[1] < 1 || values[1] > 8) begin
                        $display("host: ERROR malformed ack_cause line in %0s", path);
                        $finish;
                    end
                    ack_cause_query[ack_cause_count] = values[0];
                    ack_cause_delay[ack_cause_count] = values[1];
                    ack_cause_done[ack_cause_count] = 0;
                    ack_cause_count = ack_cause_count + 1;
                end else if (item == "core_cut") begin
                    count = $fscanf(file, "%d %s %d %d", values[0], name, values[1], values[2]);
                    if (count != 4 || values[2] < 0 || core_cut_count == MAX_EVENTS) begin
                        $display("host: ERROR malformed core_cut line or more than %0d in %0s", MAX_EVENTS, path);
                        $finish;
                    end
                    core_cut_query[core_cut_count] = values[0];
                    core_cut_half[core_cut_count] = trigger_source(name);
                    core_cut_row[core_cut_count] = values[1];
                    core_cut_lead[core_cut_count] = values[2];
                    core_cut_done[core_cut_count] = 0;
                    core_cut_count = core_cut_count + 1;
                end else if (item == "cause_cut") begin
                    count = $fscanf(file, "%d %d", values[0], values[1]);
                    if (count != 2 || values[1] < 0 || values[1] > 20000 || cause_cut_count == MAX_EVENTS) begin
                        $display("host: ERROR malformed cause_cut line or more than %0d in %0s", MAX_EVENTS, path);
                        $finish;
                    end
                    cause_cut_query[cause_cut_count] = values[0];
                    cause_cut_lead[cause_cut_count] = values[1];
                    cause_cut_count = cause_cut_count + 1;
                end else if (item == "cause_burst") begin
                    count = $fscanf(file, "%d %s %d %d %d", values[0], name, values[1], values[2], values[3]);
                    if (count != 5 || (name != "control" && name != "lock_loss") || values[1] < 1 || values[2] == 0
                            || values[3] < 0 || values[3] > 10000 || cause_burst_count == MAX_EVENTS) begin
                        $display("host: ERROR malformed cause_burst line or more than %0d in %0s", MAX_EVENTS, path);
                        $finish;
                    end
                    cause_burst_query[cause_burst_count] = values[0];
                    cause_burst_loss[cause_burst_count] = name == "lock_loss";
                    cause_burst_rounds[cause_burst_count] = values[1];
                    cause_burst_seed[cause_burst_count] = values[2];
                    cause_burst_gap[cause_burst_count] = values[3];
                    cause_burst_count = cause_burst_count + 1;
                end else if (item == "rx_error") begin
                    count = $fscanf(file, "%d %d %d", values[0], values[1], values[2]);
                    if (count != 3 || values[1] < 0 || values[1] > 7 || values[2] == 0 || values[2] < -4
                            || rx_error_count == MAX_EVENTS) begin
                        $display("host: ERROR malformed rx_error line or more than %0d in %0s", MAX_EVENTS, path);
                        $finish;
                    end
                    rx_error_query[rx_error_count] = values[0];
                    rx_error_preamble[rx_error_count] = values[1];
                    rx_error_byte[rx_error_count] = values[2];
                    rx_error_count = rx_error_count + 1;
                end else if (item == "cause_race") begin
                    count = $fscanf(file, "%d", values[0]);
                    cause_race_query[cause_race_count] = values[0];
                    cause_race_count = cause_race_count + 1;
                end else if (item == "ack_back") begin
                    count = $fscanf(file, "%d %d %d", values[0], values[1], values[2]);
                    if (count != 3 || values[1] < values[2] || values[2] < 1) begin
                        $display("host: ERROR malformed ack_back line in %0s", path);
                        $finish;
                    end
                    ack_back_query[ack_back_count] = values[0];
                    ack_back_frames[ack_back_count] = values[1];
                    ack_back_step[ack_back_count] = values[2];
                    ack_back_done[ack_back_count] = 0;
                    ack_back_count = ack_back_count + 1;
                end else if (item == "tail") begin
                    count = $fscanf(file, "%d", values[0]);
                    tail_us = values[0];
                end else if (item == "query_time") begin
                    count = $fscanf(file, "%d", values[0]);
                    query_timeout = values[0] * 1.0e6;
                end else if (item == "register") begin
                    count = $fscanf(file, "%d %h %h", values[0], values[1], values[2]);
                    check_query[check_count] = values[0];
                    check_address[check_count] = values[1];
                    check_value[check_count] = values[2];
                    check_count = check_count + 1;
                end
                count = $fgets(rest, file);
            end
            $fclose(file);
            if (at_pending > 0) begin
                $display("host: ERROR an at line is not followed by enough write and read lines in %0s", path);
                $finish;
            end

            // tags, limits and orders come from half A
            path = 0;
            if ($value$plusargs("rows_a=%s", path) == 0) begin
                $display("host: ERROR no row file given (+rows_a=)");
                $finish;
            end
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("host: ERROR cannot open %0s", path);
                $finish;
            end
            query_total = 0;
            while ($fscanf(file, "%s", item) == 1) begin
                if (item == "Q") begin
                    count = $fscanf(file, "%h", values[0]);
                    query_tag[query_total] = values[0];
                    query_limit[query_total] = 0;
                    query_order[query_total] = 0;
                end else if (item == "N") begin
                    count = $fscanf(file, "%d", values[0]);
                    query_limit[query_total] = values[0];
                end else if (item == "O") begin
                    count = $fscanf(file, "%d", values[0]);
                    query_order[query_total] = values[0];
                end else if (item == "E") begin
                    query_total = query_total + 1;
                end
                count = $fgets(rest, file);
            end
            $fclose(file);

            path = 0;
            if ($value$plusargs("dump=%s", path) == 0) begin
                $display("host: ERROR no dump file given (+dump=)");
                $finish;
            end
            dump = $fopen(path, "w");
            if (dump == 0) begin
                $display("host: ERROR cannot write %0s", path);
                $finish;
            end
        end
    endtask

    // transmit toward the card
    reg [7:0] wire_byte [0:2047];
    integer   wire_length;
    integer   wire_index;
    reg       wire_start;
    reg       wire_busy;
    integer   wire_gap;
    real      wire_done_time;
    real      wire_start_time;

    // preamble length and the byte sent with RX_ER (from 1, negative from the FCS end)
    integer   wire_preamble;
    integer   marked_byte;
    integer   wire_error;

    reg [7:0] payload [0:1599];

    // The card's address changes with MAC_LOW and MAC_HIGH writes, and a frame from the
    // card must come from the address before the latest change or the one after it.
    reg [47:0] card_address;
    reg [47:0] card_address_before;
    reg [47:0] host_address;
    reg [47:0] host_address_before;
    reg        host_moving;

    task start_payload(input integer length);
        integer index;
        integer frame_length;
        reg [31:0] crc;
        begin
            while (wire_busy || wire_start)
                #8000;
            for (index = 0; index < 7; index = index + 1)
                wire_byte[index] = 8'h55;
            wire_byte[7] = 8'hD5;
            for (index = 0; index < 6; index = index + 1) begin
                wire_byte[8 + index] = card_address[47 - 8 * index -: 8];
                wire_byte[14 + index] = host_address[47 - 8 * index -: 8];
            end
            wire_byte[20] = ETHERTYPE[15:8];
            wire_byte[21] = ETHERTYPE[7:0];
            for (index = 0; index < length; index = index + 1)
                wire_byte[22 + index] = payload[index];
            frame_length = 14 + length;
            while (frame_length < 60) begin
                wire_byte[8 + frame_length] = 8'h00;
                frame_length = frame_length + 1;
            end
            crc = 32'hFFFFFFFF;
            for (index = 0; index < frame_length; index = index + 1)
                crc = crc32_byte(crc, wire_byte[8 + index]);
            crc = ~crc;
            for (index = 0; index < 4; index = index + 1)
                wire_byte[8 + frame_length + index] = crc[8 * index +: 8];
            wire_length = 8 + frame_length + 4;

            // shorter preamble
            for (index = 0; index < wire_length - 7 + wire_preamble; index = index + 1)
                wire_byte[index] = wire_byte[index + 7 - wire_preamble];
            wire_length = wire_length - 7 + wire_preamble;
            wire_error = marked_byte > 0 ? marked_byte - 1 : marked_byte < 0 ? wire_length + marked_byte : -1;
            if (trace)
                $display("%0t ps: host: frame out, request %0d, %0d operations", $time, {payload[2], payload[3]},
                         payload[5]);
            wire_start = 1;
        end
    endtask

    task send_payload(input integer length);
        begin
            start_payload(length);
            while (wire_start || wire_busy)
                #8000;
        end
    endtask

    function real clock_period(input real now);
        real phase;
        real offset;
        begin
            offset = ppm;
            if (drift_period_ps > 0.0) begin
                phase = now / drift_period_ps;
                phase = phase - $floor(phase);
                offset = offset + drift_ppm * ((phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase));
            end
            clock_period = 8000.0 / (1.0 + offset * 1.0e-6);
        end
    endfunction

    // receive clock toward the card, data centred on both edges
    real    edge_time;
    real    quarter;
    reg [7:0] line_byte;
    reg     line_valid;
    reg     line_error;
    initial begin
        rgmii_rxc = 0;
        rgmii_rx_ctl = 0;
        rgmii_rxd = 0;
        wire_start = 0;
        wire_busy = 0;
        wire_gap = 0;
        wire_start_time = 0.0;
        wire_preamble = 7;
        marked_byte = 0;
        wire_error = -1;
        edge_time = 0.0;
        #1;
        forever begin
            line_valid = 0;
            line_error = 0;
            line_byte = 8'h00;
            if (wire_gap > 0) begin
                wire_gap = wire_gap - 1;
            end else if (wire_busy) begin
                line_valid = 1;
                line_error = wire_index == wire_error;
                line_byte = wire_byte[wire_index];
                wire_index = wire_index + 1;
                if (wire_index == wire_length) begin
                    wire_busy = 0;
                    wire_gap = 12;
                end
            end else if (wire_start) begin
                wire_start = 0;
                wire_busy = 1;
                wire_start_time = $realtime;
                wire_index = 1;
                line_valid = 1;
                line_error = wire_error == 0;
                line_byte = wire_byte[0];
            end

            quarter = clock_period(edge_time) / 4.0;
            rgmii_rxd = line_byte[3:0];
            rgmii_rx_ctl = line_valid;
            edge_time = edge_time + quarter;
            #(edge_time - $realtime);
            rgmii_rxc = 1;
            edge_time = edge_time + quarter;
            #(edge_time - $realtime);
            rgmii_rxd = line_byte[7:4];
            rgmii_rx_ctl = line_valid && !line_error;
            edge_time = edge_time + quarter;
            #(edge_time - $realtime);
            rgmii_rxc = 0;
            edge_time = edge_time + quarter;
            #(edge_time - $realtime);
        end
    end

    // receive from the card
    reg [7:0]  frame_byte [0:2047];
    integer    frame_length;
    reg        frame_error;
    integer    idle_cycles;
    reg        rise_valid;
    reg [3:0]  rise_data;
    reg [7:0]  received_byte;

    reg [7:0]  response [0:1599];

    // responses kept by sequence number while two requests are in flight
    reg [15:0] saved_sequence [0:1];
    integer    saved_order [0:1];
    reg [31:0] saved_data [0:1];

    // states read from QUERY_STATE and copies of the end frame received in the current
    // query, for the s and e triggers
    reg [7:0]  states_seen;
    integer    end_copies;

    integer    response_length;
    integer    responses;
    reg [15:0] drop_sequence;
    reg [15:0] watch_sequence;
    reg        watch_answered;
    reg        drop_armed;
    reg        drop_happened;

    integer    result_query;
    reg [7:0]  result_tag;
    reg [7:0]  previous_tag;
    integer    previous_frames;
    reg        result_seen [0:MAX_RESULT_FRAMES-1];
    integer    in_order;
    integer    highest_seen;
    integer    end_sequence;
    reg        gap_seen;
    real       last_result_time;
    integer    result_frames;
    integer    query_results;
    integer    query_results_started;
    integer    frames_received;
    reg [7:0]  end_status;
    integer    requests_extra;
    integer    watch_frame;
    integer    watch_copies;

    // A transmit or core reset cuts the frame on the wire, which must end with a byte with
    // TX_EN and TX_ER, and the host drops it. A frame whose TX_EN falls without that byte
    // must be complete, also in a reset. A reset cuts one frame at most, and what reaches
    // the host is the head of that frame, so a fragment that does not start as a frame is
    // an error even then. The data of the error byte are not checked.
    integer    error_position;
    reg        transmit_reset;
    integer    frames_cut;
    integer    cuts_allowed;
    reg [7:0]  cut_kind;

    task drop_cut_frame(input [8*48-1:0] message);
        integer index;
        reg headless;
        begin
            headless = error_position == 0;
            for (index = 0; index < 8 && index < error_position; index = index + 1)
                if (frame_byte[index] != (index == 7 ? 8'hD5 : 8'h55))
                    headless = 1;
            frames_cut = frames_cut + 1;
            cut_kind = error_position > 22 ? frame_byte[22] : 8'h00;
            $display("%0t ps: host: %0s, %0d bytes", $time, message, frame_length);
            if (headless)
                fail("cut frame from the card without preamble and SFD");
            else if (cuts_allowed == 0)
                fail("more than one frame cut by one reset");
            else
                cuts_allowed = cuts_allowed - 1;
        end
    endtask

    always @(posedge rgmii_txc) begin
        rise_valid = rgmii_tx_ctl;
        rise_data = rgmii_txd;
    end

    always @(negedge rgmii_txc) begin
        received_byte = {rgmii_txd, rise_data};
        if (rise_valid) begin
            if ((rise_valid ^ rgmii_tx_ctl) != 1'b0 && !frame_error) begin
                frame_error = 1;
                error_position = frame_length;
            end
            if (frame_length == 0 && idle_cycles < 12)
                fail("inter-frame gap shorter than 12 bytes");
            if (frame_length < 2048)
                frame_byte[frame_length] = received_byte;
            frame_length = frame_length + 1;
            if (frame_length == 23 && (received_byte == 8'h10 || received_byte == 8'h11))
                query_results_started = query_results_started + 1;
        end else begin
            if (frame_length > 0) begin
                if (!frame_error)
                    take_frame;
                else if (transmit_reset)
                    drop_cut_frame("frame with TX_ER during a reset dropped");
                else
                    fail("transmit error signalled on TX_CTL");
                frame_length = 0;
                frame_error = 0;
                idle_cycles = 0;
            end
            if (idle_cycles < 1000)
                idle_cycles = idle_cycles + 1;
        end
    end

    task take_frame;
        integer index;
        integer length;
        reg [31:0] crc;
        reg [47:0] destination;
        reg [47:0] source;
        reg [15:0] ethertype;
        begin
            frames_received = frames_received + 1;
            length = frame_length - 8;
            if (frame_length > 2048) begin
                fail("frame longer than 2,048 bytes");
            end else if (length < 64) begin
                $display("%0t ps: host: frame of %0d bytes ended without TX_ER", $time, frame_length);
                fail("frame shorter than 64 bytes, cut without a byte with TX_ER");
            end else begin
                for (index = 0; index < 7; index = index + 1)
                    if (frame_byte[index] != 8'h55)
                        fail("bad preamble");
                if (frame_byte[7] != 8'hD5)
                    fail("bad start of frame delimiter");
                crc = 32'hFFFFFFFF;
                for (index = 0; index < length - 4; index = index + 1)
                    crc = crc32_byte(crc, frame_byte[8 + index]);
                crc = ~crc;
                if (crc != {frame_byte[8 + length - 1], frame_byte[8 + length - 2],
                            frame_byte[8 + length - 3], frame_byte[8 + length - 4]}) begin
                    $display("%0t ps: host: frame of %0d bytes ended without TX_ER", $time, frame_length);
                    fail("bad FCS on a frame from the card, cut without a byte with TX_ER");
                end else begin
                    for (index = 0; index < 6; index = index + 1) begin
                        destination[47 - 8 * index -: 8] = frame_byte[8 + index];
                        source[47 - 8 * index -: 8] = frame_byte[14 + index];
                    end
                    ethertype = {frame_byte[20], frame_byte[21]};
                    if ((destination != host_address && !(host_moving && destination == host_address_before))
                            || ethertype != ETHERTYPE) begin
                        $display("%0t ps: host: frame for %012x, kind %02x, number %0d", $time, destination,
                                 frame_byte[22], {frame_byte[24], frame_byte[25]});
                        fail("frame for another address or EtherType");
                    end else if (source != card_address && source != card_address_before) begin
                        $display("%0t ps: host: frame from %012x, kind %02x, number %0d, card at %012x or %012x",
                                 $time, source, frame_byte[22], {frame_byte[24], frame_byte[25]}, card_address,
                                 card_address_before);
                        fail("frame from a source address that the card never held");
                    end else begin
                        take_payload(length - 18);
                    end
                end
            end
        end
    endtask

    // Requests of a cause_burst round by sequence number, counted from the round's first.
    // Every response in the round must answer one request of it, and only once.
    localparam ROUND_REQUESTS = 256;
    reg        round_open;
    integer    round_first;
    integer    round_answers;
    integer    burst_answers;
    reg        round_burst [0:ROUND_REQUESTS-1];
    integer    round_operations [0:ROUND_REQUESTS-1];
    reg        round_answered [0:ROUND_REQUESTS-1];
    integer    round_order [0:ROUND_REQUESTS-1];
    reg [31:0] round_value [0:ROUND_REQUESTS-1];
    real       round_sent [0:ROUND_REQUESTS-1];

    task take_payload(input integer length);
        integer index;
        integer event_index;
        integer sequence_number;
        reg     dropped;
        begin
            if (trace)
                $display("%0t ps: host: frame in, kind %02x, number %0d, %0d payload bytes", $time, frame_byte[22],
                         {frame_byte[24], frame_byte[25]}, length);
            if (frame_byte[22] == 8'h02) begin
                if (drop_armed && {frame_byte[24], frame_byte[25]} == drop_sequence) begin
                    drop_armed = 0;
                    drop_happened = 1;
                    $display("%0t ps: host: response %0d dropped", $time, drop_sequence);
                end else begin
                    for (index = 0; index < length; index = index + 1)
                        response[index] = frame_byte[22 + index];
                    response_length = length;
                    responses = responses + 1;
                    for (index = 0; index < 2; index = index + 1)
                        if (saved_order[index] == 0 && {frame_byte[24], frame_byte[25]} == saved_sequence[index]) begin
                            saved_order[index] = responses;
                            saved_data[index] = {frame_byte[32], frame_byte[33], frame_byte[34], frame_byte[35]};
                        end
                    if ({frame_byte[24], frame_byte[25]} == watch_sequence)
                        watch_answered = 1;
                    if (round_open)
                        round_response;
                end
            end else if (frame_byte[22] == 8'h10 || frame_byte[22] == 8'h11) begin
                sequence_number = {frame_byte[24], frame_byte[25]};
                if (frame_byte[23] != result_tag) begin
                    if (frame_byte[23] == previous_tag && sequence_number < previous_frames)
                        $display("%0t ps: host: late copy of frame %0d of tag %02x ignored", $time, sequence_number, previous_tag);
                    else
                        fail("result frame with a tag that is not the current query's");
                end else if (sequence_number >= MAX_RESULT_FRAMES) begin
                    fail("result frame sequence number beyond the host's table");
                end else begin
                    dropped = 0;
                    for (event_index = 0; event_index < drop_result_count; event_index = event_index + 1)
                        if (!drop_result_done[event_index] && drop_result_query[event_index] == result_query
                                && drop_result_sequence[event_index] == sequence_number) begin
                            drop_result_done[event_index] = 1;
                            dropped = 1;
                        end
                    if (dropped) begin
                        $display("%0t ps: host: result frame %0d dropped", $time, sequence_number);
                    end else begin
                        $fwrite(dump, "P ");
                        for (index = 0; index < length; index = index + 1)
                            $fwrite(dump, "%02x", frame_byte[22 + index]);
                        $fwrite(dump, "\n");
                        result_frames = result_frames + 1;
                        query_results = query_results + 1;
                        last_result_time = $realtime;
                        result_seen[sequence_number] = 1;
                        if (sequence_number == watch_frame)
                            watch_copies = watch_copies + 1;
                        if (frame_byte[22] == 8'h11) begin
                            end_sequence = sequence_number;
                            end_status = frame_byte[26];
                            end_copies = end_copies + 1;
                        end
                        if (sequence_number > in_order)
                            gap_seen = 1;
                        if (sequence_number > highest_seen)
                            highest_seen = sequence_number;
                        while (in_order < MAX_RESULT_FRAMES && result_seen[in_order])
                            in_order = in_order + 1;
                    end
                end
            end else begin
                fail("frame of an unknown kind from the card");
            end
        end
    endtask

    // register requests
    reg        op_write [0:63];
    reg [11:0] op_address [0:63];
    reg [31:0] op_data [0:63];
    reg [31:0] op_result [0:63];
    reg [15:0] request_sequence;
    integer    request_total;
    integer    retry_total;

    task build_request(input integer op_count, input [15:0] sequence_number);
        integer index;
        begin
            payload[0] = 8'h01;
            payload[1] = 8'h00;
            payload[2] = sequence_number[15:8];
            payload[3] = sequence_number[7:0];
            payload[4] = 8'h00;
            payload[5] = op_count;
            for (index = 0; index < op_count; index = index + 1) begin
                payload[6 + 8 * index] = op_write[index];
                payload[7 + 8 * index] = 8'h00;
                payload[8 + 8 * index] = {4'h0, op_address[index][11:8]};
                payload[9 + 8 * index] = op_address[index][7:0];
                payload[10 + 8 * index] = op_data[index][31:24];
                payload[11 + 8 * index] = op_data[index][23:16];
                payload[12 + 8 * index] = op_data[index][15:8];
                payload[13 + 8 * index] = op_data[index][7:0];
            end
        end
    endtask

    task round_response;
        integer offset;
        integer last;
        begin
            offset = {frame_byte[24], frame_byte[25]};
            offset = offset - round_first;
            last = request_sequence;
            if (offset < 0 || offset > last - round_first) begin
                $display("%0t ps: host: response %0d outside the round's requests %0d to %0d", $time,
                         {frame_byte[24], frame_byte[25]}, round_first, last);
                fail("a register response matches no request in flight");
            end else if (round_answered[offset]) begin
                $display("%0t ps: host: response %0d came before", $time, {frame_byte[24], frame_byte[25]});
                fail("a second response to one register request");
            end else begin
                round_answered[offset] = 1;
                round_answers = round_answers + 1;
                round_order[offset] = round_answers;
                round_value[offset] = {frame_byte[32], frame_byte[33], frame_byte[34], frame_byte[35]};
                if (round_burst[offset]) begin
                    burst_answers = burst_answers + 1;
                    if (frame_byte[23] != 8'h00 || {frame_byte[26], frame_byte[27]} != round_operations[offset]
                            || frame_byte[28] != 8'h00 || {frame_byte[30], frame_byte[31]} != {4'h0, RESET_CAUSE}
                            || (round_operations[offset] == 2 && ({frame_byte[36], frame_byte[37]} != 16'h0100
                                || {frame_byte[38], frame_byte[39]} != {4'h0, RESET_CONTROL}
                                || {frame_byte[40], frame_byte[41], frame_byte[42], frame_byte[43]} != 32'h4)))
                        fail("register response does not match its request");
                end
            end
        end
    endtask

    // wait for the response to one sequence number, 1 if it came
    task await_response(input [15:0] sequence_number, input real timeout, output reg arrived);
        real start;
        integer seen;
        begin
            start = $realtime;
            seen = responses;
            arrived = 0;
            while (!arrived && $realtime - start < timeout) begin
                #8000;
                if (responses != seen) begin
                    seen = responses;
                    if ({response[2], response[3]} == sequence_number)
                        arrived = 1;
                    else
                        $display("%0t ps: host: stale response %0d ignored", $time, {response[2], response[3]});
                end
            end
        end
    endtask

    task check_response(input integer op_count, input [15:0] sequence_number);
        integer index;
        reg bad;
        begin
            bad = 0;
            if (response_length < 6 + 8 * op_count || response[1] != 8'h00
                    || {response[4], response[5]} != op_count)
                bad = 1;
            for (index = 0; index < op_count && !bad; index = index + 1) begin
                if (response[6 + 8 * index] != op_write[index] || response[7 + 8 * index] != 8'h00
                        || {response[8 + 8 * index], response[9 + 8 * index]} != {4'h0, op_address[index]})
                    bad = 1;
                op_result[index] = {response[10 + 8 * index], response[11 + 8 * index],
                                    response[12 + 8 * index], response[13 + 8 * index]};
                if (op_write[index] && op_result[index] != op_data[index])
                    bad = 1;
            end
            if (bad) begin
                $display("%0t ps: host: response %0d: status %0d, %0d operations, %0d bytes", $time, sequence_number,
                         response[1], {response[4], response[5]}, response_length);
                fail("register response does not match its request");
            end
        end
    endtask

    task follow_card_address(input integer op_count);
        integer index;
        reg [47:0] written;
        begin
            written = card_address;
            for (index = 0; index < op_count; index = index + 1)
                if (op_write[index] && op_address[index] == MAC_LOW)
                    written[31:0] = op_data[index];
                else if (op_write[index] && op_address[index] == MAC_HIGH)
                    written[47:32] = op_data[index][15:0];
            if (written != card_address) begin
                $display("%0t ps: host: card address %012x after this request", $time, written);
                card_address_before = card_address;
                card_address = written;
            end
        end
    endtask

    task transact(input integer op_count);
        integer attempt;
        reg arrived;
        begin
            request_sequence = request_sequence + 1;
            request_total = request_total + 1;
            build_request(op_count, request_sequence);
            arrived = 0;
            for (attempt = 0; attempt <= RETRIES && !arrived; attempt = attempt + 1) begin
                if (attempt > 0) begin
                    retry_total = retry_total + 1;
                    $display("%0t ps: host: request %0d sent again", $time, request_sequence);
                    build_request(op_count, request_sequence);
                end
                send_payload(6 + 8 * op_count);
                if (attempt == 0)
                    follow_card_address(op_count);
                await_response(request_sequence, RESPONSE_TIMEOUT, arrived);
            end
            if (!arrived) begin
                fail("no response after every retry");
                finish_run;
            end
            check_response(op_count, request_sequence);
        end
    endtask

    task read_register(input [11:0] address, output [31:0] value);
        begin
            op_write[0] = 0;
            op_address[0] = address;
            op_data[0] = 0;
            transact(1);
            value = op_result[0];
        end
    endtask

    task write_register(input [11:0] address, input [31:0] value);
        begin
            op_write[0] = 1;
            op_address[0] = address;
            op_data[0] = value;
            transact(1);
        end
    endtask

    function reached(input integer query, input integer half, input integer row);
        begin
            if (half == 2)
                reached = result_query == query && query_results >= row;
            else if (half == 3)
                reached = result_query == query && query_results_started >= row;
            else if (half == 4)
                reached = result_query == query && states_seen[row];
            else if (half == 5)
                reached = result_query == query && end_copies >= row;
            else if (half == 0)
                reached = a_sent_query > query || (a_sent_query == query && a_sent_rows >= row);
            else
                reached = b_sent_query > query || (b_sent_query == query && b_sent_rows >= row);
        end
    endfunction

    // an access right behind a reset, of which only the access is retried
    task reset_access(input [31:0] pattern);
        reg [15:0] access_sequence;
        reg access_answered;
        integer attempt;
        integer seen;
        real start;
        begin
            request_sequence = request_sequence + 1;
            access_sequence = request_sequence;
            op_write[0] = 0;
            op_address[0] = ID;
            op_data[0] = 0;
            op_write[1] = 1;
            op_address[1] = SCRATCH;
            op_data[1] = pattern;
            op_write[2] = 0;
            op_address[2] = SCRATCH;
            op_data[2] = 0;
            build_request(3, access_sequence);
            send_payload(30);

            access_answered = 0;
            for (attempt = 0; attempt <= RETRIES && !access_answered; attempt = attempt + 1) begin
                if (attempt > 0) begin
                    retry_total = retry_total + 1;
                    $display("%0t ps: host: request %0d sent again", $time, access_sequence);
                    build_request(3, access_sequence);
                    send_payload(30);
                end
                start = $realtime;
                seen = responses;
                while (!access_answered && $realtime - start < RESPONSE_TIMEOUT) begin
                    #8000;
                    if (responses != seen) begin
                        seen = responses;
                        if ({response[2], response[3]} == access_sequence)
                            access_answered = 1;
                    end
                end
            end
            if (!access_answered) begin
                fail("no response to the access behind a reset");
                finish_run;
            end
            check_response(3, access_sequence);
            if (op_result[0] != ID_VALUE)
                fail("ID read behind a reset is wrong");
            if (op_result[2] != pattern)
                fail("SCRATCH read behind a reset does not hold the value written");
        end
    endtask

    // domain reset with an access right behind it
    task domain_reset(input integer event_index);
        reg [15:0] reset_sequence;
        begin
            $display("%0t ps: host: reset of domain bit %0d, access %0d ns behind", $time,
                     reset_bit[event_index], reset_gap[event_index]);
            request_sequence = request_sequence + 1;
            reset_sequence = request_sequence;
            op_write[0] = 1;
            op_address[0] = RESET_CONTROL;
            op_data[0] = 32'h1 << reset_bit[event_index];
            build_request(1, reset_sequence);
            transmit_reset = reset_bit[event_index] == 2 || reset_bit[event_index] == 5;
            cuts_allowed = 1;
            watch_sequence = reset_sequence;
            watch_answered = 0;
            send_payload(14);
            #(reset_gap[event_index] * 1000);

            reset_access(32'hC0DE0000 + event_index);
            transmit_reset = 0;
            if (!watch_answered && reset_bit[event_index] != 5)
                fail("reset write got no response, which only a transmit reset may cut");
            if (!watch_answered)
                $display("%0t ps: host: reset write unanswered", $time);
            requests_extra = requests_extra + 2;
        end
    endtask

    // Both PLLs reset a domain that can cut a frame on the wire, so frames with TX_ER are
    // dropped until the access behind the loss is answered. A loss made while a frame is
    // on the wire must cut it.
    task pll_lock_loss(input integer event_index);
        integer cut_before;
        begin
            cut_before = frames_cut;
            $display("%0t ps: host: PLL %0d unlocked for %0d ns", $time, lock_loss_pll[event_index],
                     lock_loss_time[event_index]);
            transmit_reset = 1;
            cuts_allowed = 1;
            if (lock_loss_pll[event_index] == 1)
                core_pll_lock_loss = 1;
            else
                eth_pll_lock_loss = 1;
            #(lock_loss_time[event_index] * 1000);
            core_pll_lock_loss = 0;
            eth_pll_lock_loss = 0;

            reset_access(32'hC0DE0100 + event_index);
            transmit_reset = 0;
            if (lock_loss_half[event_index] == 3 && frames_cut == cut_before)
                fail("the frame on the wire was not cut by the lock loss");
            requests_extra = requests_extra + 1;
        end
    endtask

    // a response lost on the way must be repeated, not the write
    task response_drop(input integer query);
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg arrived;
        integer attempt;
        begin
            read_register(SCRATCH, old_value);
            new_value = old_value ^ (32'h5A5A0000 + query + 1);
            request_sequence = request_sequence + 1;
            request_total = request_total + 1;
            op_write[0] = 0;
            op_address[0] = SCRATCH;
            op_data[0] = 0;
            op_write[1] = 1;
            op_address[1] = SCRATCH;
            op_data[1] = new_value;
            drop_sequence = request_sequence;
            drop_armed = 1;
            drop_happened = 0;
            arrived = 0;
            for (attempt = 0; attempt <= RETRIES && !arrived; attempt = attempt + 1) begin
                if (attempt > 0) begin
                    retry_total = retry_total + 1;
                    $display("%0t ps: host: request %0d sent again", $time, request_sequence);
                end
                build_request(2, request_sequence);
                send_payload(22);
                await_response(request_sequence, RESPONSE_TIMEOUT, arrived);
            end
            drop_armed = 0;
            if (!drop_happened)
                fail("the response planned for dropping never came");
            if (!arrived) begin
                fail("no stored response after a dropped response");
                finish_run;
            end
            check_response(2, request_sequence);
            if (op_result[0] != old_value)
                fail("retry of a request was executed again instead of answered from the stored response");
            read_register(SCRATCH, op_result[0]);
            if (op_result[0] != new_value)
                fail("SCRATCH does not hold the value written by the request with the dropped response");
        end
    endtask

    reg [31:0] value;
    reg [31:0] state;
    reg [31:0] status;
    integer query;
    integer event_index;
    integer acked;
    real last_poll;
    real query_start;
    reg query_over;
    reg aborted;
    integer abort_index;
    integer cause_index;

    // The testbench makes a PLL 2 lock loss right after the next RESET_CAUSE read that the
    // card completes while cause_trigger is set, and clears it (tb_top).
    reg cause_trigger;

    task cause_race;
        reg [31:0] behind;
        begin
            $display("%0t ps: host: PLL 2 lock losses right behind RESET_CAUSE reads", $time);
            transmit_reset = 1;
            cuts_allowed = 1;
            cause_trigger = 1;
            read_register(RESET_CAUSE, value);
            #(5.0e6);
            if (cause_trigger)
                fail("the testbench saw no RESET_CAUSE read on the register bus");
            cause_trigger = 0;

            cuts_allowed = 1;
            cause_trigger = 1;
            op_write[0] = 0;
            op_address[0] = RESET_CAUSE;
            op_data[0] = 0;
            op_write[1] = 0;
            op_address[1] = SCRATCH;
            op_data[1] = 0;
            op_write[2] = 0;
            op_address[2] = SCRATCH;
            op_data[2] = 0;
            op_write[3] = 0;
            op_address[3] = RESET_CAUSE;
            op_data[3] = 0;
            transact(4);
            behind = op_result[3];
            $display("%0t ps: host: RESET_CAUSE reads %06x, then %06x two reads later", $time, op_result[0], behind);
            if (!op_result[0][21])
                fail("a lock loss after a RESET_CAUSE read is missing from the next read");
            #(5.0e6);
            if (cause_trigger)
                fail("the testbench saw no RESET_CAUSE read on the register bus");
            cause_trigger = 0;
            read_register(RESET_CAUSE, value);
            $display("%0t ps: host: RESET_CAUSE reads %06x 5 us later", $time, value);
            if (!behind[21] && value[21])
                fail("a lock loss right after a RESET_CAUSE read was hidden from a read 0.2 us later");
            else if (!behind[21])
                fail("a lock loss right after a RESET_CAUSE read was lost");
            else if (value[21])
                fail("a lock loss was reported by two RESET_CAUSE reads");
            transmit_reset = 0;
        end
    endtask

    // RESULT_ACK written backwards, with a resend from the same number
    integer acks_refused;

    task ack_backwards(input integer event_index);
        reg [31:0] back;
        begin
            back = acked - ack_back_step[event_index];
            $display("%0t ps: host: RESULT_ACK written back from %0d to %0d, resend from %0d", $time, acked, back,
                     back);
            op_write[0] = 1;
            op_address[0] = RESULT_ACK;
            op_data[0] = back;
            op_write[1] = 1;
            op_address[1] = RESULT_RESEND;
            op_data[1] = back;
            op_write[2] = 0;
            op_address[2] = RESULT_ACK;
            op_data[2] = 0;
            op_write[3] = 0;
            op_address[3] = RESULT_REFUSED;
            op_data[3] = 0;
            transact(4);
            acks_refused = acks_refused + 1;
            if (op_result[2] != acked)
                fail("RESULT_ACK moved backwards");
            if (op_result[3] != acks_refused)
                fail("RESULT_REFUSED does not count the refused RESULT_ACK writes");
        end
    endtask

    // two requests in flight, then the first sent again once the second has executed
    task request_pair(input integer query);
        reg [15:0] first;
        reg [15:0] second;
        reg [31:0] pattern;
        reg arrived;
        real start;
        begin
            pattern = 32'hA5A50000 + query;
            request_sequence = request_sequence + 1;
            first = request_sequence;
            request_sequence = request_sequence + 1;
            second = request_sequence;
            request_total = request_total + 3;
            saved_sequence[0] = first;
            saved_sequence[1] = second;
            saved_order[0] = 0;
            saved_order[1] = 0;
            $display("%0t ps: host: requests %0d and %0d in flight together", $time, first, second);

            op_write[0] = 1;
            op_address[0] = SCRATCH;
            op_data[0] = pattern;
            op_write[1] = 0;
            op_address[1] = ID;
            op_data[1] = 0;
            build_request(2, first);
            send_payload(22);
            op_write[0] = 0;
            op_address[0] = SCRATCH;
            op_data[0] = 0;
            op_write[1] = 1;
            op_address[1] = SCRATCH;
            op_data[1] = ~pattern;
            build_request(2, second);
            send_payload(22);

            start = $realtime;
            while ((saved_order[0] == 0 || saved_order[1] == 0) && $realtime - start < RESPONSE_TIMEOUT)
                #8000;
            if (saved_order[0] == 0 || saved_order[1] == 0) begin
                fail("no response to one of two requests in flight");
                finish_run;
            end
            if (saved_order[0] > saved_order[1])
                fail("responses of two requests in flight arrived out of order");
            if (saved_data[1] != pattern)
                fail("a request did not see the write of the request before it");

            // not the last request, so it executes again
            op_write[0] = 1;
            op_address[0] = SCRATCH;
            op_data[0] = pattern;
            op_write[1] = 0;
            op_address[1] = ID;
            op_data[1] = 0;
            build_request(2, first);
            $display("%0t ps: host: request %0d sent again after request %0d", $time, first, second);
            send_payload(22);
            await_response(first, RESPONSE_TIMEOUT, arrived);
            if (!arrived) begin
                fail("no response to an older request sent again");
                finish_run;
            end
            check_response(2, first);
            read_register(SCRATCH, value);
            if (value != pattern)
                fail("an older request sent again was answered from a stored response");
        end
    endtask

    // RESET_CAUSE read between a core reset write and the reset
    task cause_delay;
        reg [31:0] during;
        reg [31:0] after;
        begin
            $display("%0t ps: host: RESET_CAUSE read in the core reset delay", $time);
            transmit_reset = 1;
            cuts_allowed = 1;
            write_register(RESET_CONTROL, 32'h4);
            #(5.0e6);
            read_register(RESET_CAUSE, during);
            #(60.0e6);
            reset_access(32'hC0DE0200);
            transmit_reset = 0;
            read_register(RESET_CAUSE, after);
            requests_extra = requests_extra + 1;
            $display("%0t ps: host: RESET_CAUSE reads %06x in the delay and %06x after the reset", $time, during, after);
            if (during[10])
                fail("a RESET_CAUSE read in the core reset delay returned the core reset before it started");
            if (!after[10])
                fail("the core reset is missing from the first RESET_CAUSE read after it");
        end
    endtask

    // The core bit of RESET_CONTROL, and RESULT_RESEND timed so that the frame it sends is on
    // the wire when the core reset starts, 40.96 us after the write reached the card.
    task core_cut(input integer event_index);
        integer cut_before;
        real due;
        begin
            core_cut_done[event_index] = 1;
            cut_before = frames_cut;
            transmit_reset = 1;
            cuts_allowed = 1;
            write_register(RESET_CONTROL, 32'h4);
            due = wire_start_time + 40.96e6;
            if (due - core_cut_lead[event_index] * 1000.0 < $realtime)
                fail("the resend of a core cut is due before the reset write was answered");
            else
                #(due - core_cut_lead[event_index] * 1000.0 - $realtime);
            $display("%0t ps: host: RESULT_RESEND %0d, %0d ns before the core reset is due", $time, acked,
                     core_cut_lead[event_index]);

            // the response may be lost in the reset, so it is not waited for
            request_sequence = request_sequence + 1;
            request_total = request_total + 1;
            op_write[0] = 1;
            op_address[0] = RESULT_RESEND;
            op_data[0] = acked;
            build_request(1, request_sequence);
            send_payload(14);
            #(due + 3.0e6 - $realtime);
            reset_access(32'hC0DE0300 + event_index);
            transmit_reset = 0;
            requests_extra = requests_extra + 1;
            if (frames_cut == cut_before)
                fail("the core reset cut no frame on the wire");
            else if (cut_kind != 8'h10)
                fail("the core reset cut a frame other than a result data frame");
        end
    endtask

    // A RESET_CAUSE read that reaches the card shortly before a core reset. Its response
    // may be lost in the reset, and every cause must still be returned by exactly one read.
    task cause_cut(input integer event_index);
        reg [15:0] read_sequence;
        reg [31:0] early;
        reg [31:0] after;
        reg [31:0] later;
        reg        answered;
        integer    retries;
        real       due;
        begin
            transmit_reset = 1;
            cuts_allowed = 1;
            read_register(RESET_CAUSE, value);
            write_register(RESET_CONTROL, 32'h10);
            #(3.0e6);
            retries = retry_total;
            write_register(RESET_CONTROL, 32'h4);
            due = wire_start_time + 40.96e6;
            if (retry_total != retries)
                fail("the core reset write of a cause cut was sent again, so its time is unknown");

            request_sequence = request_sequence + 1;
            request_total = request_total + 1;
            read_sequence = request_sequence;
            saved_sequence[0] = read_sequence;
            saved_order[0] = 0;
            op_write[0] = 0;
            op_address[0] = RESET_CAUSE;
            op_data[0] = 0;
            build_request(1, read_sequence);
            if (due - cause_cut_lead[event_index] * 1000.0 < $realtime)
                fail("the RESET_CAUSE read of a cause cut is due before the reset write was answered");
            else
                #(due - cause_cut_lead[event_index] * 1000.0 - $realtime);
            send_payload(14);
            $display("%0t ps: host: RESET_CAUSE read %0d sent %0d ns before the core reset is due", $time,
                     read_sequence, $rtoi((due - wire_start_time) / 1000.0));
            #(due + 3.0e6 - $realtime);
            reset_access(32'hC0DE0400 + event_index);
            answered = saved_order[0] != 0;
            early = saved_data[0];
            saved_order[0] = 1;
            read_register(RESET_CAUSE, after);
            read_register(RESET_CAUSE, later);
            transmit_reset = 0;
            requests_extra = requests_extra + 1;

            if (answered)
                $display("%0t ps: host: RESET_CAUSE reads %06x before the reset, %06x and %06x after it", $time,
                         early, after, later);
            else
                $display("%0t ps: host: RESET_CAUSE read before the reset unanswered, %06x and %06x after it",
                         $time, after, later);
            if (answered && early[10])
                fail("a RESET_CAUSE read returned the core reset before it started");
            if (!after[10])
                fail("the core reset is missing from the first RESET_CAUSE read after it");
            if (!after[18] && !(answered && early[18]))
                fail("the Ethernet receive cause taken by a read cut by the core reset was lost");
            if (after[18] && answered && early[18])
                fail("the Ethernet receive cause was returned before and after the core reset");
            if (later[18] || later[10])
                fail("a RESET_CAUSE bit was returned by two reads");
        end
    endtask

    function [31:0] next_random(input [31:0] state);
        reg [31:0] mixed;
        begin
            mixed = state ^ (state << 13);
            mixed = mixed ^ (mixed >> 17);
            next_random = mixed ^ (mixed << 5);
        end
    endfunction

    // The first request of a round takes the Ethernet receive cause, and its response leaves
    // the card about 40 us before the reset, so no later read may return that cause. The reads
    // behind it keep a RESET_CAUSE response in the card nearly all the time.
    localparam BURST_IN_FLIGHT = 3;

    // a read sent this long before the reset must be answered
    localparam real LOST_LEAD = 4.0e6;

    task cause_burst(input integer event_index);
        integer    round;
        integer    index;
        integer    first_read;
        integer    reads;
        integer    lost;
        integer    flight;
        reg        lock_loss;
        reg        sending;
        reg        twice;
        reg        other;
        reg [31:0] draw;
        reg [31:0] taken;
        reg [31:0] returned;
        reg [31:0] expected;
        real       due;
        real       next_send;
        real       lost_lead;
        begin
            draw = cause_burst_seed[event_index];
            lock_loss = cause_burst_loss[event_index];
            expected = lock_loss ? 32'h002200 : 32'h000400;
            for (round = 0; round < cause_burst_rounds[event_index]; round = round + 1) begin
                transmit_reset = 1;
                cuts_allowed = 1;
                read_register(RESET_CAUSE, value);
                if (value != 32'h0)
                    fail("a RESET_CAUSE read between two rounds returned a cause");

                round_first = request_sequence + 1;
                round_answers = 0;
                burst_answers = 0;
                for (index = 0; index < ROUND_REQUESTS; index = index + 1) begin
                    round_burst[index] = 0;
                    round_answered[index] = 0;
                end
                round_open = 1;
                write_register(RESET_CONTROL, 32'h10);
                #(3.0e6);

                // The take, with the core bit behind it in the same request, and the lone reads
                // from the end of its frame to the reset. The take is one of those in flight.
                first_read = request_sequence + 1 - round_first;
                next_send = $realtime;
                sending = 0;
                flight = 0;
                due = 0.0;
                while (due == 0.0 || $realtime < due) begin
                    if (sending && !wire_start && !wire_busy) begin
                        sending = 0;
                        if (due == 0.0)
                            due = wire_start_time + 40.96e6;
                        draw = next_random(draw);
                        next_send = $realtime + (draw % (cause_burst_gap[event_index] + 1)) * 1000.0;
                    end
                    if (!sending && $realtime >= next_send
                            && request_sequence + 1 - round_first - first_read - burst_answers < BURST_IN_FLIGHT) begin
                        if (request_sequence + 1 - round_first >= ROUND_REQUESTS - 4) begin
                            fail("more requests in a cause_burst round than the host can follow");
                            finish_run;
                        end
                        request_sequence = request_sequence + 1;
                        request_total = request_total + 1;
                        round_burst[request_sequence - round_first] = 1;
                        round_sent[request_sequence - round_first] = $realtime;
                        op_write[0] = 0;
                        op_address[0] = RESET_CAUSE;
                        op_data[0] = 0;
                        op_write[1] = 1;
                        op_address[1] = RESET_CONTROL;
                        op_data[1] = 32'h4;
                        round_operations[request_sequence - round_first] = due == 0.0 && !lock_loss ? 2 : 1;
                        build_request(round_operations[request_sequence - round_first], request_sequence);
                        start_payload(6 + 8 * round_operations[request_sequence - round_first]);
                        sending = 1;
                        if (request_sequence + 1 - round_first - first_read - burst_answers > flight)
                            flight = request_sequence + 1 - round_first - first_read - burst_answers;
                    end
                    #8000;
                end
                reads = request_sequence - round_first - first_read;

                if (lock_loss) begin
                    core_pll_lock_loss = 1;
                    #(2.0e6);
                    core_pll_lock_loss = 0;
                    #(3.0e6);
                end else begin
                    #(due + 3.0e6 - $realtime);
                end
                reset_access(32'hC0DE0500 + round);
                read_register(RESET_CAUSE, returned);
                #(5.0e6);
                round_open = 0;
                transmit_reset = 0;
                requests_extra = requests_extra + 1;

                // answered requests first, in order, and the reset loses only the rest
                taken = round_answered[first_read] ? round_value[first_read] : 32'h0;
                if (!round_answered[first_read])
                    fail("the request that took the Ethernet receive cause got no response before the reset");
                lost = 0;
                twice = 0;
                other = 0;
                lost_lead = 0.0;
                for (index = first_read + 1; index <= first_read + reads; index = index + 1)
                    if (!round_answered[index]) begin
                        if (lost == 0)
                            lost_lead = due - round_sent[index];
                        lost = lost + 1;
                    end else begin
                        if (lost > 0 || round_order[index] < round_order[index - 1])
                            fail("responses of requests in flight missing or out of order");
                        if (round_value[index][18])
                            twice = 1;
                        else if (round_value[index] != 32'h0)
                            other = 1;
                    end

                if (lost > 0)
                    $display("%0t ps: host: round %0d: RESET_CAUSE %06x, then %0d reads (%0d in flight at most), %0d answered and %0d lost from %0d ns before the reset, then %06x",
                             $time, round, taken, reads, flight, reads - lost, lost, $rtoi(lost_lead / 1000.0), returned);
                else
                    $display("%0t ps: host: round %0d: RESET_CAUSE %06x, then %0d reads (%0d in flight at most), all answered, then %06x",
                             $time, round, taken, reads, flight, returned);
                if (lost_lead > LOST_LEAD)
                    fail("a RESET_CAUSE read sent 4 us or more before the reset got no response");
                if (taken != 32'h040000)
                    fail("the read before the reset did not return exactly the Ethernet receive cause");
                if (twice)
                    fail("a RESET_CAUSE read behind the take returned the Ethernet receive cause again");
                if (other)
                    fail("a RESET_CAUSE read behind the take returned a cause");
                if (returned[18] && taken[18])
                    fail("the Ethernet receive cause returned before the core reset was returned again after it");
                if ((returned & ~32'h040000) != expected)
                    fail("the first RESET_CAUSE read after the core reset did not return exactly its cause");
            end
            read_register(RESET_CAUSE, value);
            if (value != 32'h0)
                fail("a RESET_CAUSE read between two rounds returned a cause");
        end
    endtask

    // A request sent with RX_ER on one byte must be dropped, and the clean request after it
    // answered at once.
    task rx_error(input integer event_index);
        reg [31:0] kept;
        reg [15:0] marked_sequence;
        reg        arrived;
        integer    retries;
        begin
            read_register(SCRATCH, kept);
            request_sequence = request_sequence + 1;
            request_total = request_total + 1;
            marked_sequence = request_sequence;
            op_write[0] = 1;
            op_address[0] = SCRATCH;
            op_data[0] = kept ^ (32'h6E000000 + event_index + 1);
            build_request(1, marked_sequence);
            $display("%0t ps: host: request %0d with %0d preamble bytes and RX_ER on byte %0d", $time,
                     marked_sequence, rx_error_preamble[event_index], rx_error_byte[event_index]);
            wire_preamble = rx_error_preamble[event_index];
            marked_byte = rx_error_byte[event_index];
            send_payload(14);
            wire_preamble = 7;
            marked_byte = 0;
            await_response(marked_sequence, 20.0e6, arrived);
            if (arrived)
                fail("a request with RX_ER on one of its bytes was answered");

            retries = retry_total;
            read_register(SCRATCH, value);
            if (retry_total != retries)
                fail("the clean request after a request with RX_ER was not answered at once");
            if (value != kept)
                fail("a request with RX_ER on one of its bytes wrote SCRATCH");
        end
    endtask

    // a lost response, retried from another source address
    task retry_moved(input integer query);
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg arrived;
        integer attempt;
        begin
            read_register(SCRATCH, old_value);
            new_value = old_value ^ (32'h3C3C0000 + query + 1);
            request_sequence = request_sequence + 1;
            request_total = request_total + 1;
            op_write[0] = 0;
            op_address[0] = SCRATCH;
            op_data[0] = 0;
            op_write[1] = 1;
            op_address[1] = SCRATCH;
            op_data[1] = new_value;
            drop_sequence = request_sequence;
            drop_armed = 1;
            drop_happened = 0;
            build_request(2, request_sequence);
            send_payload(22);
            await_response(request_sequence, RESPONSE_TIMEOUT, arrived);
            drop_armed = 0;
            if (!drop_happened)
                fail("the response planned for dropping never came");

            host_address = MOVED_HOST_MAC;
            arrived = 0;
            for (attempt = 0; attempt <= RETRIES && !arrived; attempt = attempt + 1) begin
                retry_total = retry_total + 1;
                $display("%0t ps: host: request %0d sent again from %012x", $time, request_sequence, host_address);
                build_request(2, request_sequence);
                send_payload(22);
                await_response(request_sequence, RESPONSE_TIMEOUT, arrived);
            end
            if (!arrived) begin
                fail("no response to a retry from another source address");
                finish_run;
            end
            check_response(2, request_sequence);
            if (op_result[0] != old_value)
                fail("retry of a request was executed again instead of answered from the stored response");
            read_register(SCRATCH, value);
            if (value != new_value)
                fail("SCRATCH does not hold the value written by the retried request");
        end
    endtask

    // the host moves to another address while results are sent
    task host_move;
        begin
            $display("%0t ps: host: moves to %012x", $time, MOVED_HOST_MAC);
            host_address_before = host_address;
            host_moving = 1;
            host_address = MOVED_HOST_MAC;
            read_register(ID, value);
            host_moving = 0;
        end
    endtask

    // the final RESULT_ACK and an abort in one request
    task final_ack_abort(input integer event_index);
        begin
            final_abort_done[event_index] = 1;
            $display("%0t ps: host: RESULT_ACK %0d past the end frame, then abort", $time, acked);
            op_write[0] = 1;
            op_address[0] = RESULT_ACK;
            op_data[0] = acked;
            op_write[1] = 1;
            op_address[1] = QUERY_CONTROL;
            op_data[1] = 32'h2;
            op_write[2] = 0;
            op_address[2] = QUERY_STATE;
            op_data[2] = 0;
            op_write[3] = 0;
            op_address[3] = QUERY_STATUS;
            op_data[3] = 0;
            transact(4);
            $display("%0t ps: host: state %0d, status %02x after the abort", $time, op_result[2], op_result[3]);
            if (op_result[2] != STATE_DONE || op_result[3] != end_status)
                fail("an abort after the final RESULT_ACK changed the outcome of the query");
        end
    endtask

    // Two resends while a frame is sent, of which the later must be taken. The resend of
    // frame 0 before them starts that frame, because the drain may be idle otherwise.
    task resend_pair(input integer event_index);
        begin
            resend_pair_done[event_index] = 1;
            $display("%0t ps: host: RESULT_RESEND 0, %0d and %0d in one request", $time,
                     resend_pair_first[event_index], resend_pair_second[event_index]);
            watch_frame = resend_pair_second[event_index];
            watch_copies = 0;
            op_write[0] = 1;
            op_address[0] = RESULT_RESEND;
            op_data[0] = 0;
            op_write[1] = 1;
            op_address[1] = RESULT_RESEND;
            op_data[1] = resend_pair_first[event_index];
            op_write[2] = 1;
            op_address[2] = RESULT_RESEND;
            op_data[2] = resend_pair_second[event_index];
            transact(3);
        end
    endtask

    // link counters read right behind an abort and then until its retrain has ended
    task retrain_counters(input integer event_index);
        reg [31:0] frames_a;
        reg [31:0] frames_b;
        reg [31:0] now_state;
        reg [31:0] now_a;
        reg [31:0] now_b;
        integer reads;
        begin
            retrain_done[event_index] = 1;
            op_write[0] = 0;
            op_address[0] = LINK_A_FRAMES;
            op_data[0] = 0;
            op_write[1] = 0;
            op_address[1] = LINK_B_FRAMES;
            op_data[1] = 0;
            op_write[2] = 1;
            op_address[2] = QUERY_CONTROL;
            op_data[2] = 32'h2;
            op_write[3] = 0;
            op_address[3] = QUERY_STATE;
            op_data[3] = 0;
            op_write[4] = 0;
            op_address[4] = LINK_A_FRAMES;
            op_data[4] = 0;
            op_write[5] = 0;
            op_address[5] = LINK_B_FRAMES;
            op_data[5] = 0;
            transact(6);
            frames_a = op_result[0];
            frames_b = op_result[1];
            now_state = op_result[3];
            now_a = op_result[4];
            now_b = op_result[5];
            $display("%0t ps: host: link frames %0d and %0d, abort, state %0d, link frames %0d and %0d", $time,
                     frames_a, frames_b, now_state, now_a, now_b);
            if (now_state != STATE_ABORT)
                fail("the abort before the link counter reads was not taken");
            if (frames_a == 0 || frames_b == 0)
                fail("a link counter read 0 in a query that had sent frames");

            reads = 0;
            while (reads == 0 || now_state == STATE_ABORT && reads < 64) begin
                if (now_a == 0 || now_b == 0 || now_a < frames_a || now_b < frames_b)
                    fail("a link counter was cleared or went back in the retrain of an abort");
                frames_a = now_a;
                frames_b = now_b;
                op_write[0] = 0;
                op_address[0] = QUERY_STATE;
                op_data[0] = 0;
                op_write[1] = 0;
                op_address[1] = LINK_A_FRAMES;
                op_data[1] = 0;
                op_write[2] = 0;
                op_address[2] = LINK_B_FRAMES;
                op_data[2] = 0;
                transact(3);
                now_state = op_result[0];
                now_a = op_result[1];
                now_b = op_result[2];
                reads = reads + 1;
            end
            $display("%0t ps: host: state %0d, link frames %0d and %0d after %0d reads", $time, now_state, now_a,
                     now_b, reads);
            if (now_a == 0 || now_b == 0 || now_a < frames_a || now_b < frames_b)
                fail("a link counter was cleared or went back in the retrain of an abort");
            if (now_state == STATE_ABORT)
                fail("the abort did not end within 64 reads");
        end
    endtask

    // a CRC burst of half A a few core cycles behind the final RESULT_ACK write (tb_top)
    reg     ack_cause_armed;
    integer ack_cause_cycles;

    task final_ack_cause(input integer event_index);
        begin
            ack_cause_done[event_index] = 1;
            $display("%0t ps: host: RESULT_ACK %0d past the end frame, CRC burst of half A %0d core cycles behind",
                     $time, acked, ack_cause_delay[event_index]);
            ack_cause_cycles = ack_cause_delay[event_index];
            ack_cause_armed = 1;
            write_register(RESULT_ACK, acked);
            if (ack_cause_armed)
                fail("the testbench saw no RESULT_ACK write on the register bus");
            ack_cause_armed = 0;
            op_write[0] = 0;
            op_address[0] = QUERY_STATE;
            op_data[0] = 0;
            op_write[1] = 0;
            op_address[1] = QUERY_STATUS;
            op_data[1] = 0;
            transact(2);
            $display("%0t ps: host: state %0d, status %02x behind the CRC burst", $time, op_result[0], op_result[1]);
            if (op_result[0] != STATE_DONE || op_result[1] != end_status)
                fail("a link abort cause after the final RESULT_ACK changed the outcome of the query");
        end
    endtask

    task finish_run;
        begin
            $fclose(dump);
            finished = 1;
            #1000000;
        end
    endtask

    // every register with a reset value, read once after power-up
    reg [31:0] reset_expected [0:63];
    integer    read_count;

    task add_read(input [11:0] address, input [31:0] value);
        begin
            op_write[read_count] = 0;
            op_address[read_count] = address;
            op_data[read_count] = 0;
            reset_expected[read_count] = value;
            read_count = read_count + 1;
        end
    endtask

    task reset_values;
        integer index;
        begin
            read_count = 0;
            add_read(12'h001, 32'hBB2AAFDE);
            add_read(12'h002, 32'h0);
            add_read(12'h003, 32'h0);
            add_read(12'h004, 32'h0);
            add_read(12'h005, 32'h1);
            add_read(12'h006, 32'h0);
            add_read(12'h007, 32'h0);
            add_read(12'h008, 32'h0);
            add_read(12'h009, 32'h0);
            add_read(12'h00A, 32'h0);
            add_read(12'h00B, 32'h0);
            add_read(12'h00C, 32'h0);
            add_read(12'h00D, 32'h0);
            add_read(12'h00E, 32'h0);
            add_read(12'h011, 32'h0);
            add_read(12'h012, 32'h0);
            add_read(12'h013, 32'h0);
            add_read(12'h019, 32'h0);
            add_read(12'h01A, 32'h0);
            add_read(12'h01B, 32'h0);
            add_read(12'h020, 32'h0);
            add_read(12'h021, 32'h0);
            add_read(12'h022, 32'h0);
            add_read(12'h023, 32'h0);
            add_read(12'h029, reset_cause_expected);
            add_read(12'h030, 32'h0);
            add_read(12'h038, 32'h0);
            add_read(12'h039, 32'h0);
            add_read(12'h03B, 32'h0);
            add_read(12'h040, 32'h00000001);
            add_read(12'h041, 32'h00000200);
            add_read(12'h050, 32'h0);
            add_read(12'hFFF, 32'h0);
            transact(read_count);
            for (index = 0; index < read_count; index = index + 1)
                if (op_result[index] !== reset_expected[index]) begin
                    $display("%0t ps: host: register %03x reads %08x after power-up, %08x expected", $time,
                             op_address[index], op_result[index], reset_expected[index]);
                    fail("register reset value");
                end
        end
    endtask

    task wait_idle_or_done;
        real start;
        begin
            start = $realtime;
            read_register(QUERY_STATE, state);
            while (state != STATE_IDLE && state != STATE_DONE) begin
                if ($realtime - start > query_timeout) begin
                    fail("card never returned to idle or done");
                    finish_run;
                end
                #(POLL_INTERVAL);
                read_register(QUERY_STATE, state);
            end
        end
    endtask

    // several case accesses in one request, which the card executes back to back
    task send_group(input integer first, input integer length);
        integer index;
        begin
            for (index = 0; index < length; index = index + 1) begin
                if (first + index >= write_count || write_query[first + index] != write_query[first]
                        || write_kind[first + index] == 2'd2)
                    fail("request line not followed by enough write and read lines of its query");
                op_write[index] = write_kind[first + index] == 2'd0;
                op_address[index] = write_address[first + index];
                op_data[index] = op_write[index] ? write_value[first + index] : 32'd0;
            end
            $display("%0t ps: host: request of %0d accesses", $time, length);
            transact(length);
            for (index = 0; index < length; index = index + 1)
                if (!op_write[index]) begin
                    $display("%0t ps: host: register %03x reads %08x, expected %08x", $time,
                             op_address[index], op_result[index], write_value[first + index]);
                    if (op_result[index] != write_value[first + index])
                        fail("register read before the query failed");
                end
        end
    endtask

    task settings_write(input integer query);
        begin
            op_write[0] = 1;
            op_address[0] = QUERY_LIMIT;
            op_data[0] = query_limit[query];
            op_write[1] = 1;
            op_address[1] = QUERY_TAG;
            op_data[1] = query_tag[query];
            op_write[2] = 1;
            op_address[2] = QUERY_ORDER;
            op_data[2] = query_order[query];
            op_write[3] = 0;
            op_address[3] = QUERY_LIMIT;
            op_data[3] = 0;
            op_write[4] = 0;
            op_address[4] = QUERY_TAG;
            op_data[4] = 0;
            op_write[5] = 0;
            op_address[5] = QUERY_ORDER;
            op_data[5] = 0;
            transact(6);
            if (op_result[3] != query_limit[query] || op_result[4] != query_tag[query]
                    || op_result[5] != query_order[query])
                fail("QUERY_LIMIT, QUERY_TAG or QUERY_ORDER does not read back");
        end
    endtask

    task settings_read;
        begin
            op_write[0] = 0;
            op_address[0] = QUERY_LIMIT;
            op_data[0] = 0;
            op_write[1] = 0;
            op_address[1] = QUERY_TAG;
            op_data[1] = 0;
            op_write[2] = 0;
            op_address[2] = QUERY_ORDER;
            op_data[2] = 0;
            transact(3);
        end
    endtask

    task run_query(input integer query);
        begin
            wait_idle_or_done;

            for (event_index = 0; event_index < reset_count; event_index = event_index + 1)
                if (reset_query[event_index] == query && reset_row[event_index] < 0) begin
                    reset_done[event_index] = 1;
                    domain_reset(event_index);
                    wait_idle_or_done;
                end

            for (event_index = 0; event_index < cause_race_count; event_index = event_index + 1)
                if (cause_race_query[event_index] == query)
                    cause_race;
            for (event_index = 0; event_index < pair_count; event_index = event_index + 1)
                if (pair_query[event_index] == query)
                    request_pair(query);
            for (event_index = 0; event_index < delay_count; event_index = event_index + 1)
                if (delay_query[event_index] == query) begin
                    cause_delay;
                    wait_idle_or_done;
                end
            for (event_index = 0; event_index < moved_count; event_index = event_index + 1)
                if (moved_query[event_index] == query)
                    retry_moved(query);
            for (event_index = 0; event_index < cause_cut_count; event_index = event_index + 1)
                if (cause_cut_query[event_index] == query) begin
                    cause_cut(event_index);
                    wait_idle_or_done;
                end
            for (event_index = 0; event_index < cause_burst_count; event_index = event_index + 1)
                if (cause_burst_query[event_index] == query) begin
                    cause_burst(event_index);
                    wait_idle_or_done;
                end
            for (event_index = 0; event_index < rx_error_count; event_index = event_index + 1)
                if (rx_error_query[event_index] == query)
                    rx_error(event_index);

            // writes, reads and waits in the order of the case file
            for (event_index = 0; event_index < write_count; event_index = event_index + 1)
                if (write_deferred[event_index]) begin
                end else if (write_query[event_index] == query && write_group[event_index] > 1) begin
                    send_group(event_index, write_group[event_index]);
                    event_index = event_index + write_group[event_index] - 1;
                end else if (write_query[event_index] == query && write_kind[event_index] == 2'd0) begin
                    $display("%0t ps: host: register %03x written with %08x", $time, write_address[event_index],
                             write_value[event_index]);
                    write_register(write_address[event_index], write_value[event_index]);
                end else if (write_query[event_index] == query && write_kind[event_index] == 2'd1) begin
                    read_register(write_address[event_index], value);
                    $display("%0t ps: host: register %03x reads %08x, expected %08x", $time,
                             write_address[event_index], value, write_value[event_index]);
                    if (value != write_value[event_index])
                        fail("register read before the query failed");
                end else if (write_query[event_index] == query) begin
                    #(write_value[event_index] * 1.0e6);
                end

            // settings, then arm
            if (query_kept[query]) begin
                settings_read;
                $display("%0t ps: host: settings kept from the query before read %0d, %02x, %0d", $time,
                         op_result[0], op_result[1], op_result[2]);
                if (op_result[0] != query_limit[query] || op_result[1] != query_tag[query]
                        || op_result[2] != query_order[query]) begin
                    fail("QUERY_LIMIT, QUERY_TAG or QUERY_ORDER written in the query before was not kept");
                    settings_write(query);
                end
            end else
                settings_write(query);

            if (query > 0) begin
                previous_tag = result_tag;
                previous_frames = end_sequence + 1;
            end
            result_query = query;
            result_tag = query_tag[query];
            for (event_index = 0; event_index < MAX_RESULT_FRAMES; event_index = event_index + 1)
                result_seen[event_index] = 0;
            in_order = 0;
            highest_seen = -1;
            end_sequence = -1;
            gap_seen = 0;
            acked = 0;
            acks_refused = 0;
            query_results = 0;
            query_results_started = 0;
            states_seen = 8'd0;
            end_copies = 0;

            op_write[0] = 1;
            op_address[0] = QUERY_CONTROL;
            op_data[0] = 32'h1;
            op_write[1] = 0;
            op_address[1] = QUERY_STATE;
            op_data[1] = 0;
            transact(2);
            if (op_result[1] == STATE_IDLE || op_result[1] == STATE_DONE)
                fail("arm was not taken");
            query_start = $realtime;
            $display("%0t ps: host: query %0d armed, tag %02x, N %0d, order %0d", $time, query, query_tag[query],
                     query_limit[query], query_order[query]);

            // error injection before any row is sent
            for (event_index = 0; event_index < ecc_count; event_index = event_index + 1)
                if (ecc_query[event_index] == query) begin
                    read_register(QUERY_STATE, state);
                    while (state != STATE_RUN && $realtime - query_start < query_timeout) begin
                        #(POLL_INTERVAL);
                        read_register(QUERY_STATE, state);
                    end
                    write_register(ECC_INJECT, ecc_value[event_index]);
                    $display("%0t ps: host: ECC_INJECT %08x", $time, ecc_value[event_index]);
                end

            queries_released = query + 1;

            query_over = 0;
            aborted = 0;
            last_poll = $realtime;
            last_result_time = $realtime;
            while (!query_over) begin
                if ($realtime - query_start > query_timeout) begin
                    fail("query did not end in time");
                    finish_run;
                end

                events_due(query);

                if (waiting_for_wire(query)) begin
                    #8000;
                end else if (in_order > acked && !(waiting_for_state(query) && end_sequence >= 0
                                                   && acked >= end_sequence)) begin
                    acked = in_order;
                    if (waiting_for_state(query) && end_sequence >= 0 && acked > end_sequence)
                        acked = end_sequence;
                    abort_index = -1;
                    for (event_index = 0; event_index < final_abort_count; event_index = event_index + 1)
                        if (final_abort_query[event_index] == query && !final_abort_done[event_index])
                            abort_index = event_index;
                    cause_index = -1;
                    for (event_index = 0; event_index < ack_cause_count; event_index = event_index + 1)
                        if (ack_cause_query[event_index] == query && !ack_cause_done[event_index])
                            cause_index = event_index;
                    if (end_sequence >= 0 && acked > end_sequence && abort_index >= 0)
                        final_ack_abort(abort_index);
                    else if (end_sequence >= 0 && acked > end_sequence && cause_index >= 0)
                        final_ack_cause(cause_index);
                    else
                        write_register(RESULT_ACK, acked);
                end else if (gap_seen) begin
                    gap_seen = 0;
                    if (highest_seen > in_order) begin
                        $display("%0t ps: host: gap at result frame %0d, resend", $time, in_order);
                        write_register(RESULT_RESEND, in_order);
                        last_result_time = $realtime;
                    end
                end else if (end_sequence >= 0 && acked > end_sequence) begin
                    wait_idle_or_done;
                    read_register(QUERY_STATUS, status);
                    if (status[7:0] != end_status)
                        fail("QUERY_STATUS differs from the end frame status");
                    query_over = 1;
                end else if ($realtime - last_poll > POLL_INTERVAL || waiting_for_state(query)) begin
                    last_poll = $realtime;
                    read_register(QUERY_STATE, state);
                    if (state < 8)
                        states_seen[state] = 1'b1;
                    if (state == STATE_IDLE || state == STATE_DONE) begin
                        read_register(QUERY_STATUS, status);
                        $display("%0t ps: host: query %0d ended without an end frame, status %02x", $time,
                                 query, status[7:0]);
                        $fwrite(dump, "S %02x %02x\n", query_tag[query], status[7:0]);
                        aborted = 1;
                        query_over = 1;
                    end else if (state == STATE_DRAIN && $realtime - last_result_time > RESEND_TIMEOUT) begin
                        read_register(RESULT_NEXT, value);
                        if (value > in_order) begin
                            $display("%0t ps: host: no result frame for a while, resend from %0d", $time, in_order);
                            write_register(RESULT_RESEND, in_order);
                        end
                        last_result_time = $realtime;
                    end
                end else begin
                    #8000;
                end
            end
            $fwrite(dump, "X\n");
            $fflush(dump);
            queries_finished = query + 1;

            for (event_index = 0; event_index < abort_count; event_index = event_index + 1)
                if (abort_query[event_index] == query && !abort_done[event_index])
                    fail("abort event never ran");
            for (event_index = 0; event_index < reset_count; event_index = event_index + 1)
                if (reset_query[event_index] == query && !reset_done[event_index])
                    fail("reset event never ran");
            for (event_index = 0; event_index < lock_loss_count; event_index = event_index + 1)
                if (lock_loss_query[event_index] == query && !lock_loss_done[event_index])
                    fail("lock loss never ran");
            for (event_index = 0; event_index < drop_response_count; event_index = event_index + 1)
                if (drop_response_query[event_index] == query && !drop_response_done[event_index])
                    fail("response drop never ran");
            for (event_index = 0; event_index < ack_back_count; event_index = event_index + 1)
                if (ack_back_query[event_index] == query && !ack_back_done[event_index])
                    fail("backward RESULT_ACK write never ran");
            for (event_index = 0; event_index < at_count; event_index = event_index + 1)
                if (at_query[event_index] == query && !at_done[event_index])
                    fail("request of an at line never ran");
            for (event_index = 0; event_index < final_abort_count; event_index = event_index + 1)
                if (final_abort_query[event_index] == query && !final_abort_done[event_index])
                    fail("abort after the final RESULT_ACK never ran");
            for (event_index = 0; event_index < host_move_count; event_index = event_index + 1)
                if (host_move_query[event_index] == query && !host_move_done[event_index])
                    fail("host move never ran");
            for (event_index = 0; event_index < drop_result_count; event_index = event_index + 1)
                if (drop_result_query[event_index] == query && !drop_result_done[event_index] && !aborted)
                    fail("planned result frame drop never happened");
            for (event_index = 0; event_index < resend_pair_count; event_index = event_index + 1)
                if (resend_pair_query[event_index] == query && !resend_pair_done[event_index])
                    fail("the two resends never ran");
                else if (resend_pair_query[event_index] == query && watch_copies == 0)
                    fail("the frame of the later of two resends was not sent again");
            watch_frame = -1;
            for (event_index = 0; event_index < retrain_count; event_index = event_index + 1)
                if (retrain_query[event_index] == query && !retrain_done[event_index])
                    fail("link counter reads around an abort never ran");
            for (event_index = 0; event_index < ack_cause_count; event_index = event_index + 1)
                if (ack_cause_query[event_index] == query && !ack_cause_done[event_index])
                    fail("CRC burst behind the final RESULT_ACK never ran");
            for (event_index = 0; event_index < core_cut_count; event_index = event_index + 1)
                if (core_cut_query[event_index] == query && !core_cut_done[event_index])
                    fail("core cut never ran");

            for (event_index = 0; event_index < check_count; event_index = event_index + 1)
                if (check_query[event_index] == query) begin
                    read_register(check_address[event_index], value);
                    $display("%0t ps: host: register %03x reads %08x, expected %08x", $time,
                             check_address[event_index], value, check_value[event_index]);
                    if (value != check_value[event_index])
                        fail("register check after the query failed");
                end
            $display("%0t ps: host: query %0d over after %0.1f us", $time, query, ($realtime - query_start) / 1.0e6);
        end
    endtask

    // requests would queue behind result frames, so the host stays quiet until the frame starts
    function waiting_for_wire(input integer query);
        integer index;
        begin
            waiting_for_wire = 0;
            for (index = 0; index < reset_count; index = index + 1)
                if (reset_query[index] == query && !reset_done[index] && reset_half[index] == 3)
                    waiting_for_wire = 1;
            for (index = 0; index < lock_loss_count; index = index + 1)
                if (lock_loss_query[index] == query && !lock_loss_done[index] && lock_loss_half[index] == 3)
                    waiting_for_wire = 1;
            for (index = 0; index < abort_count; index = index + 1)
                if (abort_query[index] == query && !abort_done[index] && abort_half[index] == 3)
                    waiting_for_wire = 1;
            for (index = 0; index < drop_response_count; index = index + 1)
                if (drop_response_query[index] == query && !drop_response_done[index]
                        && drop_response_half[index] == 3)
                    waiting_for_wire = 1;
            for (index = 0; index < at_count; index = index + 1)
                if (at_query[index] == query && !at_done[index] && at_half[index] == 3)
                    waiting_for_wire = 1;
            for (index = 0; index < host_move_count; index = index + 1)
                if (host_move_query[index] == query && !host_move_done[index] && host_move_half[index] == 3)
                    waiting_for_wire = 1;
            for (index = 0; index < resend_pair_count; index = index + 1)
                if (resend_pair_query[index] == query && !resend_pair_done[index] && resend_pair_half[index] == 3)
                    waiting_for_wire = 1;
            for (index = 0; index < retrain_count; index = index + 1)
                if (retrain_query[index] == query && !retrain_done[index] && retrain_half[index] == 3)
                    waiting_for_wire = 1;
            for (index = 0; index < core_cut_count; index = index + 1)
                if (core_cut_query[index] == query && !core_cut_done[index] && core_cut_half[index] == 3)
                    waiting_for_wire = 1;
        end
    endfunction

    // The host polls QUERY_STATE without a pause and keeps the end frame unacknowledged
    // while an at line waits for a state or the end frame, so that drain lasts until it
    // is seen. A wait for a state ends once a later state has been read.
    function waiting_for_state(input integer query);
        integer index;
        begin
            waiting_for_state = 0;
            for (index = 0; index < at_count; index = index + 1)
                if (at_query[index] == query && !at_done[index] && (at_half[index] == 5
                        || (at_half[index] == 4 && (states_seen >> (at_row[index] + 1)) == 8'd0)))
                    waiting_for_state = 1;
        end
    endfunction

    task events_due(input integer query);
        integer index;
        begin
            for (index = 0; index < abort_count; index = index + 1)
                if (abort_query[index] == query && !abort_done[index]
                        && reached(query, abort_half[index], abort_row[index])) begin
                    abort_done[index] = 1;
                    $display("%0t ps: host: abort", $time);
                    write_register(QUERY_CONTROL, 32'h2);
                end
            for (index = 0; index < reset_count; index = index + 1)
                if (reset_query[index] == query && !reset_done[index] && reset_row[index] >= 0
                        && reached(query, reset_half[index], reset_row[index])) begin
                    reset_done[index] = 1;
                    domain_reset(index);
                end
            for (index = 0; index < lock_loss_count; index = index + 1)
                if (lock_loss_query[index] == query && !lock_loss_done[index]
                        && reached(query, lock_loss_half[index], lock_loss_row[index])) begin
                    lock_loss_done[index] = 1;
                    pll_lock_loss(index);
                end
            for (index = 0; index < drop_response_count; index = index + 1)
                if (drop_response_query[index] == query && !drop_response_done[index]
                        && reached(query, drop_response_half[index], drop_response_row[index])) begin
                    drop_response_done[index] = 1;
                    response_drop(query);
                end
            for (index = 0; index < at_count; index = index + 1)
                if (at_query[index] == query && !at_done[index] && reached(query, at_half[index], at_row[index])) begin
                    at_done[index] = 1;
                    send_group(at_first[index], at_length[index]);
                end
            for (index = 0; index < host_move_count; index = index + 1)
                if (host_move_query[index] == query && !host_move_done[index]
                        && reached(query, host_move_half[index], host_move_row[index])) begin
                    host_move_done[index] = 1;
                    host_move;
                end
            for (index = 0; index < resend_pair_count; index = index + 1)
                if (resend_pair_query[index] == query && !resend_pair_done[index]
                        && reached(query, resend_pair_half[index], resend_pair_row[index]))
                    resend_pair(index);
            for (index = 0; index < retrain_count; index = index + 1)
                if (retrain_query[index] == query && !retrain_done[index]
                        && reached(query, retrain_half[index], retrain_row[index]))
                    retrain_counters(index);
            for (index = 0; index < core_cut_count; index = index + 1)
                if (core_cut_query[index] == query && !core_cut_done[index]
                        && reached(query, core_cut_half[index], core_cut_row[index]))
                    core_cut(index);
            for (index = 0; index < ack_back_count; index = index + 1)
                if (ack_back_query[index] == query && !ack_back_done[index] && acked >= ack_back_frames[index]) begin
                    ack_back_done[index] = 1;
                    ack_backwards(index);
                end
        end
    endtask

    initial begin
        queries_released = 0;
        queries_finished = 0;
        core_pll_lock_loss = 0;
        eth_pll_lock_loss = 0;
        finished = 0;
        errors = 0;
        frame_length = 0;
        frame_error = 0;
        error_position = 0;
        idle_cycles = 1000;
        responses = 0;
        response_length = 0;
        drop_armed = 0;
        drop_happened = 0;
        watch_sequence = 0;
        watch_answered = 0;
        transmit_reset = 0;
        frames_cut = 0;
        cut_kind = 8'h00;
        cuts_allowed = 0;
        cause_trigger = 0;
        round_open = 0;
        ack_cause_armed = 0;
        ack_cause_cycles = 0;
        watch_frame = -1;
        watch_copies = 0;
        acks_refused = 0;
        result_query = -1;
        states_seen = 8'd0;
        end_copies = 0;
        result_tag = 8'h00;
        previous_tag = 8'h00;
        previous_frames = 0;
        in_order = 0;
        highest_seen = -1;
        end_sequence = -1;
        gap_seen = 0;
        result_frames = 0;
        query_results = 0;
        query_results_started = 0;
        frames_received = 0;
        request_sequence = 16'h0100;
        request_total = 0;
        retry_total = 0;
        requests_extra = 0;
        end_status = 0;
        card_address = CARD_MAC;
        card_address_before = CARD_MAC;
        host_address = HOST_MAC;
        host_address_before = HOST_MAC;
        host_moving = 0;
        saved_order[0] = 1;
        saved_order[1] = 1;
        saved_sequence[0] = 0;
        saved_sequence[1] = 0;

        trace = $test$plusargs("trace");
        read_files;
        $display("host: %0d queries", query_total);

        // the first requests can be lost while the card leaves reset
        #(20.0e6);
        read_register(ID, value);
        if (value != ID_VALUE)
            fail("ID register does not read 0x514F4331");
        reset_values;

        for (query = 0; query < query_total; query = query + 1)
            run_query(query);

        read_register(LINK_A_CRC, value);
        $display("host: LINK_A_CRC %0d", value);
        read_register(LINK_A_REPLAY, value);
        $display("host: LINK_A_REPLAY %0d", value);
        read_register(LINK_B_CRC, value);
        $display("host: LINK_B_CRC %0d", value);
        read_register(LINK_B_REPLAY, value);
        $display("host: LINK_B_REPLAY %0d", value);
        read_register(ECC_CORRECTED, value);
        $display("host: ECC_CORRECTED %0d", value);
        $display("host: %0d requests, %0d sent again, %0d frames received, %0d result frames dumped",
                 request_total + requests_extra, retry_total, frames_received, result_frames);
        #(tail_us * 1.0e6);
        finish_run;
    end

endmodule
