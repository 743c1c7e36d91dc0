module sync_pulse (
    input  wire reset_n,
    input  wire source_clock,
    input  wire source_pulse,
    input  wire target_clock,
    output wire target_pulse
);

    // reset_n must cover both domains' resets: a toggle cleared on one side alone
    // would read as an event on the other
    wire source_reset_n;
    wire target_reset_n;
    sync_reset source_reset_sync (.clock(source_clock), .reset_in_n(reset_n), .reset_out_n(source_reset_n));
    sync_reset target_reset_sync (.clock(target_clock), .reset_in_n(reset_n), .reset_out_n(target_reset_n));

    reg source_toggle;
    always @(posedge source_clock or negedge source_reset_n) begin
        if (!source_reset_n)
            source_toggle <= 1'b0;
        else if (source_pulse)
            source_toggle <= ~source_toggle;
    end

    wire target_toggle;
    sync_bits #(.WIDTH(1)) toggle_sync (
        .clock(target_clock), .reset_n(target_reset_n),
        .in(source_toggle), .out(target_toggle)
    );

    reg target_toggle_last;
    always @(posedge target_clock or negedge target_reset_n) begin
        if (!target_reset_n)
            target_toggle_last <= 1'b0;
        else
            target_toggle_last <= target_toggle;
    end

    assign target_pulse = target_toggle ^ target_toggle_last;

endmodule
