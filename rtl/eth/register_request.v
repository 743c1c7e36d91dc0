module register_request (
    input  wire        clock,
    input  wire        reset_n,

    input  wire [47:0] card_mac,
    output reg  [47:0] card_address,
    output reg  [47:0] host_mac,
    output reg         host_known,

    output wire        store_free,
    input  wire        store_write,
    input  wire [7:0]  store_address,
    input  wire [31:0] store_data,

    input  wire        request_valid,
    input  wire [15:0] request_sequence,
    input  wire [6:0]  request_count,
    input  wire        request_malformed,
    input  wire [47:0] request_source,

    output reg         reg_valid,
    output reg         reg_write,
    output reg  [11:0] reg_address,
    output reg  [31:0] reg_write_data,
    input  wire        reg_ready,
    input  wire [31:0] reg_read_data,

    output wire        response_valid,
    output reg  [7:0]  response_length,
    input  wire        response_done,
    input  wire [7:0]  transmit_address,
    output wire [31:0] transmit_data
);

    localparam ETHERTYPE = 16'h88B5;
    localparam KIND_RESPONSE = 8'h02;

    localparam IDLE          = 3'd0;
    localparam FETCH_COMMAND = 3'd1;
    localparam FETCH_DATA    = 3'd2;
    localparam ISSUE         = 3'd3;
    localparam BUS           = 3'd4;
    localparam HEADER        = 3'd5;
    localparam SEND          = 3'd6;
    localparam READDRESS     = 3'd7;

    reg [2:0]  state;
    reg        receive_bank;
    reg        stored_bank;
    reg        stored_valid;
    reg [15:0] stored_sequence;
    reg [7:0]  stored_length;
    reg        response_bank;

    reg [15:0] sequence_number;
    reg [6:0]  count;
    reg        malformed;
    reg [47:0] source;
    reg [5:0]  operation;
    reg [2:0]  header_index;

    // two banks of 256 words: the stored response and the frame being received
    reg [31:0] store [0:511];
    reg [31:0] read_value;
    reg [8:0]  read_address;
    reg        write_enable;
    reg [8:0]  write_address;
    reg [31:0] write_value;

    wire [7:0] command_word = 8'd5 + {1'b0, operation, 1'b0};
    wire [7:0] data_word = command_word + 1'b1;

    reg [31:0] header_word;
    always @(*) begin
        case (header_index)
            3'd0:    header_word = source[47:16];
            3'd1:    header_word = {source[15:0], card_address[47:32]};
            3'd2:    header_word = card_address[31:0];
            3'd3:    header_word = {ETHERTYPE, KIND_RESPONSE, 7'd0, malformed};
            default: header_word = {sequence_number, 9'd0, count};
        endcase
    end

    always @(*) begin
        case (state)
            FETCH_COMMAND: read_address = {receive_bank, command_word};
            FETCH_DATA:    read_address = {receive_bank, data_word};
            default:       read_address = {response_bank, transmit_address};
        endcase

        write_enable = 1'b0;
        write_address = {receive_bank, store_address};
        write_value = store_data;
        case (state)
            IDLE:
                write_enable = store_write;
            BUS: begin
                write_enable = reg_ready && !reg_write;
                write_address = {receive_bank, data_word};
                write_value = reg_read_data;
            end
            HEADER: begin
                write_enable = 1'b1;
                write_address = {receive_bank, 5'd0, header_index};
                write_value = header_word;
            end
            READDRESS: begin
                write_enable = 1'b1;
                write_address = {stored_bank, 5'd0, header_index};
                write_value = header_word;
            end
            default: ;
        endcase
    end

    always @(posedge clock) begin
        if (write_enable)
            store[write_address] <= write_value;
        read_value <= store[read_address];
    end

    assign store_free = state == IDLE;
    assign response_valid = state == SEND;
    assign transmit_data = read_value;

    // card address as a whole
    // The copy is held while a request executes, because MAC_HIGH and MAC_LOW are
    // written one at a time. It leaves reset with the register file.
    wire executing = state == FETCH_COMMAND || state == FETCH_DATA || state == ISSUE || state == BUS;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            card_address <= 48'd0;
        else if (!executing)
            card_address <= card_mac;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            receive_bank <= 1'b0;
            stored_bank <= 1'b1;
            stored_valid <= 1'b0;
            stored_sequence <= 16'd0;
            stored_length <= 8'd0;
            response_bank <= 1'b0;
            response_length <= 8'd0;
            sequence_number <= 16'd0;
            count <= 7'd0;
            malformed <= 1'b0;
            source <= 48'd0;
            operation <= 6'd0;
            header_index <= 3'd0;
            host_mac <= 48'd0;
            host_known <= 1'b0;
            reg_valid <= 1'b0;
            reg_write <= 1'b0;
            reg_address <= 12'd0;
            reg_write_data <= 32'd0;
        end else begin
            case (state)
                IDLE:
                    if (request_valid) begin
                        sequence_number <= request_sequence;
                        count <= request_malformed ? 7'd0 : request_count;
                        malformed <= request_malformed;
                        source <= request_source;
                        operation <= 6'd0;
                        header_index <= 3'd0;

                        // the sequence number is compared before the request is parsed
                        // A retry rewrites the first two header words of the stored
                        // response, because it can come from another source address.
                        if (stored_valid && request_sequence == stored_sequence) begin
                            host_mac <= request_source;
                            host_known <= 1'b1;
                            response_bank <= stored_bank;
                            response_length <= stored_length;
                            state <= READDRESS;
                        end else if (request_malformed) begin
                            response_bank <= receive_bank;
                            response_length <= 8'd5;
                            state <= HEADER;
                        end else begin
                            state <= FETCH_COMMAND;
                        end
                    end

                FETCH_COMMAND:
                    state <= FETCH_DATA;

                FETCH_DATA: begin
                    reg_write <= read_value[24];
                    reg_address <= read_value[11:0];
                    state <= ISSUE;
                end

                ISSUE: begin
                    reg_write_data <= read_value;
                    reg_valid <= 1'b1;
                    state <= BUS;
                end

                BUS:
                    if (reg_ready) begin
                        reg_valid <= 1'b0;
                        operation <= operation + 1'b1;
                        state <= {1'b0, operation} + 7'd1 == count ? HEADER : FETCH_COMMAND;
                    end

                HEADER: begin
                    header_index <= header_index + 1'b1;
                    if (header_index == 3'd4) begin
                        state <= SEND;
                        if (!malformed) begin
                            stored_valid <= 1'b1;
                            stored_sequence <= sequence_number;
                            stored_bank <= receive_bank;
                            stored_length <= 8'd5 + {count, 1'b0};
                            receive_bank <= ~receive_bank;
                            response_bank <= receive_bank;
                            response_length <= 8'd5 + {count, 1'b0};
                            host_mac <= source;
                            host_known <= 1'b1;
                        end
                    end
                end

                READDRESS: begin
                    header_index <= header_index + 1'b1;
                    if (header_index == 3'd1)
                        state <= SEND;
                end

                default:
                    if (response_done)
                        state <= IDLE;
            endcase
        end
    end

endmodule
