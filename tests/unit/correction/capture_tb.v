module capture_tb;

    localparam MAX_CYCLES = 64000;

    reg         clock = 1'b0;
    reg         reset_n = 1'b0;
    reg         fir_valid = 1'b0;
    reg  [15:0] fir_i = 16'd0;
    reg  [15:0] fir_q = 16'd0;
    reg         pd_valid = 1'b0;
    reg  [15:0] pd_i = 16'd0;
    reg  [15:0] pd_q = 16'd0;
    reg         adc_sample_valid = 1'b0;
    reg  [11:0] adc_sample_i = 12'd0;
    reg  [11:0] adc_sample_q = 12'd0;
    reg         adc_overflow = 1'b0;
    reg         adc_underflow = 1'b0;
    reg         stream_running = 1'b0;
    reg         capture_start = 1'b0;
    reg         capture_continue = 1'b0;
    reg         capture_select = 1'b0;
    reg  [8:0]  capture_offset = 9'd0;
    reg         capture_read = 1'b0;
    reg  [9:0]  capture_read_addr = 10'd0;
    wire        capture_done;
    wire        capture_bad;
    wire [31:0] capture_read_data;

    exc_capture dut (
        .clock             (clock),
        .reset_n           (reset_n),
        .test_enable       (1'b0),
        .fir_valid         (fir_valid),
        .fir_i             (fir_i),
        .fir_q             (fir_q),
        .pd_valid          (pd_valid),
        .pd_i              (pd_i),
        .pd_q              (pd_q),
        .adc_sample_valid  (adc_sample_valid),
        .adc_sample_i      (adc_sample_i),
        .adc_sample_q      (adc_sample_q),
        .adc_overflow      (adc_overflow),
        .adc_underflow     (adc_underflow),
        .stream_running    (stream_running),
        .capture_start     (capture_start),
        .capture_continue  (capture_continue),
        .capture_select    (capture_select),
        .capture_offset    (capture_offset),
        .capture_done      (capture_done),
        .capture_bad       (capture_bad),
        .capture_read      (capture_read),
        .capture_read_addr (capture_read_addr),
        .capture_read_data (capture_read_data)
    );

    defparam dut.u_tx.u_macro.VERBOSE = 0;
    defparam dut.u_feedback.u_macro.VERBOSE = 0;

    always #6 clock = !clock;

    reg [127:0]  stimulus [0:MAX_CYCLES-1];
    reg [2047:0] folder;
    integer      cycles;
    integer      cycle;
    integer      log_file;

    initial begin
        if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("usage: +folder=PATH +cycles=N");
            $finish;
        end
        $readmemh({folder, "/capture_stimulus.hex"}, stimulus, 0, cycles - 1);
        log_file = $fopen({folder, "/capture_rtl.txt"}, "w");
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge clock);
            #1;
            stream_running = stimulus[cycle][117];
            capture_continue = stimulus[cycle][116];
            reset_n = stimulus[cycle][115];
            fir_valid = stimulus[cycle][114];
            fir_i = stimulus[cycle][113:98];
            fir_q = stimulus[cycle][97:82];
            pd_valid = stimulus[cycle][81];
            pd_i = stimulus[cycle][80:65];
            pd_q = stimulus[cycle][64:49];
            adc_sample_valid = stimulus[cycle][48];
            adc_sample_i = stimulus[cycle][47:36];
            adc_sample_q = stimulus[cycle][35:24];
            adc_overflow = stimulus[cycle][23];
            adc_underflow = stimulus[cycle][22];
            capture_start = stimulus[cycle][21];
            capture_select = stimulus[cycle][20];
            capture_offset = stimulus[cycle][19:11];
            capture_read = stimulus[cycle][10];
            capture_read_addr = stimulus[cycle][9:0];
            @(negedge clock);
            $fwrite(log_file, "%h %h %h\n", capture_done, capture_bad, capture_read_data);
        end
        $fclose(log_file);
        $display("capture: %0d cycles simulated", cycles);
        $finish;
    end

endmodule
