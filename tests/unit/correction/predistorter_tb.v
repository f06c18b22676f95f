module predistorter_tb;

    localparam MAX_CYCLES = 8000;

    reg         clock = 1'b0;
    reg         reset_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [15:0] in_i = 16'd0;
    reg  [15:0] in_q = 16'd0;
    reg         table_write = 1'b0;
    reg  [7:0]  table_write_address = 8'd0;
    reg  [31:0] table_write_data = 32'd0;
    reg         swap_request = 1'b0;
    reg         restore_request = 1'b0;
    wire        out_valid;
    wire [15:0] out_i;
    wire [15:0] out_q;
    wire        active_page;
    wire        bypass;
    wire        swap_done;

    exc_predistorter dut (
        .clock               (clock),
        .reset_n             (reset_n),
        .test_enable         (1'b0),
        .in_valid            (in_valid),
        .in_i                (in_i),
        .in_q                (in_q),
        .out_valid           (out_valid),
        .out_i               (out_i),
        .out_q               (out_q),
        .table_write         (table_write),
        .table_write_address (table_write_address),
        .table_write_data    (table_write_data),
        .swap_request        (swap_request),
        .active_page         (active_page),
        .bypass              (bypass),
        .swap_done           (swap_done),
        .restore_request     (restore_request)
    );

    // the kit model prints every access otherwise
    defparam dut.u_table.u_macro.VERBOSE = 0;

    always #6 clock = !clock;

    reg [79:0]   stimulus [0:MAX_CYCLES-1];
    reg [2047:0] folder;
    integer      cycles;
    integer      cycle;
    integer      log_file;

    initial begin
        if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("usage: +folder=PATH +cycles=N");
            $finish;
        end
        $readmemh({folder, "/predistorter_stimulus.hex"}, stimulus, 0, cycles - 1);
        log_file = $fopen({folder, "/predistorter_rtl.txt"}, "w");
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge clock);
            #1;
            reset_n = stimulus[cycle][76];
            in_valid = stimulus[cycle][75];
            in_i = stimulus[cycle][74:59];
            in_q = stimulus[cycle][58:43];
            table_write = stimulus[cycle][42];
            table_write_address = stimulus[cycle][41:34];
            table_write_data = stimulus[cycle][33:2];
            swap_request = stimulus[cycle][1];
            restore_request = stimulus[cycle][0];
            @(negedge clock);
            $fwrite(log_file, "%h %h %h %h %h %h\n", out_valid, out_i, out_q, active_page, bypass, swap_done);
        end
        $fclose(log_file);
        $display("predistorter: %0d cycles simulated", cycles);
        $finish;
    end

endmodule
