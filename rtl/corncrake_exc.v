module corncrake_exc #(
    parameter FIR_TAPS = 6
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire [7:0]  ts_in_data,
    input  wire        ts_in_start,
    input  wire        ts_in_valid,
    output wire        ts_in_ready,

    output wire [7:0]  status_data,
    output wire        status_start,
    output wire        status_valid,
    input  wire        status_ready,

    output wire        dac_clk,
    output wire [13:0] dac_data,

    input  wire        adc_dco,
    input  wire        adc_rst_n,
    input  wire [11:0] adc_data
);

    // clocks and resets
    wire adc_clock;
    wire core_reset_n;
    wire adc_reset_n;
    wire fifo_read_reset_n;
    wire both_resets_n;

    assign both_resets_n = core_rst_n & adc_rst_n;

    // scan_en is low outside scan test, which the functional constraints rely on at the falling-edge scan head
    always @(posedge core_clk) begin
        assert (scan_mode || !scan_en);
    end

    // in shift the adc domain runs on core_clk
    exc_clock_mux u_adc_clock_mux (
        .clock0    (adc_dco),
        .clock1    (core_clk),
        .select    (scan_mode),
        .clock_out (adc_clock)
    );

    exc_reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (scan_mode),
        .reset_n_out (core_reset_n)
    );

    // the adc side also waits for the core, so both fifo pointers restart together
    exc_reset_sync u_adc_reset_sync (
        .clock       (adc_clock),
        .reset_n_in  (both_resets_n),
        .test_mode   (scan_mode),
        .reset_n_out (adc_reset_n)
    );

    exc_reset_sync u_fifo_read_reset_sync (
        .clock       (core_clk),
        .reset_n_in  (both_resets_n),
        .test_mode   (scan_mode),
        .reset_n_out (fifo_read_reset_n)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // frame timing
    wire [2:0] phase;
    wire       symbol_strobe;
    wire       sample_strobe;
    wire [9:0] symbol_index;
    wire [8:0] segment_index;
    wire       field_odd;
    wire       byte_strobe;
    wire [7:0] byte_index;
    wire       field_start;

    exc_frame_timing u_frame_timing (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .phase         (phase),
        .symbol_strobe (symbol_strobe),
        .sample_strobe (sample_strobe),
        .symbol_index  (symbol_index),
        .segment_index (segment_index),
        .field_odd     (field_odd),
        .byte_strobe   (byte_strobe),
        .byte_index    (byte_index),
        .field_start   (field_start)
    );

    // transport stream input and packet buffer
    wire        ts_valid;
    wire [7:0]  ts_data;
    wire [7:0]  ts_index;
    wire        ts_field_start;
    wire        pktbuf_write;
    wire [8:0]  pktbuf_write_addr;
    wire [7:0]  pktbuf_write_data;
    wire        pktbuf_read;
    wire [8:0]  pktbuf_read_addr;
    wire [7:0]  pktbuf_read_data;
    wire        command_valid;
    wire [7:0]  command_opcode;
    wire [15:0] command_register;
    wire [31:0] command_data;
    wire        count_null_slots_increment;
    wire        count_discarded_increment;
    wire        count_truncated_increment;
    wire        count_register_packets_increment;

    exc_ts_input u_ts_input (
        .clock                            (core_clk),
        .reset_n                          (core_reset_n),
        .ts_in_data                       (ts_in_data),
        .ts_in_start                      (ts_in_start),
        .ts_in_valid                      (ts_in_valid),
        .ts_in_ready                      (ts_in_ready),
        .phase                            (phase),
        .byte_strobe                      (byte_strobe),
        .byte_index                       (byte_index),
        .field_start                      (field_start),
        .out_valid                        (ts_valid),
        .out_data                         (ts_data),
        .out_index                        (ts_index),
        .out_field_start                  (ts_field_start),
        .pktbuf_write                     (pktbuf_write),
        .pktbuf_write_addr                (pktbuf_write_addr),
        .pktbuf_write_data                (pktbuf_write_data),
        .pktbuf_read                      (pktbuf_read),
        .pktbuf_read_addr                 (pktbuf_read_addr),
        .pktbuf_read_data                 (pktbuf_read_data),
        .command_valid                    (command_valid),
        .command_opcode                   (command_opcode),
        .command_register                 (command_register),
        .command_data                     (command_data),
        .count_null_slots_increment       (count_null_slots_increment),
        .count_discarded_increment        (count_discarded_increment),
        .count_truncated_increment        (count_truncated_increment),
        .count_register_packets_increment (count_register_packets_increment)
    );

    // register access and status stream
    wire        response_valid;
    wire [63:0] response_data;
    wire        count_dropped_responses_increment;
    wire        solver_busy;
    wire        solver_problem;
    wire [5:0]  solver_flag_set;
    wire [7:0]  solver_lag;
    wire [15:0] solver_fraction;
    wire        solver_count_increment;
    wire        fir_active_bank;
    wire        pd_active_page;
    wire        pd_bypass;
    wire [3:0]  fir_tap_read_index;
    wire [31:0] fir_tap_read_data;
    wire        adc_overflow;
    wire        adc_underflow;
    wire        adapt_run;
    wire        fir_swap_enable;
    wire        pd_swap_enable;
    wire        single_select;
    wire        spectral_invert;
    wire        solve_request;
    wire        restore_request;
    wire [8:0]  loop_delay;
    wire [31:0] feedback_power_min;
    wire [31:0] correlation_min;
    wire [31:0] pivot_min_linear;
    wire [31:0] pivot_min_nonlinear;
    wire [31:0] diagonal_load;
    wire [31:0] reference_min;
    wire [31:0] reference_max;
    wire [31:0] energy_max;

    exc_reg_access #(
        .FIR_TAPS (FIR_TAPS)
    ) u_reg_access (
        .clock                             (core_clk),
        .reset_n                           (core_reset_n),
        .command_valid                     (command_valid),
        .command_opcode                    (command_opcode),
        .command_register                  (command_register),
        .command_data                      (command_data),
        .response_valid                    (response_valid),
        .response_data                     (response_data),
        .count_null_slots_increment        (count_null_slots_increment),
        .count_discarded_increment         (count_discarded_increment),
        .count_truncated_increment         (count_truncated_increment),
        .count_register_packets_increment  (count_register_packets_increment),
        .count_dropped_responses_increment (count_dropped_responses_increment),
        .solver_busy                       (solver_busy),
        .solver_problem                    (solver_problem),
        .solver_flag_set                   (solver_flag_set),
        .solver_lag                        (solver_lag),
        .solver_fraction                   (solver_fraction),
        .solver_count_increment            (solver_count_increment),
        .fir_active_bank                   (fir_active_bank),
        .pd_active_page                    (pd_active_page),
        .pd_bypass                         (pd_bypass),
        .fir_tap_read_index                (fir_tap_read_index),
        .fir_tap_read_data                 (fir_tap_read_data),
        .adc_overflow                      (adc_overflow),
        .adc_underflow                     (adc_underflow),
        .adapt_run                         (adapt_run),
        .fir_swap_enable                   (fir_swap_enable),
        .pd_swap_enable                    (pd_swap_enable),
        .single_select                     (single_select),
        .spectral_invert                   (spectral_invert),
        .solve_request                     (solve_request),
        .restore_request                   (restore_request),
        .loop_delay                        (loop_delay),
        .feedback_power_min                (feedback_power_min),
        .correlation_min                   (correlation_min),
        .pivot_min_linear                  (pivot_min_linear),
        .pivot_min_nonlinear               (pivot_min_nonlinear),
        .diagonal_load                     (diagonal_load),
        .reference_min                     (reference_min),
        .reference_max                     (reference_max),
        .energy_max                        (energy_max)
    );

    exc_status_output u_status_output (
        .clock                             (core_clk),
        .reset_n                           (core_reset_n),
        .response_valid                    (response_valid),
        .response_data                     (response_data),
        .status_data                       (status_data),
        .status_start                      (status_start),
        .status_valid                      (status_valid),
        .status_ready                      (status_ready),
        .count_dropped_responses_increment (count_dropped_responses_increment)
    );

    // randomizer, reed-solomon, interleaver
    wire       random_valid;
    wire [7:0] random_data;
    wire [7:0] random_index;
    wire       random_field_start;
    wire       rs_valid;
    wire [7:0] rs_data;
    wire [7:0] rs_index;
    wire       rs_field_start;
    wire       interleave_valid;
    wire [7:0] interleave_data;
    wire [7:0] interleave_index;
    wire       interleave_field_start;
    wire       first_pass_done;

    exc_randomizer u_randomizer (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .in_valid        (ts_valid),
        .in_data         (ts_data),
        .in_index        (ts_index),
        .in_field_start  (ts_field_start),
        .out_valid       (random_valid),
        .out_data        (random_data),
        .out_index       (random_index),
        .out_field_start (random_field_start)
    );

    exc_rs_encoder u_rs_encoder (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .in_valid        (random_valid),
        .in_data         (random_data),
        .in_index        (random_index),
        .in_field_start  (random_field_start),
        .out_valid       (rs_valid),
        .out_data        (rs_data),
        .out_index       (rs_index),
        .out_field_start (rs_field_start)
    );

    exc_interleaver u_interleaver (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .test_enable       (scan_en),
        .phase             (phase),
        .in_valid          (rs_valid),
        .in_data           (rs_data),
        .in_index          (rs_index),
        .in_field_start    (rs_field_start),
        .out_valid         (interleave_valid),
        .out_data          (interleave_data),
        .out_index         (interleave_index),
        .out_field_start   (interleave_field_start),
        .first_pass_done   (first_pass_done),
        .pktbuf_write      (pktbuf_write),
        .pktbuf_write_addr (pktbuf_write_addr),
        .pktbuf_write_data (pktbuf_write_data),
        .pktbuf_read       (pktbuf_read),
        .pktbuf_read_addr  (pktbuf_read_addr),
        .pktbuf_read_data  (pktbuf_read_data)
    );

    // trellis coding, syncs and pilot
    wire       trellis_valid;
    wire [2:0] trellis_code;
    wire       symbol_valid;
    wire [6:0] symbol_value;

    exc_trellis u_trellis (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .phase          (phase),
        .symbol_strobe  (symbol_strobe),
        .symbol_index   (symbol_index),
        .segment_index  (segment_index),
        .in_valid       (interleave_valid),
        .in_data        (interleave_data),
        .in_index       (interleave_index),
        .in_field_start (interleave_field_start),
        .trellis_valid  (trellis_valid),
        .trellis_code   (trellis_code)
    );

    exc_sync_insert u_sync_insert (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .phase         (phase),
        .symbol_strobe (symbol_strobe),
        .symbol_index  (symbol_index),
        .segment_index (segment_index),
        .field_odd     (field_odd),
        .trellis_valid (trellis_valid),
        .trellis_code  (trellis_code),
        .symbol_valid  (symbol_valid),
        .symbol_value  (symbol_value)
    );

    // baseband shaping and correction
    wire        rrc_valid;
    wire [15:0] rrc_i;
    wire [15:0] rrc_q;
    wire [15:0] fir_in_q;
    wire        fir_valid;
    wire [15:0] fir_i;
    wire [15:0] fir_q;
    wire        pd_valid;
    wire [15:0] pd_i;
    wire [15:0] pd_q;
    wire        interp_valid;
    wire [13:0] interp_i;
    wire [13:0] interp_q;
    wire        fir_coef_write;
    wire [3:0]  fir_coef_write_index;
    wire [31:0] fir_coef_write_data;
    wire        fir_swap_request;
    wire        fir_swap_done;
    wire        pd_table_write;
    wire [7:0]  pd_table_write_address;
    wire [31:0] pd_table_write_data;
    wire        pd_swap_request;
    wire        pd_swap_done;

    exc_rrc_filter u_rrc_filter (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .symbol_valid (symbol_valid),
        .symbol_value (symbol_value),
        .out_valid    (rrc_valid),
        .out_i        (rrc_i),
        .out_q        (rrc_q)
    );

    exc_spectral_invert u_spectral_invert (
        .clock   (core_clk),
        .reset_n (core_reset_n),
        .invert  (spectral_invert),
        .in_q    (rrc_q),
        .out_q   (fir_in_q)
    );

    exc_linear_fir #(
        .FIR_TAPS (FIR_TAPS)
    ) u_linear_fir (
        .clock            (core_clk),
        .reset_n          (core_reset_n),
        .in_valid         (rrc_valid),
        .in_i             (rrc_i),
        .in_q             (fir_in_q),
        .out_valid        (fir_valid),
        .out_i            (fir_i),
        .out_q            (fir_q),
        .coef_write       (fir_coef_write),
        .coef_write_index (fir_coef_write_index),
        .coef_write_data  (fir_coef_write_data),
        .swap_request     (fir_swap_request),
        .active_bank      (fir_active_bank),
        .swap_done        (fir_swap_done),
        .restore_request  (restore_request),
        .tap_read_index   (fir_tap_read_index),
        .tap_read_data    (fir_tap_read_data)
    );

    exc_predistorter u_predistorter (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .test_enable         (scan_en),
        .in_valid            (fir_valid),
        .in_i                (fir_i),
        .in_q                (fir_q),
        .out_valid           (pd_valid),
        .out_i               (pd_i),
        .out_q               (pd_q),
        .table_write         (pd_table_write),
        .table_write_address (pd_table_write_address),
        .table_write_data    (pd_table_write_data),
        .swap_request        (pd_swap_request),
        .active_page         (pd_active_page),
        .bypass              (pd_bypass),
        .swap_done           (pd_swap_done),
        .restore_request     (restore_request)
    );

    exc_interpolator u_interpolator (
        .clock     (core_clk),
        .reset_n   (core_reset_n),
        .in_valid  (pd_valid),
        .in_i      (pd_i),
        .in_q      (pd_q),
        .out_valid (interp_valid),
        .out_i     (interp_i),
        .out_q     (interp_q)
    );

    exc_dac_output u_dac_output (
        .clock    (core_clk),
        .reset_n  (core_reset_n),
        .in_valid (interp_valid),
        .in_i     (interp_i),
        .in_q     (interp_q),
        .dac_clk  (dac_clk),
        .dac_data (dac_data)
    );

    // feedback adc
    wire        fifo_write;
    wire [23:0] fifo_write_data;
    wire        adc_sample_valid;
    wire [11:0] adc_sample_i;
    wire [11:0] adc_sample_q;
    wire        stream_running;

    exc_adc_input u_adc_input (
        .adc_clock       (adc_clock),
        .adc_reset_n     (adc_reset_n),
        .adc_data        (adc_data),
        .fifo_write      (fifo_write),
        .fifo_write_data (fifo_write_data)
    );

    exc_async_fifo #(
        .WIDTH      (24),
        .DEPTH_LOG2 (3)
    ) u_adc_fifo (
        .write_clock    (adc_clock),
        .write_reset_n  (adc_reset_n),
        .write_enable   (fifo_write),
        .write_data     (fifo_write_data),
        .read_clock     (core_clk),
        .read_reset_n   (fifo_read_reset_n),
        .sample_strobe  (sample_strobe),
        .sample_valid   (adc_sample_valid),
        .sample_i       (adc_sample_i),
        .sample_q       (adc_sample_q),
        .overflow       (adc_overflow),
        .underflow      (adc_underflow),
        .stream_running (stream_running)
    );

    // captures and solver
    wire        capture_start;
    wire        capture_continue;
    wire        capture_select;
    wire [8:0]  capture_offset;
    wire        capture_done;
    wire        capture_bad;
    wire        capture_read;
    wire [9:0]  capture_read_addr;
    wire [31:0] capture_read_data;

    exc_capture u_capture (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .test_enable       (scan_en),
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

    exc_solver #(
        .FIR_TAPS (FIR_TAPS)
    ) u_solver (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .test_enable            (scan_en),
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

endmodule
