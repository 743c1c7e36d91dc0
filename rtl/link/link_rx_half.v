module link_rx_half (
    input  wire         link_clk,
    input  wire [7:0]   link_data,
    output wire         bc_clk,
    output wire         bc_data,
    output wire         sclk,

    input  wire         reset_link_n,
    input  wire         clock_core,
    input  wire         reset_core_n,

    output wire         row_valid,
    input  wire         row_ready,
    output wire [137:0] row_entry,
    output wire         aligned,
    output wire         clock_present,
    output wire         event_crc_burst,
    output wire         event_align_lost,
    output wire         event_protocol,
    input  wire         retrain,
    input  wire         query_run,
    input  wire [7:0]   query_tag,

    output wire [31:0]  crc_errors,
    output wire [31:0]  replay_requests,
    output wire [31:0]  frames_accepted
);

    // edge clock and SCLK, outside the half's reset
    wire eclk;
    ECLKSYNCB edge_sync (.ECLKI(link_clk), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    wire reset_sclk_n;

    // data lanes
    wire [31:0] lane_bits;
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            wire delayed;
            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(.DEL_MODE("ECLK_CENTERED")) delay (
                .A(link_data[lane]), .LOADN(reset_sclk_n), .MOVE(1'b0), .DIRECTION(1'b0),
                .Z(delayed), .CFLAG()
            );
            /* verilator lint_on PINCONNECTEMPTY */
            IDDRX2F capture (
                .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(lane_bits[4*lane+3]), .Q1(lane_bits[4*lane+2]),
                .Q2(lane_bits[4*lane+1]), .Q3(lane_bits[4*lane])
            );
        end
    endgenerate

    // back channel pins
    wire bc_clock_high;
    wire bc_bit;
    ODDRX1F clock_out (.SCLK(sclk), .RST(1'b0), .D0(bc_clock_high), .D1(bc_clock_high), .Q(bc_clk));
    ODDRX1F data_out (.SCLK(sclk), .RST(1'b0), .D0(bc_bit), .D1(bc_bit), .Q(bc_data));

    link_rx_core core (
        .sclk(sclk), .lane_bits(lane_bits), .bc_clock_high(bc_clock_high), .bc_bit(bc_bit),
        .reset_sclk_n(reset_sclk_n),
        .reset_link_n(reset_link_n), .clock_core(clock_core), .reset_core_n(reset_core_n),
        .row_valid(row_valid), .row_ready(row_ready), .row_entry(row_entry),
        .aligned(aligned), .clock_present(clock_present),
        .event_crc_burst(event_crc_burst), .event_align_lost(event_align_lost),
        .event_protocol(event_protocol), .retrain(retrain), .query_run(query_run), .query_tag(query_tag),
        .crc_errors(crc_errors), .replay_requests(replay_requests), .frames_accepted(frames_accepted)
    );

endmodule
