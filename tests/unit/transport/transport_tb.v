`timescale 1ns / 1ps

module transport_tb;

    localparam SEGMENT_SYMBOLS = 832;
    localparam FIELD_SEGMENTS = 4;
    localparam MAX_CYCLES = 400000;
    localparam MAX_SOURCE = 8192;

    reg clock;
    reg reset_n;

    // stimulus files
    reg [31:0] control [0:MAX_CYCLES-1];
    reg [31:0] source [0:MAX_SOURCE-1];
    reg [31:0] source_entry;
    integer    cycle;
    integer    cycles;
    integer    source_index;
    integer    wait_count;
    integer    log_file;
    integer    errors;

    // frame timing stand-in
    reg  [2:0] phase;
    reg  [9:0] symbol;
    reg  [3:0] segment;
    wire       byte_strobe;
    wire [7:0] byte_index;
    wire       field_start;

    assign byte_strobe = (phase == 3'd0) & (segment != 4'd0) & (symbol >= 10'd4) & (symbol[1:0] == 2'd0);
    assign byte_index = (symbol - 10'd4) >> 2;
    assign field_start = byte_strobe & (segment == 4'd1) & (symbol == 10'd4);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            phase <= 3'd0;
            symbol <= 10'd0;
            segment <= 4'd0;
        end else begin
            phase <= phase + 3'd1;
            if (phase == 3'd7) begin
                if (symbol == SEGMENT_SYMBOLS - 1) begin
                    symbol <= 10'd0;
                    segment <= (segment == FIELD_SEGMENTS - 1) ? 4'd0 : segment + 4'd1;
                end else begin
                    symbol <= symbol + 10'd1;
                end
            end
        end
    end

    // per-cycle inputs
    reg        status_ready;
    reg        solver_busy;
    reg        solver_problem;
    reg [5:0]  solver_flag_set;
    reg [7:0]  solver_lag;
    reg [15:0] solver_fraction;
    reg        solver_count_increment;
    reg        fir_active_bank;
    reg        pd_active_page;
    reg        pd_bypass;
    reg        adc_overflow;
    reg        adc_underflow;
    reg        deposit;

    // transport stream source
    reg        ts_in_valid;
    reg        ts_in_start;
    reg [7:0]  ts_in_data;
    wire       ts_in_ready;

    wire        out_valid;
    wire [7:0]  out_data;
    wire [7:0]  out_index;
    wire        out_field_start;
    wire        pktbuf_write;
    wire [8:0]  pktbuf_write_addr;
    wire [7:0]  pktbuf_write_data;
    wire        pktbuf_read;
    wire [8:0]  pktbuf_read_addr;
    reg  [7:0]  pktbuf_read_data;
    wire        command_valid;
    wire [7:0]  command_opcode;
    wire [15:0] command_register;
    wire [31:0] command_data;
    wire        count_null_slots_increment;
    wire        count_discarded_increment;
    wire        count_truncated_increment;
    wire        count_register_packets_increment;
    wire        response_valid;
    wire [63:0] response_data;
    wire        count_dropped_responses_increment;
    wire [3:0]  fir_tap_read_index;
    wire [31:0] fir_tap_read_data;
    wire        adapt_run;
    wire        fir_swap_enable;
    wire        pd_swap_enable;
    wire        single_select;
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
    wire [7:0]  status_data;
    wire        status_start;
    wire        status_valid;

    // active fir bank stand-in
    assign fir_tap_read_data = {4'hA, fir_tap_read_index, 8'h5C ^ {fir_tap_read_index, fir_tap_read_index}, 4'h3, ~fir_tap_read_index, 8'h10 + fir_tap_read_index};

    // packet buffer port of the interleaver
    reg [7:0] ring [0:511];

    always @(posedge clock) begin
        if (pktbuf_write & ((phase == 3'd2) | (phase == 3'd6)))
            ring[pktbuf_write_addr] <= pktbuf_write_data;
        if (pktbuf_read & (phase == 3'd4))
            pktbuf_read_data <= ring[pktbuf_read_addr];
        if (pktbuf_write & (phase != 3'd2) & (phase != 3'd6)) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: packet buffer write at phase %0d", cycle, phase);
        end
        if (pktbuf_read & (phase != 3'd4)) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: packet buffer read at phase %0d", cycle, phase);
        end
    end

    exc_ts_input u_ts_input (
        .clock                            (clock),
        .reset_n                          (reset_n),
        .ts_in_data                       (ts_in_data),
        .ts_in_start                      (ts_in_start),
        .ts_in_valid                      (ts_in_valid),
        .ts_in_ready                      (ts_in_ready),
        .phase                            (phase),
        .byte_strobe                      (byte_strobe),
        .byte_index                       (byte_index),
        .field_start                      (field_start),
        .out_valid                        (out_valid),
        .out_data                         (out_data),
        .out_index                        (out_index),
        .out_field_start                  (out_field_start),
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

    exc_reg_access #(
        .FIR_TAPS (8)
    ) u_reg_access (
        .clock                             (clock),
        .reset_n                           (reset_n),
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
        .clock                             (clock),
        .reset_n                           (reset_n),
        .response_valid                    (response_valid),
        .response_data                     (response_data),
        .status_data                       (status_data),
        .status_start                      (status_start),
        .status_valid                      (status_valid),
        .status_ready                      (status_ready),
        .count_dropped_responses_increment (count_dropped_responses_increment)
    );

    // control word fields
    task apply_control;
        input [31:0] word;
        begin
            reset_n <= word[0];
            status_ready <= word[1];
            solver_busy <= word[2];
            solver_problem <= word[3];
            solver_flag_set <= word[9:4];
            solver_lag <= word[17:10];
            // the control word has no room for the fraction, so it follows the lag
            solver_fraction <= {word[17:10], ~word[17:10]};
            solver_count_increment <= word[18];
            fir_active_bank <= word[19];
            pd_active_page <= word[20];
            pd_bypass <= word[21];
            adc_overflow <= word[22];
            adc_underflow <= word[23];
            deposit <= word[24];
        end
    endtask

    // counters near saturation, so that a short run reaches it
    always @(negedge clock) begin
        if (deposit) begin
            u_reg_access.u_solve_count.low = 16'hFFFE;
            u_reg_access.u_solve_count.high = 16'hFFFF;
            u_reg_access.u_solve_count.low_full = 1'b0;
            u_reg_access.u_solve_count.high_full = 1'b1;
            u_reg_access.u_count_null_slots.low = 16'hFFFE;
            u_reg_access.u_count_null_slots.high = 16'hFFFF;
            u_reg_access.u_count_null_slots.low_full = 1'b0;
            u_reg_access.u_count_null_slots.high_full = 1'b1;
            u_reg_access.u_count_discarded.low = 16'hFFFE;
            u_reg_access.u_count_discarded.high = 16'hFFFF;
            u_reg_access.u_count_discarded.low_full = 1'b0;
            u_reg_access.u_count_discarded.high_full = 1'b1;
            u_reg_access.u_count_truncated.low = 16'hFFFE;
            u_reg_access.u_count_truncated.high = 16'hFFFF;
            u_reg_access.u_count_truncated.low_full = 1'b0;
            u_reg_access.u_count_truncated.high_full = 1'b1;
            u_reg_access.u_count_dropped_responses.low = 16'hFFFE;
            u_reg_access.u_count_dropped_responses.high = 16'hFFFF;
            u_reg_access.u_count_dropped_responses.low_full = 1'b0;
            u_reg_access.u_count_dropped_responses.high_full = 1'b1;
            u_reg_access.u_count_register_packets.low = 16'hFFFE;
            u_reg_access.u_count_register_packets.high = 16'hFFFF;
            u_reg_access.u_count_register_packets.low_full = 1'b0;
            u_reg_access.u_count_register_packets.high_full = 1'b1;
        end
    end

    // the source holds each byte until it is taken, then waits the next entry's gap
    always @(posedge clock) begin
        if (ts_in_valid & ts_in_ready) begin
            source_entry = source[source_index + 1];
            source_index <= source_index + 1;
            if (source_entry[31:16] == 16'd0) begin
                ts_in_valid <= 1'b1;
                ts_in_start <= source_entry[8];
                ts_in_data <= source_entry[7:0];
            end else begin
                ts_in_valid <= 1'b0;
                wait_count <= 1;
            end
        end else if (!ts_in_valid) begin
            source_entry = source[source_index];
            if (source_entry[31:16] != 16'hFFFF) begin
                if (wait_count >= source_entry[31:16]) begin
                    ts_in_valid <= 1'b1;
                    ts_in_start <= source_entry[8];
                    ts_in_data <= source_entry[7:0];
                end else begin
                    wait_count <= wait_count + 1;
                end
            end
        end
    end

    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (cycle + 1 < cycles)
            apply_control(control[cycle + 1]);
    end

    // one hex word a cycle, fields in the order that transport_check.py reads
    always @(negedge clock) begin
        if (($time > 0) && (cycle < cycles))
            $fwrite(log_file, "%h\n", {
                reset_n, ts_in_data, ts_in_start, ts_in_valid, phase, byte_strobe, byte_index, field_start,
                status_ready, solver_busy, solver_problem, solver_flag_set, solver_lag, solver_count_increment,
                fir_active_bank, pd_active_page, pd_bypass, adc_overflow, adc_underflow, fir_tap_read_data,
                ts_in_ready, out_valid, out_data, out_index, out_field_start,
                pktbuf_write, pktbuf_write_addr, pktbuf_write_data, pktbuf_read, pktbuf_read_addr,
                command_valid, command_opcode, command_register, command_data,
                count_null_slots_increment, count_discarded_increment, count_truncated_increment, count_register_packets_increment,
                response_valid, response_data, fir_tap_read_index,
                adapt_run, fir_swap_enable, pd_swap_enable, single_select, solve_request, restore_request,
                loop_delay, feedback_power_min, correlation_min, pivot_min_linear, pivot_min_nonlinear,
                diagonal_load, reference_min, reference_max, energy_max,
                status_data, status_start, status_valid, count_dropped_responses_increment});
    end

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 1000;
        $readmemh("transport_control.hex", control, 0, cycles - 1);
        $readmemh("transport_source.hex", source);
        log_file = $fopen("transport_rtl.log", "w");
        errors = 0;
        cycle = 0;
        source_index = 0;
        wait_count = 0;
        ts_in_valid = 1'b0;
        ts_in_start = 1'b0;
        ts_in_data = 8'd0;
        pktbuf_read_data = 8'd0;
        apply_control(control[0]);
        clock = 1'b0;
        #1;
        forever begin
            #5.807 clock = 1'b1;
            #5.807 clock = 1'b0;
            if (cycle >= cycles) begin
                $fclose(log_file);
                $display("transport_tb: %0d cycles, %0d errors", cycles, errors);
                $finish;
            end
        end
    end

endmodule
