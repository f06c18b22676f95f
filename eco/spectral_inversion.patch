diff --git a/design.json b/design.json
index 43fa27c..2672ef1 100644
--- a/design.json
+++ b/design.json
@@ -23,6 +23,7 @@
     "rtl/exc_solver.v",
     "rtl/exc_solver_extract.v",
     "rtl/exc_solver_mac.v",
+    "rtl/exc_spectral_invert.v",
     "rtl/exc_sram_1024x8.v",
     "rtl/exc_sram_512x32.v",
     "rtl/exc_status_output.v",
@@ -82,7 +83,8 @@
       "+test=dead_feedback",
       "+test=adc_fifo +adc_ppm=800",
       "+test=scan_mode",
-      "+test=adaptation +adc_ppm=43"
+      "+test=adaptation +adc_ppm=43",
+      "+test=spectral_toggle"
     ]
   },
   "spec": null,
diff --git a/rtl/corncrake_exc.v b/rtl/corncrake_exc.v
index 2e66fde..9f5926e 100644
--- a/rtl/corncrake_exc.v
+++ b/rtl/corncrake_exc.v
@@ -171,6 +171,7 @@ module corncrake_exc #(
     wire        fir_swap_enable;
     wire        pd_swap_enable;
     wire        single_select;
+    wire        spectral_invert;
     wire        solve_request;
     wire        restore_request;
     wire [8:0]  loop_delay;
@@ -216,6 +217,7 @@ module corncrake_exc #(
         .fir_swap_enable                   (fir_swap_enable),
         .pd_swap_enable                    (pd_swap_enable),
         .single_select                     (single_select),
+        .spectral_invert                   (spectral_invert),
         .solve_request                     (solve_request),
         .restore_request                   (restore_request),
         .loop_delay                        (loop_delay),
@@ -340,6 +342,7 @@ module corncrake_exc #(
     wire        rrc_valid;
     wire [15:0] rrc_i;
     wire [15:0] rrc_q;
+    wire [15:0] fir_in_q;
     wire        fir_valid;
     wire [15:0] fir_i;
     wire [15:0] fir_q;
@@ -370,6 +373,14 @@ module corncrake_exc #(
         .out_q        (rrc_q)
     );
 
