module reset_controller #(
    parameter [10:0] CORE_RESET_DELAY = 11'd1024
) (
    input  wire        clock_oscillator,
    input  wire        core_pll_locked,
    input  wire        eth_pll_locked,

    input  wire        clock_core,
    input  wire        clock_sdram,

    input  wire        control_pulse,
    input  wire [5:0]  control_domains,

    input  wire        link_a_clock_present,
    input  wire        link_b_clock_present,

    input  wire        cause_clear_request,
    input  wire [23:0] cause_clear_mask,
    output wire        cause_clear_acknowledge,
    input  wire [23:0] cause_held,
    output wire [23:0] cause,

    output wire        core_cold,

    output reg         reset_link_a_n,
    output reg         reset_link_b_n,
    output wire        reset_core_n,
    output wire        reset_sdram_n,
    output reg         reset_eth_rx_n,
    output reg         reset_eth_tx_n,
    output reg         stop_eth_tx_n
);

    localparam LINK_A = 0;
    localparam LINK_B = 1;
    localparam CORE = 2;
    localparam SDRAM = 3;
    localparam ETH_RX = 4;
    localparam ETH_TX = 5;

    localparam CAUSE_POWER_UP = 0;
    localparam CAUSE_CLOCK_LOST = 1;
    localparam CAUSE_CONTROL = 2;

    // power-up, the only reset of this domain
    reg [4:0] power_up_count;
    reg       power_up_done;
    reg       power_up_reset_n;

    initial begin
        power_up_count = 5'd0;
        power_up_done = 1'b0;
        power_up_reset_n = 1'b0;
    end

    always @(posedge clock_oscillator) begin
        if (!power_up_done) begin
            power_up_count <= power_up_count + 1'b1;
            if (&power_up_count)
                power_up_done <= 1'b1;
        end
        power_up_reset_n <= power_up_done;
    end

    // pll lock and clock presence
    wire core_locked;
    wire eth_locked;
    wire link_a_present;
    wire link_b_present;
    sync_bits #(.WIDTH(4)) status_sync (
        .clock(clock_oscillator), .reset_n(power_up_reset_n),
        .in({core_pll_locked, eth_pll_locked, link_a_clock_present, link_b_clock_present}),
        .out({core_locked, eth_locked, link_a_present, link_b_present})
    );

    reg core_locked_last;
    reg eth_locked_last;
    reg link_a_present_last;
    reg link_b_present_last;

    // RESET_CONTROL pulses
    // The domain mask is held by the register file after its pulse, so it is sampled
    // here without a synchronizer.
    wire control_arrived;
    sync_pulse control_sync (
        .reset_n(power_up_reset_n),
        .source_clock(clock_core), .source_pulse(control_pulse),
        .target_clock(clock_oscillator), .target_pulse(control_arrived)
    );

    // A core reset is delayed so that the register response of the write that asked
    // for it can leave the card, behind a full result frame on the wire, before the
    // core reset clears the Ethernet FIFOs.
    reg [5:0]  pulse_domains;
    reg [23:0] pulse_counts;
    reg        core_waiting;
    reg [9:0]  core_delay_count;
    wire [10:0] core_delay_next = {1'b0, core_delay_count} + 11'd1;
    reg        core_pulse;
    reg [3:0]  core_pulse_count;
    integer    pulsed;

    // the core cause is set when the reset starts, so that a read in the delay leaves it
    wire core_delay_done = core_waiting && core_delay_next == CORE_RESET_DELAY &&
                           !(control_arrived && control_domains[CORE]);

    always @(posedge clock_oscillator) begin
        if (!power_up_done) begin
            pulse_domains <= 6'd0;
            pulse_counts <= 24'd0;
            core_waiting <= 1'b0;
            core_delay_count <= 10'd0;
            core_pulse <= 1'b0;
            core_pulse_count <= 4'd0;
        end else begin
            for (pulsed = 0; pulsed < 6; pulsed = pulsed + 1) begin
                if (control_arrived && control_domains[pulsed] && pulsed != CORE) begin
                    pulse_domains[pulsed] <= 1'b1;
                    pulse_counts[4*pulsed +: 4] <= 4'd0;
                end else if (pulse_domains[pulsed]) begin
                    pulse_counts[4*pulsed +: 4] <= pulse_counts[4*pulsed +: 4] + 1'b1;
                    if (&pulse_counts[4*pulsed +: 4])
                        pulse_domains[pulsed] <= 1'b0;
                end
            end

            if (control_arrived && control_domains[CORE]) begin
                core_waiting <= 1'b1;
                core_delay_count <= 10'd0;
            end else if (core_waiting) begin
                core_delay_count <= core_delay_count + 1'b1;
                if (core_delay_done) begin
                    core_waiting <= 1'b0;
                    core_pulse <= 1'b1;
                    core_pulse_count <= 4'd0;
                end
            end else if (core_pulse) begin
                core_pulse_count <= core_pulse_count + 1'b1;
                if (&core_pulse_count)
                    core_pulse <= 1'b0;
            end
        end
    end

    // A core reset request lasts at least until the cycle of the give-back below, also
    // for a lock loss that the synchronizer shows for a single cycle.
    localparam [2:0] GIVE_BACK_AGE = 3'd4;
    reg [2:0] core_request_age;
    wire core_request_held = core_request_age != 3'd0 && core_request_age <= GIVE_BACK_AGE;

    // domain reset requests
    wire [5:0] request;
    assign request[LINK_A] = !power_up_done || pulse_domains[LINK_A];
    assign request[LINK_B] = !power_up_done || pulse_domains[LINK_B];
    assign request[CORE] = !power_up_done || !core_locked || core_pulse || core_request_held;
    assign request[SDRAM] = !power_up_done || !core_locked || pulse_domains[SDRAM];
    assign request[ETH_RX] = !power_up_done || pulse_domains[ETH_RX];
    assign request[ETH_TX] = !power_up_done || !eth_locked || pulse_domains[ETH_TX];

    reg [5:0] request_last;
    reg       cold;
    reg       reset_core_request_n;
    reg       reset_sdram_request_n;
    reg       stop_eth_tx_delayed_n;

    initial begin
        cold = 1'b0;
        reset_core_request_n = 1'b0;
        reset_sdram_request_n = 1'b0;
        reset_link_a_n = 1'b0;
        reset_link_b_n = 1'b0;
        reset_eth_rx_n = 1'b0;
        reset_eth_tx_n = 1'b0;
        stop_eth_tx_n = 1'b0;
        stop_eth_tx_delayed_n = 1'b0;
    end

    // The transmit reset follows stop_eth_tx_n two cycles later, so that the MAC can end
    // a frame on the wire with an error byte before the reset clears its outputs.
    always @(posedge clock_oscillator) begin
        reset_link_a_n <= !request[LINK_A];
        reset_link_b_n <= !request[LINK_B];
        reset_eth_rx_n <= !request[ETH_RX];
        stop_eth_tx_n <= !request[ETH_TX];
        stop_eth_tx_delayed_n <= stop_eth_tx_n;
        reset_eth_tx_n <= stop_eth_tx_delayed_n;
    end

    always @(posedge clock_oscillator) begin
        reset_core_request_n <= !request[CORE];
        reset_sdram_request_n <= !request[SDRAM];
    end

    sync_reset core_reset_sync (.clock(clock_core), .reset_in_n(reset_core_request_n), .reset_out_n(reset_core_n));
    sync_reset sdram_reset_sync (.clock(clock_sdram), .reset_in_n(reset_sdram_request_n), .reset_out_n(reset_sdram_n));

    // RESET_CAUSE, four bits per domain
    // A read takes the bits in one oscillator cycle, and a cause set in that cycle or
    // later stays for the next read. The register file waits for the acknowledge before
    // it returns the taken bits, which stay unchanged until the next request.
    reg [23:0] cause_bits;
    reg [23:0] taken_bits;
    wire       clear_requested;
    reg        clear_acknowledge;
    sync_bits #(.WIDTH(1)) clear_request_sync (
        .clock(clock_oscillator), .reset_n(power_up_reset_n),
        .in(cause_clear_request), .out(clear_requested)
    );

    // No take while the core reset is requested, so that every take is covered by the
    // give-back below. In the delay of a RESET_CONTROL core reset a read is answered
    // with no cause and takes nothing, so that the first read after the reset returns
    // every cause.
    wire open_request = clear_requested && !clear_acknowledge && !request[CORE];
    wire take = open_request && !core_waiting;
    wire decline = open_request && core_waiting;

    // Taken bits stay in lent_bits until the register file has dropped its request.
    // From the cycle of that drop the Ethernet port holds the bits whose response is
    // still in the card (cause_held), and its flops keep their value through a core
    // reset. lent_bits are kept while the core reset is requested, because the reset
    // can drop the request before the port has the bits.
    reg  [23:0] lent_bits;
    wire [23:0] held_bits;
    sync_bits #(.WIDTH(24)) held_sync (
        .clock(clock_oscillator), .reset_n(power_up_reset_n),
        .in(cause_held), .out(held_bits)
    );

    // The held bits are taken four cycles into the core reset request. The core reset
    // has then been asserted for three cycles, so the port's flops and both stages of
    // held_sync are settled, and the core leaves its reset only after this cycle.
    wire give_back = core_request_age == GIVE_BACK_AGE;

    integer domain;
    reg [23:0] cause_next;

    always @(*) begin
        cause_next = cause_bits;
        if (take)
            cause_next = cause_next & ~cause_clear_mask;
        if (give_back)
            cause_next = cause_next | lent_bits | held_bits;
        for (domain = 0; domain < 6; domain = domain + 1)
            if (control_arrived && control_domains[domain] && domain != CORE)
                cause_next[4*domain + CAUSE_CONTROL] = 1'b1;
        if (core_delay_done)
            cause_next[4*CORE + CAUSE_CONTROL] = 1'b1;
        if (core_locked_last && !core_locked) begin
            cause_next[4*CORE + CAUSE_CLOCK_LOST] = 1'b1;
            cause_next[4*SDRAM + CAUSE_CLOCK_LOST] = 1'b1;
        end
        if (eth_locked_last && !eth_locked)
            cause_next[4*ETH_TX + CAUSE_CLOCK_LOST] = 1'b1;
        if (link_a_present_last && !link_a_present)
            cause_next[4*LINK_A + CAUSE_CLOCK_LOST] = 1'b1;
        if (link_b_present_last && !link_b_present)
            cause_next[4*LINK_B + CAUSE_CLOCK_LOST] = 1'b1;
    end

    always @(posedge clock_oscillator) begin
        if (!power_up_done) begin
            cause_bits <= {6{4'd1 << CAUSE_POWER_UP}};
            taken_bits <= 24'd0;
            lent_bits <= 24'd0;
            clear_acknowledge <= 1'b0;
            core_request_age <= 3'd0;
            request_last <= 6'h3f;
            core_locked_last <= 1'b0;
            eth_locked_last <= 1'b0;
            link_a_present_last <= 1'b0;
            link_b_present_last <= 1'b0;
        end else begin
            cause_bits <= cause_next;
            if (take) begin
                taken_bits <= cause_bits & cause_clear_mask;
                clear_acknowledge <= 1'b1;
            end else if (decline) begin
                taken_bits <= 24'd0;
                clear_acknowledge <= 1'b1;
            end else if (!clear_requested) begin
                clear_acknowledge <= 1'b0;
            end
            if (take)
                lent_bits <= cause_bits & cause_clear_mask;
            else if (!clear_requested && !request[CORE])
                lent_bits <= 24'd0;

            if (!request[CORE])
                core_request_age <= 3'd0;
            else if (core_request_age <= GIVE_BACK_AGE)
                core_request_age <= core_request_age + 1'b1;

            request_last <= request;
            core_locked_last <= core_locked;
            eth_locked_last <= eth_locked;
            link_a_present_last <= link_a_present;
            link_b_present_last <= link_b_present;
        end
    end

    // core_cold tells the query control whether the core left a power-up reset
    always @(posedge clock_oscillator) begin
        if (!power_up_done)
            cold <= 1'b1;
        else if (request[CORE] && !request_last[CORE])
            cold <= 1'b0;
    end

    // core side copies
    sync_bits #(.WIDTH(24)) cause_sync (
        .clock(clock_core), .reset_n(reset_core_n),
        .in(taken_bits), .out(cause)
    );
    sync_bits #(.WIDTH(1)) acknowledge_sync (
        .clock(clock_core), .reset_n(reset_core_n),
        .in(clear_acknowledge), .out(cause_clear_acknowledge)
    );

    // not reset with the core, so that it holds through the core reset it describes
    sync_bits #(.WIDTH(1)) cold_sync (
        .clock(clock_core), .reset_n(1'b1),
        .in(cold), .out(core_cold)
    );

endmodule
