module link_rx_monitor (
    input  wire clock,
    input  wire reset_n,
    input  wire toggle,
    output reg  present
);

    wire toggle_seen;
    sync_bits #(.WIDTH(1)) toggle_sync (.clock(clock), .reset_n(reset_n), .in(toggle), .out(toggle_seen));

    reg       toggle_last;
    reg [5:0] quiet_cycles;
    reg [1:0] window_cycle;
    reg       window_changed;
    reg [5:0] good_windows;

    wire changed = toggle_seen ^ toggle_last;
    wire window_good = window_changed || changed;

    // present from reset, so that a core reset alone never resets the half
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            toggle_last <= 1'b0;
            quiet_cycles <= 6'd0;
            window_cycle <= 2'd0;
            window_changed <= 1'b0;
            good_windows <= 6'd0;
            present <= 1'b1;
        end else begin
            toggle_last <= toggle_seen;

            if (changed)
                quiet_cycles <= 6'd0;
            else if (quiet_cycles != 6'd63)
                quiet_cycles <= quiet_cycles + 6'd1;

            window_cycle <= window_cycle + 2'd1;
            if (window_cycle == 2'd3)
                window_changed <= 1'b0;
            else if (changed)
                window_changed <= 1'b1;

            if (present) begin
                good_windows <= 6'd0;
                if (!changed && quiet_cycles == 6'd63)
                    present <= 1'b0;
            end else if (window_cycle == 2'd3) begin
                if (!window_good)
                    good_windows <= 6'd0;
                else if (good_windows == 6'd63)
                    present <= 1'b1;
                else
                    good_windows <= good_windows + 6'd1;
            end
        end
    end

endmodule