+    exc_spectral_invert u_spectral_invert (
+        .clock   (core_clk),
+        .reset_n (core_reset_n),
+        .invert  (spectral_invert),
+        .in_q    (rrc_q),
+        .out_q   (fir_in_q)
+    );
+
     exc_linear_fir #(
         .FIR_TAPS (FIR_TAPS)
     ) u_linear_fir (
@@ -377,7 +388,7 @@ module corncrake_exc #(
         .reset_n          (core_reset_n),
         .in_valid         (rrc_valid),
         .in_i             (rrc_i),
-        .in_q             (rrc_q),
+        .in_q             (fir_in_q),
         .out_valid        (fir_valid),
         .out_i            (fir_i),
         .out_q            (fir_q),
diff --git a/rtl/exc_reg_access.v b/rtl/exc_reg_access.v
index f8f9946..b3720bb 100644
--- a/rtl/exc_reg_access.v
+++ b/rtl/exc_reg_access.v
@@ -35,6 +35,7 @@ module exc_reg_access #(
     output wire        fir_swap_enable,
     output wire        pd_swap_enable,
     output wire        single_select,
+    output wire        spectral_invert,
     output reg         solve_request,
     output reg         restore_request,
     output reg  [8:0]  loop_delay,
@@ -95,7 +96,7 @@ module exc_reg_access #(
     localparam SELECT_REGISTER_PACKETS = 5'd20;
     localparam SELECT_FIR_TAP = 5'd21;
 
-    reg  [3:0]  control;
+    reg  [4:0]  control;
     reg  [7:0]  flags;
 
     wire [31:0] solve_count;
@@ -254,7 +255,7 @@ module exc_reg_access #(
 
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
-            control <= 4'd0;
+            control <= 5'd0;
             loop_delay <= LOOP_DELAY_RESET;
             feedback_power_min <= FEEDBACK_POWER_MIN_RESET;
             correlation_min <= CORRELATION_MIN_RESET;
@@ -270,7 +271,7 @@ module exc_reg_access #(
             solve_request <= write_command & command_data[0] & ~command_data[1];
             restore_request <= write_command & command_data[1];
             if (write_control)
-                control <= command_data[3:0];
+                control <= command_data[4:0];
             if (write_loop_delay)
                 loop_delay <= command_data[8:0];
             if (write_feedback_power_min)
@@ -296,6 +297,7 @@ module exc_reg_access #(
     assign fir_swap_enable = control[1];
     assign pd_swap_enable = control[2];
     assign single_select = control[3];
+    assign spectral_invert = control[4];
 
     // flags, a set pulse wins over a clear in the same cycle
     assign flag_set = {solver_flag_set, adc_underflow, adc_overflow};
@@ -389,7 +391,7 @@ module exc_reg_access #(
         case (request_select)
             SELECT_ECHO:                selected_value = request_data;
             SELECT_ID:                  selected_value = ID_VALUE;
-            SELECT_CONTROL:             selected_value = {28'd0, control};
+            SELECT_CONTROL:             selected_value = {27'd0, control};
             SELECT_STATUS:              selected_value = {solver_fraction, solver_lag, 3'd0, pd_bypass, pd_active_page, fir_active_bank, solver_problem, solver_busy};
             SELECT_FLAGS:               selected_value = {24'd0, flags};
             SELECT_LOOP_DELAY:          selected_value = {23'd0, loop_delay};
diff --git a/rtl/exc_spectral_invert.v b/rtl/exc_spectral_invert.v
new file mode 100644
index 0000000..08d0ffb
--- /dev/null
+++ b/rtl/exc_spectral_invert.v
@@ -0,0 +1,24 @@
+module exc_spectral_invert (
+    input  wire        clock,
+    input  wire        reset_n,
+    input  wire        invert,
+    input  wire [15:0] in_q,
+    output wire [15:0] out_q
+);
+
+    // copy of the control bit beside the filter, free-running, since the fir reads its input only in the
+    // cycle of in_valid and so sees each sample either wholly inverted or not
+    reg invert_sample;
+
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            invert_sample <= 1'b0;
+        end else begin
+            invert_sample <= invert;
+        end
+    end
+
+    // the filter's output lies within -32767 to 32767, so the negation cannot overflow
+    assign out_q = invert_sample ? 16'd0 - in_q : in_q;
+
+endmodule
diff --git a/tb/corncrake_exc_tb.v b/tb/corncrake_exc_tb.v
index 1cc4638..ddf9910 100644
--- a/tb/corncrake_exc_tb.v
+++ b/tb/corncrake_exc_tb.v
@@ -25,6 +25,7 @@ module corncrake_exc_tb;
     localparam [15:0] REGISTER_SOLVE_COUNT = 16'h000E;
     localparam [15:0] REGISTER_DROPPED = 16'h0013;
     localparam [15:0] REGISTER_FIR_TAP = 16'h0020;
+    localparam [31:0] SPECTRAL_INVERT = 32'h0000_0010;
     localparam [7:0] OPCODE_WRITE = 8'h01;
     localparam [7:0] OPCODE_READ = 8'h02;
     localparam [7:0] OPCODE_NONE = 8'hFF;
@@ -176,6 +177,10 @@ module corncrake_exc_tb;
     integer throughput_start;
     integer throughput_edges_start;
 
+    // time of the null stream's first cycle, from which the residual windows count
+    real residual_origin_ns;
+    reg  null_inverted;
+
     // port timing monitors
     realtime last_core_rise;
     realtime last_core_fall;
@@ -1114,7 +1119,11 @@ module corncrake_exc_tb;
     // a run whose stream is null packets only, so the lanes follow the windowed null stream file
     task automatic start_null_stream;
         begin
-            $readmemh("tests/cases/null_lanes.hex", lane_file);
+            if (null_inverted) begin
+                $readmemh("tests/cases/null_lanes_inverted.hex", lane_file);
+            end else begin
+                $readmemh("tests/cases/null_lanes.hex", lane_file);
+            end
             null_stream = 1'b1;
             file_epochs = 1'b0;
             status_ready_level = 1'b1;
@@ -1253,14 +1262,14 @@ module corncrake_exc_tb;
             sum = 0.0;
             for (number = 0; number <= u_amplifier.residual_count; number = number + 1) begin
                 if (number == u_amplifier.residual_count
-                    || $rtoi(u_amplifier.residual_time[number] / period_ns) / WINDOW_PERIOD != window) begin
+                    || $rtoi((u_amplifier.residual_time[number] - residual_origin_ns) / period_ns) / WINDOW_PERIOD != window) begin
                     if (count > 0 && sum / $itor(count) > worst) begin
                         worst = sum / $itor(count);
                     end
                     count = 0;
                     sum = 0.0;
                     if (number < u_amplifier.residual_count) begin
-                        window = $rtoi(u_amplifier.residual_time[number] / period_ns) / WINDOW_PERIOD;
+                        window = $rtoi((u_amplifier.residual_time[number] - residual_origin_ns) / period_ns) / WINDOW_PERIOD;
                     end
                 end
                 if (number < u_amplifier.residual_count && u_amplifier.residual_time[number] >= from_ns
@@ -1398,7 +1407,7 @@ module corncrake_exc_tb;
 
     function automatic reg [31:0] register_mask(input [15:0] register_number);
         if (register_number == REGISTER_CONTROL) begin
-            register_mask = 32'h0000_000F;
+            register_mask = 32'h0000_001F;
         end else if (register_number == REGISTER_LOOP_DELAY) begin
             register_mask = 32'h0000_01FF;
         end else begin
@@ -1477,7 +1486,7 @@ module corncrake_exc_tb;
                     end
                 end else begin
                     expect_response(first + offset, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, 32'hFFFF_FFF1, 1'b1);
-                    expect_response(first + offset + 1, OPCODE_READ, REGISTER_CONTROL, 8'h00, 32'h0000_0001, 1'b1);
+                    expect_response(first + offset + 1, OPCODE_READ, REGISTER_CONTROL, 8'h00, 32'h0000_0011, 1'b1);
                     expect_response(first + offset + 2, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, 32'd0, 1'b1);
                     expect_response(first + offset + 3, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd2, 1'b1);
                     expect_response(first + offset + 4, OPCODE_READ, REGISTER_STATUS, 8'h00, 32'd0, 1'b0);
@@ -1541,6 +1550,205 @@ module corncrake_exc_tb;
         end
     endtask
 
+    // spectral inversion: cycle of the response to CONTROL write number `count` (from 0) since the run began
+    task automatic wait_control_write(input integer count, output integer seen_cycle);
+        integer number;
+        integer writes;
+        reg [63:0] word;
+        begin
+            number = 0;
+            writes = 0;
+            seen_cycle = -1;
+            while (seen_cycle < 0) begin
+                @(cycle_done);
+                while (seen_cycle < 0 && number < response_count && number < RESPONSES) begin
+                    word = response_word[number];
+                    if (word[63:56] == OPCODE_WRITE && word[55:40] == REGISTER_CONTROL) begin
+                        if (writes == count) begin
+                            seen_cycle = response_cycle[number];
+                        end
+                        writes = writes + 1;
+                    end
+                    number = number + 1;
+                end
+            end
+        end
+    endtask
+
+    // a latency search after each of the first three CONTROL writes (set, clear, set)
+    integer searches_after_writes;
+
+    task automatic measure_latency_after_writes;
+        integer seen_cycle;
+        integer searches;
+        integer write;
+        begin
+            for (write = 0; write < 3; write = write + 1) begin
+                wait_control_write(write, seen_cycle);
+                searches = latency_searches;
+                measure_epoch_cycle = seen_cycle;
+                wait_epoch_cycle(seen_cycle + SEARCH_START + SEARCH_LENGTH);
+                if (latency_searches > searches) begin
+                    searches_after_writes = searches_after_writes + 1;
+                end
+            end
+        end
+    endtask
+
+    // dac_clk periods from the first epoch cycle to the clear, with the bit set throughout
+    reg throughput_checked;
+
+    task automatic check_throughput_inverted;
+        integer seen_cycle;
+        integer cycles;
+        integer edges;
+        begin
+            wait_epoch_cycle(0);
+            start_throughput;
+            wait_control_write(1, seen_cycle);
+            cycles = run_cycle - throughput_start;
+            edges = dac_rising_edges - throughput_edges_start;
+            $display("spectral_invert set: %0d cycles, %0d dac_clk periods, %0.4f cycles per symbol", cycles, edges,
+                     edges > 0 ? 4.0 * $itor(cycles) / $itor(edges) : 0.0);
+            if (cycles < 20000) begin
+                fail($sformatf("throughput measured over %0d cycles only", cycles));
+            end else if (cycles - 2 * edges > 2 || 2 * edges - cycles > 2) begin
+                fail($sformatf("%0d dac_clk periods in %0d cycles with spectral_invert set, not 8 cycles a symbol", edges, cycles));
+            end
+            throughput_checked = 1'b1;
+        end
+    endtask
+
+    // values of the CONTROL reads in response order
+    task automatic check_control_reads(input [31:0] first_value, input [31:0] second_value, input [31:0] third_value,
+                                       input [31:0] fourth_value, input [31:0] fifth_value);
+        reg [31:0] wanted [0:4];
+        integer number;
+        integer reads;
+        begin
+            wanted[0] = first_value;
+            wanted[1] = second_value;
+            wanted[2] = third_value;
+            wanted[3] = fourth_value;
+            wanted[4] = fifth_value;
+            reads = 0;
+            for (number = 0; number < response_count && number < RESPONSES; number = number + 1) begin
+                if (response_word[number][63:56] == OPCODE_READ && response_word[number][55:40] == REGISTER_CONTROL) begin
+                    $display("CONTROL read at cycle %0d: %h", response_cycle[number], response_word[number][31:0]);
+                    if (reads < 5 && response_word[number][31:0] !== wanted[reads]) begin
+                        fail($sformatf("CONTROL read %0d at cycle %0d is %h, expected %h", reads, response_cycle[number],
+                                       response_word[number][31:0], wanted[reads]));
+                    end
+                    reads = reads + 1;
+                end
+            end
+            if (reads != 5) begin
+                fail($sformatf("%0d CONTROL reads answered, 5 expected", reads));
+            end
+        end
+    endtask
+
+    // closed loop on the null stream, until target swaps and the lane window after the last
+    task automatic closed_loop_adaptation(input integer target, input [31:0] control_extra);
+        reg [31:0] value;
+        integer first;
+        real swap_ns;
+        real second_ns;
+        real before_db;
+        real after_db;
+        begin
+            u_amplifier.mode = 1;
+            // with adc_dco drifting, the whole-sample lag moves between solves, and every swap must then leave
+            // the lanes within a cycle of the latency measured after reset
+            align_strict = adc_ppm != 0.0;
+            start_null_stream;
+            if (control_extra != 32'd0) begin
+                // the inverted lane file changes between its first two windows, so the write must land there
+                add_command(OPCODE_WRITE, REGISTER_CONTROL, control_extra);
+                transact(1, first);
+                expect_response(first, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, control_extra, 1'b1);
+                if (response_cycle[first] < WINDOW_LENGTH || response_cycle[first] > WINDOW_PERIOD - 1024) begin
+                    fail($sformatf("CONTROL written at cycle %0d, outside the gap after the first lane window",
+                                   response_cycle[first]));
+                end
+                measure_epoch_cycle = WINDOW_PERIOD;
+            end
+            program_solver_settings;
+
+            // adaptation starts once every interleaver branch carries data, so the residual before it is typical
+            wait_epoch_cycle(52 * 208 * 32 + 2 * 6656);
+            write_register(REGISTER_CONTROL, 32'h0000_0007 | control_extra, 8'h00);
+
+            // first solve, then an adc reset before the next one
+            solve_count_seen = 0;
+            swap_ns = 0.0;
+            while (solve_count_seen < 1 && run_cycle < cycle_limit - 200000) begin
+                if (solve_count_seen == 0) begin
+                    swap_ns = $realtime;
+                end
+                read_register(REGISTER_SOLVE_COUNT, solve_count_seen);
+            end
+            before_db = residual_mean(residual_origin_ns + $itor(52 * 208 * 32) * period_ns, swap_ns);
+            arm_align(1);
+            check_swap_latency;
+            #(13.7);
+            adc_rst_n = 1'b0;
+            wait_cycles(30);
+            #(5.2);
+            adc_rst_n = 1'b1;
+            $display("swap 1 seen at cycle %0d, adc reset after it", epoch_cycle);
+
+            // more alternating solves, with the residual down from the third swap on
+            second_ns = 0.0;
+            while (solve_count_seen < target && run_cycle < cycle_limit - 200000) begin
+                add_command(OPCODE_READ, REGISTER_SOLVE_COUNT, 32'd0);
+                add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
+                add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
+                transact(3, first);
+                value = response_data_of(first);
+                if (value != solve_count_seen) begin
+                    $display("swap %0d seen at cycle %0d, STATUS %h, FLAGS %h", value, epoch_cycle,
+                             response_data_of(first + 1), response_data_of(first + 2));
+                    arm_align(value);
+                    if (value == 2) begin
+                        fit_count = 0;
+                        fit_window = align_window;
+                    end
+                end
+                solve_count_seen = value;
+                if (second_ns == 0.0 && solve_count_seen >= 3) begin
+                    second_ns = $realtime;
+                end
+            end
+            if (align_window >= 0) begin
+                wait_epoch_cycle(align_window * WINDOW_PERIOD + WINDOW_LENGTH);
+            end
+            if (align_checked < solve_count_seen) begin
+                fail($sformatf("the lanes were measured after %0d of %0d swaps", align_checked, solve_count_seen));
+            end
+            read_coefficient_state;
+            $display("solves %0d, flags %h, status %h", solve_count_seen, flags_seen, status_seen);
+            for (first = 0; first < fir_taps; first = first + 1) begin
+                $display("FIR_TAP[%0d] %0d %0d", first, $signed(tap_seen[first][31:16]), $signed(tap_seen[first][15:0]));
+            end
+            for (first = 0; first < u_amplifier.residual_count; first = first + 8) begin
+                $display("residual %0.1f dB at cycle %0.0f, best fit %0d/32 sample from the reset alignment, drive peak %0.2f of full scale",
+                         u_amplifier.residual_db[first], u_amplifier.residual_time[first] / period_ns,
+                         u_amplifier.residual_shift[first], $sqrt(u_amplifier.residual_peak[first]));
+            end
+            if (solve_count_seen < target) begin
+                fail($sformatf("%0d solves swapped in, %0d expected", solve_count_seen, target));
+            end else begin
+                after_db = residual_worst(second_ns, $realtime);
+                $display("residual %0.1f dB before the first swap; from the third swap on %0.1f dB in the worst window, %0.1f dB in the worst block",
+                         before_db, after_db, residual_worst_block(second_ns, $realtime));
+                if (after_db > before_db - 4.0) begin
+                    fail("the residual did not fall by 4 dB and stay there");
+                end
+            end
+        end
+    endtask
+
     task automatic run_test;
         reg [31:0] value;
         reg [31:0] status_before;
@@ -1589,6 +1797,40 @@ module corncrake_exc_tb;
                 print_latency;
                 check_response_rules;
 
+            end else if (test == "spectral_toggle") begin
+                // Commands leave the packet ring at fixed byte slots, so a CONTROL write always executes at phase 7,
+                // the only phase of a sample that the ports can reach. The first negated sample enters the FIR 4
+                // cycles after the write, and its main response reaches the lanes 63 cycles later. Comparing every
+                // lane word with the model checks that boundary for the set and for the clear.
+                cycle_limit = 3200000;
+                u_amplifier.mode = 1;
+                searches_after_writes = 0;
+                throughput_checked = 1'b0;
+                fork
+                    measure_latency_after_writes;
+                    check_throughput_inverted;
+                join_none
+                // adc reset at the cycle of the stimulus file, with the bit set
+                run_file_epochs(test, 57280);
+                print_latency;
+                if (!throughput_checked) begin
+                    fail("the throughput with spectral_invert set was not measured");
+                end
+                if (searches_after_writes != 3) begin
+                    fail($sformatf("the latency was measured after %0d of 3 CONTROL writes", searches_after_writes));
+                end
+
+                // set with bits 7:5, cleared, set, after the adc reset, after the core reset
+                check_control_reads(SPECTRAL_INVERT, 32'd0, SPECTRAL_INVERT, SPECTRAL_INVERT, 32'd0);
+
+                // closed loop with the bit set, from a core reset, stopped after the lanes of the third swap
+                assert_core_reset(3.1);
+                check_reset_outputs;
+                residual_origin_ns = $realtime;
+                null_inverted = 1'b1;
+                closed_loop_adaptation(3, SPECTRAL_INVERT);
+                check_response_rules;
+
             end else if (test == "registers") begin
                 cycle_limit = 1200000;
                 u_amplifier.mode = 1;
@@ -1771,85 +2013,7 @@ module corncrake_exc_tb;
 
             end else if (test == "adaptation") begin
                 cycle_limit = 3000000;
-                u_amplifier.mode = 1;
-                // with adc_dco drifting, the whole-sample lag moves between solves, and every swap must then leave
-                // the lanes within a cycle of the latency measured after reset
-                align_strict = adc_ppm != 0.0;
-                start_null_stream;
-                program_solver_settings;
-
-                // adaptation starts once every interleaver branch carries data, so the residual before it is typical
-                wait_epoch_cycle(52 * 208 * 32 + 2 * 6656);
-                write_register(REGISTER_CONTROL, 32'h0000_0007, 8'h00);
-
-                // first solve, then an adc reset before the next one
-                solve_count_seen = 0;
-                swap_ns = 0.0;
-                while (solve_count_seen < 1 && run_cycle < cycle_limit - 200000) begin
-                    if (solve_count_seen == 0) begin
-                        swap_ns = $realtime;
-                    end
-                    read_register(REGISTER_SOLVE_COUNT, solve_count_seen);
-                end
-                before_db = residual_mean($itor(52 * 208 * 32) * period_ns, swap_ns);
-                arm_align(1);
-                check_swap_latency;
-                #(13.7);
-                adc_rst_n = 1'b0;
-                wait_cycles(30);
-                #(5.2);
-                adc_rst_n = 1'b1;
-                $display("swap 1 seen at cycle %0d, adc reset after it", epoch_cycle);
-
-                // four more alternating solves, with the residual down from the third swap on
-                target = 5;
-                second_ns = 0.0;
-                while (solve_count_seen < target && run_cycle < cycle_limit - 200000) begin
-                    add_command(OPCODE_READ, REGISTER_SOLVE_COUNT, 32'd0);
-                    add_command(OPCODE_READ, REGISTER_STATUS, 32'd0);
-                    add_command(OPCODE_READ, REGISTER_FLAGS, 32'd0);
-                    transact(3, first);
-                    value = response_data_of(first);
-                    if (value != solve_count_seen) begin
-                        $display("swap %0d seen at cycle %0d, STATUS %h, FLAGS %h", value, epoch_cycle,
-                                 response_data_of(first + 1), response_data_of(first + 2));
-                        arm_align(value);
-                        if (value == 2) begin
-                            fit_count = 0;
-                            fit_window = align_window;
-                        end
-                    end
-                    solve_count_seen = value;
-                    if (second_ns == 0.0 && solve_count_seen >= 3) begin
-                        second_ns = $realtime;
-                    end
-                end
-                if (align_window >= 0) begin
-                    wait_epoch_cycle(align_window * WINDOW_PERIOD + WINDOW_LENGTH);
-                end
-                if (align_checked < solve_count_seen) begin
-                    fail($sformatf("the lanes were measured after %0d of %0d swaps", align_checked, solve_count_seen));
-                end
-                read_coefficient_state;
-                $display("solves %0d, flags %h, status %h", solve_count_seen, flags_seen, status_seen);
-                for (first = 0; first < fir_taps; first = first + 1) begin
-                    $display("FIR_TAP[%0d] %0d %0d", first, $signed(tap_seen[first][31:16]), $signed(tap_seen[first][15:0]));
-                end
-                for (first = 0; first < u_amplifier.residual_count; first = first + 8) begin
-                    $display("residual %0.1f dB at cycle %0.0f, best fit %0d/32 sample from the reset alignment, drive peak %0.2f of full scale",
-                             u_amplifier.residual_db[first], u_amplifier.residual_time[first] / period_ns,
-                             u_amplifier.residual_shift[first], $sqrt(u_amplifier.residual_peak[first]));
-                end
-                if (solve_count_seen < target) begin
-                    fail($sformatf("%0d solves swapped in, %0d expected", solve_count_seen, target));
-                end else begin
-                    after_db = residual_worst(second_ns, $realtime);
-                    $display("residual %0.1f dB before the first swap; from the third swap on %0.1f dB in the worst window, %0.1f dB in the worst block",
-                             before_db, after_db, residual_worst_block(second_ns, $realtime));
-                    if (after_db > before_db - 4.0) begin
-                        fail("the residual did not fall by 4 dB and stay there");
-                    end
-                end
+                closed_loop_adaptation(5, 32'd0);
                 print_latency;
                 check_response_rules;
 
@@ -1981,6 +2145,8 @@ module corncrake_exc_tb;
         core_rst_n = 1'b0;
         adc_rst_n = 1'b0;
         scan_mode = 1'b0;
+        residual_origin_ns = 0.0;
+        null_inverted = 1'b0;
         ts_in_data = 8'h00;
         ts_in_start = 1'b0;
         ts_in_valid = 1'b0;
