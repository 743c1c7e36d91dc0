`timescale 1ps/1ps

module pin_monitor #(
    parameter MAX_CUTS = 32
) (
    inout  wire        reconfigure_n,
    input  wire        flash_cs_n,
    input  wire        rgmii_txc,
    input  wire        rgmii_tx_ctl,
    input  wire [3:0]  rgmii_txd,

    input  wire        clk_core,
    input  wire        reg_valid,
    input  wire        reg_ready,
    input  wire        reg_write,
    input  wire [11:0] reg_address,
    input  wire [31:0] reg_write_data,
    input  wire        reset_core_n,

    input  wire        report,
    output reg  [31:0] errors
);

    localparam [11:0] FLASH_CONTROL = 12'h038;
    localparam [11:0] RECONFIGURE = 12'h03B;
    localparam [31:0] RECONFIGURE_KEY = 32'h424F4F54;
    localparam real   PULSE_DELAY = 4096.0;
    localparam real   PULSE_LENGTH = 1024.0;
    localparam real   FLASH_HIGH_TIME = 8.0;
    localparam real   PROBE_INTERVAL = 20.0e6;
    localparam real   PROBE_LENGTH = 40000.0;

    localparam REGION_PREAMBLE = 1;
    localparam REGION_DATA = 2;
    localparam REGION_FCS = 3;

    task fail(input [8*120-1:0] message);
        begin
            errors = errors + 1;
            $display("%0t ps: pins: ERROR %0s", $time, message);
        end
    endtask

    // case lines of this monitor
    integer pulses_expected;
    integer cuts_expected;
    integer cut_region_expected [0:MAX_CUTS-1];

    task read_case;
        reg [8*512-1:0] path;
        reg [8*64-1:0] item;
        reg [8*64-1:0] name;
        reg [8*512-1:0] rest;
        integer file;
        integer count;
        integer value;
        begin
            pulses_expected = -1;
            cuts_expected = -1;
            path = 0;
            if ($value$plusargs("case=%s", path) == 0)
                $finish;
            file = $fopen(path, "r");
            if (file == 0)
                $finish;
            while ($fscanf(file, "%s", item) == 1) begin
                if (item == "reconfigure_pulses") begin
                    count = $fscanf(file, "%d", value);
                    pulses_expected = value;
                end else if (item == "transmit_cut") begin
                    name = 0;
                    count = $fscanf(file, "%s", name);
                    if (cuts_expected < 0)
                        cuts_expected = 0;
                    if (cuts_expected == MAX_CUTS || (name != "preamble" && name != "data" && name != "fcs"
                                                      && name != "none")) begin
                        $display("pins: ERROR malformed transmit_cut line in %0s", path);
                        $finish;
                    end else if (name != "none") begin
                        cut_region_expected[cuts_expected] = name == "preamble" ? REGION_PREAMBLE
                                                           : name == "data" ? REGION_DATA : REGION_FCS;
                        cuts_expected = cuts_expected + 1;
                    end
                end
                count = $fgets(rest, file);
            end
            $fclose(file);
        end
    endtask

    initial begin
        errors = 0;
        read_case;
    end

    // The documented request rules, kept from the register bus and the flash chip select.
    // A key write is taken unless a request is pending, FLASH_CONTROL select is 1 or the
    // chip select is low or has been high for less than 8 core cycles.
    real    core_period = 0.0;
    real    core_first = 0.0;
    integer core_edges = 0;
    reg     flash_select = 0;
    real    flash_select_fall = -1.0;
    real    flash_select_rise = -1.0;
    reg     pending = 0;
    real    write_edge = 0.0;
    real    taken_at = 0.0;
    integer taken = 0;

    // pulses on reconfigure_n
    reg     low = 0;
    real    pulse_fall = 0.0;
    integer pulses = 0;

    always @(negedge flash_cs_n)
        flash_select_fall = $realtime;

    always @(posedge flash_cs_n)
        flash_select_rise = $realtime;

    function flash_free(input real now);
        flash_free = !flash_select && flash_cs_n === 1'b1
                     && (flash_select_rise < 0.0 || now - flash_select_rise >= FLASH_HIGH_TIME * core_period);
    endfunction

    always @(posedge clk_core) begin
        if (core_edges == 0 || $realtime < 20.0e6)
            core_first = $realtime;
        else
            core_period = ($realtime - core_first) / core_edges;
        core_edges = $realtime < 20.0e6 ? 0 : core_edges + 1;
        if (reg_valid && !reg_ready && reg_write && reg_address == RECONFIGURE)
            write_edge = $realtime;
        if (reg_valid && reg_ready && reg_write && reg_address == FLASH_CONTROL)
            flash_select = reg_write_data[0];
        if (reg_valid && reg_ready && reg_write && reg_address == RECONFIGURE && pulses_expected >= 0) begin
            if (reg_write_data != RECONFIGURE_KEY)
                $display("%0t ps: pins: RECONFIGURE written with %08x, not the key", $time, reg_write_data);
            else if (pending)
                $display("%0t ps: pins: key written while a request is pending", $time);
            else if (!flash_free(write_edge))
                $display("%0t ps: pins: key written while the flash is in use, refused", $time);
            else begin
                $display("%0t ps: pins: key written, request taken", $time);
                pending = 1;
                taken_at = write_edge;
                taken = taken + 1;
            end
        end
    end

    always @(negedge reset_core_n) begin
        flash_select = 0;
        if (pending && pulses_expected >= 0)
            $display("%0t ps: pins: core reset, the pending request is cancelled", $time);
        pending = 0;
        #1;
        if (pulses_expected >= 0 && low && core_period > 0.0) begin
            #(core_period);
            if (reconfigure_n !== 1'b1)
                fail("reconfigure_n not released at once by a core reset");
        end
    end

    // The pin is pulled low for a moment now and then, like a second open-drain source on
    // PROGRAMN. A card that drives the pin high then shows 1 (Verilator) or x (Icarus).
    reg probe = 0;

    assign reconfigure_n = probe ? 1'b0 : 1'bz;

    function probe_allowed(input real start);
        probe_allowed = core_period > 0.0 && !(pending && start + PROBE_LENGTH
                        > taken_at + (PULSE_DELAY - 8.0) * core_period);
    endfunction

    task probe_pin(input [8*40-1:0] where);
        if (!probe) begin
            probe = 1;
            #(PROBE_LENGTH - 100.0);
            if (reconfigure_n !== 1'b0) begin
                $display("%0t ps: pins: reconfigure_n reads %b while pulled low, %0s", $time, reconfigure_n, where);
                fail("reconfigure_n is driven high by the card");
            end
            #100;
            probe = 0;
            #1;
            if (reconfigure_n === 1'b0 && !low) begin
                low = 1;
                pulse_fall = $realtime;
                fail("a reconfigure_n pulse began inside a probe, away from 4,096 cycles after a taken key write");
            end
        end
    endtask

    initial begin
        #(30.0e6);
        forever begin
            if (pulses_expected >= 0 && !low && reconfigure_n === 1'b1 && probe_allowed($realtime))
                probe_pin("between pulses");
            #(PROBE_INTERVAL);
        end
    end

    // a taken request must give its pulse on time
    always @(posedge clk_core)
        if (pulses_expected >= 0 && pending && !low
                && $realtime - taken_at > (PULSE_DELAY + 1.0) * core_period) begin
            fail("no reconfigure_n pulse 4,096 core cycles after a taken key write");
            pending = 0;
        end

    task pulse_begins;
        real delay;
        begin
            low = 1;
            pulse_fall = $realtime;
            delay = (pulse_fall - taken_at) / core_period;
            if (!pending) begin
                fail("reconfigure_n pulse without a taken key write");
            end else begin
                $display("%0t ps: pins: reconfigure_n falls %0.2f core cycles after the taken key write", $time,
                         delay);
                if (delay < PULSE_DELAY - 0.5 || delay > PULSE_DELAY + 0.5)
                    fail("reconfigure_n pulse does not start 4,096 core cycles after the taken key write");
                if (flash_select_fall > taken_at || flash_select_rise > taken_at || flash_cs_n !== 1'b1)
                    fail("flash chip select not high from the taken key write to the pulse");
            end
        end
    endtask

    task pulse_ends;
        real length;
        begin
            low = 0;
            pending = 0;
            pulses = pulses + 1;
            length = ($realtime - pulse_fall) / core_period;
            $display("%0t ps: pins: reconfigure_n pulse %0d, %0.2f core cycles low", $time, pulses, length);
            if (reset_core_n === 1'b0)
                $display("%0t ps: pins: pulse ended by a core reset", $time);
            else if (length < PULSE_LENGTH - 0.5 || length > PULSE_LENGTH + 0.5)
                fail("reconfigure_n pulse is not 1,024 core cycles long");
            if (flash_select_fall > pulse_fall)
                fail("flash chip select fell during the reconfigure_n pulse");
        end
    endtask

    always @(reconfigure_n)
        if (pulses_expected >= 0 && !probe) begin
            if (reconfigure_n === 1'b0 && !low)
                pulse_begins;
            else if (reconfigure_n === 1'b1 && low) begin
                pulse_ends;
                #(4.0 * core_period);
                if (!low && reconfigure_n === 1'b1)
                    probe_pin("right after a pulse");
            end
        end

    // transmit bytes, TX_EN at the rising TXC edge and TX_EN ^ TX_ER at the falling one
    reg [3:0] rise_data;
    reg       rise_ctl = 0;
    reg [7:0] byte_value;
    reg       transmit_enable;
    reg       transmit_error;

    reg [7:0] frame [0:2047];
    integer   frame_length = 0;
    integer   error_index = -1;
    reg       after_cut = 0;
    integer   frames = 0;

    reg [7:0] cut_bytes [0:MAX_CUTS*2048-1];
    integer   cut_index [0:MAX_CUTS-1];
    integer   cut_frame_length [0:MAX_CUTS-1];
    integer   cuts = 0;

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

    function complete_frame(input integer length);
        integer index;
        reg [31:0] crc;
        begin
            complete_frame = length >= 8 + 64 && length <= 2048;
            for (index = 0; index < 8 && complete_frame; index = index + 1)
                if (frame[index] != (index == 7 ? 8'hD5 : 8'h55))
                    complete_frame = 0;
            if (complete_frame) begin
                crc = 32'hFFFFFFFF;
                for (index = 8; index < length - 4; index = index + 1)
                    crc = crc32_byte(crc, frame[index]);
                crc = ~crc;
                complete_frame = crc == {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]};
            end
        end
    endfunction

    // The last whole frames are kept, because a core reset drops every later copy of the
    // frame it cuts, and an earlier copy is then the only one that gives its length.
    localparam KEPT_FRAMES = 8;

    reg [7:0] kept_bytes [0:KEPT_FRAMES*2048-1];
    integer   kept_length [0:KEPT_FRAMES-1];
    integer   kept_next = 0;
    integer   kept_index;

    initial
        for (kept_index = 0; kept_index < KEPT_FRAMES; kept_index = kept_index + 1)
            kept_length[kept_index] = 0;

    task keep_frame(input integer length);
        integer index;
        begin
            for (index = 0; index < length; index = index + 1)
                kept_bytes[2048 * kept_next + index] = frame[index];
            kept_length[kept_next] = length;
            kept_next = (kept_next + 1) % KEPT_FRAMES;
        end
    endtask

    task match_kept(input integer cut);
        integer slot;
        integer index;
        reg     same;
        begin
            for (slot = 0; slot < KEPT_FRAMES; slot = slot + 1)
                if (cut_index[cut] >= 26 && cut_index[cut] <= kept_length[slot]) begin
                    same = 1;
                    for (index = 0; index < cut_index[cut]; index = index + 1)
                        if (kept_bytes[2048 * slot + index] != frame[index])
                            same = 0;
                    if (same) begin
                        cut_frame_length[cut] = kept_length[slot];
                        $display("%0t ps: pins: cut %0d is the head of an earlier whole frame of %0d bytes", $time,
                                 cut, kept_length[slot]);
                    end
                end
        end
    endtask

    // a later whole copy of a cut frame gives its length, so a cut in the FCS can be told
    task match_copies(input integer length);
        integer cut;
        integer index;
        reg     same;
        begin
            for (cut = 0; cut < cuts; cut = cut + 1)
                if (cut_frame_length[cut] < 0 && cut_index[cut] >= 26 && cut_index[cut] <= length) begin
                    same = 1;
                    for (index = 0; index < cut_index[cut]; index = index + 1)
                        if (cut_bytes[2048 * cut + index] != frame[index])
                            same = 0;
                    if (same) begin
                        cut_frame_length[cut] = length;
                        $display("%0t ps: pins: cut %0d is the head of a whole frame of %0d bytes", $time, cut,
                                 length);
                    end
                end
        end
    endtask

    task frame_ends;
        integer index;
        reg     head;
        begin
            frames = frames + 1;
            if (error_index >= 0) begin
                head = error_index >= 1;
                for (index = 0; index < 8 && index < error_index; index = index + 1)
                    if (frame[index] != (index == 7 ? 8'hD5 : 8'h55))
                        head = 0;
                $display("%0t ps: pins: frame cut with TX_ER at byte %0d, kind %02x", $time, error_index,
                         error_index > 22 ? frame[22] : 8'h00);
                if (!head)
                    fail("cut frame does not start with the preamble and SFD before its error byte");
                if (after_cut)
                    fail("the frame after a cut frame is cut too");
                if (cuts < MAX_CUTS) begin
                    for (index = 0; index < error_index && index < 2048; index = index + 1)
                        cut_bytes[2048 * cuts + index] = frame[index];
                    cut_index[cuts] = error_index;
                    cut_frame_length[cuts] = -1;
                    match_kept(cuts);
                end
                cuts = cuts + 1;
                after_cut = 1;
            end else if (!complete_frame(frame_length)) begin
                $display("%0t ps: pins: frame of %0d bytes without TX_ER", $time, frame_length);
                fail("frame without an error byte is not whole, with preamble, SFD, 64 bytes and a good FCS");
            end else begin
                if (after_cut)
                    $display("%0t ps: pins: whole frame of %0d bytes after the cut, kind %02x", $time,
                             frame_length, frame[22]);
                after_cut = 0;
                match_copies(frame_length);
                keep_frame(frame_length);
            end
            frame_length = 0;
            error_index = -1;
        end
    endtask

    always @(posedge rgmii_txc) begin
        rise_ctl = rgmii_tx_ctl;
        rise_data = rgmii_txd;
    end

    always @(negedge rgmii_txc)
        if (cuts_expected >= 0) begin
            byte_value = {rgmii_txd, rise_data};
            transmit_enable = rise_ctl;
            transmit_error = rise_ctl ^ rgmii_tx_ctl;
            if (!transmit_enable) begin
                if (transmit_error === 1'b1)
                    fail("TX_ER asserted without TX_EN");
                if (frame_length > 0)
                    frame_ends;
            end else if (error_index >= 0) begin
                $display("%0t ps: pins: byte %0d after the error byte at %0d, TX_ER %b", $time, frame_length,
                         error_index, transmit_error);
                fail("TX_EN not low in the byte after the error byte");
                frame_length = frame_length + 1;
            end else if (transmit_error) begin
                error_index = frame_length;
                frame_length = frame_length + 1;
            end else begin
                if (frame_length < 2048)
                    frame[frame_length] = byte_value;
                frame_length = frame_length + 1;
            end
        end

    // verdict of the run
    function integer region_of(input integer cut);
        begin
            if (cut_index[cut] < 8)
                region_of = REGION_PREAMBLE;
            else if (cut_index[cut] < 8 + 60)
                region_of = REGION_DATA;
            else if (cut_frame_length[cut] < 0)
                region_of = 0;
            else if (cut_index[cut] >= cut_frame_length[cut] - 4)
                region_of = REGION_FCS;
            else
                region_of = REGION_DATA;
        end
    endfunction

    integer cut;

    always @(posedge report) begin
        if (pulses_expected >= 0) begin
            $display("pins: %0d reconfigure_n pulses, %0d expected", pulses, pulses_expected);
            if (low)
                fail("reconfigure_n still low at the end of the run");
            if (pulses != pulses_expected)
                fail("number of reconfigure_n pulses differs from the case");
        end
        if (cuts_expected >= 0) begin
            $display("pins: %0d frames, %0d cut with TX_ER, %0d expected", frames, cuts, cuts_expected);
            if (cuts != cuts_expected)
                fail("number of frames cut with TX_ER differs from the case");
            if (after_cut)
                fail("no whole frame followed the last cut frame");
            for (cut = 0; cut < cuts && cut < cuts_expected && cut < MAX_CUTS; cut = cut + 1) begin
                $display("pins: cut %0d at byte %0d of %0d, region %0d, expected region %0d", cut, cut_index[cut],
                         cut_frame_length[cut], region_of(cut), cut_region_expected[cut]);
                if (region_of(cut) == 0)
                    fail("no whole copy of a cut frame came, so its cut cannot be placed");
                else if (region_of(cut) != cut_region_expected[cut])
                    fail("a frame was cut outside the part of the frame that the case names");
            end
        end
    end

endmodule
