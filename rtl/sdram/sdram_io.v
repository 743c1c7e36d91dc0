module sdram_io (
    input  wire        clock_sdram,
    input  wire        clock_sdram_capture,

    input  wire        cke,
    input  wire [3:0]  command,
    input  wire [1:0]  bank,
    input  wire [12:0] address,
    input  wire [31:0] dq,
    input  wire        dq_output_enable,
    input  wire [3:0]  dqm,
    output reg  [31:0] capture_data,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [31:0] sdram_dq_out,
    output wire        sdram_dq_output_enable,
    input  wire [31:0] sdram_dq_in,
    output wire [3:0]  sdram_dqm
);

    localparam OUTPUTS = 24;

    // extra stage on every output, so the route from the sequencer gets a whole cycle
    reg [OUTPUTS-1:0] output_data;
    reg [31:0]        dq_stage;
    reg               output_enable_stage;

    always @(posedge clock_sdram) begin
        output_data <= {cke, command, bank, address, dqm};
        dq_stage <= dq;
        output_enable_stage <= dq_output_enable;
    end

    // command, address and dqm
    wire [OUTPUTS-1:0] output_pins;

    genvar index;
    generate
        for (index = 0; index < OUTPUTS; index = index + 1) begin : output_flops
            ODDRX1F output_flop (
                .SCLK(clock_sdram), .RST(1'b0),
                .D0(output_data[index]), .D1(output_data[index]),
                .Q(output_pins[index])
            );
        end
    endgenerate

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = output_pins;

    // inverted clock, so the devices sample half a period after the outputs change
    ODDRX1F clock_flop (
        .SCLK(clock_sdram), .RST(1'b0),
        .D0(1'b0), .D1(1'b1),
        .Q(sdram_clk)
    );

    // an i/o cell has one clock, so dq leaves on the capture clock of its IDDRX1F. the
    // falling-edge retime leaves 3.9 ns of hold instead of a race against the 1.07 ns phase.
    reg [31:0] dq_retimed;

    always @(negedge clock_sdram)
        dq_retimed <= dq_stage;

    generate
        for (index = 0; index < 32; index = index + 1) begin : dq_flops
            ODDRX1F dq_flop (
                .SCLK(clock_sdram_capture), .RST(1'b0),
                .D0(dq_retimed[index]), .D1(dq_retimed[index]),
                .Q(sdram_dq_out[index])
            );
        end
    endgenerate

    // dq enable, a cycle wider than the burst on each side. it has no reset, so a reset
    // never cuts a WRITE already in the output registers.
    reg output_enable;

    always @(posedge clock_sdram)
        output_enable <= output_enable_stage;

    assign sdram_dq_output_enable = output_enable;

    // read capture, then one flop into clock_sdram
    wire [31:0] captured;

    generate
        for (index = 0; index < 32; index = index + 1) begin : input_flops
            IDDRX1F input_flop (
                .D(sdram_dq_in[index]), .SCLK(clock_sdram_capture), .RST(1'b0),
                .Q0(captured[index]),
                /* verilator lint_off PINCONNECTEMPTY */
                .Q1()
                /* verilator lint_on PINCONNECTEMPTY */
            );
        end
    endgenerate

    always @(posedge clock_sdram)
        capture_data <= captured;

endmodule
