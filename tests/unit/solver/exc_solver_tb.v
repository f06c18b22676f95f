module exc_solver_tb #(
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

    reg clock;
    reg reset_n;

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
    reg        first_pass_done;

    wire       solver_busy;
    wire       solver_problem;
    wire [5:0] solver_flag_set;
    wire [7:0] solver_lag;
    wire [15:0] solver_fraction;
    wire       solver_count_increment;
    wire       capture_start;
    wire       capture_continue;
    wire       capture_select;
    wire [8:0] capture_offset;
    reg        capture_done;
    reg        capture_bad;
    wire       capture_read;
    wire [9:0] capture_read_addr;
    reg [31:0] capture_read_data;
    wire       fir_coef_write;
    wire [3:0] fir_coef_write_index;
    wire [31:0] fir_coef_write_data;
    wire       fir_swap_request;
    reg        fir_active_bank;
    reg        fir_swap_done;
    wire       pd_table_write;
    wire [7:0] pd_table_write_address;
    wire [31:0] pd_table_write_data;
    wire       pd_swap_request;
    reg        pd_active_page;
    reg        pd_bypass;
    reg        pd_swap_done;

    exc_solver #(
        .FIR_TAPS (FIR_TAPS)
    ) dut (
        .clock                  (clock),
        .reset_n                (reset_n),
        .test_enable            (1'b0),
        .scan_mode              (1'b0),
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
        .first_pass_done        (first_pass_done),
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

    initial begin
        clock = 1'b0;
        forever #10 clock = ~clock;
    end

    // case files
    reg [31:0] transmitted [0:STREAM_LENGTH - 1];
    reg [31:0] feedback [0:STREAM_LENGTH - 1];
    reg [31:0] config_words [0:10];
    reg [7:0]  solves [0:15];
    reg [0:0]  bad_captures [0:15];
    reg [1023:0] case_directory;
    integer log_file;

    // capture stand-in
    integer capture_count;
    integer capture_base;
    integer capture_feedback_offset;
    integer capture_timer;
    reg [31:0] read_stage;
    reg        second_expected;
    reg        capture_continued;
    integer    continue_count;

    // a good first capture is followed by its second unless the solve ends first
    always @(posedge clock) begin
        if (!reset_n || restore_request || solver_flag_set != 6'd0) begin
            second_expected <= 1'b0;
            capture_continued <= 1'b0;
        end else if (capture_start) begin
            if (capture_continue !== second_expected) begin
                $display("FAIL capture %0d has capture_continue %b, expected %b", capture_count, capture_continue, second_expected);
            end
            continue_count = continue_count + capture_continue;
            second_expected <= 1'b0;
            capture_continued <= capture_continue;
        end else if (capture_done && !capture_bad && !capture_continued) begin
            second_expected <= 1'b1;
        end
    end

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

    // matrix access spacing, at least three cycles between touches of one address
    integer cycle;
    integer last_touch [0:511];
    integer hazard_count;
    integer closest_touch;
    integer touch_index;

    initial begin
        for (touch_index = 0; touch_index < 512; touch_index = touch_index + 1) begin
            last_touch[touch_index] = -100;
        end
        hazard_count = 0;
        closest_touch = 1000000;
        cycle = 0;
    end

    always @(posedge clock) begin
        cycle = cycle + 1;
        if (dut.u_matrix.select0) begin
            if (cycle - last_touch[dut.u_matrix.address0] < closest_touch) begin
                closest_touch = cycle - last_touch[dut.u_matrix.address0];
            end
            if (cycle - last_touch[dut.u_matrix.address0] < 3) begin
                hazard_count = hazard_count + 1;
                $display("HAZARD write address %0d at cycle %0d, previous touch at %0d", dut.u_matrix.address0, cycle, last_touch[dut.u_matrix.address0]);
            end
            last_touch[dut.u_matrix.address0] = cycle;
        end
        if (dut.u_matrix.select1) begin
            if (cycle - last_touch[dut.u_matrix.address1] < closest_touch) begin
                closest_touch = cycle - last_touch[dut.u_matrix.address1];
            end
            if (cycle - last_touch[dut.u_matrix.address1] < 3) begin
                hazard_count = hazard_count + 1;
                $display("HAZARD read address %0d at cycle %0d, previous touch at %0d", dut.u_matrix.address1, cycle, last_touch[dut.u_matrix.address1]);
            end
            last_touch[dut.u_matrix.address1] = cycle;
        end
    end

    // the built matrix, read from the macro once the last build write has landed and before equilibration
    integer matrix_file;
    integer matrix_unknowns;
    integer matrix_row;
    integer matrix_column;
    integer matrix_word;
    reg     matrix_pending;
    reg [39:0] entry_real;
    reg [39:0] entry_imag;

    initial begin
        matrix_pending = 1'b0;
    end

    always @(posedge clock) begin
        if (dut.building) begin
            matrix_pending <= 1'b1;
        end else if (matrix_pending && dut.state == dut.S_DIAGONAL_CHECK) begin
            matrix_pending <= 1'b0;
            matrix_unknowns = dut.problem ? 16 : FIR_TAPS;
            for (matrix_row = 0; matrix_row <= matrix_unknowns; matrix_row = matrix_row + 1) begin
                for (matrix_column = matrix_row; matrix_column <= matrix_unknowns; matrix_column = matrix_column + 1) begin
                    matrix_word = 3 * (matrix_row * (2 * matrix_unknowns + 1 - matrix_row) / 2 + matrix_column);
                    entry_real = {dut.u_matrix.u_macro.mem[matrix_word + 2][23:16], dut.u_matrix.u_macro.mem[matrix_word]};
                    entry_imag = {dut.u_matrix.u_macro.mem[matrix_word + 2][31:24], dut.u_matrix.u_macro.mem[matrix_word + 1]};
                    $fdisplay(matrix_file, "matrix %0d %0d %0d %010x %010x", dut.problem, matrix_row, matrix_column, entry_real, entry_imag);
                end
            end
        end
    end

    // the solver's state is sampled between edges: the sequencer sits behind a clock gate, so a read of solver_busy
    // at the rising edge itself would depend on the simulator's order
    reg     busy_before_edge;
    integer busy_cycles;

    always @(negedge clock) begin
        busy_before_edge <= solver_busy;
        if (solver_busy) begin
            busy_cycles = busy_cycles + 1;
        end
    end

    // interleaver's first pass
    // first_pass_done is 1 from the start unless the case gives the edge from which it is 1 in first_pass.txt
    reg [1023:0] first_pass_directory;
    integer      first_pass_file;
    integer      first_pass_edge;
    integer      first_pass_fields;

    initial begin
        first_pass_done = 1'b1;
        first_pass_edge = 0;
        first_pass_file = 0;
        if ($value$plusargs("case=%s", first_pass_directory)) begin
            first_pass_file = $fopen({first_pass_directory, "/first_pass.txt"}, "r");
        end
        if (first_pass_file != 0) begin
            first_pass_fields = $fscanf(first_pass_file, "%d", first_pass_edge);
            $fclose(first_pass_file);
            first_pass_done = 1'b0;
        end
    end

    // edges of the wait, and what each solve wrote
    // The falling edge before rising edge k counts as edge k, so what it samples is what edge k takes. Edges are
    // counted because edges worked out from $time came out wrong in some of these displays under icarus.
    integer edge_number;
    reg     first_pass_seen;
    reg     problem_seen;
    reg     problem_before_edge;
    integer solve_captures;
    integer solve_fir_writes;
    integer solve_pd_writes;
    integer solve_flag_pulses;
    integer solve_swaps;

    initial begin
        edge_number = 0;
        first_pass_seen = 1'b0;
        problem_seen = 1'b0;
    end

    always @(negedge clock) begin
        edge_number = edge_number + 1;
        if (first_pass_edge != 0 && edge_number == first_pass_edge) begin
            first_pass_done = 1'b1;
        end
        problem_before_edge <= solver_problem;
        if (first_pass_done && !first_pass_seen) begin
            $display("timing first_pass_done from edge %0d", edge_number);
        end
        first_pass_seen <= first_pass_done;
        if (solver_busy && solver_problem && !problem_seen) begin
            $display("timing solver_problem 1 from edge %0d", edge_number);
        end
        problem_seen <= solver_busy && solver_problem;
        if (capture_start) begin
            $display("timing capture_start select %0d at edge %0d", capture_select, edge_number);
            solve_captures = solve_captures + 1;
        end
        solve_fir_writes = solve_fir_writes + fir_coef_write;
        solve_pd_writes = solve_pd_writes + pd_table_write;
        solve_flag_pulses = solve_flag_pulses + (solver_flag_set != 6'd0);
        solve_swaps = solve_swaps + fir_swap_request + pd_swap_request;
    end

    // build and fraction durations
    integer build_cycles;
    integer fraction_cycles;

    always @(posedge clock) begin
        if (dut.building) begin
            build_cycles = build_cycles + 1;
        end
        if (dut.fraction_pass) begin
            fraction_cycles = fraction_cycles + 1;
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

    // sequence of single solves
    integer solve_index;
    integer wait_cycles;

    initial begin
        if (!$value$plusargs("case=%s", case_directory)) begin
            $display("FAIL no case directory");
            $finish;
        end
        $readmemh({case_directory, "/transmitted.hex"}, transmitted);
        $readmemh({case_directory, "/feedback.hex"}, feedback);
        $readmemh({case_directory, "/config.hex"}, config_words);
        $readmemh({case_directory, "/solves.hex"}, solves);
        $readmemh({case_directory, "/bad.hex"}, bad_captures);
        log_file = $fopen({case_directory, "/observed.txt"}, "w");
        matrix_file = $fopen({case_directory, "/observed_matrix.txt"}, "w");

        capture_count = 0;
        continue_count = 0;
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

        // requests change just after the edge, as a register's output would, so that the solver's clock gate takes
        // them at the next edge under every simulator
        solve_index = 0;
        while (solves[solve_index] != 8'hff) begin
            busy_cycles = 0;
            solve_captures = 0;
            solve_fir_writes = 0;
            solve_pd_writes = 0;
            solve_flag_pulses = 0;
            solve_swaps = 0;
            single_select <= #1 solves[solve_index][0];
            if (solves[solve_index][6]) begin
                adapt_run <= #1 1'b1;
            end else begin
                solve_request <= #1 1'b1;
            end
            @(posedge clock);
            $display("timing solve %0d mode %02x requested at edge %0d", solve_index, solves[solve_index], edge_number);
            solve_request <= #1 1'b0;
            @(posedge clock);
            build_cycles = 0;
            fraction_cycles = 0;
            wait_cycles = 0;
            while (busy_before_edge && wait_cycles < TIMEOUT_CYCLES) begin
                @(posedge clock);
                wait_cycles = wait_cycles + 1;

                // adaptation stops once the nonlinear solve has begun, or with EARLY set after EARLY_ABORT_CYCLES
                if (adapt_run && (solves[solve_index][5] ? (wait_cycles == EARLY_ABORT_CYCLES) : solver_problem)) begin
                    adapt_run <= #1 1'b0;
                    $display("timing adapt_run 0 from edge %0d", edge_number + 1);
                end

                if (solves[solve_index][7] && wait_cycles == (solves[solve_index][5] ? EARLY_ABORT_CYCLES : ABORT_CYCLES)) begin
                    restore_request <= #1 1'b1;
                    @(posedge clock);
                    $display("timing restore at edge %0d, solver_busy %b solver_problem %b before it", edge_number,
                             busy_before_edge, problem_before_edge);
                    restore_request <= #1 1'b0;
                end
            end
            if (busy_before_edge) begin
                $display("FAIL solve %0d did not finish", solve_index);
                $fclose(log_file);
                $finish;
            end
            $display("timing solve %0d idle at edge %0d: captures %0d, FIR writes %0d, table writes %0d, flags %0d, swaps %0d",
                     solve_index, edge_number, solve_captures, solve_fir_writes, solve_pd_writes,
                     solve_flag_pulses, solve_swaps);
            $display("solve %0d mode %02x took %0d cycles, %0d of them in the build, %0d in the fraction and taps, lag %0d fraction %0d", solve_index, solves[solve_index], busy_cycles, build_cycles, fraction_cycles, $signed(solver_lag), $signed(solver_fraction));
            repeat (20) @(posedge clock);
            solve_index = solve_index + 1;
        end
        $fclose(log_file);
        $fclose(matrix_file);
        if (closest_touch < 1000000) begin
            $display("closest touches of one matrix address %0d cycles apart", closest_touch);
        end
        $display("captures %0d, %0d of them continued a pair", capture_count, continue_count);
        $display("hazards %0d", hazard_count);
        $finish;
    end

endmodule
