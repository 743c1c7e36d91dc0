module sdram_sequencer #(
    parameter READ_DEPTH = 512
) (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        command_valid,
    output wire        command_ready,
    input  wire        command_write,
    input  wire [23:0] command_address,
    input  wire [6:0]  command_length,

    input  wire        write_valid,
    output wire        write_ready,
    input  wire [31:0] write_data,

    output reg         read_valid,
    output reg  [31:0] read_data,
    input  wire [9:0]  read_level,
    input  wire [31:0] capture_data,

    output reg         initialized,

    output reg         pin_cke,
    output reg  [3:0]  pin_command,
    output reg  [1:0]  pin_bank,
    output reg  [12:0] pin_address,
    output reg  [31:0] pin_dq,
    output reg         pin_dq_output_enable,
    output reg  [3:0]  pin_dqm
);

    // {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] INHIBIT = 4'b1111;
    localparam [3:0] NOP = 4'b0111;
    localparam [3:0] ACTIVE = 4'b0011;
    localparam [3:0] READ = 4'b0101;
    localparam [3:0] WRITE = 4'b0100;
    localparam [3:0] PRECHARGE = 4'b0010;
    localparam [3:0] REFRESH = 4'b0001;
    localparam [3:0] LOAD_MODE = 4'b0000;

    // burst length 1, sequential, CAS latency 2, programmed write burst
    localparam [12:0] MODE = 13'h0020;

    // timing in cycles at 100 MHz
    localparam INIT_CYCLES = 20100;  // 200 us and 0.5% for clock tolerance
    localparam INIT_REFRESHES = 8;
    localparam T_RCD = 2;
    localparam T_RP = 2;
    localparam T_RAS = 5;
    localparam T_WR = 2;
    localparam T_RFC = 7;
    localparam T_MRD = 2;
    localparam REFRESH_INTERVAL = 780;

    // READ issue to capture_data
    localparam READ_LATENCY = 8;

    // states
    localparam [2:0] POWER_UP = 3'd0;
    localparam [2:0] INIT_REFRESH = 3'd1;
    localparam [2:0] INIT_MODE = 3'd2;
    localparam [2:0] IDLE = 3'd3;
    localparam [2:0] ACCESS = 3'd4;
    localparam [2:0] CLOSE = 3'd5;

    reg [2:0]  state;
    reg [14:0] init_count;
    reg [3:0]  refresh_left;
    reg [2:0]  wait_count;
    reg [2:0]  active_count;
    reg [9:0]  refresh_timer;
    reg [1:0]  refresh_pending;

    reg        access_write;
    reg [1:0]  access_bank;
    reg [8:0]  access_column;
    reg [6:0]  access_left;

    reg [10:0] read_reserved;
    reg [READ_LATENCY-1:0] read_pipeline;

    wire ready = wait_count == 0;
    wire refresh_issue = state == IDLE && ready && refresh_pending != 0;
    wire refresh_due = initialized && refresh_timer == REFRESH_INTERVAL - 1;

    // a read starts only when a longest burst fits behind the words in flight. read_level
    // lags by a cycle and the flag by another, so two words are kept spare.
    reg read_space;
    wire [10:0] read_need = {1'b0, read_level} + read_reserved + 11'd66;

    wire start = state == IDLE && ready && refresh_pending == 0 && command_valid &&
        (command_write || read_space);

    assign command_ready = start;

    wire bursting = state == ACCESS && ready;
    assign write_ready = bursting && access_write;
    wire issue_write = write_ready && write_valid;
    wire issue_read = bursting && !access_write;
    wire burst_last = (issue_write || issue_read) && access_left == 7'd1;

    // command sequence
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= POWER_UP;
            init_count <= 0;
            refresh_left <= 0;
            wait_count <= 0;
            active_count <= 0;
            initialized <= 1'b0;
            access_write <= 1'b0;
            access_bank <= 0;
            access_column <= 0;
            access_left <= 0;
            pin_cke <= 1'b0;
            pin_command <= INHIBIT;
            pin_bank <= 0;
            pin_address <= 0;
            pin_dq <= 0;
            pin_dq_output_enable <= 1'b0;
            pin_dqm <= 4'hf;
        end else begin
            pin_command <= NOP;
            if (!ready)
                wait_count <= wait_count - 1'b1;
            if (active_count != 0)
                active_count <= active_count - 1'b1;

            case (state)
                POWER_UP: begin
                    pin_cke <= 1'b1;
                    init_count <= init_count + 1'b1;
                    if (init_count == INIT_CYCLES - 1) begin
                        pin_command <= PRECHARGE;
                        pin_address <= 13'h0400;
                        wait_count <= T_RP - 1;
                        refresh_left <= INIT_REFRESHES;
                        state <= INIT_REFRESH;
                    end
                end

                INIT_REFRESH:
                    if (ready) begin
                        if (refresh_left != 0) begin
                            pin_command <= REFRESH;
                            wait_count <= T_RFC - 1;
                            refresh_left <= refresh_left - 1'b1;
                        end else begin
                            pin_command <= LOAD_MODE;
                            pin_bank <= 2'b00;
                            pin_address <= MODE;
                            wait_count <= T_MRD - 1;
                            state <= INIT_MODE;
                        end
                    end

                INIT_MODE:
                    if (ready) begin
                        pin_dqm <= 4'h0;
                        initialized <= 1'b1;
                        state <= IDLE;
                    end

                IDLE:
                    if (ready) begin
                        if (refresh_issue) begin
                            pin_command <= REFRESH;
                            wait_count <= T_RFC - 1;
                        end else if (start) begin
                            pin_command <= ACTIVE;
                            pin_bank <= command_address[10:9];
                            pin_address <= command_address[23:11];
                            wait_count <= T_RCD - 1;
                            active_count <= T_RAS - 1;
                            access_write <= command_write;
                            access_bank <= command_address[10:9];
                            access_column <= command_address[8:0];
                            access_left <= command_length;
                            state <= ACCESS;
                        end
                    end

                ACCESS: begin
                    if (issue_write || issue_read) begin
                        pin_command <= access_write ? WRITE : READ;
                        pin_bank <= access_bank;
                        pin_address <= {4'b0000, access_column};
                        access_column <= access_column + 1'b1;
                        access_left <= access_left - 1'b1;
                    end
                    if (issue_write)
                        pin_dq <= write_data;
                    pin_dq_output_enable <= access_write;

                    // reads may close on the next cycle
                    if (burst_last) begin
                        wait_count <= access_write ? T_WR - 1 : 3'd0;
                        state <= CLOSE;
                    end
                end

                CLOSE: begin
                    pin_dq_output_enable <= 1'b0;
                    if (ready && active_count == 0) begin
                        pin_command <= PRECHARGE;
                        pin_bank <= access_bank;
                        pin_address <= 13'h0000;
                        wait_count <= T_RP - 1;
                        state <= IDLE;
                    end
                end

                default:
                    state <= POWER_UP;
            endcase
        end
    end

    // refresh timer, free-running so a late refresh keeps the average spacing
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            refresh_timer <= 0;
            refresh_pending <= 0;
        end else begin
            if (refresh_due)
                refresh_timer <= 0;
            else if (initialized)
                refresh_timer <= refresh_timer + 1'b1;

            refresh_pending <= refresh_pending + (refresh_due && refresh_pending != 2'd3 ? 2'd1 : 2'd0)
                - (refresh_issue ? 2'd1 : 2'd0);
        end
    end

    // read return
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pipeline <= 0;
            read_reserved <= 0;
            read_space <= 1'b0;
            read_valid <= 1'b0;
            read_data <= 0;
        end else begin
            read_pipeline <= {read_pipeline[READ_LATENCY-2:0], issue_read};
            read_valid <= read_pipeline[READ_LATENCY-1];
            read_data <= capture_data;
            read_reserved <= read_reserved + (start && !command_write ? {4'd0, command_length} : 11'd0)
                - (read_valid ? 11'd1 : 11'd0);
            read_space <= read_need <= READ_DEPTH;
        end
    end

endmodule
