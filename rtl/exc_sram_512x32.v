module exc_sram_512x32 #(
    parameter USE_PORT1 = 0
) (
    input  wire        clock,
    input  wire        test_enable,
    input  wire        select0,
    input  wire        write0,
    input  wire [8:0]  address0,
    input  wire [31:0] write_data0,
    output reg  [31:0] read_data0,
    input  wire        select1,
    input  wire [8:0]  address1,
    output wire [31:0] read_data1
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;
    wire        port0_clock;
    wire        port1_clock;
    wire        port1_select_n;
    wire [8:0]  port1_address;

    // each port clock pulses only at the rising edges that sample its select
    exc_clock_gate u_port0_gate (
        .clock       (clock),
        .enable      (select0),
        .test_enable (test_enable),
        .gated_clock (port0_clock)
    );

    // port 1 tied off where the unit reads on port 0 only
    generate
        if (USE_PORT1) begin : g_port1
            exc_clock_gate u_port1_gate (
                .clock       (clock),
                .enable      (select1),
                .test_enable (test_enable),
                .gated_clock (port1_clock)
            );

            assign port1_select_n = ~select1;
            assign port1_address = address1;
        end else begin : g_no_port1
            assign port1_clock = 1'b0;
            assign port1_select_n = 1'b1;
            assign port1_address = 9'd0;
        end
    endgenerate

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (port0_clock),
        .csb0   (~select0),
        .web0   (~write0),
        .wmask0 (4'hf),
        .addr0  (address0),
        .din0   (write_data0),
        .dout0  (macro_dout0),
        .clk1   (port1_clock),
        .csb1   (port1_select_n),
        .addr1  (port1_address),
        .dout1  (macro_dout1)
    );

    // read data arrives after the falling edge, so it is captured here with no logic in front
    // the registers stay on the free-running clock, ahead of the gates, so that they are never clocked after the macro
    always @(posedge clock) begin
        read_data0 <= macro_dout0;
    end

    generate
        if (USE_PORT1) begin : g_port1_data
            reg [31:0] port1_data;

            always @(posedge clock) begin
                port1_data <= macro_dout1;
            end

            assign read_data1 = port1_data;
        end else begin : g_no_port1_data
            assign read_data1 = 32'd0;
        end
    endgenerate

endmodule
