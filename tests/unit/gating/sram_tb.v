`timescale 1ns / 1ps

module sram_tb;

    localparam MAX_CYCLES = 20000;

    reg clock = 1'b0;

    always #6 clock = !clock;

    reg         test_enable = 1'b0;
    reg         byte_select = 1'b0;
    reg         byte_write = 1'b0;
    reg  [9:0]  byte_address = 10'd0;
    reg  [7:0]  byte_data = 8'd0;
    wire [7:0]  byte_read;
    reg         single_select0 = 1'b0;
    reg         single_write0 = 1'b0;
    reg  [8:0]  single_address0 = 9'd0;
    reg  [31:0] single_data0 = 32'd0;
    reg         single_select1 = 1'b0;
    reg  [8:0]  single_address1 = 9'd0;
    wire [31:0] single_read0;
    wire [31:0] single_read1;
    reg         dual_select0 = 1'b0;
    reg         dual_write0 = 1'b0;
    reg  [8:0]  dual_address0 = 9'd0;
    reg  [31:0] dual_data0 = 32'd0;
    reg         dual_select1 = 1'b0;
    reg  [8:0]  dual_address1 = 9'd0;
    wire [31:0] dual_read0;
    wire [31:0] dual_read1;

    exc_sram_1024x8 u_byte (
        .clock       (clock),
        .test_enable (test_enable),
        .select      (byte_select),
        .write       (byte_write),
        .address     (byte_address),
        .write_data  (byte_data),
        .read_data   (byte_read)
    );

    exc_sram_512x32 #(
        .USE_PORT1 (0)
    ) u_single (
        .clock       (clock),
        .test_enable (test_enable),
        .select0     (single_select0),
        .write0      (single_write0),
        .address0    (single_address0),
        .write_data0 (single_data0),
        .read_data0  (single_read0),
        .select1     (single_select1),
        .address1    (single_address1),
        .read_data1  (single_read1)
    );

    exc_sram_512x32 #(
        .USE_PORT1 (1)
    ) u_dual (
        .clock       (clock),
        .test_enable (test_enable),
        .select0     (dual_select0),
        .write0      (dual_write0),
        .address0    (dual_address0),
        .write_data0 (dual_data0),
        .read_data0  (dual_read0),
        .select1     (dual_select1),
        .address1    (dual_address1),
        .read_data1  (dual_read1)
    );

    defparam u_byte.u_macro.VERBOSE = 0;
    defparam u_single.u_macro.VERBOSE = 0;
    defparam u_dual.u_macro.VERBOSE = 0;

    // rising edges at every macro clock pin
    integer byte_edges = 0;
    integer single_edges0 = 0;
    integer single_edges1 = 0;
    integer dual_edges0 = 0;
    integer dual_edges1 = 0;

    always @(posedge u_byte.u_macro.clk0) byte_edges = byte_edges + 1;
    always @(posedge u_single.u_macro.clk0) single_edges0 = single_edges0 + 1;
    always @(posedge u_single.u_macro.clk1) single_edges1 = single_edges1 + 1;
    always @(posedge u_dual.u_macro.clk0) dual_edges0 = dual_edges0 + 1;
    always @(posedge u_dual.u_macro.clk1) dual_edges1 = dual_edges1 + 1;

    reg [127:0]  stimulus [0:MAX_CYCLES-1];
    reg [2047:0] folder;
    integer      cycles;
    integer      cycle;
    integer      line;
    integer      log_file;
    reg [4:0]    high_level;
    reg [4:0]    low_level;

    initial begin
        if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL usage: +folder=PATH +cycles=N");
            $finish;
        end
        $readmemh({folder, "/sram_stimulus.hex"}, stimulus, 0, cycles - 1);
    end

    // inputs change just after each rising edge, as they do from the units' registers
    initial begin
        #1;
        @(posedge clock);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #1;
            test_enable = stimulus[cycle][126];
            byte_select = stimulus[cycle][125];
            byte_write = stimulus[cycle][124];
            byte_address = stimulus[cycle][123:114];
            byte_data = stimulus[cycle][113:106];
            single_select0 = stimulus[cycle][105];
            single_write0 = stimulus[cycle][104];
            single_address0 = stimulus[cycle][103:95];
            single_data0 = stimulus[cycle][94:63];
            single_select1 = stimulus[cycle][62];
            single_address1 = stimulus[cycle][61:53];
            dual_select0 = stimulus[cycle][52];
            dual_write0 = stimulus[cycle][51];
            dual_address0 = stimulus[cycle][50:42];
            dual_data0 = stimulus[cycle][41:10];
            dual_select1 = stimulus[cycle][9];
            dual_address1 = stimulus[cycle][8:0];
            @(posedge clock);
        end
    end

    // line n covers the rising edge that samples stimulus row n: the edges counted from 1 ns before it to 1 ns
    // before the next, the pin levels in its high and low phases, and the read registers just after it
    initial begin
        #1;
        @(posedge clock);
        #11;
        byte_edges = 0;
        single_edges0 = 0;
        single_edges1 = 0;
        dual_edges0 = 0;
        dual_edges1 = 0;
        log_file = $fopen({folder, "/sram_rtl.txt"}, "w");
        for (line = 0; line < cycles; line = line + 1) begin
            @(posedge clock);
            #3;
            high_level = {u_byte.u_macro.clk0, u_single.u_macro.clk0, u_single.u_macro.clk1,
                          u_dual.u_macro.clk0, u_dual.u_macro.clk1};
            $fwrite(log_file, "%h %h %h %h %h ", byte_read, single_read0, single_read1, dual_read0, dual_read1);
            @(negedge clock);
            #3;
            low_level = {u_byte.u_macro.clk0, u_single.u_macro.clk0, u_single.u_macro.clk1,
                         u_dual.u_macro.clk0, u_dual.u_macro.clk1};
            #2;
            $fwrite(log_file, "%0d %0d %0d %0d %0d %b %b\n", byte_edges, single_edges0, single_edges1, dual_edges0,
                    dual_edges1, high_level, low_level);
            byte_edges = 0;
            single_edges0 = 0;
            single_edges1 = 0;
            dual_edges0 = 0;
            dual_edges1 = 0;
        end
        $fclose(log_file);
        $display("sram wrappers: %0d cycles simulated", cycles);
        $finish;
    end

endmodule
