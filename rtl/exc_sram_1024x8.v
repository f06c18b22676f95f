module exc_sram_1024x8 (
    input  wire       clock,
    input  wire       test_enable,
    input  wire       select,
    input  wire       write,
    input  wire [9:0] address,
    input  wire [7:0] write_data,
    output reg  [7:0] read_data
);

    wire [7:0] macro_dout0;
    wire [7:0] macro_dout1;
    wire       port0_clock;

    // the macro samples its select at the rising edge that the gate passes, so the select is the gate's enable
    exc_clock_gate u_port0_gate (
        .clock       (clock),
        .enable      (select),
        .test_enable (test_enable),
        .gated_clock (port0_clock)
    );

    // port 1 unused: clock held low, deselected
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (port0_clock),
        .csb0   (~select),
        .web0   (~write),
        .wmask0 (1'b1),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_dout0),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  (macro_dout1)
    );

    // read data arrives after the falling edge, so it is captured here with no logic in front
    // the register stays on the free-running clock, ahead of the gate, so that it is never clocked after the macro
    always @(posedge clock) begin
        read_data <= macro_dout0;
    end

endmodule
