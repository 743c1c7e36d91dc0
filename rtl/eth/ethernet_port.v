module ethernet_port #(
    parameter PHY_RESET_CYCLES = 1 << 20,
    parameter MDC_HALF_PERIOD = 18
) (
    input  wire        clock_core,
    input  wire        reset_core_n,
    input  wire        clock_eth_tx,
    input  wire        reset_eth_tx_n,
    input  wire        stop_eth_tx_n,
    input  wire        reset_eth_rx_n,
    output wire        clock_eth_rx,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,

    output wire        mdio_mdc,
    output wire        mdio_out,
    output wire        mdio_output_enable,
    input  wire        mdio_in,
    output wire        phy_reset_n,

    output wire        reg_valid,
    output wire        reg_write,
    output wire [11:0] reg_address,
    output wire [31:0] reg_write_data,
    input  wire        reg_ready,
    input  wire [31:0] reg_read_data,

    input  wire        result_valid,
    output wire        result_ready,
    input  wire [31:0] result_data,
    input  wire        result_last,
    input  wire [1:0]  result_bytes,

    input  wire [47:0] card_mac,
    output wire [47:0] card_address,
    output wire [47:0] host_mac,
    output wire        host_known,

    input  wire        mdio_start,
    input  wire        mdio_write,
    input  wire [4:0]  mdio_phy,
    input  wire [4:0]  mdio_register,
    input  wire [15:0] mdio_write_data,
    output wire        mdio_busy,
    output wire [15:0] mdio_read_data,

    input  wire [23:0] cause_returned,
    output wire [23:0] cause_held,

    output wire        event_frame_received,
    output wire        event_frame_dropped,
    output wire        event_frame_sent
);

    // resets
    wire core_reset_n;
    wire rx_reset_n;
    wire tx_reset_n;
    wire rx_path_reset_n;
    wire rx_fifo_reset_n = reset_eth_rx_n & reset_core_n;

    sync_reset core_reset_sync (.clock(clock_core), .reset_in_n(reset_core_n), .reset_out_n(core_reset_n));
    sync_reset rx_reset_sync (.clock(clock_eth_rx), .reset_in_n(reset_eth_rx_n), .reset_out_n(rx_reset_n));
    sync_reset tx_reset_sync (.clock(clock_eth_tx), .reset_in_n(reset_eth_tx_n), .reset_out_n(tx_reset_n));
    sync_reset rx_path_reset_sync (.clock(clock_core), .reset_in_n(rx_fifo_reset_n), .reset_out_n(rx_path_reset_n));

    // The transmit path goes down with a flop of the core clock, two cycles after the
    // transmit reset. result_ready and response_done then fall on a core edge, so the
    // drain and the request processor never see them fall between edges. The MAC sees
    // the same flop through its own synchronizer and ends a frame that it is sending.
    wire tx_path_up;
    wire tx_path_up_mac;
    sync_bits #(.WIDTH(1)) tx_path_sync (.clock(clock_core), .reset_n(reset_core_n), .in(reset_eth_tx_n), .out(tx_path_up));
    sync_bits #(.WIDTH(1)) tx_path_mac_sync (.clock(clock_eth_tx), .reset_n(tx_reset_n), .in(tx_path_up), .out(tx_path_up_mac));
    wire tx_fifo_reset_n = tx_path_up;

    // stop_eth_tx_n falls 80 ns ahead of the transmit reset, which leaves the MAC time to
    // end a frame on the wire with its error byte before the reset arrives
    wire tx_running;
    sync_bits #(.WIDTH(1)) tx_stop_sync (.clock(clock_eth_tx), .reset_n(tx_reset_n), .in(stop_eth_tx_n), .out(tx_running));

    // receive pins
    assign clock_eth_rx = rgmii_rxc;

    wire [3:0] rxd_rise;
    wire [3:0] rxd_fall;
    wire       rx_ctl_rise;
    wire       rx_ctl_fall;

    // The receive data are delayed by the insertion delay of rgmii_rxc on the primary
    // clock network (SCLK_CENTERED), without which receive hold is short.
    wire [3:0] rxd_delayed;
    wire       rx_ctl_delayed;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : receive_lane
            DELAYG #(.DEL_MODE("SCLK_CENTERED")) rxd_delay (.A(rgmii_rxd[lane]), .Z(rxd_delayed[lane]));
            IDDRX1F rxd_iddr (.D(rxd_delayed[lane]), .SCLK(clock_eth_rx), .RST(1'b0),
                              .Q0(rxd_rise[lane]), .Q1(rxd_fall[lane]));
        end
    endgenerate
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) rx_ctl_delay (.A(rgmii_rx_ctl), .Z(rx_ctl_delayed));
    IDDRX1F rx_ctl_iddr (.D(rx_ctl_delayed), .SCLK(clock_eth_rx), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

    reg [7:0] rx_byte;
    reg       rx_dv;
    reg       rx_er;
    always @(posedge clock_eth_rx or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            rx_byte <= 8'd0;
            rx_dv <= 1'b0;
            rx_er <= 1'b0;
        end else begin
            rx_byte <= {rxd_fall, rxd_rise};
            rx_dv <= rx_ctl_rise;
            rx_er <= rx_ctl_rise ^ rx_ctl_fall;
        end
    end

    // receive mac and fifo
    wire        rx_write_valid;
    wire        rx_write_ready;
    wire [35:0] rx_write_data;
    wire        rx_read_valid;
    wire        rx_read_ready;
    wire [35:0] rx_read_data;
    wire [9:0]  rx_write_level;

    ethernet_rx_mac receive_mac (
        .clock(clock_eth_rx), .reset_n(rx_reset_n),
        .rx_data(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er),
        .fifo_valid(rx_write_valid), .fifo_ready(rx_write_ready), .fifo_data(rx_write_data)
    );

    async_fifo #(.WIDTH(36), .ADDRESS_BITS(9)) receive_fifo (
        .reset_n(rx_fifo_reset_n),
        .write_clock(clock_eth_rx), .write_valid(rx_write_valid), .write_ready(rx_write_ready),
        .write_data(rx_write_data), .write_level(rx_write_level),
        .read_clock(clock_core), .read_valid(rx_read_valid), .read_ready(rx_read_ready),
        .read_data(rx_read_data)
    );

    // filter and register requests
    wire        store_free;
    wire        store_write;
    wire [7:0]  store_address;
    wire [31:0] store_data;
    wire        request_valid;
    wire [15:0] request_sequence;
    wire [6:0]  request_count;
    wire        request_malformed;
    wire [47:0] request_source;

    ethernet_frame_filter frame_filter (
        .clock(clock_core), .reset_n(rx_path_reset_n),
        .card_mac(card_address),
        .rx_valid(rx_read_valid), .rx_ready(rx_read_ready), .rx_data(rx_read_data),
        .store_free(store_free), .store_write(store_write), .store_address(store_address),
        .store_data(store_data),
        .request_valid(request_valid), .request_sequence(request_sequence),
        .request_count(request_count), .request_malformed(request_malformed),
        .request_source(request_source),
        .event_received(event_frame_received), .event_dropped(event_frame_dropped)
    );

    wire        response_valid;
    wire [7:0]  response_length;
    wire        response_done;
    wire [7:0]  transmit_address;
    wire [31:0] transmit_data;

    register_request request_processor (
        .clock(clock_core), .reset_n(core_reset_n),
        .card_mac(card_mac), .card_address(card_address), .host_mac(host_mac), .host_known(host_known),
        .store_free(store_free), .store_write(store_write), .store_address(store_address),
        .store_data(store_data),
        .request_valid(request_valid), .request_sequence(request_sequence),
        .request_count(request_count), .request_malformed(request_malformed),
        .request_source(request_source),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_ready(reg_ready), .reg_read_data(reg_read_data),
        .response_valid(response_valid), .response_length(response_length),
        .response_done(response_done), .transmit_address(transmit_address),
        .transmit_data(transmit_data)
    );

    // transmit arbiter and fifos
    wire        tx_write_valid;
    wire        tx_write_ready;
    wire [34:0] tx_write_data;
    wire        tx_read_valid;
    wire        tx_read_ready;
    wire [34:0] tx_read_data;
    wire [9:0]  tx_write_level;
    wire        token_write_valid;
    wire        token_write_ready;
    wire        token_read_valid;
    wire        token_read_ready;
    wire        token_read_data;
    wire [4:0]  token_write_level;

    ethernet_transmit_arbiter transmit_arbiter (
        .clock(clock_core), .reset_n(core_reset_n), .path_up(tx_path_up),
        .response_valid(response_valid), .response_length(response_length),
        .response_done(response_done), .transmit_address(transmit_address),
        .transmit_data(transmit_data),
        .result_valid(result_valid), .result_ready(result_ready), .result_data(result_data),
        .result_last(result_last), .result_bytes(result_bytes),
        .fifo_valid(tx_write_valid), .fifo_ready(tx_write_ready), .fifo_data(tx_write_data),
        .token_valid(token_write_valid), .token_ready(token_write_ready)
    );

    async_fifo #(.WIDTH(35), .ADDRESS_BITS(9)) transmit_fifo (
        .reset_n(tx_fifo_reset_n),
        .write_clock(clock_core), .write_valid(tx_write_valid), .write_ready(tx_write_ready),
        .write_data(tx_write_data), .write_level(tx_write_level),
        .read_clock(clock_eth_tx), .read_valid(tx_read_valid), .read_ready(tx_read_ready),
        .read_data(tx_read_data)
    );

    // one token per complete frame, for store and forward
    async_fifo #(.WIDTH(1), .ADDRESS_BITS(4)) token_fifo (
        .reset_n(tx_fifo_reset_n),
        .write_clock(clock_core), .write_valid(token_write_valid), .write_ready(token_write_ready),
        .write_data(1'b1), .write_level(token_write_level),
        .read_clock(clock_eth_tx), .read_valid(token_read_valid), .read_ready(token_read_ready),
        .read_data(token_read_data)
    );

    // transmit mac
    wire [7:0] tx_data;
    wire       tx_en;
    wire       tx_er;
    wire       frame_sent;

    ethernet_tx_mac transmit_mac (
        .clock(clock_eth_tx), .reset_n(tx_reset_n), .flush(!tx_path_up_mac || !tx_running),
        .token_valid(token_read_valid), .token_ready(token_read_ready),
        .fifo_valid(tx_read_valid), .fifo_ready(tx_read_ready), .fifo_data(tx_read_data),
        .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er), .frame_sent(frame_sent)
    );

    sync_pulse frame_sent_sync (
        .reset_n(tx_fifo_reset_n),
        .source_clock(clock_eth_tx), .source_pulse(frame_sent),
        .target_clock(clock_core), .target_pulse(event_frame_sent)
    );

    // RESET_CAUSE bits still in the card
    // Frames are numbered as their tokens are written and as they are sent. A returned bit
    // is held unnumbered until the response of its request is queued, then with the number
    // of that frame, and it is let go when that frame has been sent. A later read of the
    // same bit numbers it again, since frames leave in order. Five bits suffice, because at
    // most 17 frames are in the transmit path. A transmit path reset drops the queued
    // frames, and their bits wait for the next response queued.

    // The reset controller reads cause_held during a core reset, so these flops have no
    // reset. They change only while core_running is high, which the reset clears at once,
    // and they are cleared in the first cycle after the reset.
    reg [1:0] core_running;
    always @(posedge clock_core or negedge reset_core_n) begin
        if (!reset_core_n)
            core_running <= 2'b00;
        else
            core_running <= {core_running[0], 1'b1};
    end

    wire cause_track = core_running == 2'b11;
    wire cause_clear = core_running == 2'b01;

    reg [4:0] frames_queued;
    reg [4:0] frames_sent;
    wire      frame_queued = token_write_valid && token_write_ready;

    always @(posedge clock_core) begin
        if (cause_clear || (cause_track && !tx_path_up)) begin
            frames_queued <= 5'd0;
            frames_sent <= 5'd0;
        end else if (cause_track) begin
            frames_queued <= frames_queued + {4'd0, frame_queued};
            frames_sent <= frames_sent + {4'd0, event_frame_sent};
        end
    end

    genvar cause_bit;
    generate
        for (cause_bit = 0; cause_bit < 24; cause_bit = cause_bit + 1) begin : cause_slot
            if (cause_bit % 4 == 3) begin : unused
                assign cause_held[cause_bit] = 1'b0;
            end else begin : used
                reg       held;
                reg       numbered;
                reg [4:0] frame;

                initial held = 1'b0;

                always @(posedge clock_core) begin
                    if (cause_clear) begin
                        held <= 1'b0;
                        numbered <= 1'b0;
                    end else if (cause_track) begin
                        if (cause_returned[cause_bit]) begin
                            held <= 1'b1;
                            numbered <= 1'b0;
                        end else if (!tx_path_up) begin
                            numbered <= 1'b0;
                        end else if (held && !numbered && response_done) begin
                            numbered <= 1'b1;
                            frame <= frames_queued;
                        end else if (numbered && event_frame_sent && frame == frames_sent) begin
                            held <= 1'b0;
                            numbered <= 1'b0;
                        end
                    end
                end

                assign cause_held[cause_bit] = held;
            end
        end
    endgenerate

    // transmit pins
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : transmit_lane
            ODDRX1F txd_oddr (.SCLK(clock_eth_tx), .RST(1'b0), .D0(tx_data[lane]), .D1(tx_data[lane+4]),
                              .Q(rgmii_txd[lane]));
        end
    endgenerate
    ODDRX1F tx_ctl_oddr (.SCLK(clock_eth_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(rgmii_tx_ctl));

    // TXC is made on clock_eth_tx like the data and leaves through the output delay of
    // its I/O cell, TXC_DELAY_STEPS steps of about 25 ps each (an assumed figure, see the
    // RGMII timing budget in the interface document), so it rises 2 ns, a quarter period,
    // after the data changes
    localparam integer TXC_DELAY_STEPS = 80;
    wire txc_undelayed;
    ODDRX1F txc_oddr (.SCLK(clock_eth_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_undelayed));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TXC_DELAY_STEPS)) txc_delay (.A(txc_undelayed), .Z(rgmii_txc));

    // mdio
    mdio_master #(.HALF_PERIOD(MDC_HALF_PERIOD)) management (
        .clock(clock_core), .reset_n(core_reset_n),
        .start(mdio_start), .write(mdio_write), .phy(mdio_phy), .register(mdio_register),
        .write_data(mdio_write_data), .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc(mdio_mdc), .mdio_out(mdio_out), .mdio_output_enable(mdio_output_enable),
        .mdio_in(mdio_in)
    );

    // the PHY reset counts from configuration and has no reset, so that no domain
    // reset takes the link down
    localparam [20:0] PHY_RESET_END = PHY_RESET_CYCLES;
    reg [20:0] phy_reset_count;
    initial phy_reset_count = 21'd0;
    always @(posedge clock_core) begin
        if (phy_reset_count != PHY_RESET_END)
            phy_reset_count <= phy_reset_count + 1'b1;
    end
    assign phy_reset_n = phy_reset_count == PHY_RESET_END;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, rx_write_level, tx_write_level, token_write_level, token_read_data,
                    cause_returned[23], cause_returned[19], cause_returned[15], cause_returned[11],
                    cause_returned[7], cause_returned[3]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
