module exc_pa_model (
    input  wire        dac_clk,
    input  wire [13:0] dac_data,
    input  wire [13:0] reference_data,
    input  wire        reference_valid,
    input  wire        adc_dco,
    output reg  [11:0] adc_data
);

    localparam integer HISTORY = 64;
    localparam integer BLOCK = 256;
    localparam integer SHIFTS = 97;
    localparam real DAC_FULL_SCALE = 8192.0;

    // mode 0 silent, 1 amplifier, 2 dead coupler (noise only), 3 fixed codes
    integer mode;
    integer fixed_i;
    integer fixed_q;
    real loop_delay_ns;
    real echo_gain;
    real compression;
    real adc_gain;
    real noise_lsb;

    // reconstructed dac samples, with the expected uncorrected stream beside them
    real sample_time [0:HISTORY-1];
    real sample_i [0:HISTORY-1];
    real sample_q [0:HISTORY-1];
    real ideal_i [0:HISTORY-1];
    real ideal_q [0:HISTORY-1];
    reg  ideal_known [0:HISTORY-1];
    integer newest;
    integer sample_count;
    real lane_i;
    real lane_reference_i;
    reg  lane_reference_known;

    // adc timing
    real last_rise;
    real adc_period_ns;
    reg [11:0] word_i;
    reg [11:0] word_q;

    // residual against the uncorrected stream, one figure per block of adc samples
    // the correction may settle on another fractional delay, so the best of SHIFTS copies is taken
    real power_feedback;
    real power_ideal [0:SHIFTS-1];
    real cross_real [0:SHIFTS-1];
    real cross_imag [0:SHIFTS-1];
    real wanted_i [0:SHIFTS-1];
    real wanted_q [0:SHIFTS-1];
    integer block_count;
    reg block_clean;
    integer residual_count;
    real residual_db [0:1023];
    real residual_time [0:1023];
    real block_peak;
    real residual_peak [0:1023];
    integer residual_shift [0:1023];
    integer best_shift;

    integer index;

    initial begin
        mode = 0;
        fixed_i = 0;
        fixed_q = 0;
        loop_delay_ns = 168.0;
        echo_gain = 0.1;
        compression = 0.1;
        adc_gain = 0.25;
        noise_lsb = 2.0;
        newest = 0;
        sample_count = 0;
        lane_i = 0.0;
        lane_reference_i = 0.0;
        lane_reference_known = 1'b0;
        last_rise = 0.0;
        adc_period_ns = 46.458;
        word_i = 12'd0;
        word_q = 12'd0;
        adc_data = 12'd0;
        power_feedback = 0.0;
        clear_sums;
        block_count = 0;
        block_clean = 1'b1;
        block_peak = 0.0;
        residual_count = 0;
        for (index = 0; index < HISTORY; index = index + 1) begin
            sample_time[index] = -1.0e9;
            sample_i[index] = 0.0;
            sample_q[index] = 0.0;
            ideal_i[index] = 0.0;
            ideal_q[index] = 0.0;
            ideal_known[index] = 1'b0;
        end
    end

    task automatic clear_sums;
        integer shift;
        begin
            for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
                power_ideal[shift] = 0.0;
                cross_real[shift] = 0.0;
                cross_imag[shift] = 0.0;
            end
        end
    endtask

    // the uncorrected stream at when + shift * period / 32, for every shift, in one pass over the history
    task automatic ideal_copies(input real when, output reg known);
        integer shift;
        integer earlier;
        integer later;
        integer step;
        real moment;
        real share;
        begin
            known = 1'b1;
            later = newest;
            earlier = (later + HISTORY - 1) % HISTORY;
            for (step = 0; step < HISTORY - 2 && sample_time[earlier] > when - 1.5 * adc_period_ns; step = step + 1) begin
                later = earlier;
                earlier = (later + HISTORY - 1) % HISTORY;
            end
            for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
                moment = when + $itor(shift - SHIFTS / 2) * adc_period_ns / 32.0;
                while (later != newest && sample_time[later] <= moment) begin
                    earlier = later;
                    later = (later + 1) % HISTORY;
                end
                if (sample_time[earlier] > moment || sample_time[later] <= moment) begin
                    known = 1'b0;
                    wanted_i[shift] = 0.0;
                    wanted_q[shift] = 0.0;
                end else begin
                    share = (moment - sample_time[earlier]) / (sample_time[later] - sample_time[earlier]);
                    wanted_i[shift] = ideal_i[earlier] + share * (ideal_i[later] - ideal_i[earlier]);
                    wanted_q[shift] = ideal_q[earlier] + share * (ideal_q[later] - ideal_q[earlier]);
                    known = known & ideal_known[earlier] & ideal_known[later];
                end
            end
        end
    endtask

    function real signed_lane(input [13:0] word);
        signed_lane = $itor($signed(word));
    endfunction

    // dac: I at the rising edge of dac_clk, Q at the falling edge
    always @(posedge dac_clk) begin
        lane_i = signed_lane(dac_data);
        lane_reference_i = signed_lane(reference_data);
        lane_reference_known = reference_valid;
    end

    always @(negedge dac_clk) begin
        newest = (newest + 1) % HISTORY;
        sample_time[newest] = $realtime;
        sample_i[newest] = lane_i;
        sample_q[newest] = signed_lane(dac_data);
        ideal_i[newest] = lane_reference_i;
        ideal_q[newest] = signed_lane(reference_data);
        ideal_known[newest] = lane_reference_known & reference_valid;
        sample_count = sample_count + 1;
    end

    // the analog output between dac samples is taken as a straight line
    task automatic analog_at(input real when, output real value_i, output real value_q, output reg known);
        integer later;
        integer earlier;
        integer step;
        real share;
        begin
            value_i = 0.0;
            value_q = 0.0;
            known = 1'b0;
            later = newest;
            for (step = 0; step < HISTORY - 2 && !known; step = step + 1) begin
                earlier = (later + HISTORY - 1) % HISTORY;
                if (sample_time[earlier] <= when && sample_time[later] > when) begin
                    share = (when - sample_time[earlier]) / (sample_time[later] - sample_time[earlier]);
                    value_i = sample_i[earlier] + share * (sample_i[later] - sample_i[earlier]);
                    value_q = sample_q[earlier] + share * (sample_q[later] - sample_q[earlier]);
                    known = 1'b1;
                end
                later = earlier;
            end
        end
    endtask

    function real gaussian(input integer dummy);
        integer count;
        real sum;
        begin
            sum = 0.0;
            for (count = 0; count < 4; count = count + 1) begin
                sum = sum + $itor($urandom % 65536) / 65536.0 - 0.5;
            end
            gaussian = sum / 0.57735;
        end
    endfunction

    function [11:0] adc_code(input real value);
        integer rounded;
        begin
            rounded = $rtoi(value + (value < 0.0 ? -0.5 : 0.5));
            if (rounded > 2047) begin
                rounded = 2047;
            end
            if (rounded < -2048) begin
                rounded = -2048;
            end
            adc_code = rounded[11:0];
        end
    endfunction

    // one feedback sample for the rising edge half a period ahead
    task automatic next_sample;
        real when;
        real direct_i;
        real direct_q;
        real echo_i;
        real echo_q;
        real drive_i;
        real drive_q;
        real level;
        real out_i;
        real out_q;
        reg  known_direct;
        reg  known_echo;
        reg  known_ideal;
        real feedback_i;
        real feedback_q;
        real share;
        real best;
        integer shift;
        begin
            when = $realtime + 0.5 * adc_period_ns - loop_delay_ns;
            analog_at(when, direct_i, direct_q, known_direct);
            analog_at(when - adc_period_ns, echo_i, echo_q, known_echo);
            known_ideal = 1'b0;
            if (mode == 1) begin
                ideal_copies(when, known_ideal);
            end
            drive_i = direct_i + echo_gain * echo_i;
            drive_q = direct_q + echo_gain * echo_q;
            level = (drive_i * drive_i + drive_q * drive_q) / (DAC_FULL_SCALE * DAC_FULL_SCALE);
            if (level > block_peak) begin
                block_peak = level;
            end
            out_i = drive_i * (1.0 - compression * level);
            out_q = drive_q * (1.0 - compression * level);
            if (mode == 1) begin
                word_i = adc_code(adc_gain * out_i);
                word_q = adc_code(adc_gain * out_q);
            end else if (mode == 2) begin
                word_i = adc_code(noise_lsb * gaussian(0));
                word_q = adc_code(noise_lsb * gaussian(1));
            end else if (mode == 3) begin
                word_i = fixed_i[11:0];
                word_q = fixed_q[11:0];
            end else begin
                word_i = 12'd0;
                word_q = 12'd0;
            end

            // residual of the feedback against a scaled copy of the uncorrected stream
            feedback_i = $itor($signed(word_i));
            feedback_q = $itor($signed(word_q));
            if (!(known_direct && known_echo && known_ideal)) begin
                block_clean = 1'b0;
            end
            if (known_ideal) begin
                power_feedback = power_feedback + feedback_i * feedback_i + feedback_q * feedback_q;
                for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
                    power_ideal[shift] = power_ideal[shift] + wanted_i[shift] * wanted_i[shift] + wanted_q[shift] * wanted_q[shift];
                    cross_real[shift] = cross_real[shift] + feedback_i * wanted_i[shift] + feedback_q * wanted_q[shift];
                    cross_imag[shift] = cross_imag[shift] + feedback_q * wanted_i[shift] - feedback_i * wanted_q[shift];
                end
            end
            block_count = block_count + 1;
            if (block_count == BLOCK) begin
                best = 0.0;
                best_shift = 0;
                for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
                    if (power_ideal[shift] > 0.0 && power_feedback > 0.0) begin
                        share = (cross_real[shift] * cross_real[shift] + cross_imag[shift] * cross_imag[shift])
                                / (power_feedback * power_ideal[shift]);
                        if (share > best) begin
                            best = share;
                            best_shift = shift - SHIFTS / 2;
                        end
                    end
                end
                if (block_clean && best > 0.0 && residual_count < 1024) begin
                    residual_db[residual_count] = 10.0 * $log10(1.0 - best + 1.0e-12);
                    residual_time[residual_count] = $realtime;
                    residual_peak[residual_count] = block_peak;
                    residual_shift[residual_count] = best_shift;
                    residual_count = residual_count + 1;
                end
                power_feedback = 0.0;
                clear_sums;
                block_count = 0;
                block_clean = 1'b1;
                block_peak = 0.0;
            end
        end
    endtask

    // lanes are centre aligned: each word changes a quarter period after its edge
    always @(posedge adc_dco) begin
        if (last_rise > 0.0) begin
            adc_period_ns = $realtime - last_rise;
        end
        last_rise = $realtime;
        #(0.25 * adc_period_ns);
        adc_data = word_q;
    end

    always @(negedge adc_dco) begin
        next_sample;
        #(0.25 * adc_period_ns);
        adc_data = word_i;
    end

endmodule
