`timescale 1ns / 1ps

module capture_tb;

    localparam MAX_CYCLES = 64000;

    reg         clock = 1'b0;
    // reset falls with the first stimulus row, so that the asynchronous reset acts behind a closed gate too
    reg         reset_n = 1'b1;
    reg         test_enable = 1'b0;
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
    wire        gated_done;
    wire        gated_bad;
    wire [31:0] gated_read_data;
    wire        ungated_done;
    wire        ungated_bad;
    wire [31:0] ungated_read_data;

    exc_capture gated (
        .clock             (clock),
        .reset_n           (reset_n),
        .test_enable       (test_enable),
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
        .capture_done      (gated_done),
        .capture_bad       (gated_bad),
        .capture_read      (capture_read),
        .capture_read_addr (capture_read_addr),
        .capture_read_data (gated_read_data)
    );

    ungated_exc_capture ungated (
        .clock             (clock),
        .reset_n           (reset_n),
        .test_enable       (test_enable),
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
        .capture_done      (ungated_done),
        .capture_bad       (ungated_bad),
        .capture_read      (capture_read),
        .capture_read_addr (capture_read_addr),
        .capture_read_data (ungated_read_data)
    );

    defparam gated.u_tx.u_macro.VERBOSE = 0;
    defparam gated.u_feedback.u_macro.VERBOSE = 0;
    defparam ungated.u_tx.u_macro.VERBOSE = 0;
    defparam ungated.u_feedback.u_macro.VERBOSE = 0;

    always #6 clock = !clock;

    `include "capture_registers.vh"
    `include "capture_schedule.vh"

    // the outputs, on the same rule as the registers
    integer output_failures = 0;

    always @(negedge clock) begin
        if ({gated_done, gated_bad} !== {ungated_done, ungated_bad}) begin
            output_failures = output_failures + 1;
            if (output_failures <= 10) begin
                $display("FAIL output capture_done or capture_bad differs in cycle %0d: gated %b%b, ungated %b%b",
                         register_cycle, gated_done, gated_bad, ungated_done, ungated_bad);
            end
        end
        if (gated_read_data !== ungated_read_data) begin
            compare_register("capture_read_data", 32, gated_read_data, ungated_read_data);
        end
    end

    // window gate pulses since the last log line
    integer logged_edges = 0;

    always @(posedge gated.u_phase_gate.gated_clock) begin
        logged_edges = logged_edges + 1;
    end

    reg [127:0]  stimulus [0:MAX_CYCLES-1];
    reg [2047:0] stimulus_file;
    reg [2047:0] log_name;
    integer      cycles;
    integer      cycle;
    integer      log_file;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("log=%s", log_name) ||
            !$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL usage: +stimulus=FILE +log=FILE +cycles=N");
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        log_file = $fopen(log_name, "w");
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge clock);
            #1;
            test_enable = stimulus[cycle][118];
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
            $fwrite(log_file, "%h %h %h %0d\n", gated_done, gated_bad, gated_read_data, logged_edges);
            logged_edges = 0;
        end
        @(negedge clock);
        $fclose(log_file);
        $display("capture: %0d cycles, %0d registers compared, %0d register and %0d output differences, %0d schedule faults",
                 cycles, register_count, register_failures, output_failures, schedule_failures);
        $display("capture: window gate open in %0d cycles", window_open_cycles);
        $finish;
    end

endmodule
