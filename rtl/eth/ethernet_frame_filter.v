module ethernet_frame_filter (
    input  wire        clock,
    input  wire        reset_n,

    input  wire [47:0] card_mac,

    input  wire        rx_valid,
    output wire        rx_ready,
    input  wire [35:0] rx_data,

    input  wire        store_free,
    output wire        store_write,
    output wire [7:0]  store_address,
    output wire [31:0] store_data,

    output reg         request_valid,
    output reg  [15:0] request_sequence,
    output reg  [6:0]  request_count,
    output reg         request_malformed,
    output reg  [47:0] request_source,

    output reg         event_received,
    output reg         event_dropped
);

    localparam ETHERTYPE = 16'h88B5;
    localparam KIND_REQUEST = 8'h01;
    localparam MAXIMUM_OPERATIONS = 16'd64;

    // one register stage after the block RAM output of the fifo
    reg         held_valid;
    reg  [35:0] held;
    wire        word_error = held[35];
    wire        word_last = held[34];
    wire [1:0]  word_bytes = held[33:32];
    wire [31:0] word = held[31:0];

    // index of the word within its frame, held at 256 past the store
    reg [8:0]  word_index;
    reg        destination_card;
    reg        destination_broadcast;
    reg        destination_ok;
    reg        type_ok;
    reg        operation_bad;
    reg [15:0] sequence_number;
    reg [15:0] count;
    reg [47:0] source;

    wire in_frame = word_index != 9'd0;
    wire take = held_valid && (in_frame || (store_free && !request_valid));
    assign rx_ready = !held_valid || take;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            held_valid <= 1'b0;
            held <= 36'd0;
        end else if (rx_ready) begin
            held_valid <= rx_valid;
            held <= rx_data;
        end
    end

    assign store_write = take && !word_index[8];
    assign store_address = word_index[7:0];
    assign store_data = word;

    // operation checks
    wire [17:0] operation_end = 18'd5 + {1'b0, count, 1'b0};
    wire operation_word = word_index >= 9'd5 && word_index[0] && {9'd0, word_index} < operation_end;
    wire operation_word_bad = operation_word && (word[31:24] > 8'd1 || word[15:12] != 4'd0);

    wire [9:0]  complete_words = {1'b0, word_index} + (word_bytes == 2'd0 ? 10'd1 : 10'd0);
    wire frame_good = !word_error && word_index >= 9'd5 && destination_ok && type_ok;
    wire malformed = count == 16'd0 || count > MAXIMUM_OPERATIONS || operation_bad ||
                     operation_word_bad || {8'd0, complete_words} < operation_end;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_index <= 9'd0;
            destination_card <= 1'b0;
            destination_broadcast <= 1'b0;
            destination_ok <= 1'b0;
            type_ok <= 1'b0;
            operation_bad <= 1'b0;
            sequence_number <= 16'd0;
            count <= 16'd0;
            source <= 48'd0;
            request_valid <= 1'b0;
            request_sequence <= 16'd0;
            request_count <= 7'd0;
            request_malformed <= 1'b0;
            request_source <= 48'd0;
            event_received <= 1'b0;
            event_dropped <= 1'b0;
        end else begin
            event_received <= 1'b0;
            event_dropped <= 1'b0;
            if (request_valid && store_free)
                request_valid <= 1'b0;

            if (take) begin
                if (word_last)
                    word_index <= 9'd0;
                else if (!word_index[8])
                    word_index <= word_index + 1'b1;

                case (word_index)
                    9'd0: begin
                        destination_card <= word == card_mac[47:16];
                        destination_broadcast <= word == 32'hFFFFFFFF;
                        destination_ok <= 1'b0;
                        type_ok <= 1'b0;
                        operation_bad <= 1'b0;
                    end
                    9'd1: begin
                        destination_ok <= (destination_card && word[31:16] == card_mac[15:0]) ||
                                          (destination_broadcast && word[31:16] == 16'hFFFF);
                        source[47:32] <= word[15:0];
                    end
                    9'd2: source[31:0] <= word;
                    9'd3: type_ok <= word[31:16] == ETHERTYPE && word[15:8] == KIND_REQUEST;
                    9'd4: begin
                        sequence_number <= word[31:16];
                        count <= word[15:0];
                    end
                    default:
                        if (operation_word_bad)
                            operation_bad <= 1'b1;
                endcase

                if (word_last) begin
                    if (frame_good) begin
                        request_valid <= 1'b1;
                        request_sequence <= sequence_number;
                        request_count <= count[6:0];
                        request_malformed <= malformed;
                        request_source <= source;
                        event_received <= 1'b1;
                    end else begin
                        event_dropped <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
