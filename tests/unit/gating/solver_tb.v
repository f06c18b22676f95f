`timescale 1ns / 1ps

module solver_tb #(
    parameter FIR_TAPS = 8
);

    localparam STREAM_LENGTH = 24576;
    localparam CAPTURE_START = 1024;
    localparam CAPTURE_STEP = 2048;
    localparam CAPTURE_CYCLES = 300;
    localparam SWAP_CYCLES = 6;
    localparam TIMEOUT_CYCLES = 2000000;
    localparam ABORT_CYCLES = 30000;
    localparam EARLY_ABORT_CYCLES = 12000;

    reg clock = 1'b0;
    reg reset_n;
    reg test_enable = 1'b0;
    reg scan_mode = 1'b0;

    reg        adapt_run;
    reg        fir_swap_enable;
    reg        pd_swap_enable;
    reg        single_select;
    reg        solve_request;
    reg        restore_request;
    reg [8:0]  loop_delay;
    reg [31:0] feedback_power_min;
    reg [31:0] correlation_min;
    reg [31:0] pivot_min_linear;
    reg [31:0] pivot_min_nonlinear;
    reg [31:0] diagonal_load;
    reg [31:0] reference_min;
    reg [31:0] reference_max;
    reg [31:0] energy_max;

    reg        capture_done;
    reg        capture_bad;
    reg [31:0] capture_read_data;
    reg        fir_active_bank;
    reg        fir_swap_done;
    reg        pd_active_page;
    reg        pd_bypass;
    reg        pd_swap_done;

    // outputs of the gated copy, which the stand-ins answer
    wire        solver_busy;
    wire        solver_problem;
    wire [5:0]  solver_flag_set;
    wire [7:0]  solver_lag;
    wire [15:0] solver_fraction;
    wire        solver_count_increment;
    wire        capture_start;
    wire        capture_continue;
    wire        capture_select;
    wire [8:0]  capture_offset;
    wire        capture_read;
    wire [9:0]  capture_read_addr;
    wire        fir_coef_write;
    wire [3:0]  fir_coef_write_index;
    wire [31:0] fir_coef_write_data;
    wire        fir_swap_request;
    wire        pd_table_write;
    wire [7:0]  pd_table_write_address;
    wire [31:0] pd_table_write_data;
    wire        pd_swap_request;

    // the same outputs of the ungated copy, compared with them
    wire        ungated_busy;
    wire        ungated_problem;
    wire [5:0]  ungated_flag_set;
    wire [7:0]  ungated_lag;
    wire [15:0] ungated_fraction;
    wire        ungated_count_increment;
    wire        ungated_capture_start;
    wire        ungated_capture_continue;
    wire        ungated_capture_select;
    wire [8:0]  ungated_capture_offset;
    wire        ungated_capture_read;
    wire [9:0]  ungated_capture_read_addr;
    wire        ungated_fir_coef_write;
    wire [3:0]  ungated_fir_coef_write_index;
    wire [31:0] ungated_fir_coef_write_data;
    wire        ungated_fir_swap_request;
    wire        ungated_pd_table_write;
    wire [7:0]  ungated_pd_table_write_address;
    wire [31:0] ungated_pd_table_write_data;
    wire        ungated_pd_swap_request;

    exc_solver #(
        .FIR_TAPS (FIR_TAPS)
    ) gated (
        .clock                  (clock),
        .reset_n                (reset_n),
        .test_enable            (test_enable),
        .scan_mode              (scan_mode),
        .adapt_run              (adapt_run),
        .fir_swap_enable        (fir_swap_enable),
        .pd_swap_enable         (pd_swap_enable),
        .single_select          (single_select),
        .solve_request          (solve_request),
        .restore_request        (restore_request),
        .loop_delay             (loop_delay),
        .feedback_power_min     (feedback_power_min),
        .correlation_min        (correlation_min),
        .pivot_min_linear       (pivot_min_linear),
        .pivot_min_nonlinear    (pivot_min_nonlinear),
        .diagonal_load          (diagonal_load),
        .reference_min          (reference_min),
        .reference_max          (reference_max),
        .energy_max             (energy_max),
        .first_pass_done        (1'b1),
        .solver_busy            (solver_busy),
        .solver_problem         (solver_problem),
        .solver_flag_set        (solver_flag_set),
        .solver_lag             (solver_lag),
        .solver_fraction        (solver_fraction),
        .solver_count_increment (solver_count_increment),
        .capture_start          (capture_start),
        .capture_continue       (capture_continue),
        .capture_select         (capture_select),
        .capture_offset         (capture_offset),
        .capture_done           (capture_done),
        .capture_bad            (capture_bad),
        .capture_read           (capture_read),
        .capture_read_addr      (capture_read_addr),
        .capture_read_data      (capture_read_data),
        .fir_coef_write         (fir_coef_write),
        .fir_coef_write_index   (fir_coef_write_index),
        .fir_coef_write_data    (fir_coef_write_data),
        .fir_swap_request       (fir_swap_request),
        .fir_active_bank        (fir_active_bank),
        .fir_swap_done          (fir_swap_done),
        .pd_table_write         (pd_table_write),
        .pd_table_write_address (pd_table_write_address),
        .pd_table_write_data    (pd_table_write_data),
        .pd_swap_request        (pd_swap_request),
        .pd_active_page         (pd_active_page),
        .pd_bypass              (pd_bypass),
        .pd_swap_done           (pd_swap_done)
    );

    ungated_exc_solver #(
        .FIR_TAPS (FIR_TAPS)
    ) ungated (
        .clock                  (clock),
        .reset_n                (reset_n),
        .test_enable            (test_enable),
        .scan_mode              (scan_mode),
        .adapt_run              (adapt_run),
        .fir_swap_enable        (fir_swap_enable),
        .pd_swap_enable         (pd_swap_enable),
        .single_select          (single_select),
        .solve_request          (solve_request),
        .restore_request        (restore_request),
        .loop_delay             (loop_delay),
        .feedback_power_min     (feedback_power_min),
        .correlation_min        (correlation_min),
        .pivot_min_linear       (pivot_min_linear),
        .pivot_min_nonlinear    (pivot_min_nonlinear),
        .diagonal_load          (diagonal_load),
        .reference_min          (reference_min),
        .reference_max          (reference_max),
        .energy_max             (energy_max),
        .first_pass_done        (1'b1),
        .solver_busy            (ungated_busy),
        .solver_problem         (ungated_problem),
        .solver_flag_set        (ungated_flag_set),
        .solver_lag             (ungated_lag),
        .solver_fraction        (ungated_fraction),
        .solver_count_increment (ungated_count_increment),
        .capture_start          (ungated_capture_start),
        .capture_continue       (ungated_capture_continue),
        .capture_select         (ungated_capture_select),
        .capture_offset         (ungated_capture_offset),
        .capture_done           (capture_done),
        .capture_bad            (capture_bad),
        .capture_read           (ungated_capture_read),
        .capture_read_addr      (ungated_capture_read_addr),
        .capture_read_data      (capture_read_data),
        .fir_coef_write         (ungated_fir_coef_write),
        .fir_coef_write_index   (ungated_fir_coef_write_index),
        .fir_coef_write_data    (ungated_fir_coef_write_data),
        .fir_swap_request       (ungated_fir_swap_request),
        .fir_active_bank        (fir_active_bank),
        .fir_swap_done          (fir_swap_done),
        .pd_table_write         (ungated_pd_table_write),
        .pd_table_write_address (ungated_pd_table_write_address),
        .pd_table_write_data    (ungated_pd_table_write_data),
        .pd_swap_request        (ungated_pd_swap_request),
        .pd_active_page         (pd_active_page),
        .pd_bypass              (pd_bypass),
        .pd_swap_done           (pd_swap_done)
    );

    defparam gated.u_matrix.u_macro.VERBOSE = 0;
    defparam ungated.u_matrix.u_macro.VERBOSE = 0;

    always #6 clock = !clock;

    `include "solver_registers.vh"
    `include "solver_schedule.vh"

    // every output, on the same rule as the registers
    always @(negedge clock) begin
        if ({solver_busy, solver_problem, solver_flag_set, solver_lag, solver_fraction, solver_count_increment,
             capture_start, capture_continue, capture_select, capture_offset, capture_read, capture_read_addr,
             fir_coef_write, fir_coef_write_index, fir_coef_write_data, fir_swap_request, pd_table_write,
             pd_table_write_address, pd_table_write_data, pd_swap_request} !==
            {ungated_busy, ungated_problem, ungated_flag_set, ungated_lag, ungated_fraction, ungated_count_increment,
             ungated_capture_start, ungated_capture_continue, ungated_capture_select, ungated_capture_offset,
             ungated_capture_read, ungated_capture_read_addr, ungated_fir_coef_write, ungated_fir_coef_write_index,
             ungated_fir_coef_write_data, ungated_fir_swap_request, ungated_pd_table_write,
             ungated_pd_table_write_address, ungated_pd_table_write_data, ungated_pd_swap_request}) begin
            compare_register("outputs", 136,
                {solver_busy, solver_problem, solver_flag_set, solver_lag, solver_fraction, solver_count_increment,
                 capture_start, capture_continue, capture_select, capture_offset, capture_read, capture_read_addr,
                 fir_coef_write, fir_coef_write_index, fir_coef_write_data, fir_swap_request, pd_table_write,
                 pd_table_write_address, pd_table_write_data, pd_swap_request},
                {ungated_busy, ungated_problem, ungated_flag_set, ungated_lag, ungated_fraction,
                 ungated_count_increment, ungated_capture_start, ungated_capture_continue, ungated_capture_select,
                 ungated_capture_offset, ungated_capture_read, ungated_capture_read_addr, ungated_fir_coef_write,
                 ungated_fir_coef_write_index, ungated_fir_coef_write_data, ungated_fir_swap_request,
                 ungated_pd_table_write, ungated_pd_table_write_address, ungated_pd_table_write_data,
                 ungated_pd_swap_request});
        end
    end

    // a register difference or a tenth schedule fault ends the run, so that a failing copy costs little time, unless
    // +continue is given
    always @(negedge clock) begin
        #1;
        if ((register_failures > 0 || schedule_failures >= 10) && !$test$plusargs("continue")) begin
            $display("solver: stopped in cycle %0d, %0d register differences, %0d schedule faults", register_cycle,
                     register_failures, schedule_failures);
            $finish;
        end
    end

    // case files of tests/unit/solver
    reg [31:0]   transmitted [0:STREAM_LENGTH - 1];
    reg [31:0]   feedback [0:STREAM_LENGTH - 1];
    reg [31:0]   config_words [0:10];
    reg [7:0]    solves [0:15];
    reg [0:0]    bad_captures [0:15];
    reg [1023:0] case_directory;
    reg [1023:0] log_name;
    integer      log_file;

    // capture stand-in
    integer capture_count;
    integer capture_base;
    integer capture_feedback_offset;
    integer capture_timer;
    reg [31:0] read_stage;

    always @(posedge clock) begin
        capture_done <= 1'b0;
        capture_bad <= 1'b0;
        if (capture_start) begin
            capture_base = CAPTURE_START + CAPTURE_STEP * capture_count;
            capture_feedback_offset = capture_offset;
            capture_timer = CAPTURE_CYCLES;
            $fdisplay(log_file, "capture %0d %0d", capture_select, capture_offset);
        end else if (capture_timer > 0) begin
            capture_timer = capture_timer - 1;
            if (capture_timer == 0) begin
                capture_done <= 1'b1;
                capture_bad <= bad_captures[capture_count];
                capture_count = capture_count + 1;
            end
        end
        if (capture_read) begin
            if (capture_read_addr[9]) begin
                read_stage <= feedback[capture_base + capture_feedback_offset + capture_read_addr[8:0]];
            end else begin
                read_stage <= transmitted[capture_base + capture_read_addr[8:0]];
            end
        end else begin
            read_stage <= 32'hxxxxxxxx;
        end
        capture_read_data <= read_stage;
    end

    // correction unit stand-ins
    integer fir_timer;
    integer pd_timer;

    always @(posedge clock) begin
        fir_swap_done <= 1'b0;
        pd_swap_done <= 1'b0;
        if (fir_coef_write) begin
            $fdisplay(log_file, "fir %0d %08x", fir_coef_write_index, fir_coef_write_data);
        end
        if (pd_table_write) begin
            $fdisplay(log_file, "pd %0d %08x", pd_table_write_address, pd_table_write_data);
        end
        if (solver_flag_set != 6'd0) begin
            $fdisplay(log_file, "flags %02x", solver_flag_set);
        end
        if (fir_swap_request) begin
            $fdisplay(log_file, "fir_swap");
            fir_timer = SWAP_CYCLES;
        end else if (fir_timer > 0) begin
            fir_timer = fir_timer - 1;
            if (fir_timer == 0) begin
                fir_swap_done <= 1'b1;
                fir_active_bank <= ~fir_active_bank;
            end
        end
        if (pd_swap_request) begin
            $fdisplay(log_file, "pd_swap");
            pd_timer = SWAP_CYCLES;
        end else if (pd_timer > 0) begin
            pd_timer = pd_timer - 1;
            if (pd_timer == 0) begin
                pd_swap_done <= 1'b1;
                pd_active_page <= ~pd_active_page;
                pd_bypass <= 1'b0;
            end
        end
    end

    // every change of the reported fraction
    reg [15:0] fraction_seen;

    always @(posedge clock) begin
        if (!reset_n) begin
            fraction_seen <= 16'd0;
        end else if (solver_fraction != fraction_seen) begin
            $fdisplay(log_file, "fraction %0d", $signed(solver_fraction));
            fraction_seen <= solver_fraction;
        end
    end

    // sequence of solves
    integer solve_index;
    integer wait_cycles;

    initial begin
        if (!$value$plusargs("case=%s", case_directory) || !$value$plusargs("log=%s", log_name)) begin
            $display("FAIL usage: +case=FOLDER +log=FILE");
            $finish;
        end
        $readmemh({case_directory, "/transmitted.hex"}, transmitted);
        $readmemh({case_directory, "/feedback.hex"}, feedback);
        $readmemh({case_directory, "/config.hex"}, config_words);
        $readmemh({case_directory, "/solves.hex"}, solves);
        $readmemh({case_directory, "/bad.hex"}, bad_captures);
        log_file = $fopen(log_name, "w");
        test_enable = $test$plusargs("test_enable");

        capture_count = 0;
        capture_timer = 0;
        fir_timer = 0;
        pd_timer = 0;
        fir_active_bank = 1'b0;
        pd_active_page = 1'b0;
        pd_bypass = 1'b1;
        capture_done = 1'b0;
        capture_bad = 1'b0;
        adapt_run = 1'b0;
        single_select = 1'b0;
        solve_request = 1'b0;
        restore_request = 1'b0;
        loop_delay = config_words[0][8:0];
        feedback_power_min = config_words[1];
        correlation_min = config_words[2];
        pivot_min_linear = config_words[3];
        pivot_min_nonlinear = config_words[4];
        diagonal_load = config_words[5];
        reference_min = config_words[6];
        reference_max = config_words[7];
        energy_max = config_words[8];
        fir_swap_enable = config_words[9][0];
        pd_swap_enable = config_words[10][0];

        reset_n = 1'b0;
        repeat (5) @(posedge clock);
        reset_n <= 1'b1;
        repeat (5) @(posedge clock);

        solve_index = 0;
        while (solves[solve_index] != 8'hff) begin
            single_select <= solves[solve_index][0];
            if (solves[solve_index][6]) begin
                adapt_run <= 1'b1;
            end else begin
                solve_request <= 1'b1;
            end
            @(posedge clock);
            solve_request <= 1'b0;
            @(posedge clock);
            wait_cycles = 0;
            while (solver_busy && wait_cycles < TIMEOUT_CYCLES) begin
                @(posedge clock);
                wait_cycles = wait_cycles + 1;
                if (adapt_run && solver_problem) begin
                    adapt_run <= 1'b0;
                end
                if (solves[solve_index][7] && wait_cycles == (solves[solve_index][5] ? EARLY_ABORT_CYCLES : ABORT_CYCLES)) begin
                    restore_request <= 1'b1;
                    @(posedge clock);
                    restore_request <= 1'b0;
                end
            end
            if (solver_busy) begin
                $display("FAIL solve %0d did not finish", solve_index);
                $finish;
            end
            $display("solve %0d mode %02x took %0d cycles", solve_index, solves[solve_index], wait_cycles + 2);

            // configuration writes while the solver is idle, undone before the next request; a copy of them on a
            // gated clock would keep the old value where the ungated copy follows
            repeat (5) @(posedge clock);
            loop_delay <= ~config_words[0][8:0];
            feedback_power_min <= ~config_words[1];
            diagonal_load <= ~config_words[5];
            reference_max <= ~config_words[7];
            repeat (10) @(posedge clock);
            loop_delay <= config_words[0][8:0];
            feedback_power_min <= config_words[1];
            diagonal_load <= config_words[5];
            reference_max <= config_words[7];
            repeat (5) @(posedge clock);
            solve_index = solve_index + 1;
        end
        $fclose(log_file);
        $display("solver: %0d cycles, %0d registers compared, %0d register differences, %0d schedule faults",
                 register_cycle, register_count, register_failures, schedule_failures);
        $display("solver: phase gate open in %0d cycles", phase_open_cycles);
        $finish;
    end

endmodule
