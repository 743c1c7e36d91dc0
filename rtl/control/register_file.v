module register_file (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [11:0] reg_address,
    input  wire [31:0] reg_write_data,
    output reg         reg_ready,
    output reg  [31:0] reg_read_data,

    input  wire [2:0]  query_state,
    input  wire [7:0]  query_status,
    input  wire        query_start,
    output reg         arm,
    output reg         abort_request,
    output reg  [4:0]  setting_limit,
    output reg  [7:0]  setting_tag,
    output reg         setting_order,

    input  wire        row_dispatched,
    input  wire [5:0]  engine_evict,
    input  wire [5:0]  engine_ecc_fixed,
    input  wire [31:0] groups_sent,
    input  wire [31:0] rows_sent,
    input  wire [15:0] next_sequence,
    output reg  [15:0] result_ack,
    output reg         resend,
    output reg  [15:0] resend_sequence,

    input  wire        link_a_aligned,
    input  wire        link_a_clock_present,
    input  wire [31:0] link_a_crc_errors,
    input  wire [31:0] link_a_replay_requests,
    input  wire [31:0] link_a_frames_accepted,
    input  wire        link_b_aligned,
    input  wire        link_b_clock_present,
    input  wire [31:0] link_b_crc_errors,
    input  wire [31:0] link_b_replay_requests,
    input  wire [31:0] link_b_frames_accepted,

    output reg         reset_pulse,
    output reg  [5:0]  reset_domains,
    input  wire [23:0] reset_cause,
    output reg         cause_clear_request,
    output wire [23:0] cause_clear_mask,
    input  wire        cause_clear_acknowledge,
    output wire [23:0] cause_returned,

    output reg         mdio_start,
    output reg         mdio_write,
    output reg  [4:0]  mdio_phy,
    output reg  [4:0]  mdio_register,
    output reg  [15:0] mdio_write_data,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_read_data,

    output reg         flash_select,
    output reg         flash_send,
    output reg  [7:0]  flash_send_byte,
    input  wire        flash_busy,
    input  wire        flash_refused,
    input  wire [7:0]  flash_received_byte,
    output reg         reconfigure_drive,

    output wire [47:0] card_mac,

    output wire [5:0]  inject_arm,
    output reg  [3:0]  inject_memory,
    output reg         inject_double,
    output reg  [7:0]  inject_first,
    output reg  [7:0]  inject_second,
    input  wire [5:0]  inject_done
);

    localparam ID = 12'h000;
    localparam IMAGE_ADDRESS = 12'h001;
    localparam SCRATCH = 12'h002;
    localparam QUERY_CONTROL = 12'h004;
    localparam QUERY_LIMIT = 12'h005;
    localparam QUERY_TAG = 12'h006;
    localparam QUERY_ORDER = 12'h007;
    localparam QUERY_STATE = 12'h008;
    localparam QUERY_STATUS = 12'h009;
    localparam ROWS_IN = 12'h00A;
    localparam GROUPS_OUT = 12'h00B;
    localparam ROWS_OUT = 12'h00C;
    localparam EVICTIONS = 12'h00D;
    localparam ECC_CORRECTED = 12'h00E;
    localparam LINK_A_STATUS = 12'h010;
    localparam LINK_A_CRC = 12'h011;
    localparam LINK_A_REPLAY = 12'h012;
    localparam LINK_A_FRAMES = 12'h013;
    localparam LINK_B_STATUS = 12'h018;
    localparam LINK_B_CRC = 12'h019;
    localparam LINK_B_REPLAY = 12'h01A;
    localparam LINK_B_FRAMES = 12'h01B;
    localparam RESULT_ACK = 12'h020;
    localparam RESULT_RESEND = 12'h021;
    localparam RESULT_NEXT = 12'h022;
    localparam RESULT_REFUSED = 12'h023;
    localparam RESET_CONTROL = 12'h028;
    localparam RESET_CAUSE = 12'h029;
    localparam MDIO_CONTROL = 12'h030;
    localparam MDIO_STATUS = 12'h031;
    localparam FLASH_CONTROL = 12'h038;
    localparam FLASH_DATA = 12'h039;
    localparam FLASH_STATUS = 12'h03A;
    localparam RECONFIGURE = 12'h03B;
    localparam MAC_LOW = 12'h040;
    localparam MAC_HIGH = 12'h041;
    localparam ECC_INJECT = 12'h050;

    localparam RECONFIGURE_KEY = 32'h424F4F54;
    localparam [12:0] PULSE_START = 13'd4096;
    localparam [12:0] PULSE_END = 13'd5120;

    // An access to FLASH_DATA completes only when the byte before it has been shifted.
    // A RESET_CONTROL write waits 32 cycles after the previous one, so that the two
    // toggles are never merged on their way to the oscillator clock. A RESET_CAUSE read
    // waits until the reset controller has taken the bits it returns. An IMAGE read
    // waits a cycle for the identity RAM to take the address.
    reg  [4:0] reset_holdoff;
    reg        cause_settle;
    reg        cause_taken;
    reg        image_settled;
    wire flash_wait = reg_address == FLASH_DATA && (flash_busy || flash_send);
    wire reset_wait = reg_address == RESET_CONTROL && reset_holdoff != 5'd0;
    wire cause_wait = reg_address == RESET_CAUSE && !reg_write && !cause_taken;
    wire image_wait = reg_address == IMAGE_ADDRESS && !reg_write && !image_settled;
    wire request = reg_valid && !reg_ready && !flash_wait && !reset_wait && !cause_wait && !image_wait;
    wire write = request && reg_write;
    wire read = request && !reg_write;
    wire [31:0] data = reg_write_data;

    function write_to(input [11:0] address);
        write_to = write && reg_address == address;
    endfunction

    function [2:0] count_of(input [5:0] pulses);
        count_of = {2'd0, pulses[0]} + {2'd0, pulses[1]} + {2'd0, pulses[2]}
                 + {2'd0, pulses[3]} + {2'd0, pulses[4]} + {2'd0, pulses[5]};
    endfunction

    // storage
    reg [31:0] scratch;
    reg [31:0] rows_in;
    reg [31:0] evictions;
    reg [31:0] ecc_corrected;
    reg [31:0] mac_low;
    reg [15:0] mac_high;
    reg [2:0]  inject_engine;
    reg        inject_armed;
    reg [31:0] ack_refused;

    assign card_mac = {mac_high, mac_low};
    assign inject_arm = inject_armed ? 6'd1 << inject_engine : 6'd0;

    // a read takes every defined cause bit, bit 4d+3 is always zero
    assign cause_clear_mask = 24'h777777;

    // The bits of a RESET_CAUSE read go to the Ethernet port in the cycle that drops the
    // take request, so that the port holds them before the reset controller lets go.
    assign cause_returned = read && reg_address == RESET_CAUSE ? reset_cause & cause_clear_mask : 24'd0;

    // sequence numbers wrap, so a write before RESULT_ACK is found from the sign of the step
    wire ack_backwards = data[15:0] - result_ack >= 16'h8000;

    // The status of the link halves, the drain and the MDIO master is read through
    // flops, because those units are placed far from the register file. A read returns
    // the value of the cycle before the request.
    reg [31:0] link_a_crc;
    reg [31:0] link_a_replay;
    reg [31:0] link_a_frames;
    reg [31:0] link_b_crc;
    reg [31:0] link_b_replay;
    reg [31:0] link_b_frames;
    reg [2:0]  link_a_status;
    reg [2:0]  link_b_status;
    reg [31:0] groups_out;
    reg [31:0] rows_out;
    reg [15:0] result_next;
    reg [16:0] mdio_status;

    always @(posedge clock) begin
        link_a_crc <= link_a_crc_errors;
        link_a_replay <= link_a_replay_requests;
        link_a_frames <= link_a_frames_accepted;
        link_b_crc <= link_b_crc_errors;
        link_b_replay <= link_b_replay_requests;
        link_b_frames <= link_b_frames_accepted;
        link_a_status <= {!link_a_aligned, link_a_clock_present, link_a_aligned};
        link_b_status <= {!link_b_aligned, link_b_clock_present, link_b_aligned};
        groups_out <= groups_sent;
        rows_out <= rows_sent;
        result_next <= next_sequence;
        mdio_status <= {mdio_busy, mdio_read_data};
    end

    // The identity word is word 1 of a block RAM that make flash patches per image with
    // ecpbram. The RAM is read at the bus address so that no optimization can fold the
    // read into constants, and its pattern gives every bit column a 512-bit sequence of
    // its own, which is how ecpbram finds it.
    function [31:0] pattern_word(input [31:0] index);
        reg [31:0] hash;
        begin
            hash = (index + 32'd1) * 32'h9E3779B1;
            hash = hash ^ (hash >> 16);
            hash = hash * 32'h85EBCA6B;
            hash = hash ^ (hash >> 13);
            hash = hash * 32'hC2B2AE35;
            pattern_word = hash ^ (hash >> 16);
        end
    endfunction

    reg [31:0] identity [0:511];
    reg [31:0] identity_word;
    integer    word_index;

    initial
        for (word_index = 0; word_index < 512; word_index = word_index + 1)
            identity[word_index] = pattern_word(word_index);

    always @(posedge clock)
        identity_word <= identity[reg_address[8:0]];

    // reconfiguration request
    reg        reconfigure_pending;
    reg        reconfigure_refused;
    reg [12:0] reconfigure_count;

    // read values
    reg [31:0] read_value;
    always @(*) begin
        case (reg_address)
            ID: read_value = 32'h514F4331;
            IMAGE_ADDRESS: read_value = identity_word;
            SCRATCH: read_value = scratch;
            QUERY_LIMIT: read_value = {27'd0, setting_limit};
            QUERY_TAG: read_value = {24'd0, setting_tag};
            QUERY_ORDER: read_value = {31'd0, setting_order};
            QUERY_STATE: read_value = {29'd0, query_state};
            QUERY_STATUS: read_value = {24'd0, query_status};
            ROWS_IN: read_value = rows_in;
            GROUPS_OUT: read_value = groups_out;
            ROWS_OUT: read_value = rows_out;
            EVICTIONS: read_value = evictions;
            ECC_CORRECTED: read_value = ecc_corrected;
            LINK_A_STATUS: read_value = {29'd0, link_a_status};
            LINK_A_CRC: read_value = link_a_crc;
            LINK_A_REPLAY: read_value = link_a_replay;
            LINK_A_FRAMES: read_value = link_a_frames;
            LINK_B_STATUS: read_value = {29'd0, link_b_status};
            LINK_B_CRC: read_value = link_b_crc;
            LINK_B_REPLAY: read_value = link_b_replay;
            LINK_B_FRAMES: read_value = link_b_frames;
            RESULT_ACK: read_value = {16'd0, result_ack};
            RESULT_NEXT: read_value = {16'd0, result_next};
            RESULT_REFUSED: read_value = ack_refused;
            RESET_CAUSE: read_value = {8'd0, reset_cause};
            MDIO_CONTROL: read_value = {1'b0, mdio_write, 4'd0, mdio_phy, mdio_register, mdio_write_data};
            MDIO_STATUS: read_value = {mdio_status[16], 15'd0, mdio_status[15:0]};
            FLASH_CONTROL: read_value = {31'd0, flash_select};
            FLASH_DATA: read_value = {24'd0, flash_received_byte};
            FLASH_STATUS: read_value = {30'd0, flash_refused, flash_busy};
            RECONFIGURE: read_value = {30'd0, reconfigure_refused, reconfigure_pending};
            MAC_LOW: read_value = mac_low;
            MAC_HIGH: read_value = {16'd0, mac_high};
            ECC_INJECT: read_value = {inject_second, inject_first, 6'd0, inject_double, inject_armed,
                                      inject_memory, 1'b0, inject_engine};
            default: read_value = 32'd0;
        endcase
    end

    // bus
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reg_ready <= 1'b0;
            reg_read_data <= 32'd0;
        end else begin
            reg_ready <= request;
            if (request)
                reg_read_data <= read ? read_value : 32'd0;
        end
    end

    // The engines' event pulses come from across the die, so they are taken into flops
    // here before they are counted, and each counter runs a cycle behind its events.
    reg [5:0] evict_seen;
    reg [5:0] fixed_seen;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            evict_seen <= 6'd0;
            fixed_seen <= 6'd0;
        end else begin
            evict_seen <= engine_evict;
            fixed_seen <= engine_ecc_fixed;
        end

    // query registers and counters
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            scratch <= 32'd0;
            arm <= 1'b0;
            abort_request <= 1'b0;
            setting_limit <= 5'd1;
            setting_tag <= 8'd0;
            setting_order <= 1'b0;
            rows_in <= 32'd0;
            evictions <= 32'd0;
            ecc_corrected <= 32'd0;
            result_ack <= 16'd0;
            ack_refused <= 32'd0;
            resend <= 1'b0;
            resend_sequence <= 16'd0;
            mac_low <= 32'h00000001;
            mac_high <= 16'h0200;
        end else begin
            arm <= write_to(QUERY_CONTROL) && data[0];
            abort_request <= write_to(QUERY_CONTROL) && data[1];
            resend <= write_to(RESULT_RESEND);

            if (write_to(SCRATCH))
                scratch <= data;
            // settings of the next query, copied by the control at arm
            if (write_to(QUERY_LIMIT) && data[4:0] != 5'd0 && data[31:5] == 27'd0)
                setting_limit <= data[4:0];
            if (write_to(QUERY_TAG))
                setting_tag <= data[7:0];
            if (write_to(QUERY_ORDER))
                setting_order <= data[0];
            if (write_to(RESULT_RESEND))
                resend_sequence <= data[15:0];
            if (write_to(MAC_LOW))
                mac_low <= data;
            if (write_to(MAC_HIGH))
                mac_high <= data[15:0];

            if (query_start) begin
                rows_in <= 32'd0;
                evictions <= 32'd0;
                result_ack <= 16'd0;
                ack_refused <= 32'd0;
            end else begin
                rows_in <= rows_in + row_dispatched;
                evictions <= evictions + {29'd0, count_of(evict_seen)};
                if (write_to(RESULT_ACK) && ack_backwards)
                    ack_refused <= ack_refused + 1'b1;
                else if (write_to(RESULT_ACK))
                    result_ack <= data[15:0];
            end
            ecc_corrected <= ecc_corrected + {29'd0, count_of(fixed_seen)};
        end
    end

    // resets and their causes
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reset_pulse <= 1'b0;
            reset_domains <= 6'd0;
            reset_holdoff <= 5'd0;
            cause_clear_request <= 1'b0;
            cause_settle <= 1'b0;
            cause_taken <= 1'b0;
            image_settled <= 1'b0;
        end else begin
            image_settled <= reg_valid && !reg_ready && !reg_write && reg_address == IMAGE_ADDRESS &&
                             !image_settled;
            reset_pulse <= write_to(RESET_CONTROL) && data[5:0] != 6'd0;
            if (write_to(RESET_CONTROL) && data[5:0] != 6'd0) begin
                reset_domains <= data[5:0];
                reset_holdoff <= 5'd31;
            end else if (reset_holdoff != 5'd0) begin
                reset_holdoff <= reset_holdoff - 1'b1;
            end

            // take handshake, the bits are read two cycles after the acknowledge
            if (read && reg_address == RESET_CAUSE) begin
                cause_clear_request <= 1'b0;
                cause_settle <= 1'b0;
                cause_taken <= 1'b0;
            end else if (!cause_clear_request) begin
                cause_clear_request <= reg_valid && !reg_ready && !reg_write && reg_address == RESET_CAUSE &&
                                       !cause_clear_acknowledge;
            end else begin
                cause_settle <= cause_clear_acknowledge;
                cause_taken <= cause_settle;
            end
        end
    end

    // mdio, flash and error injection
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            mdio_start <= 1'b0;
            mdio_write <= 1'b0;
            mdio_phy <= 5'd0;
            mdio_register <= 5'd0;
            mdio_write_data <= 16'd0;
            flash_select <= 1'b0;
            flash_send <= 1'b0;
            flash_send_byte <= 8'd0;
            inject_engine <= 3'd0;
            inject_memory <= 4'd0;
            inject_armed <= 1'b0;
            inject_double <= 1'b0;
            inject_first <= 8'd0;
            inject_second <= 8'd0;
        end else begin
            mdio_start <= write_to(MDIO_CONTROL) && !mdio_busy && data[31];
            if (write_to(MDIO_CONTROL) && !mdio_busy) begin
                mdio_write <= data[30];
                mdio_phy <= data[25:21];
                mdio_register <= data[20:16];
                mdio_write_data <= data[15:0];
            end

            if (write_to(FLASH_CONTROL))
                flash_select <= data[0];
            flash_send <= write_to(FLASH_DATA) && flash_select && !reconfigure_pending;
            if (write_to(FLASH_DATA) && flash_select)
                flash_send_byte <= data[7:0];

            if (inject_armed) begin
                if (inject_done[inject_engine])
                    inject_armed <= 1'b0;
            end else if (write_to(ECC_INJECT)) begin
                inject_engine <= data[2:0];
                inject_memory <= data[7:4];
                inject_armed <= data[8] && data[2:0] < 3'd6 && data[7:4] < 4'd9;
                inject_double <= data[9];
                inject_first <= data[23:16];
                inject_second <= data[31:24];
            end
        end
    end

    // The pin is only ever enabled low, from this flop alone, so a reset or a
    // configuration leaves PROGRAMN to the board pull-up.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reconfigure_pending <= 1'b0;
            reconfigure_refused <= 1'b0;
            reconfigure_count <= 13'd0;
            reconfigure_drive <= 1'b0;
        end else begin
            if (reconfigure_pending) begin
                reconfigure_count <= reconfigure_count + 1'b1;
                if (reconfigure_count == PULSE_START - 1'b1)
                    reconfigure_drive <= 1'b1;
                if (reconfigure_count == PULSE_END - 1'b1) begin
                    reconfigure_drive <= 1'b0;
                    reconfigure_pending <= 1'b0;
                end
            end else if (write_to(RECONFIGURE) && data == RECONFIGURE_KEY) begin
                if (flash_select || flash_busy) begin
                    reconfigure_refused <= 1'b1;
                end else begin
                    reconfigure_pending <= 1'b1;
                    reconfigure_refused <= 1'b0;
                    reconfigure_count <= 13'd0;
                end
            end
        end
    end

endmodule
