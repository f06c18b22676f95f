module corncrake_exc_tb;

    localparam integer PORT_WORDS = 1 << 20;
    localparam integer TS_WORDS = 1 << 16;
    localparam integer LANE_WORDS = 1 << 19;
    localparam integer WINDOW_PERIOD = 32768;
    localparam integer WINDOW_LENGTH = 4096;
    localparam integer SEARCH_START = 512;
    localparam integer SEARCH_LENGTH = 2048;
    localparam integer SHIFT_RANGE = 32;
    localparam integer TAP_SHIFTS = 5;
    localparam integer RESPONSES = 4096;
    localparam integer ALIGN_RANGE = 4;
    localparam integer SWAPS_TRACKED = 8;

    localparam [15:0] REGISTER_ID = 16'h0000;
    localparam [15:0] REGISTER_CONTROL = 16'h0001;
    localparam [15:0] REGISTER_COMMAND = 16'h0002;
    localparam [15:0] REGISTER_STATUS = 16'h0003;
    localparam [15:0] REGISTER_FLAGS = 16'h0004;
    localparam [15:0] REGISTER_LOOP_DELAY = 16'h0005;
    localparam [15:0] REGISTER_FEEDBACK_POWER_MIN = 16'h0006;
    localparam [15:0] REGISTER_CORRELATION_MIN = 16'h0007;
    localparam [15:0] REGISTER_PIVOT_MIN_LINEAR = 16'h0008;
    localparam [15:0] REGISTER_SOLVE_COUNT = 16'h000E;
    localparam [15:0] REGISTER_DROPPED = 16'h0013;
    localparam [15:0] REGISTER_FIR_TAP = 16'h0020;
    localparam [31:0] SPECTRAL_INVERT = 32'h0000_0010;
    localparam [7:0] OPCODE_WRITE = 8'h01;
    localparam [7:0] OPCODE_READ = 8'h02;
    localparam [7:0] OPCODE_NONE = 8'hFF;
    localparam integer MOST_TAPS = 12;
    localparam integer FIR_REFERENCE_TAP = 2;
    localparam [7:0] FLAG_REFUSED_POWER = 8'h04;
    localparam [7:0] FLAG_REFUSED_CORRELATION = 8'h08;
    localparam [7:0] FLAG_REFUSED_PIVOT = 8'h10;
    localparam [7:0] FLAG_CAPTURE_BAD = 8'h80;
    localparam integer PAIR_RESET_CYCLES = 5000;
    localparam integer SETTLE_CYCLE = 348396;
    localparam integer CAPTURE_LENGTH = 512;
    localparam real FIT_LIMIT = 1.0;

    // clocks and resets
    reg core_clk;
    reg adc_dco;
    reg core_rst_n;
    reg adc_rst_n;
    real period_ns;
    real adc_period_ns;
    real adc_ppm;
    string test;

    // block ports
    reg         scan_mode;
    reg  [7:0]  ts_in_data;
    reg         ts_in_start;
    reg         ts_in_valid;
    wire        ts_in_ready;
    wire [7:0]  status_data;
    wire        status_start;
    wire        status_valid;
    reg         status_ready;
    wire        dac_clk;
    wire [13:0] dac_data;
    wire [11:0] adc_data;
    wire [7:0]  scan_out;
    reg  [13:0] reference_data;
    reg         reference_valid;

    corncrake_exc dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_mode    (scan_mode),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .ts_in_data   (ts_in_data),
        .ts_in_start  (ts_in_start),
        .ts_in_valid  (ts_in_valid),
        .ts_in_ready  (ts_in_ready),
        .status_data  (status_data),
        .status_start (status_start),
        .status_valid (status_valid),
        .status_ready (status_ready),
        .dac_clk      (dac_clk),
        .dac_data     (dac_data),
        .adc_dco      (adc_dco),
        .adc_rst_n    (adc_rst_n),
        .adc_data     (adc_data)
    );

    exc_pa_model u_amplifier (
        .dac_clk         (dac_clk),
        .dac_data        (dac_data),
        .reference_data  (reference_data),
        .reference_valid (reference_valid),
        .adc_dco         (adc_dco),
        .adc_data        (adc_data)
    );

    // stimulus and expectation memories
    reg [47:0] ts_file [0:TS_WORDS-1];
    reg [31:0] port_file [0:PORT_WORDS-1];
    reg [15:0] lane_file [0:LANE_WORDS-1];
    reg [31:0] latency_file [0:0];
    reg [31:0] taps_file [0:0];
    integer fir_taps;
    reg [47:0] ts_queue [$];
    integer ts_file_position;
    integer port_file_position;
    integer port_epoch_base;
    integer port_epoch_length;
    reg [31:0] port_epoch_end;
    reg file_epochs;
    reg null_stream;
    integer model_latency;

    // cycle bookkeeping: epoch cycle 0 is the first cycle after the synchronized release, which scan_mode
    // moves two cycles earlier because it bypasses the reset synchronizer
    integer release_edges;
    integer release_delay;
    integer reset_edges;
    event cycle_done;
    integer epoch_cycle;
    integer run_cycle;
    integer cycle_limit;
    integer ended;
    integer errors;
    reg compare_ports;
    reg status_ready_level;
    reg [31:0] expected_word;

    // status stream collection
    reg [63:0] response_word [0:RESPONSES-1];
    integer response_cycle [0:RESPONSES-1];
    integer response_count;
    reg [63:0] response_shift;
    integer response_bytes;

    // latency search
    integer shift_mismatch [0:2*SHIFT_RANGE];
    integer shift_compared [0:2*SHIFT_RANGE];
    integer latency_measured;
    integer latency_searches;
    reg  tap_check;
    integer tap_check_window;
    real tap_real [0:MOST_TAPS-1];
    real tap_imag [0:MOST_TAPS-1];
    real tap_error [0:TAP_SHIFTS-1];
    integer tap_samples;
    reg [13:0] previous_lane;
    integer measure_epoch_cycle;

    // lane delay after a swap, against the uncorrected stream
    integer align_window;
    integer align_swap;
    integer align_samples;
    integer align_checked;
    real align_cross_real [0:2*ALIGN_RANGE];
    real align_cross_imag [0:2*ALIGN_RANGE];
    real align_power_expected [0:2*ALIGN_RANGE];
    real align_power_lane;
    real align_delay [0:SWAPS_TRACKED];
    reg  align_strict;

    // memory polynomial fit of the lanes after a predistorter swap
    localparam integer FIT_PAIRS = WINDOW_LENGTH / 2;
    localparam integer FIT_UNKNOWNS = 16;
    integer fit_window;
    integer fit_count;
    real fit_input_real [0:FIT_PAIRS-1];
    real fit_input_imag [0:FIT_PAIRS-1];
    real fit_lane_real [0:FIT_PAIRS-1];
    real fit_lane_imag [0:FIT_PAIRS-1];

    // throughput count
    integer dac_rising_edges;
    integer throughput_start;
    integer throughput_edges_start;

    // time of the null stream's first cycle, from which the residual windows count
    real residual_origin_ns;
    reg  null_inverted;

    // port timing monitors
    realtime last_core_rise;
    realtime last_core_fall;
    realtime last_dac_edge;
    real shortest_dac_phase;

    integer index;
    integer shift;

    // error reporting
    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR at %0t, epoch cycle %0d: %s", $realtime, ended, message);
            end
        end
    endtask

    function automatic integer signed_lane(input [13:0] word);
        signed_lane = $signed(word);
    endfunction

    // expected lane word of the uncorrected stream for an epoch cycle, if known
    function automatic reg [15:0] lane_expected(input integer cycle_number);
        integer window;
        integer offset;
        begin
            lane_expected = 16'h0000;
            if (cycle_number >= 0) begin
                if (file_epochs) begin
                    if (cycle_number < port_epoch_length) begin
                        lane_expected = {1'b1, port_file[port_epoch_base + cycle_number][14:0]};
                    end
                end else if (null_stream) begin
                    window = cycle_number / WINDOW_PERIOD;
                    offset = cycle_number % WINDOW_PERIOD;
                    if (offset < WINDOW_LENGTH && window * WINDOW_LENGTH + offset < LANE_WORDS) begin
                        lane_expected = lane_file[window * WINDOW_LENGTH + offset];
                    end
                end
            end
        end
    endfunction

    // clock and lane edges: lanes launch on core_clk rising edges, dac_clk moves on falling edges
    always @(posedge core_clk) begin
        last_core_rise = $realtime;
    end

    always @(negedge core_clk) begin
        last_core_fall = $realtime;
    end

    always @(dac_data) begin
        if ($realtime != last_core_rise) begin
            fail($sformatf("dac_data changed %0.3f ns after a core_clk rising edge", $realtime - last_core_rise));
        end
    end

    always @(dac_clk) begin
        if ($realtime != last_core_fall) begin
            fail($sformatf("dac_clk moved %0.3f ns after a core_clk falling edge", $realtime - last_core_fall));
        end
        if (last_dac_edge > 0.0 && $realtime - last_dac_edge < shortest_dac_phase) begin
            shortest_dac_phase = $realtime - last_dac_edge;
        end
        if (last_dac_edge > 0.0 && $realtime - last_dac_edge < period_ns - 0.001) begin
            fail($sformatf("dac_clk phase of %0.3f ns, shorter than one core_clk period", $realtime - last_dac_edge));
        end
        last_dac_edge = $realtime;
        if (dac_clk) begin
            dac_rising_edges = dac_rising_edges + 1;
        end
    end

    // status stream bytes into responses
    task automatic collect_status_byte;
        begin
            if (status_start != (response_bytes == 0)) begin
                fail($sformatf("status_start is %0d on byte %0d of a response", status_start, response_bytes));
                response_bytes = status_start ? 0 : response_bytes;
            end
            response_shift = {response_shift[55:0], status_data};
            response_bytes = response_bytes + 1;
            if (response_bytes == 8) begin
                if (response_count < RESPONSES) begin
                    response_word[response_count] = response_shift;
                    response_cycle[response_count] = ended;
                end
                response_count = response_count + 1;
                response_bytes = 0;
            end
        end
    endtask

    // one cycle against the model's port vector
    task automatic compare_cycle;
        reg [31:0] expected;
        begin
            expected = port_file[port_epoch_base + ended];
            if (ts_in_ready !== expected[25]) begin
                fail($sformatf("ts_in_ready %b, model %b", ts_in_ready, expected[25]));
            end
            if (status_valid !== expected[24]) begin
                fail($sformatf("status_valid %b, model %b", status_valid, expected[24]));
            end else if (status_valid && {status_start, status_data} !== expected[23:15]) begin
                fail($sformatf("status byte %b %h, model %b %h", status_start, status_data, expected[23], expected[22:15]));
            end
            if (dac_clk !== expected[14]) begin
                fail($sformatf("dac_clk %b, model %b", dac_clk, expected[14]));
            end
            if (dac_data !== expected[13:0]) begin
                fail($sformatf("dac_data %0d, model %0d", signed_lane(dac_data), signed_lane(expected[13:0])));
            end
        end
    endtask

    // lane alignment search over one stretch of each epoch
    task automatic search_cycle;
        reg [15:0] expected;
        begin
            for (shift = -SHIFT_RANGE; shift <= SHIFT_RANGE; shift = shift + 1) begin
                expected = lane_expected(ended - shift);
                if (expected[15]) begin
                    shift_compared[shift + SHIFT_RANGE] = shift_compared[shift + SHIFT_RANGE] + 1;
                    if (dac_data !== expected[13:0]) begin
                        shift_mismatch[shift + SHIFT_RANGE] = shift_mismatch[shift + SHIFT_RANGE] + 1;
                    end
                end
            end
        end
    endtask

    task automatic finish_search;
        integer found;
        integer fewest;
        integer fewest_shift;
        begin
            found = 0;
            fewest = 1 << 30;
            fewest_shift = 0;
            for (shift = -SHIFT_RANGE; shift <= SHIFT_RANGE; shift = shift + 1) begin
                if (shift_compared[shift + SHIFT_RANGE] > SEARCH_LENGTH / 2 && shift_mismatch[shift + SHIFT_RANGE] < fewest) begin
                    fewest = shift_mismatch[shift + SHIFT_RANGE];
                    fewest_shift = shift;
                end
                shift_mismatch[shift + SHIFT_RANGE] = 0;
                shift_compared[shift + SHIFT_RANGE] = 0;
            end
            if (fewest != 0) begin
                fail($sformatf("the dac lanes match the model at no shift within %0d cycles (best %0d with %0d mismatches)",
                               SHIFT_RANGE, fewest_shift, fewest));
            end else begin
                if (latency_searches > 0 && model_latency + fewest_shift != latency_measured) begin
                    fail($sformatf("latency moved from %0d to %0d cycles", latency_measured, model_latency + fewest_shift));
                end
                latency_measured = model_latency + fewest_shift;
                latency_searches = latency_searches + 1;
                if (fewest_shift != 0) begin
                    fail($sformatf("the dac lanes match the model %0d cycles late", fewest_shift));
                end
            end
        end
    endtask

    // After a linear swap, with the predistorter in bypass, each lane sample must be the uncorrected stream through
    // the taps read back, with the reference tap at the same lane word. Shifts of one and two samples are tried beside it.
    task automatic tap_check_cycle;
        reg [15:0] word_i;
        reg [15:0] word_q;
        real expected_i;
        real expected_q;
        real error_i;
        real error_q;
        integer tap;
        integer shift_number;
        integer offset;
        begin
            word_i = lane_expected(ended - 1);
            if (word_i[15] && word_i[14]) begin
                for (shift_number = 0; shift_number < TAP_SHIFTS; shift_number = shift_number + 1) begin
                    offset = 2 * (shift_number - TAP_SHIFTS / 2);
                    expected_i = 0.0;
                    expected_q = 0.0;
                    for (tap = 0; tap < fir_taps; tap = tap + 1) begin
                        word_i = lane_expected(ended - 1 - 4 * (tap - FIR_REFERENCE_TAP) + offset);
                        word_q = lane_expected(ended - 4 * (tap - FIR_REFERENCE_TAP) + offset);
                        expected_i = expected_i + tap_real[tap] * $itor(signed_lane(word_i[13:0])) - tap_imag[tap] * $itor(signed_lane(word_q[13:0]));
                        expected_q = expected_q + tap_real[tap] * $itor(signed_lane(word_q[13:0])) + tap_imag[tap] * $itor(signed_lane(word_i[13:0]));
                    end
                    error_i = $itor(signed_lane(previous_lane)) - expected_i;
                    error_q = $itor(signed_lane(dac_data)) - expected_q;
                    tap_error[shift_number] = tap_error[shift_number] + error_i * error_i + error_q * error_q;
                end
                tap_samples = tap_samples + 1;
            end
        end
    endtask

    task automatic finish_tap_check;
        integer shift_number;
        real best;
        begin
            best = tap_error[TAP_SHIFTS / 2];
            for (shift_number = 0; shift_number < TAP_SHIFTS; shift_number = shift_number + 1) begin
                $display("lanes against the taps read back, shifted %0d cycles: rms deviation %0.2f LSB", 2 * (shift_number - TAP_SHIFTS / 2),
                         $sqrt(tap_error[shift_number] / $itor(tap_samples)));
                if (tap_error[shift_number] < best) begin
                    best = tap_error[shift_number];
                end
            end
            if (tap_samples < 1000 || best < tap_error[TAP_SHIFTS / 2]) begin
                fail("the lanes after a swap do not follow the new taps at the reference latency");
            end else if ($sqrt(tap_error[TAP_SHIFTS / 2] / $itor(tap_samples)) > 2.0) begin
                fail("the lanes after a swap differ from the uncorrected stream through the new taps");
            end
            tap_check = 1'b0;
        end
    endtask

    // Each lane sample pair is correlated with the uncorrected stream shifted by an even number of cycles, and a
    // parabola through the best shift and its neighbours gives the delay in cycles to a fraction.
    task automatic align_cycle;
        reg [15:0] word_i;
        reg [15:0] word_q;
        real lane_real;
        real lane_imag;
        real expected_real;
        real expected_imag;
        integer slot;
        begin
            word_i = lane_expected(ended - 1);
            if (word_i[15] && word_i[14]) begin
                lane_real = $itor(signed_lane(previous_lane));
                lane_imag = $itor(signed_lane(dac_data));
                align_power_lane = align_power_lane + lane_real * lane_real + lane_imag * lane_imag;
                for (slot = 0; slot <= 2 * ALIGN_RANGE; slot = slot + 1) begin
                    word_i = lane_expected(ended - 1 - 2 * (slot - ALIGN_RANGE));
                    word_q = lane_expected(ended - 2 * (slot - ALIGN_RANGE));
                    expected_real = $itor(signed_lane(word_i[13:0]));
                    expected_imag = $itor(signed_lane(word_q[13:0]));
                    align_cross_real[slot] = align_cross_real[slot] + lane_real * expected_real + lane_imag * expected_imag;
                    align_cross_imag[slot] = align_cross_imag[slot] + lane_imag * expected_real - lane_real * expected_imag;
                    align_power_expected[slot] = align_power_expected[slot] + expected_real * expected_real + expected_imag * expected_imag;
                end
                align_samples = align_samples + 1;
            end
        end
    endtask

    task automatic finish_align;
        real fit [0:2*ALIGN_RANGE];
        real curve;
        real delay;
        real previous;
        integer slot;
        integer best;
        begin
            best = ALIGN_RANGE;
            for (slot = 0; slot <= 2 * ALIGN_RANGE; slot = slot + 1) begin
                fit[slot] = 0.0;
                if (align_power_expected[slot] > 0.0 && align_power_lane > 0.0) begin
                    fit[slot] = (align_cross_real[slot] * align_cross_real[slot] + align_cross_imag[slot] * align_cross_imag[slot])
                                / (align_power_expected[slot] * align_power_lane);
                end
                if (fit[slot] > fit[best]) begin
                    best = slot;
                end
            end
            delay = 2.0 * $itor(best - ALIGN_RANGE);
            if (best > 0 && best < 2 * ALIGN_RANGE) begin
                curve = fit[best - 1] - 2.0 * fit[best] + fit[best + 1];
                if (curve < 0.0) begin
                    delay = delay + (fit[best - 1] - fit[best + 1]) / curve;
                end
            end
            previous = align_swap > 1 ? align_delay[align_swap - 1] : 0.0;
            align_delay[align_swap] = delay;
            align_checked = align_checked + 1;
            $display("lanes after swap %0d: delay %0.2f cycles against the reset alignment, %0.2f across the swap, fit %0.4f over %0d samples",
                     align_swap, delay, delay - previous, fit[best], align_samples);
            if (align_samples < 1000) begin
                fail($sformatf("only %0d lane samples after swap %0d", align_samples, align_swap));
            end else if (delay - previous >= 2.0 || delay - previous <= -2.0) begin
                fail($sformatf("swap %0d moved the lanes by %0.2f cycles, half a sample or more", align_swap, delay - previous));
            end else if (align_strict && (delay >= 1.0 || delay <= -1.0)) begin
                fail($sformatf("after swap %0d the lanes are %0.2f cycles from the latency of %0d", align_swap, delay, latency_measured));
            end
            align_window = -1;
        end
    endtask

    task automatic arm_align(input integer swap_number);
        integer slot;
        begin
            if (swap_number >= 1 && swap_number <= SWAPS_TRACKED) begin
                for (slot = 0; slot <= 2 * ALIGN_RANGE; slot = slot + 1) begin
                    align_cross_real[slot] = 0.0;
                    align_cross_imag[slot] = 0.0;
                    align_power_expected[slot] = 0.0;
                end
                align_power_lane = 0.0;
                align_samples = 0;
                align_swap = swap_number;
                align_window = epoch_cycle / WINDOW_PERIOD + 1;
            end
        end
    endtask

    // FIR output for one lane pair, from the uncorrected stream through the taps last read back
    task automatic fir_lane_pair(input integer i_cycle, output real value_real, output real value_imag);
        reg [15:0] word_i;
        reg [15:0] word_q;
        integer tap;
        begin
            value_real = 0.0;
            value_imag = 0.0;
            for (tap = 0; tap < fir_taps; tap = tap + 1) begin
                word_i = lane_expected(i_cycle - 4 * (tap - FIR_REFERENCE_TAP));
                word_q = lane_expected(i_cycle + 1 - 4 * (tap - FIR_REFERENCE_TAP));
                value_real = value_real + tap_real[tap] * $itor(signed_lane(word_i[13:0])) - tap_imag[tap] * $itor(signed_lane(word_q[13:0]));
                value_imag = value_imag + tap_real[tap] * $itor(signed_lane(word_q[13:0])) + tap_imag[tap] * $itor(signed_lane(word_i[13:0]));
            end
        end
    endtask

    task automatic fit_cycle;
        reg [15:0] word_i;
        begin
            word_i = lane_expected(ended - 1);
            if (word_i[15] && word_i[14] && fit_count < FIT_PAIRS) begin
                fir_lane_pair(ended - 1, fit_input_real[fit_count], fit_input_imag[fit_count]);
                fit_lane_real[fit_count] = $itor(signed_lane(previous_lane));
                fit_lane_imag[fit_count] = $itor(signed_lane(dac_data));
                fit_count = fit_count + 1;
            end
        end
    endtask

    // predistorter bin centre of a lane-scale sample, as a fraction of full scale
    function automatic real bin_centre(input real value_real, input real value_imag);
        integer magnitude_i;
        integer magnitude_q;
        integer larger;
        integer smaller;
        integer magnitude;
        integer bin;
        begin
            magnitude_i = $rtoi(4.0 * (value_real < 0.0 ? -value_real : value_real) + 0.5);
            magnitude_q = $rtoi(4.0 * (value_imag < 0.0 ? -value_imag : value_imag) + 0.5);
            larger = magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
            smaller = magnitude_i > magnitude_q ? magnitude_q : magnitude_i;
            magnitude = larger + (smaller >> 2) + (smaller >> 3);
            bin = magnitude >> 9;
            if (bin > 63) begin
                bin = 63;
            end
            bin_centre = $itor(512 * bin + 256) / 32768.0;
        end
    endfunction

    // basis x(n - m) c^k for memory taps m = 0 to 3 and orders k = 0 to 3, at lane pair index, in one pass phase
    task automatic fit_basis(input integer index, output real basis_real [0:FIT_UNKNOWNS-1], output real basis_imag [0:FIT_UNKNOWNS-1]);
        integer tap;
        integer order;
        integer source;
        real centre;
        real power;
        begin
            for (tap = 0; tap < 4; tap = tap + 1) begin
                source = index - 2 * (tap - 1);
                centre = bin_centre(fit_input_real[source], fit_input_imag[source]);
                power = 1.0;
                for (order = 0; order < 4; order = order + 1) begin
                    basis_real[4 * tap + order] = fit_input_real[source] * power;
                    basis_imag[4 * tap + order] = fit_input_imag[source] * power;
                    power = power * centre;
                end
            end
        end
    endtask

    // least squares over one pass phase of the interpolator, then the rms deviation of the lanes from the fit
    task automatic fit_phase(input integer phase, output real rms, output integer samples);
        real matrix_real [0:FIT_UNKNOWNS*FIT_UNKNOWNS-1];
        real matrix_imag [0:FIT_UNKNOWNS*FIT_UNKNOWNS-1];
        real target_real [0:FIT_UNKNOWNS-1];
        real target_imag [0:FIT_UNKNOWNS-1];
        real basis_real [0:FIT_UNKNOWNS-1];
        real basis_imag [0:FIT_UNKNOWNS-1];
        real scale [0:FIT_UNKNOWNS-1];
        real swap_value;
        real factor_real;
        real factor_imag;
        real pivot;
        real sum_real;
        real sum_imag;
        real error;
        integer index;
        integer row;
        integer column;
        integer best;
        begin
            for (row = 0; row < FIT_UNKNOWNS; row = row + 1) begin
                target_real[row] = 0.0;
                target_imag[row] = 0.0;
                for (column = 0; column < FIT_UNKNOWNS; column = column + 1) begin
                    matrix_real[FIT_UNKNOWNS * row + column] = 0.0;
                    matrix_imag[FIT_UNKNOWNS * row + column] = 0.0;
                end
            end

            // normal equations
            for (index = 4 + phase; index + 2 < fit_count; index = index + 2) begin
                fit_basis(index, basis_real, basis_imag);
                for (row = 0; row < FIT_UNKNOWNS; row = row + 1) begin
                    for (column = 0; column < FIT_UNKNOWNS; column = column + 1) begin
                        matrix_real[FIT_UNKNOWNS * row + column] += basis_real[row] * basis_real[column] + basis_imag[row] * basis_imag[column];
                        matrix_imag[FIT_UNKNOWNS * row + column] += basis_real[row] * basis_imag[column] - basis_imag[row] * basis_real[column];
                    end
                    target_real[row] += basis_real[row] * fit_lane_real[index] + basis_imag[row] * fit_lane_imag[index];
                    target_imag[row] += basis_real[row] * fit_lane_imag[index] - basis_imag[row] * fit_lane_real[index];
                end
            end

            // unit diagonal, then elimination with row pivoting
            for (row = 0; row < FIT_UNKNOWNS; row = row + 1) begin
                scale[row] = matrix_real[FIT_UNKNOWNS * row + row] > 0.0 ? 1.0 / $sqrt(matrix_real[FIT_UNKNOWNS * row + row]) : 1.0;
            end
            for (row = 0; row < FIT_UNKNOWNS; row = row + 1) begin
                target_real[row] = target_real[row] * scale[row];
                target_imag[row] = target_imag[row] * scale[row];
                for (column = 0; column < FIT_UNKNOWNS; column = column + 1) begin
                    matrix_real[FIT_UNKNOWNS * row + column] = matrix_real[FIT_UNKNOWNS * row + column] * scale[row] * scale[column];
                    matrix_imag[FIT_UNKNOWNS * row + column] = matrix_imag[FIT_UNKNOWNS * row + column] * scale[row] * scale[column];
                end
            end
            for (column = 0; column < FIT_UNKNOWNS; column = column + 1) begin
                best = column;
                for (row = column + 1; row < FIT_UNKNOWNS; row = row + 1) begin
                    if (matrix_real[FIT_UNKNOWNS * row + column] ** 2 + matrix_imag[FIT_UNKNOWNS * row + column] ** 2
                        > matrix_real[FIT_UNKNOWNS * best + column] ** 2 + matrix_imag[FIT_UNKNOWNS * best + column] ** 2) begin
                        best = row;
                    end
                end
                if (best != column) begin
                    for (index = 0; index < FIT_UNKNOWNS; index = index + 1) begin
                        swap_value = matrix_real[FIT_UNKNOWNS * best + index];
                        matrix_real[FIT_UNKNOWNS * best + index] = matrix_real[FIT_UNKNOWNS * column + index];
                        matrix_real[FIT_UNKNOWNS * column + index] = swap_value;
                        swap_value = matrix_imag[FIT_UNKNOWNS * best + index];
                        matrix_imag[FIT_UNKNOWNS * best + index] = matrix_imag[FIT_UNKNOWNS * column + index];
                        matrix_imag[FIT_UNKNOWNS * column + index] = swap_value;
                    end
                    swap_value = target_real[best];
                    target_real[best] = target_real[column];
                    target_real[column] = swap_value;
                    swap_value = target_imag[best];
                    target_imag[best] = target_imag[column];
                    target_imag[column] = swap_value;
                end
                pivot = matrix_real[FIT_UNKNOWNS * column + column] ** 2 + matrix_imag[FIT_UNKNOWNS * column + column] ** 2;
                for (row = 0; row < FIT_UNKNOWNS; row = row + 1) begin
                    if (row != column && pivot > 0.0) begin
                        factor_real = (matrix_real[FIT_UNKNOWNS * row + column] * matrix_real[FIT_UNKNOWNS * column + column]
                                       + matrix_imag[FIT_UNKNOWNS * row + column] * matrix_imag[FIT_UNKNOWNS * column + column]) / pivot;
                        factor_imag = (matrix_imag[FIT_UNKNOWNS * row + column] * matrix_real[FIT_UNKNOWNS * column + column]
                                       - matrix_real[FIT_UNKNOWNS * row + column] * matrix_imag[FIT_UNKNOWNS * column + column]) / pivot;
                        for (index = 0; index < FIT_UNKNOWNS; index = index + 1) begin
                            sum_real = matrix_real[FIT_UNKNOWNS * column + index];
                            sum_imag = matrix_imag[FIT_UNKNOWNS * column + index];
                            matrix_real[FIT_UNKNOWNS * row + index] -= factor_real * sum_real - factor_imag * sum_imag;
                            matrix_imag[FIT_UNKNOWNS * row + index] -= factor_real * sum_imag + factor_imag * sum_real;
                        end
                        target_real[row] -= factor_real * target_real[column] - factor_imag * target_imag[column];
                        target_imag[row] -= factor_real * target_imag[column] + factor_imag * target_real[column];
                    end
                end
            end
            for (row = 0; row < FIT_UNKNOWNS; row = row + 1) begin
                pivot = matrix_real[FIT_UNKNOWNS * row + row] ** 2 + matrix_imag[FIT_UNKNOWNS * row + row] ** 2;
                sum_real = pivot > 0.0 ? (target_real[row] * matrix_real[FIT_UNKNOWNS * row + row] + target_imag[row] * matrix_imag[FIT_UNKNOWNS * row + row]) / pivot : 0.0;
                sum_imag = pivot > 0.0 ? (target_imag[row] * matrix_real[FIT_UNKNOWNS * row + row] - target_real[row] * matrix_imag[FIT_UNKNOWNS * row + row]) / pivot : 0.0;
                target_real[row] = sum_real * scale[row];
                target_imag[row] = sum_imag * scale[row];
            end

            // deviation of the lanes from the fitted polynomial
            error = 0.0;
            samples = 0;
            for (index = 4 + phase; index + 2 < fit_count; index = index + 2) begin
                fit_basis(index, basis_real, basis_imag);
                sum_real = fit_lane_real[index];
                sum_imag = fit_lane_imag[index];
                for (row = 0; row < FIT_UNKNOWNS; row = row + 1) begin
                    sum_real -= basis_real[row] * target_real[row] - basis_imag[row] * target_imag[row];
                    sum_imag -= basis_real[row] * target_imag[row] + basis_imag[row] * target_real[row];
                end
                error = error + sum_real * sum_real + sum_imag * sum_imag;
                samples = samples + 1;
            end
            rms = samples > 0 ? $sqrt(error / $itor(samples)) : 1.0e9;
        end
    endtask

    // Each table holds a cubic in the bin centre, so in one phase of the interpolator the lanes must be a memory
    // polynomial of the FIR output, with every sample taken at its own bin. The other phase is interpolated.
    task automatic finish_fit;
        real rms [0:1];
        integer samples [0:1];
        integer phase;
        begin
            for (phase = 0; phase < 2; phase = phase + 1) begin
                fit_phase(phase, rms[phase], samples[phase]);
            end
            $display("lanes after the predistorter swap against a memory polynomial of the FIR output by bin: rms deviation %0.2f and %0.2f LSB over %0d samples",
                     rms[0], rms[1], samples[0]);
            if (samples[0] < 500) begin
                fail("too few lane samples for the predistorter fit");
            end else if ((rms[0] < rms[1] ? rms[0] : rms[1]) > FIT_LIMIT) begin
                fail("the lanes after a predistorter swap are no memory polynomial of the FIR output by bin");
            end
            fit_window = -1;
        end
    endtask

    // reads the active taps and checks the next whole window of lanes against them
    task automatic check_swap_latency;
        integer tap;
        integer window;
        begin
            read_coefficient_state;
            if (!status_seen[4]) begin
                fail("the predistorter left bypass before the tap check");
            end
            for (tap = 0; tap < fir_taps; tap = tap + 1) begin
                tap_real[tap] = $itor($signed(tap_seen[tap][31:16])) / 16384.0;
                tap_imag[tap] = $itor($signed(tap_seen[tap][15:0])) / 16384.0;
            end
            for (tap = 0; tap < TAP_SHIFTS; tap = tap + 1) begin
                tap_error[tap] = 0.0;
            end
            tap_samples = 0;
            window = epoch_cycle / WINDOW_PERIOD + 1;
            tap_check_window = window;
            tap_check = 1'b1;
            wait_epoch_cycle((window + 1) * WINDOW_PERIOD);
            finish_tap_check;
        end
    endtask

    // the port cycle: handshakes, checks, then the drive for the next cycle
    always @(posedge core_clk) begin
        ended = epoch_cycle;
        // without the synchronizer, the cycle in which the reset is released is already cycle 0
        if (core_rst_n && release_edges == 0 && release_delay == 0) begin
            ended = 0;
        end
        run_cycle = run_cycle + 1;

        if (ended < 0 && reset_edges >= 3) begin
            if (ts_in_ready !== 1'b0) begin
                fail("ts_in_ready is not 0 while the core is in reset");
            end
            if (status_valid !== 1'b0) begin
                fail("status_valid is not 0 while the core is in reset");
            end
        end

        if (ts_in_valid && ts_in_ready) begin
            if (ts_queue.size() == 0) begin
                fail("a transfer with nothing offered");
            end else begin
                void'(ts_queue.pop_front());
            end
        end

        if (status_valid && status_ready) begin
            collect_status_byte;
        end

        if (compare_ports && file_epochs && ended >= 0 && ended < port_epoch_length) begin
            compare_cycle;
        end

        if (compare_ports && ended >= measure_epoch_cycle + SEARCH_START && ended < measure_epoch_cycle + SEARCH_START + SEARCH_LENGTH) begin
            search_cycle;
            if (ended == measure_epoch_cycle + SEARCH_START + SEARCH_LENGTH - 1) begin
                finish_search;
            end
        end

        if (compare_ports && null_stream && tap_check && ended / WINDOW_PERIOD == tap_check_window
            && ended % WINDOW_PERIOD >= 64 && ended % WINDOW_PERIOD < WINDOW_LENGTH - 64) begin
            tap_check_cycle;
        end
        if (compare_ports && null_stream && ended / WINDOW_PERIOD == align_window
            && ended % WINDOW_PERIOD >= 64 && ended % WINDOW_PERIOD < WINDOW_LENGTH - 64) begin
            align_cycle;
            if (ended % WINDOW_PERIOD == WINDOW_LENGTH - 65) begin
                finish_align;
            end
        end
        if (compare_ports && null_stream && ended / WINDOW_PERIOD == fit_window
            && ended % WINDOW_PERIOD >= 64 && ended % WINDOW_PERIOD < WINDOW_LENGTH - 64) begin
            fit_cycle;
            if (ended % WINDOW_PERIOD == WINDOW_LENGTH - 65) begin
                finish_fit;
            end
        end
        previous_lane = dac_data;

        if (!core_rst_n) begin
            release_edges = 0;
            reset_edges = reset_edges + 1;
            epoch_cycle = -2;
        end else if (release_edges >= 0) begin
            release_edges = release_edges + 1;
            epoch_cycle = release_edges - release_delay;
        end

        // transport stream: each byte is offered from its cycle until it is taken
        if (ts_queue.size() != 0 && $signed(ts_queue[0][47:16]) <= epoch_cycle) begin
            ts_in_valid <= 1'b1;
            ts_in_start <= ts_queue[0][8];
            ts_in_data <= ts_queue[0][7:0];
        end else begin
            ts_in_valid <= 1'b0;
            ts_in_start <= 1'b0;
            ts_in_data <= 8'h00;
        end

        if (file_epochs && epoch_cycle >= 0 && epoch_cycle < port_epoch_length) begin
            status_ready <= port_file[port_epoch_base + epoch_cycle][26];
        end else begin
            status_ready <= status_ready_level;
        end

        expected_word = {16'd0, lane_expected(epoch_cycle)};
        reference_data <= expected_word[13:0];
        reference_valid <= expected_word[15];

        if (run_cycle > cycle_limit) begin
            fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
            $display("BENCH FAIL");
            $finish;
        end
        -> cycle_done;
    end

    // waiting
    task automatic wait_cycles(input integer count);
        integer step;
        begin
            for (step = 0; step < count; step = step + 1) begin
                @(cycle_done);
            end
        end
    endtask

    task automatic wait_epoch_cycle(input integer cycle_number);
        begin
            while (epoch_cycle < cycle_number) begin
                @(cycle_done);
            end
        end
    endtask

    // core reset, asserted at a time after a rising edge and released after a falling edge
    task automatic assert_core_reset(input real offset_ns);
        begin
            @(cycle_done);
            #(offset_ns);
            core_rst_n = 1'b0;
            compare_ports = 1'b0;
            ts_queue.delete();
            response_bytes = 0;
            reset_edges = 0;
        end
    endtask

    // in scan_mode the reset reaches the flops directly, so it is released as a shift input, 3 ns after a rising edge
    task automatic release_core_reset(input integer hold_cycles);
        begin
            wait_cycles(hold_cycles);
            if (scan_mode) begin
                #(3.0);
            end else begin
                @(negedge core_clk);
                #(1.0);
            end
            core_rst_n = 1'b1;
        end
    endtask

    // transport stream entries of one epoch from the stimulus file
    task automatic load_ts_epoch;
        begin
            while (ts_file_position < TS_WORDS && ts_file[ts_file_position][9] == 1'b0 && ts_file[ts_file_position][10] == 1'b0) begin
                ts_queue.push_back(ts_file[ts_file_position]);
                ts_file_position = ts_file_position + 1;
            end
            if (ts_file_position < TS_WORDS && ts_file[ts_file_position][9]) begin
                ts_file_position = ts_file_position + 1;
            end
        end
    endtask

    task automatic load_port_epoch;
        begin
            port_epoch_base = port_file_position;
            while (port_file_position < PORT_WORDS && port_file[port_file_position][31:30] == 2'b00) begin
                port_file_position = port_file_position + 1;
            end
            port_epoch_length = port_file_position - port_epoch_base;
            port_epoch_end = port_file[port_file_position];
            port_file_position = port_file_position + 1;
        end
    endtask

    // register packets built by the bench (PID 0x1FF0), one command of 7 bytes at a time
    reg [55:0] packet_command [0:25];
    integer packet_commands;

    task automatic add_command(input [7:0] opcode, input [15:0] register_number, input [31:0] data);
        begin
            if (packet_commands < 26) begin
                packet_command[packet_commands] = {opcode, register_number, data};
                packet_commands = packet_commands + 1;
            end
        end
    endtask

    task automatic push_ts_byte(input integer not_before, input start, input [7:0] data);
        reg [47:0] entry;
        begin
            entry = {not_before[31:0], 7'd0, start, data};
            ts_queue.push_back(entry);
        end
    endtask

    task automatic send_register_packet;
        integer command;
        integer part;
        reg [55:0] word;
        begin
            push_ts_byte(epoch_cycle, 1'b1, 8'h47);
            push_ts_byte(epoch_cycle, 1'b0, 8'h1F);
            push_ts_byte(epoch_cycle, 1'b0, 8'hF0);
            push_ts_byte(epoch_cycle, 1'b0, 8'h10);
            for (command = 0; command < 26; command = command + 1) begin
                word = command < packet_commands ? packet_command[command] : {OPCODE_NONE, 48'd0};
                for (part = 6; part >= 0; part = part - 1) begin
                    push_ts_byte(epoch_cycle, 1'b0, word[8 * part +: 8]);
                end
            end
            push_ts_byte(epoch_cycle, 1'b0, 8'hFF);
            push_ts_byte(epoch_cycle, 1'b0, 8'hFF);
            packet_commands = 0;
        end
    endtask

    // one register packet, then its responses (every command answers)
    task automatic transact(input integer answers, output integer first);
        integer limit;
        begin
            first = response_count;
            send_register_packet;
            limit = run_cycle + 4 * 6656 + 26 * 256;
            while (response_count < first + answers && run_cycle < limit) begin
                @(cycle_done);
            end
            if (response_count < first + answers) begin
                fail($sformatf("%0d of %0d responses arrived", response_count - first, answers));
            end
        end
    endtask

    function automatic reg [31:0] response_data_of(input integer number);
        response_data_of = response_word[number][31:0];
    endfunction

    task automatic expect_response(input integer number, input [7:0] opcode, input [15:0] register_number,
                                   input [7:0] result, input [31:0] data, input check_data);
        reg [63:0] word;
        begin
            word = response_word[number];
            if (word[63:56] !== opcode || word[55:40] !== register_number || word[39:32] !== result
                || (check_data && word[31:0] !== data)) begin
                fail($sformatf("response %h, expected %h %h %h %h", word, opcode, register_number, result, data));
            end
        end
    endtask

    task automatic read_register(input [15:0] register_number, output [31:0] value);
        integer first;
        begin
            add_command(OPCODE_READ, register_number, 32'd0);
            transact(1, first);
            expect_response(first, OPCODE_READ, register_number, 8'h00, 32'd0, 1'b0);
            value = response_data_of(first);
        end
    endtask

    task automatic write_register(input [15:0] register_number, input [31:0] value, input [7:0] result);
        integer first;
        begin
            add_command(OPCODE_WRITE, register_number, value);
            transact(1, first);
            expect_response(first, OPCODE_WRITE, register_number, result, value, 1'b1);
        end
    endtask

    // taps, page and bank as the registers show them
    reg [31:0] tap_seen [0:MOST_TAPS-1];
    reg [31:0] status_seen;
    reg [31:0] flags_seen;
    reg [31:0] solve_count_seen;

    task automatic read_coefficient_state;
        integer first;
        integer tap;
        begin
            for (tap = 0; tap < fir_taps; tap = tap + 1) begin
                add_command(OPCODE_READ, REGISTER_FIR_TAP + tap, 32'd0);
            end
            add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
            add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
            add_command(OPCODE_READ, REGISTER_SOLVE_COUNT, 32'd0);
            transact(fir_taps + 3, first);
            for (tap = 0; tap < fir_taps; tap = tap + 1) begin
                expect_response(first + tap, OPCODE_READ, REGISTER_FIR_TAP + tap, 8'h00, 32'd0, 1'b0);
                tap_seen[tap] = response_data_of(first + tap);
            end
            status_seen = response_data_of(first + fir_taps);
            flags_seen = response_data_of(first + fir_taps + 1);
            solve_count_seen = response_data_of(first + fir_taps + 2);
        end
    endtask

    // a run of file epochs: stimulus, expected ports and the resets between them
    task automatic run_file_epochs(input string name, input integer adc_reset_cycle);
        integer hold;
        real offset;
        begin
            $readmemh({"tests/cases/", name, "_ts.hex"}, ts_file);
            $readmemh({"tests/cases/", name, "_ports.hex"}, port_file);
            file_epochs = 1'b1;
            ts_file_position = 0;
            port_file_position = 0;
            load_port_epoch;
            load_ts_epoch;
            release_core_reset(4);
            compare_ports = 1'b1;
            measure_epoch_cycle = 0;
            while (1) begin
                if (adc_reset_cycle > 0) begin
                    wait_epoch_cycle(adc_reset_cycle);
                    #(3.3);
                    adc_rst_n = 1'b0;
                    wait_cycles(40);
                    #(2.1);
                    adc_rst_n = 1'b1;
                    adc_reset_cycle = 0;
                end
                wait_epoch_cycle(port_epoch_length - 1);
                if (port_epoch_end[30]) begin
                    @(cycle_done);
                    break;
                end
                offset = $itor(port_epoch_end[15:0]) / 1000.0;
                hold = port_epoch_end[29:16];
                assert_core_reset(offset);
                check_reset_outputs;
                load_port_epoch;
                load_ts_epoch;
                release_core_reset(hold);
                compare_ports = 1'b1;
            end
            compare_ports = 1'b0;
        end
    endtask

    // while reset is held: dac_clk stops low at the next falling edge, lanes go to 0 at the next rising edge
    task automatic check_reset_outputs;
        begin
            @(cycle_done);
            @(negedge core_clk);
            #(0.5);
            if (dac_clk !== 1'b0 || dac_data !== 14'd0) begin
                fail($sformatf("in reset dac_clk is %b and dac_data %0d", dac_clk, signed_lane(dac_data)));
            end
            if (ts_in_ready !== 1'b0 || status_valid !== 1'b0) begin
                fail("in reset ts_in_ready or status_valid is not 0");
            end
        end
    endtask

    // workload figures: throughput over the compared part of the first epoch
    task automatic start_throughput;
        begin
            throughput_start = run_cycle;
            throughput_edges_start = dac_rising_edges;
        end
    endtask

    task automatic print_throughput;
        integer cycles;
        integer edges;
        begin
            cycles = run_cycle - throughput_start;
            edges = dac_rising_edges - throughput_edges_start;
            if (edges == 0) begin
                fail("no dac_clk edges in the workload");
            end else begin
                // four complex dac samples per symbol, one per dac_clk period
                $display("FIGURE cycles_per_symbol %0.4f", 4.0 * $itor(cycles) / $itor(edges));
            end
        end
    endtask

    task automatic print_latency;
        begin
            if (latency_searches == 0) begin
                fail("the latency was not measured");
            end else begin
                $display("FIGURE latency_cycles %0d", latency_measured);
                if (latency_measured != model_latency) begin
                    fail($sformatf("latency %0d cycles, the model's %0d", latency_measured, model_latency));
                end
            end
        end
    endtask

    // a run whose stream is null packets only, so the lanes follow the windowed null stream file
    task automatic start_null_stream;
        begin
            if (null_inverted) begin
                $readmemh("tests/cases/null_lanes_inverted.hex", lane_file);
            end else begin
                $readmemh("tests/cases/null_lanes.hex", lane_file);
            end
            null_stream = 1'b1;
            file_epochs = 1'b0;
            status_ready_level = 1'b1;
            release_core_reset(4);
            compare_ports = 1'b1;
            measure_epoch_cycle = 0;
        end
    endtask

    // outcome
    task automatic finish_run;
        begin
            if (response_bytes != 0) begin
                fail($sformatf("a response ended after %0d bytes", response_bytes));
            end
            $display("responses %0d, errors %0d, %0d core_clk cycles, shortest dac_clk phase %0.3f ns", response_count, errors, run_cycle, shortest_dac_phase);
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL");
            end
            $finish;
        end
    endtask


    // contract rules that hold for any response, whatever the register state
    function automatic reg register_listed(input [15:0] register_number);
        register_listed = register_number <= 16'h000E || (register_number >= 16'h0010 && register_number <= 16'h0014)
                          || (register_number >= REGISTER_FIR_TAP && register_number < REGISTER_FIR_TAP + fir_taps);
    endfunction

    function automatic reg register_writable(input [15:0] register_number);
        register_writable = register_number == REGISTER_CONTROL || register_number == REGISTER_COMMAND
                            || (register_number >= REGISTER_FLAGS && register_number <= 16'h000D);
    endfunction

    task automatic check_response_rules;
        integer number;
        reg [63:0] word;
        begin
            for (number = 0; number < response_count && number < RESPONSES; number = number + 1) begin
                word = response_word[number];
                if (word[63:56] != OPCODE_READ && word[63:56] != OPCODE_WRITE) begin
                    if (word[39:32] != 8'h01) begin
                        fail($sformatf("opcode %h answered %h, not bad opcode", word[63:56], word[39:32]));
                    end
                end else if (!register_listed(word[55:40]) || (word[63:56] == OPCODE_READ && word[55:40] == REGISTER_COMMAND)
                             || (word[63:56] == OPCODE_WRITE && !register_writable(word[55:40]))) begin
                    if (word[39:32] != 8'h02) begin
                        fail($sformatf("register %h answered %h, not no such register", word[55:40], word[39:32]));
                    end
                end else if (word[63:56] == OPCODE_READ && word[55:40] == REGISTER_ID && word[31:0] != 32'h4352_4B01) begin
                    fail($sformatf("ID read %h", word[31:0]));
                end
                if (word[63:56] == OPCODE_WRITE && word[31:16] == 16'h0BAD) begin
                    fail($sformatf("a command of a register packet cut short was executed: %h", word));
                end
                if (word[63:56] == OPCODE_READ && word[55:40] == REGISTER_LOOP_DELAY && word[31:0] == 32'h0000_0155) begin
                    fail("LOOP_DELAY holds the value of a register packet cut short");
                end
            end
        end
    endtask

    task automatic check_impulse_taps;
        integer tap;
        begin
            for (tap = 0; tap < fir_taps; tap = tap + 1) begin
                if (tap_seen[tap] != (tap == FIR_REFERENCE_TAP ? 32'h4000_0000 : 32'h0000_0000)) begin
                    fail($sformatf("FIR_TAP[%0d] is %h, not the reset impulse", tap, tap_seen[tap]));
                end
            end
        end
    endtask

    // polls STATUS and FLAGS until the solver is idle, and returns both
    task automatic wait_solver_result(input integer limit_cycles, output [31:0] status_value, output [31:0] flags_value);
        integer limit;
        integer first;
        begin
            limit = run_cycle + limit_cycles;
            status_value = 32'd1;
            flags_value = 32'd0;
            while (status_value[0] && run_cycle < limit) begin
                add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
                transact(2, first);
                expect_response(first, OPCODE_READ, REGISTER_STATUS, 8'h00, 32'd0, 1'b0);
                expect_response(first + 1, OPCODE_READ, REGISTER_FLAGS, 8'h00, 32'd0, 1'b0);
                status_value = response_data_of(first);
                flags_value = response_data_of(first + 1);
            end
            if (status_value[0]) begin
                fail($sformatf("the solver is still busy after %0d cycles", limit_cycles));
            end
        end
    endtask

    task automatic wait_solver_idle(input integer limit_cycles, output [31:0] status_value);
        reg [31:0] flags_value;
        begin
            wait_solver_result(limit_cycles, status_value, flags_value);
        end
    endtask

    // residual of the feedback against the uncorrected stream, as the amplifier model measured it
    function automatic real residual_mean(input real from_ns, input real to_ns);
        integer number;
        integer count;
        real sum;
        begin
            count = 0;
            sum = 0.0;
            for (number = 0; number < u_amplifier.residual_count; number = number + 1) begin
                if (u_amplifier.residual_time[number] >= from_ns && u_amplifier.residual_time[number] < to_ns) begin
                    sum = sum + u_amplifier.residual_db[number];
                    count = count + 1;
                end
            end
            residual_mean = count == 0 ? 0.0 : sum / $itor(count);
        end
    endfunction

    // worst window mean (the blocks within one lane window) and worst single block between two times
    function automatic real residual_worst(input real from_ns, input real to_ns);
        integer number;
        integer window;
        integer count;
        real sum;
        real worst;
        begin
            worst = -1000.0;
            window = -1;
            count = 0;
            sum = 0.0;
            for (number = 0; number <= u_amplifier.residual_count; number = number + 1) begin
                if (number == u_amplifier.residual_count
                    || $rtoi((u_amplifier.residual_time[number] - residual_origin_ns) / period_ns) / WINDOW_PERIOD != window) begin
                    if (count > 0 && sum / $itor(count) > worst) begin
                        worst = sum / $itor(count);
                    end
                    count = 0;
                    sum = 0.0;
                    if (number < u_amplifier.residual_count) begin
                        window = $rtoi((u_amplifier.residual_time[number] - residual_origin_ns) / period_ns) / WINDOW_PERIOD;
                    end
                end
                if (number < u_amplifier.residual_count && u_amplifier.residual_time[number] >= from_ns
                    && u_amplifier.residual_time[number] < to_ns) begin
                    sum = sum + u_amplifier.residual_db[number];
                    count = count + 1;
                end
            end
            residual_worst = worst;
        end
    endfunction

    function automatic real residual_worst_block(input real from_ns, input real to_ns);
        integer number;
        real worst;
        begin
            worst = -1000.0;
            for (number = 0; number < u_amplifier.residual_count; number = number + 1) begin
                if (u_amplifier.residual_time[number] >= from_ns && u_amplifier.residual_time[number] < to_ns
                    && u_amplifier.residual_db[number] > worst) begin
                    worst = u_amplifier.residual_db[number];
                end
            end
            residual_worst_block = worst;
        end
    endfunction

    // FLAGS polled by back-to-back register packets of reads, and a flag seen set cleared by the next packet
    integer poll_expected;
    integer poll_next;
    integer poll_ignore_until;
    reg     poll_clear_wanted;

    task automatic poll_send;
        integer command;
        begin
            if (poll_clear_wanted) begin
                add_command(OPCODE_WRITE, REGISTER_FLAGS, 32'h0000_0003);
                poll_ignore_until = poll_expected;
                poll_clear_wanted = 1'b0;
            end
            while (packet_commands < 26) begin
                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
            end
            send_register_packet;
            poll_expected = poll_expected + 26;
        end
    endtask

    // cycle of the first FLAGS read with bit_number set, or -1 at the limit
    task automatic poll_flag(input integer bit_number, input integer limit_cycles, output integer seen_cycle);
        integer limit;
        reg [63:0] word;
        begin
            limit = epoch_cycle + limit_cycles;
            seen_cycle = -1;
            while (seen_cycle < 0 && epoch_cycle < limit) begin
                if (poll_expected - response_count <= 26 && ts_queue.size() == 0) begin
                    poll_send;
                end
                @(cycle_done);
                while (seen_cycle < 0 && poll_next < response_count) begin
                    word = response_word[poll_next];
                    if (poll_next > poll_ignore_until && word[63:56] == OPCODE_READ && word[55:40] == REGISTER_FLAGS
                        && word[bit_number]) begin
                        seen_cycle = response_cycle[poll_next];
                        poll_clear_wanted = 1'b1;
                        poll_ignore_until = 1 << 30;
                    end
                    poll_next = poll_next + 1;
                end
            end
        end
    endtask

    // adc_dco period against four core_clk periods
    task automatic set_adc_drift(input real ppm);
        begin
            adc_period_ns = 4.0 * period_ns * (1.0 + 1.0e-6 * ppm);
        end
    endtask

    // solver registers 0x0005..0x000D as the closed-loop model chose them
    reg [31:0] settings_file [0:8];

    task automatic add_solver_settings;
        integer number;
        begin
            $readmemh("tests/cases/solver_settings.hex", settings_file);
            for (number = 0; number < 9; number = number + 1) begin
                add_command(OPCODE_WRITE, REGISTER_LOOP_DELAY + number, settings_file[number]);
            end
        end
    endtask

    task automatic expect_solver_settings(input integer first);
        integer number;
        begin
            for (number = 0; number < 9; number = number + 1) begin
                expect_response(first + number, OPCODE_WRITE, REGISTER_LOOP_DELAY + number, 8'h00, settings_file[number], 1'b1);
            end
        end
    endtask

    task automatic program_solver_settings;
        integer first;
        begin
            add_solver_settings;
            transact(9, first);
            expect_solver_settings(first);
        end
    endtask

    // CONTROL and registers 0x0005 to 0x000D, the read-write registers besides FLAGS
    localparam integer PATTERN_REGISTERS = 10;

    function automatic reg [15:0] pattern_register(input integer number);
        pattern_register = number == 0 ? REGISTER_CONTROL : REGISTER_LOOP_DELAY + number - 1;
    endfunction

    function automatic reg [31:0] register_reset_value(input [15:0] register_number);
        case (register_number)
            16'h0005: register_reset_value = 32'h0000_0010;
            16'h0006: register_reset_value = 32'h0010_0000;
            16'h0007: register_reset_value = 32'h0001_0000;
            16'h0008: register_reset_value = 32'h0010_0000;
            16'h0009: register_reset_value = 32'h0010_0000;
            16'h000A: register_reset_value = 32'h0040_0000;
            16'h000B: register_reset_value = 32'h0000_2000;
            16'h000C: register_reset_value = 32'h0000_6000;
            16'h000D: register_reset_value = 32'h4000_0000;
            default: register_reset_value = 32'h0000_0000;
        endcase
    endfunction

    function automatic reg [31:0] register_mask(input [15:0] register_number);
        if (register_number == REGISTER_CONTROL) begin
            register_mask = 32'h0000_001F;
        end else if (register_number == REGISTER_LOOP_DELAY) begin
            register_mask = 32'h0000_01FF;
        end else begin
            register_mask = 32'hFFFF_FFFF;
        end
    endfunction

    // The second pattern is the complement of the first. Both leave adapt_run at 0, because it starts solving.
    function automatic reg [31:0] register_pattern(input [15:0] register_number, input integer pass);
        reg [31:0] pattern;
        begin
            pattern = 32'h5AC3_3CA5 ^ {4{register_number[7:0]}};
            if (pass != 0) begin
                pattern = ~pattern;
            end
            if (register_number == REGISTER_CONTROL) begin
                pattern[0] = 1'b0;
            end
            register_pattern = pattern;
        end
    endfunction

    // reset values, patterns and adapt_run, then the solver settings
    task automatic check_register_patterns;
        integer first;
        integer pass;
        integer number;
        integer offset;
        integer commands;
        reg [15:0] register_number;
        reg [31:0] value;
        begin
            for (pass = 0; pass < 3; pass = pass + 1) begin
                offset = 0;
                if (pass == 0) begin
                    add_command(OPCODE_READ, REGISTER_ID, 32'd0);
                    add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
                    offset = 2;
                end
                for (number = 0; number < PATTERN_REGISTERS; number = number + 1) begin
                    add_command(OPCODE_READ, pattern_register(number), 32'd0);
                end
                if (pass < 2) begin
                    for (number = 0; number < PATTERN_REGISTERS; number = number + 1) begin
                        register_number = pattern_register(number);
                        add_command(OPCODE_WRITE, register_number, register_pattern(register_number, pass));
                    end
                end else begin
                    // a restore ends the solve that adapt_run started
                    add_command(OPCODE_WRITE, REGISTER_CONTROL, 32'hFFFF_FFF1);
                    add_command(OPCODE_READ, REGISTER_CONTROL, 32'd0);
                    add_command(OPCODE_WRITE, REGISTER_CONTROL, 32'd0);
                    add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd2);
                    add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
                    add_solver_settings;
                end
                commands = packet_commands;
                transact(commands, first);

                if (pass == 0) begin
                    expect_response(first, OPCODE_READ, REGISTER_ID, 8'h00, 32'h4352_4B01, 1'b1);
                    expect_response(first + 1, OPCODE_READ, REGISTER_STATUS, 8'h00, 32'h0000_0010, 1'b1);
                end
                for (number = 0; number < PATTERN_REGISTERS; number = number + 1) begin
                    register_number = pattern_register(number);
                    value = pass == 0 ? register_reset_value(register_number)
                                      : register_pattern(register_number, pass - 1) & register_mask(register_number);
                    expect_response(first + offset + number, OPCODE_READ, register_number, 8'h00, value, 1'b1);
                end
                offset = offset + PATTERN_REGISTERS;
                if (pass < 2) begin
                    for (number = 0; number < PATTERN_REGISTERS; number = number + 1) begin
                        register_number = pattern_register(number);
                        expect_response(first + offset + number, OPCODE_WRITE, register_number, 8'h00,
                                        register_pattern(register_number, pass), 1'b1);
                    end
                end else begin
                    expect_response(first + offset, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, 32'hFFFF_FFF1, 1'b1);
                    expect_response(first + offset + 1, OPCODE_READ, REGISTER_CONTROL, 8'h00, 32'h0000_0011, 1'b1);
                    expect_response(first + offset + 2, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, 32'd0, 1'b1);
                    expect_response(first + offset + 3, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd2, 1'b1);
                    expect_response(first + offset + 4, OPCODE_READ, REGISTER_STATUS, 8'h00, 32'd0, 1'b0);
                    value = response_data_of(first + offset + 4);
                    if (value[0]) begin
                        fail("STATUS shows a solve running after a restore with adapt_run cleared");
                    end
                    expect_solver_settings(first + offset + 5);
                end
            end
        end
    endtask

    // In shift the adc domain and the fifo read side take their edges from core_clk rising edges, so an adc_rst_n
    // release 3 ns after a rising edge and one 3 ns after the falling edge that follows must start them at the same
    // edge. Each trial clears FLAGS with the fifo held in reset, releases it at a cycle swept against the FLAGS read
    // that follows, and needs the read to show an overflow exactly when the release in the other half cycle does.
    localparam integer RELEASE_FIRST = 198;
    localparam integer RELEASE_STEPS = 6;

    task automatic check_release_phase;
        integer first;
        integer trial;
        integer release_cycle;
        reg [31:0] value;
        reg seen [0:25];
        begin
            adc_rst_n = 1'b0;
            for (trial = 0; trial < 2 * RELEASE_STEPS; trial = trial + 1) begin
                add_command(OPCODE_WRITE, REGISTER_FLAGS, 32'h0000_00FF);
                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
            end
            first = response_count;
            send_register_packet;
            for (trial = 0; trial < 2 * RELEASE_STEPS; trial = trial + 1) begin
                while (response_count <= first + 2 * trial) begin
                    @(cycle_done);
                end
                release_cycle = response_cycle[first + 2 * trial] + RELEASE_FIRST + trial / 2;
                wait_epoch_cycle(release_cycle);
                #(trial % 2 == 0 ? 3.0 : 0.5 * period_ns + 3.0);
                adc_rst_n = 1'b1;
                while (response_count <= first + 2 * trial + 1) begin
                    @(cycle_done);
                end
                adc_rst_n = 1'b0;
                value = response_data_of(first + 2 * trial + 1);
                seen[trial] = value[0];
                $display("adc_rst_n released %0.0f ns after the edge of cycle %0d, %0d cycles before the FLAGS response: FLAGS %h",
                         trial % 2 == 0 ? 3.0 : 0.5 * period_ns + 3.0, release_cycle,
                         response_cycle[first + 2 * trial + 1] - release_cycle, value);
                if (trial % 2 == 1 && seen[trial] != seen[trial - 1]) begin
                    fail($sformatf("in scan_mode an adc_rst_n release after the falling edge of cycle %0d shows overflow %0d, one before it %0d",
                                   release_cycle, seen[trial], seen[trial - 1]));
                end
            end
            adc_rst_n = 1'b1;
            if (!seen[0] || seen[2 * RELEASE_STEPS - 1]) begin
                fail("the adc_rst_n releases swept do not straddle the overflow of the FLAGS read");
            end
        end
    endtask

    // spectral inversion: cycle of the response to CONTROL write number `count` (from 0) since the run began
    task automatic wait_control_write(input integer count, output integer seen_cycle);
        integer number;
        integer writes;
        reg [63:0] word;
        begin
            number = 0;
            writes = 0;
            seen_cycle = -1;
            while (seen_cycle < 0) begin
                @(cycle_done);
                while (seen_cycle < 0 && number < response_count && number < RESPONSES) begin
                    word = response_word[number];
                    if (word[63:56] == OPCODE_WRITE && word[55:40] == REGISTER_CONTROL) begin
                        if (writes == count) begin
                            seen_cycle = response_cycle[number];
                        end
                        writes = writes + 1;
                    end
                    number = number + 1;
                end
            end
        end
    endtask

    // a latency search after each of the first three CONTROL writes (set, clear, set)
    integer searches_after_writes;

    task automatic measure_latency_after_writes;
        integer seen_cycle;
        integer searches;
        integer write;
        begin
            for (write = 0; write < 3; write = write + 1) begin
                wait_control_write(write, seen_cycle);
                searches = latency_searches;
                measure_epoch_cycle = seen_cycle;
                wait_epoch_cycle(seen_cycle + SEARCH_START + SEARCH_LENGTH);
                if (latency_searches > searches) begin
                    searches_after_writes = searches_after_writes + 1;
                end
            end
        end
    endtask

    // dac_clk periods from the first epoch cycle to the clear, with the bit set throughout
    reg throughput_checked;

    task automatic check_throughput_inverted;
        integer seen_cycle;
        integer cycles;
        integer edges;
        begin
            wait_epoch_cycle(0);
            start_throughput;
            wait_control_write(1, seen_cycle);
            cycles = run_cycle - throughput_start;
            edges = dac_rising_edges - throughput_edges_start;
            $display("spectral_invert set: %0d cycles, %0d dac_clk periods, %0.4f cycles per symbol", cycles, edges,
                     edges > 0 ? 4.0 * $itor(cycles) / $itor(edges) : 0.0);
            if (cycles < 20000) begin
                fail($sformatf("throughput measured over %0d cycles only", cycles));
            end else if (cycles - 2 * edges > 2 || 2 * edges - cycles > 2) begin
                fail($sformatf("%0d dac_clk periods in %0d cycles with spectral_invert set, not 8 cycles a symbol", edges, cycles));
            end
            throughput_checked = 1'b1;
        end
    endtask

    // values of the CONTROL reads in response order
    task automatic check_control_reads(input [31:0] first_value, input [31:0] second_value, input [31:0] third_value,
                                       input [31:0] fourth_value, input [31:0] fifth_value);
        reg [31:0] wanted [0:4];
        integer number;
        integer reads;
        begin
            wanted[0] = first_value;
            wanted[1] = second_value;
            wanted[2] = third_value;
            wanted[3] = fourth_value;
            wanted[4] = fifth_value;
            reads = 0;
            for (number = 0; number < response_count && number < RESPONSES; number = number + 1) begin
                if (response_word[number][63:56] == OPCODE_READ && response_word[number][55:40] == REGISTER_CONTROL) begin
                    $display("CONTROL read at cycle %0d: %h", response_cycle[number], response_word[number][31:0]);
                    if (reads < 5 && response_word[number][31:0] !== wanted[reads]) begin
                        fail($sformatf("CONTROL read %0d at cycle %0d is %h, expected %h", reads, response_cycle[number],
                                       response_word[number][31:0], wanted[reads]));
                    end
                    reads = reads + 1;
                end
            end
            if (reads != 5) begin
                fail($sformatf("%0d CONTROL reads answered, 5 expected", reads));
            end
        end
    endtask

    // closed loop on the null stream, until target swaps and the lane window after the last
    task automatic closed_loop_adaptation(input integer target, input [31:0] control_extra);
        reg [31:0] value;
        integer first;
        real swap_ns;
        real second_ns;
        real before_db;
        real after_db;
        begin
            u_amplifier.mode = 1;
            // with adc_dco drifting, the whole-sample lag moves between solves, and every swap must then leave
            // the lanes within a cycle of the latency measured after reset
            align_strict = adc_ppm != 0.0;
            start_null_stream;
            if (control_extra != 32'd0) begin
                // the inverted lane file changes between its first two windows, so the write must land there
                add_command(OPCODE_WRITE, REGISTER_CONTROL, control_extra);
                transact(1, first);
                expect_response(first, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, control_extra, 1'b1);
                if (response_cycle[first] < WINDOW_LENGTH || response_cycle[first] > WINDOW_PERIOD - 1024) begin
                    fail($sformatf("CONTROL written at cycle %0d, outside the gap after the first lane window",
                                   response_cycle[first]));
                end
                measure_epoch_cycle = WINDOW_PERIOD;
            end
            program_solver_settings;

            // adaptation starts once every interleaver branch carries data, so the residual before it is typical
            wait_epoch_cycle(52 * 208 * 32 + 2 * 6656);
            write_register(REGISTER_CONTROL, 32'h0000_0007 | control_extra, 8'h00);

            // first solve, then an adc reset before the next one
            solve_count_seen = 0;
            swap_ns = 0.0;
            while (solve_count_seen < 1 && run_cycle < cycle_limit - 200000) begin
                if (solve_count_seen == 0) begin
                    swap_ns = $realtime;
                end
                read_register(REGISTER_SOLVE_COUNT, solve_count_seen);
            end
            before_db = residual_mean(residual_origin_ns + $itor(52 * 208 * 32) * period_ns, swap_ns);
            arm_align(1);
            check_swap_latency;
            #(13.7);
            adc_rst_n = 1'b0;
            wait_cycles(30);
            #(5.2);
            adc_rst_n = 1'b1;
            $display("swap 1 seen at cycle %0d, adc reset after it", epoch_cycle);

            // more alternating solves, with the residual down from the third swap on
            second_ns = 0.0;
            while (solve_count_seen < target && run_cycle < cycle_limit - 200000) begin
                add_command(OPCODE_READ, REGISTER_SOLVE_COUNT, 32'd0);
                add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
                transact(3, first);
                value = response_data_of(first);
                if (value != solve_count_seen) begin
                    $display("swap %0d seen at cycle %0d, STATUS %h, FLAGS %h", value, epoch_cycle,
                             response_data_of(first + 1), response_data_of(first + 2));
                    arm_align(value);
                    if (value == 2) begin
                        fit_count = 0;
                        fit_window = align_window;
                    end
                end
                solve_count_seen = value;
                if (second_ns == 0.0 && solve_count_seen >= 3) begin
                    second_ns = $realtime;
                end
            end
            if (align_window >= 0) begin
                wait_epoch_cycle(align_window * WINDOW_PERIOD + WINDOW_LENGTH);
            end
            if (align_checked < solve_count_seen) begin
                fail($sformatf("the lanes were measured after %0d of %0d swaps", align_checked, solve_count_seen));
            end
            read_coefficient_state;
            $display("solves %0d, flags %h, status %h", solve_count_seen, flags_seen, status_seen);
            for (first = 0; first < fir_taps; first = first + 1) begin
                $display("FIR_TAP[%0d] %0d %0d", first, $signed(tap_seen[first][31:16]), $signed(tap_seen[first][15:0]));
            end
            for (first = 0; first < u_amplifier.residual_count; first = first + 8) begin
                $display("residual %0.1f dB at cycle %0.0f, best fit %0d/32 sample from the reset alignment, drive peak %0.2f of full scale",
                         u_amplifier.residual_db[first], u_amplifier.residual_time[first] / period_ns,
                         u_amplifier.residual_shift[first], $sqrt(u_amplifier.residual_peak[first]));
            end
            if (solve_count_seen < target) begin
                fail($sformatf("%0d solves swapped in, %0d expected", solve_count_seen, target));
            end else begin
                after_db = residual_worst(second_ns, $realtime);
                $display("residual %0.1f dB before the first swap; from the third swap on %0.1f dB in the worst window, %0.1f dB in the worst block",
                         before_db, after_db, residual_worst_block(second_ns, $realtime));
                if (after_db > before_db - 4.0) begin
                    fail("the residual did not fall by 4 dB and stay there");
                end
            end
        end
    endtask

    task automatic run_test;
        reg [31:0] value;
        reg [31:0] status_before;
        reg [31:0] lag_first;
        reg [31:0] lag_second;
        reg [31:0] delay_value;
        reg [31:0] power_floor;
        integer first;
        integer attempt;
        integer target;
        real swap_ns;
        real second_ns;
        real before_db;
        real after_db;
        real slip;
        integer underflow_first;
        integer underflow_second;
        integer underflow_third;
        integer overflow_cycle;
        integer pair_cycle;
        begin
            if (test == "workload") begin
                cycle_limit = 400000;
                u_amplifier.mode = 1;
                fork
                    begin
                        wait_epoch_cycle(0);
                        start_throughput;
                    end
                join_none
                run_file_epochs("workload", 0);
                print_throughput;
                print_latency;
                check_response_rules;

            end else if (test == "core_reset" || test == "reset_phases" || test == "transport_faults") begin
                cycle_limit = 400000;
                u_amplifier.mode = 1;
                run_file_epochs(test, 0);
                print_latency;
                check_response_rules;

            end else if (test == "adc_reset") begin
                cycle_limit = 400000;
                u_amplifier.mode = 1;
                run_file_epochs(test, 20000);
                print_latency;
                check_response_rules;

            end else if (test == "spectral_toggle") begin
                // Commands leave the packet ring at fixed byte slots, so a CONTROL write always executes at phase 7,
                // the only phase of a sample that the ports can reach. The first negated sample enters the FIR 4
                // cycles after the write, and its main response reaches the lanes 63 cycles later. Comparing every
                // lane word with the model checks that boundary for the set and for the clear.
                cycle_limit = 3200000;
                u_amplifier.mode = 1;
                searches_after_writes = 0;
                throughput_checked = 1'b0;
                fork
                    measure_latency_after_writes;
                    check_throughput_inverted;
                join_none
                // adc reset at the cycle of the stimulus file, with the bit set
                run_file_epochs(test, 57280);
                print_latency;
                if (!throughput_checked) begin
                    fail("the throughput with spectral_invert set was not measured");
                end
                if (searches_after_writes != 3) begin
                    fail($sformatf("the latency was measured after %0d of 3 CONTROL writes", searches_after_writes));
                end

                // set with bits 7:5, cleared, set, after the adc reset, after the core reset
                check_control_reads(SPECTRAL_INVERT, 32'd0, SPECTRAL_INVERT, SPECTRAL_INVERT, 32'd0);

                // closed loop with the bit set, from a core reset, stopped after the lanes of the third swap
                assert_core_reset(3.1);
                check_reset_outputs;
                residual_origin_ns = $realtime;
                null_inverted = 1'b1;
                closed_loop_adaptation(3, SPECTRAL_INVERT);
                check_response_rules;

            end else if (test == "registers") begin
                cycle_limit = 1200000;
                u_amplifier.mode = 1;
                // adc locked to the sample rate here, so that the fifo does not drift between the two solves compared
                set_adc_drift(0.0);
                start_null_stream;
                check_register_patterns;

                // stalled status stream: four responses are held, the rest dropped and counted
                status_ready_level = 1'b0;
                add_command(OPCODE_READ, REGISTER_ID, 32'd0);
                add_command(OPCODE_READ, REGISTER_CONTROL, 32'd0);
                add_command(OPCODE_READ, REGISTER_LOOP_DELAY, 32'd0);
                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
                add_command(OPCODE_READ, REGISTER_SOLVE_COUNT, 32'd0);
                add_command(OPCODE_READ, REGISTER_ID, 32'd0);
                add_command(OPCODE_READ, REGISTER_CONTROL, 32'd0);
                add_command(OPCODE_WRITE, REGISTER_LOOP_DELAY, settings_file[0] - 1);
                first = response_count;
                send_register_packet;
                wait_cycles(3 * 6656);
                if (response_count != first) begin
                    fail("a response passed a stalled status stream");
                end
                status_ready_level = 1'b1;
                wait_cycles(100);
                if (response_count != first + 4) begin
                    fail($sformatf("%0d responses after the stall, the buffer holds 4", response_count - first));
                end
                expect_response(first, OPCODE_READ, REGISTER_ID, 8'h00, 32'h4352_4B01, 1'b1);
                expect_response(first + 1, OPCODE_READ, REGISTER_CONTROL, 8'h00, 32'd0, 1'b1);
                expect_response(first + 2, OPCODE_READ, REGISTER_LOOP_DELAY, 8'h00, settings_file[0], 1'b1);
                expect_response(first + 3, OPCODE_READ, REGISTER_FLAGS, 8'h00, 32'd0, 1'b0);
                add_command(OPCODE_READ, REGISTER_DROPPED, 32'd0);
                add_command(OPCODE_READ, REGISTER_LOOP_DELAY, 32'd0);
                transact(2, first);
                expect_response(first, OPCODE_READ, REGISTER_DROPPED, 8'h00, 32'd4, 1'b1);
                expect_response(first + 1, OPCODE_READ, REGISTER_LOOP_DELAY, 8'h00, settings_file[0] - 1, 1'b1);

                // An adc reset between the two captures of a solve refuses it for its capture pair. The first capture
                // ends LOOP_DELAY + 512 samples after it begins, about 2,200 cycles, and the lag search that follows
                // takes at least 9 x 504 cycles, so a pulse 5,000 cycles after that begins falls between them. A solve
                // started before the settle point begins its first capture there, so the pulse is timed from the later
                // of the start and the settle point.
                add_command(OPCODE_WRITE, REGISTER_FLAGS, 32'h0000_00FF);
                add_command(OPCODE_WRITE, REGISTER_CONTROL, 32'h0000_0006);
                add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
                add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd1);
                transact(4, first);
                status_before = response_data_of(first + 2);
                expect_response(first + 3, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd1, 1'b1);
                pair_cycle = response_cycle[first + 3];
                if (pair_cycle < SETTLE_CYCLE) begin
                    pair_cycle = SETTLE_CYCLE;
                end
                wait_epoch_cycle(pair_cycle + PAIR_RESET_CYCLES);
                #(3.3);
                adc_rst_n = 1'b0;
                wait_cycles(40);
                #(2.1);
                adc_rst_n = 1'b1;
                wait_solver_result(600000, value, flags_seen);
                $display("adc reset between the captures of a solve: FLAGS %h, STATUS %h", flags_seen, value);
                if (flags_seen[7:2] != FLAG_CAPTURE_BAD[7:2]) begin
                    fail($sformatf("a solve with an adc reset between its captures ended with FLAGS %h", flags_seen));
                end
                read_coefficient_state;
                check_impulse_taps;
                if (solve_count_seen != 0 || status_seen[4:2] != status_before[4:2]) begin
                    fail($sformatf("a solve refused for its capture pair moved SOLVE_COUNT to %0d or STATUS to %h",
                                   solve_count_seen, status_seen));
                end

                // adc_dco 2% fast overflows the fifo within about 1,000 cycles; back at the sample rate the next
                // solve's captures must be good
                set_adc_drift(-20000.0);
                wait_cycles(4000);
                set_adc_drift(0.0);
                wait_cycles(200);
                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
                add_command(OPCODE_WRITE, REGISTER_FLAGS, 32'h0000_00FF);
                add_command(OPCODE_WRITE, REGISTER_CONTROL, 32'h0000_0006);
                transact(3, first);
                value = response_data_of(first);
                if (!value[0]) begin
                    fail($sformatf("FLAGS %h after adc_dco ran 2%% fast shows no overflow", value));
                end
                expect_response(first + 2, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, 32'h0000_0006, 1'b1);

                // a start while the solver runs is refused, a threshold written meanwhile waits for the next solve
                add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd1);
                add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd1);
                add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
                add_command(OPCODE_WRITE, REGISTER_LOOP_DELAY, settings_file[0] + 1);
                add_command(OPCODE_READ, REGISTER_LOOP_DELAY, 32'd0);
                add_command(OPCODE_WRITE, REGISTER_STATUS, 32'd0);
                add_command(OPCODE_WRITE, REGISTER_SOLVE_COUNT, 32'd5);
                add_command(8'h07, REGISTER_CONTROL, 32'd0);
                add_command(OPCODE_READ, 16'h0015, 32'd0);
                add_command(OPCODE_READ, REGISTER_FIR_TAP + fir_taps, 32'd0);
                add_command(OPCODE_READ, REGISTER_COMMAND, 32'd0);
                transact(11, first);
                expect_response(first, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd1, 1'b1);
                expect_response(first + 1, OPCODE_WRITE, REGISTER_COMMAND, 8'h03, 32'd1, 1'b1);
                value = response_data_of(first + 2);
                if (!value[0]) begin
                    fail("STATUS shows no solve running after a start");
                end
                expect_response(first + 3, OPCODE_WRITE, REGISTER_LOOP_DELAY, 8'h00, settings_file[0] + 1, 1'b1);
                expect_response(first + 4, OPCODE_READ, REGISTER_LOOP_DELAY, 8'h00, settings_file[0] + 1, 1'b1);
                expect_response(first + 5, OPCODE_WRITE, REGISTER_STATUS, 8'h02, 32'd0, 1'b1);
                expect_response(first + 6, OPCODE_WRITE, REGISTER_SOLVE_COUNT, 8'h02, 32'd5, 1'b1);
                expect_response(first + 7, 8'h07, REGISTER_CONTROL, 8'h01, 32'd0, 1'b0);
                expect_response(first + 8, OPCODE_READ, 16'h0015, 8'h02, 32'd0, 1'b0);
                expect_response(first + 9, OPCODE_READ, REGISTER_FIR_TAP + fir_taps, 8'h02, 32'd0, 1'b0);
                expect_response(first + 10, OPCODE_READ, REGISTER_COMMAND, 8'h02, 32'd0, 1'b0);
                wait_solver_result(600000, lag_first, value);
                if (value[7:2] != 6'd0) begin
                    fail($sformatf("the first solve after an overflow ended with FLAGS %h", value));
                end

                // The second solve uses a LOOP_DELAY two samples above the first, so its lag is two less. Its pivot
                // floor lies just below the loaded unit diagonal, which only the first pivot reaches, so it is refused
                // and leaves the taps of the first solve in place while they are checked.
                add_command(OPCODE_WRITE, REGISTER_FLAGS, 32'h0000_00FF);
                add_command(OPCODE_WRITE, REGISTER_PIVOT_MIN_LINEAR, 32'hFFFF_FFFF);
                add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd1);
                transact(3, first);
                expect_response(first + 2, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd1, 1'b1);
                check_swap_latency;
                if (solve_count_seen != 1) begin
                    fail($sformatf("SOLVE_COUNT %0d after the first solve, flags %h", solve_count_seen, flags_seen));
                end
                wait_solver_result(600000, lag_second, value);
                $display("lag %0d with LOOP_DELAY %0d, %0d with %0d", $signed(lag_first[15:8]), settings_file[0] - 1,
                         $signed(lag_second[15:8]), settings_file[0] + 1);
                if ($signed(lag_second[15:8]) - $signed(lag_first[15:8]) != -2) begin
                    fail("a LOOP_DELAY written during a solve did not take effect at the next solve");
                end
                if (value[7:2] != FLAG_REFUSED_PIVOT[7:2]) begin
                    fail($sformatf("FLAGS %h after a solve under a pivot floor of all ones", value));
                end

                // a restore during a solve ends it with the reset coefficients
                add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd1);
                add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd2);
                add_command(OPCODE_READ, REGISTER_SOLVE_COUNT, 32'd0);
                transact(3, first);
                expect_response(first, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd1, 1'b1);
                expect_response(first + 1, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd2, 1'b1);
                wait_solver_idle(600000, value);
                read_coefficient_state;
                check_impulse_taps;
                if (!status_seen[4]) begin
                    fail("the predistorter is not in bypass after a restore");
                end
                if (solve_count_seen != response_data_of(first + 2)) begin
                    fail("a solve ended by a restore swapped its result in");
                end
                if (solve_count_seen != 1) begin
                    fail($sformatf("SOLVE_COUNT %0d after one solve swapped in", solve_count_seen));
                end

                // Fixed feedback codes give a feedback power of exactly 512 (I^2 + Q^2), which passes a floor of
                // that value and fails one above it. A correlation floor above any peak ends the solve after that.
                u_amplifier.fixed_i = 1365;
                u_amplifier.fixed_q = -1366;
                u_amplifier.mode = 3;
                power_floor = CAPTURE_LENGTH * (u_amplifier.fixed_i * u_amplifier.fixed_i + u_amplifier.fixed_q * u_amplifier.fixed_q);
                for (attempt = 0; attempt < 2; attempt = attempt + 1) begin
                    add_command(OPCODE_WRITE, REGISTER_FLAGS, 32'h0000_00FF);
                    add_command(OPCODE_WRITE, REGISTER_FEEDBACK_POWER_MIN, power_floor + attempt);
                    add_command(OPCODE_WRITE, REGISTER_CORRELATION_MIN, 32'hFFFF_FFFF);
                    add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd1);
                    transact(4, first);
                    expect_response(first + 3, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd1, 1'b1);
                    wait_solver_result(600000, status_before, value);
                    $display("feedback power floor %0d: FLAGS %h", power_floor + attempt, value);
                    if (value[7:2] != (attempt == 0 ? FLAG_REFUSED_CORRELATION[7:2] : FLAG_REFUSED_POWER[7:2])) begin
                        fail($sformatf("fixed feedback codes of power %0d against a floor of %0d end with FLAGS %h",
                                       power_floor, power_floor + attempt, value));
                    end
                end
                print_latency;
                check_response_rules;

            end else if (test == "adaptation") begin
                cycle_limit = 3000000;
                closed_loop_adaptation(5, 32'd0);
                print_latency;
                check_response_rules;

            end else if (test == "dead_feedback") begin
                cycle_limit = 800000;
                u_amplifier.mode = 2;
                start_null_stream;
                program_solver_settings;
                read_coefficient_state;
                status_before = status_seen;
                for (attempt = 0; attempt < 2; attempt = attempt + 1) begin
                    add_command(OPCODE_WRITE, REGISTER_FLAGS, 32'h0000_00FF);
                    add_command(OPCODE_WRITE, REGISTER_CONTROL, attempt % 2 == 0 ? 32'h0000_0006 : 32'h0000_000E);
                    add_command(OPCODE_WRITE, REGISTER_COMMAND, 32'd1);
                    transact(3, first);
                    expect_response(first, OPCODE_WRITE, REGISTER_FLAGS, 8'h00, 32'h0000_00FF, 1'b1);
                    expect_response(first + 1, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, attempt % 2 == 0 ? 32'h0000_0006 : 32'h0000_000E, 1'b1);
                    expect_response(first + 2, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd1, 1'b1);
                    target = run_cycle + 600000;
                    status_seen = 32'd1;
                    while (status_seen[0] && run_cycle < target) begin
                        read_coefficient_state;
                    end
                    if (status_seen[0]) begin
                        fail("the solver is still busy after 600000 cycles");
                    end
                    $display("solve %0d on noise: FLAGS %h, STATUS %h, SOLVE_COUNT %0d", attempt, flags_seen, status_seen, solve_count_seen);
                    if (flags_seen[4:2] == 3'b000) begin
                        fail($sformatf("solve %0d on a dead feedback path was not refused, flags %h", attempt, flags_seen));
                    end
                    if (solve_count_seen != 0) begin
                        fail("SOLVE_COUNT moved on a dead feedback path");
                    end
                    check_impulse_taps;
                    if (status_seen[4:2] != status_before[4:2]) begin
                        fail($sformatf("bank, page or bypass moved: STATUS %h, before %h", status_seen, status_before));
                    end
                end
                print_latency;
                check_response_rules;

            end else if (test == "adc_fifo") begin
                // slow adc: the time from a fill of half the fifo to an underflow is the reference
                cycle_limit = 400000;
                u_amplifier.mode = 1;
                slip = 1.0e6 / (adc_ppm < 0.0 ? -adc_ppm : adc_ppm) * 4.0;
                set_adc_drift(adc_ppm);
                start_null_stream;
                poll_flag(1, 400000, underflow_first);
                poll_flag(1, 400000, underflow_second);
                $display("underflow at cycle %0d after reset, then %0d cycles later", underflow_first, underflow_second - underflow_first);

                // fast adc until an overflow, then slow again: the time to the next underflow shows the fill it left
                set_adc_drift(-adc_ppm);
                poll_flag(0, 400000, overflow_cycle);
                set_adc_drift(adc_ppm);
                poll_flag(1, 400000, underflow_third);
                $display("overflow at cycle %0d, underflow %0d cycles later; one word of drift is %0.0f cycles",
                         overflow_cycle, underflow_third - overflow_cycle, slip);
                // reads start at half full (4 words), so each underflow comes about 4 words of drift later
                if (underflow_first < 0 || underflow_second < 0 || overflow_cycle < 0 || underflow_third < 0) begin
                    fail("an overflow or underflow did not show in FLAGS");
                end else begin
                    if ($itor(underflow_first) < 3.0 * slip || $itor(underflow_first) > 5.0 * slip) begin
                        fail("after reset the fifo did not start reading at half full");
                    end
                    if ($itor(underflow_second - underflow_first) < 3.0 * slip || $itor(underflow_second - underflow_first) > 5.0 * slip) begin
                        fail("after an underflow the fifo did not wait for half full");
                    end
                    if ($itor(underflow_third - overflow_cycle) < 3.0 * slip || $itor(underflow_third - overflow_cycle) > 5.5 * slip) begin
                        fail("after an overflow the fifo did not resume reading from about half full");
                    end
                end
                while (response_count < poll_expected) begin
                    @(cycle_done);
                end
                print_latency;
                check_response_rules;

            end else if (test == "scan_mode") begin
                // adc_dco is held still, so the fifo runs only if the adc domain takes core_clk
                cycle_limit = 60000;
                u_amplifier.mode = 0;
                start_null_stream;
                add_command(OPCODE_READ, REGISTER_ID, 32'd0);
                add_command(OPCODE_WRITE, REGISTER_LOOP_DELAY, 32'h0000_0123);
                add_command(OPCODE_READ, REGISTER_LOOP_DELAY, 32'd0);
                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
                transact(4, first);
                expect_response(first, OPCODE_READ, REGISTER_ID, 8'h00, 32'h4352_4B01, 1'b1);
                expect_response(first + 1, OPCODE_WRITE, REGISTER_LOOP_DELAY, 8'h00, 32'h0000_0123, 1'b1);
                expect_response(first + 2, OPCODE_READ, REGISTER_LOOP_DELAY, 8'h00, 32'h0000_0123, 1'b1);
                expect_response(first + 3, OPCODE_READ, REGISTER_FLAGS, 8'h00, 32'd0, 1'b0);
                value = response_data_of(first + 3);
                // one fifo write a cycle against one read a sample overflows
                if (!value[0]) begin
                    fail($sformatf("FLAGS %h in scan_mode shows no adc overflow", value));
                end

                // a core reset in mid traffic, then a register packet offered in the first cycle after it
                assert_core_reset(3.0);
                check_reset_outputs;
                release_core_reset(3);
                compare_ports = 1'b1;
                measure_epoch_cycle = 0;
                add_command(OPCODE_READ, REGISTER_LOOP_DELAY, 32'd0);
                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
                transact(2, first);
                expect_response(first, OPCODE_READ, REGISTER_LOOP_DELAY, 8'h00, 32'h0000_0010, 1'b1);
                value = response_data_of(first + 1);
                if (!value[0]) begin
                    fail($sformatf("FLAGS %h in scan_mode after a core reset shows no adc overflow", value));
                end
                wait_epoch_cycle(SEARCH_START + SEARCH_LENGTH);
                check_release_phase;
                print_latency;
                check_response_rules;

            end else begin
                fail({"unknown test ", test});
            end
        end
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);
        core_clk = 1'b0;
        adc_dco = 1'b0;
        core_rst_n = 1'b0;
        adc_rst_n = 1'b0;
        scan_mode = 1'b0;
        residual_origin_ns = 0.0;
        null_inverted = 1'b0;
        ts_in_data = 8'h00;
        ts_in_start = 1'b0;
        ts_in_valid = 1'b0;
        status_ready = 1'b0;
        status_ready_level = 1'b1;
        reference_data = 14'd0;
        reference_valid = 1'b0;
        release_edges = 0;
        release_delay = 2;
        reset_edges = 0;
        epoch_cycle = -2;
        run_cycle = 0;
        cycle_limit = 100000;
        ended = -2;
        errors = 0;
        compare_ports = 1'b0;
        file_epochs = 1'b0;
        null_stream = 1'b0;
        response_count = 0;
        response_shift = 64'd0;
        response_bytes = 0;
        latency_measured = 0;
        latency_searches = 0;
        tap_check = 1'b0;
        tap_check_window = -1;
        align_window = -1;
        align_swap = 0;
        align_samples = 0;
        align_checked = 0;
        align_strict = 1'b0;
        fit_window = -1;
        fit_count = 0;
        tap_samples = 0;
        previous_lane = 14'd0;
        measure_epoch_cycle = 1 << 30;
        dac_rising_edges = 0;
        throughput_start = 0;
        throughput_edges_start = 0;
        last_core_rise = 0.0;
        last_core_fall = 0.0;
        last_dac_edge = 0.0;
        shortest_dac_phase = 1.0e9;
        packet_commands = 0;
        poll_expected = 0;
        poll_next = 0;
        poll_ignore_until = -1;
        poll_clear_wanted = 1'b0;
        ts_file_position = 0;
        port_file_position = 0;
        port_epoch_base = 0;
        port_epoch_length = 0;
        port_epoch_end = 32'd0;
        for (index = 0; index <= 2 * SHIFT_RANGE; index = index + 1) begin
            shift_mismatch[index] = 0;
            shift_compared[index] = 0;
        end
        for (index = 0; index < TAP_SHIFTS; index = index + 1) begin
            tap_error[index] = 0.0;
        end

        period_ns = 11.614;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 11.614;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end

        // scan_mode is static, with core_clk at the 20 MHz of shift
        if (test == "scan_mode") begin
            scan_mode = 1'b1;
            period_ns = 50.0;
            release_delay = 0;
        end
        // 21.524476 MHz is a quarter of 86.097902 MHz to 0.03 ppm, so adc_dco runs at four core_clk periods
        // with its own phase unless +adc_ppm offsets it
        adc_ppm = 0.0;
        if (!$value$plusargs("adc_ppm=%f", adc_ppm)) begin
            adc_ppm = 0.0;
        end
        adc_period_ns = 4.0 * period_ns * (1.0 + 1.0e-6 * adc_ppm);
        $readmemh("tests/cases/latency.hex", latency_file);
        model_latency = latency_file[0];
        $readmemh("tests/cases/fir_taps.hex", taps_file);
        fir_taps = taps_file[0];

        fork
            forever begin
                #(period_ns / 2.0);
                core_clk = ~core_clk;
            end
            begin
                #(7.3);
                while (!scan_mode) begin
                    #(adc_period_ns / 2.0);
                    adc_dco = ~adc_dco;
                end
            end
        join_none

        // both resets held, the adc side released first
        #(200.0);
        adc_rst_n = 1'b1;
        run_test;
        finish_run;
    end

endmodule
