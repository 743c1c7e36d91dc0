module identity_readout (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [11:0] reg_address,
    input  wire [31:0] reg_write_data,
    output wire        reg_ready,
    output wire [31:0] reg_read_data,
    output wire        reconfigure_n
);

    wire reconfigure_drive;

    assign reconfigure_n = reconfigure_drive ? 1'b0 : 1'bz;

    // every other input is tied off, so synthesis keeps only the bus, the identity RAM
    // and the reconfiguration request
    register_file registers (
        .clock(clock), .reset_n(reset_n),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_ready(reg_ready), .reg_read_data(reg_read_data),
        .query_state(3'd0), .query_status(8'd0), .query_start(1'b0),
        .arm(), .abort_request(), .setting_limit(), .setting_tag(), .setting_order(),
        .row_dispatched(1'b0), .engine_evict(6'd0), .engine_ecc_fixed(6'd0),
        .groups_sent(32'd0), .rows_sent(32'd0), .next_sequence(16'd0),
        .result_ack(), .resend(), .resend_sequence(),
        .link_a_aligned(1'b0), .link_a_clock_present(1'b0), .link_a_crc_errors(32'd0),
        .link_a_replay_requests(32'd0), .link_a_frames_accepted(32'd0),
        .link_b_aligned(1'b0), .link_b_clock_present(1'b0), .link_b_crc_errors(32'd0),
        .link_b_replay_requests(32'd0), .link_b_frames_accepted(32'd0),
        .reset_pulse(), .reset_domains(), .reset_cause(24'd0),
        .cause_clear_request(), .cause_clear_mask(), .cause_clear_acknowledge(1'b0),
        .mdio_start(), .mdio_write(), .mdio_phy(), .mdio_register(), .mdio_write_data(),
        .mdio_busy(1'b0), .mdio_read_data(16'd0),
        .flash_select(), .flash_send(), .flash_send_byte(),
        .flash_busy(1'b0), .flash_refused(1'b0), .flash_received_byte(8'd0),
        .reconfigure_drive(reconfigure_drive),
        .card_mac(),
        .inject_arm(), .inject_memory(), .inject_double(), .inject_first(), .inject_second(),
        .inject_done(6'd0)
    );

endmodule
