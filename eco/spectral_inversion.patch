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
index 1cc4638..568d980 100644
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
@@ -1398,7 +1399,7 @@ module corncrake_exc_tb;
 
     function automatic reg [31:0] register_mask(input [15:0] register_number);
         if (register_number == REGISTER_CONTROL) begin
-            register_mask = 32'h0000_000F;
+            register_mask = 32'h0000_001F;
         end else if (register_number == REGISTER_LOOP_DELAY) begin
             register_mask = 32'h0000_01FF;
         end else begin
@@ -1477,7 +1478,7 @@ module corncrake_exc_tb;
                     end
                 end else begin
                     expect_response(first + offset, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, 32'hFFFF_FFF1, 1'b1);
-                    expect_response(first + offset + 1, OPCODE_READ, REGISTER_CONTROL, 8'h00, 32'h0000_0001, 1'b1);
+                    expect_response(first + offset + 1, OPCODE_READ, REGISTER_CONTROL, 8'h00, 32'h0000_0011, 1'b1);
                     expect_response(first + offset + 2, OPCODE_WRITE, REGISTER_CONTROL, 8'h00, 32'd0, 1'b1);
                     expect_response(first + offset + 3, OPCODE_WRITE, REGISTER_COMMAND, 8'h00, 32'd2, 1'b1);
                     expect_response(first + offset + 4, OPCODE_READ, REGISTER_STATUS, 8'h00, 32'd0, 1'b0);
@@ -1541,6 +1542,72 @@ module corncrake_exc_tb;
         end
     endtask
 
+    // spectral inversion: cycle of the first response to a CONTROL write with spectral_invert set
+    task automatic wait_invert_write(output integer seen_cycle);
+        integer number;
+        reg [63:0] word;
+        begin
+            number = 0;
+            seen_cycle = -1;
+            while (seen_cycle < 0) begin
+                @(cycle_done);
+                while (seen_cycle < 0 && number < response_count) begin
+                    word = response_word[number];
+                    if (word[63:56] == OPCODE_WRITE && word[55:40] == REGISTER_CONTROL && word[39:32] == 8'h00
+                        && (word[31:0] & SPECTRAL_INVERT) != 0) begin
+                        seen_cycle = response_cycle[number];
+                    end
+                    number = number + 1;
+                end
+            end
+        end
+    endtask
+
+    // a second latency search once the bit is set, so that the figure also comes from inverted lanes
+    reg inverted_search_done;
+
+    task automatic measure_latency_inverted;
+        integer seen_cycle;
+        integer searches;
+        begin
+            wait_invert_write(seen_cycle);
+            searches = latency_searches;
+            measure_epoch_cycle = seen_cycle;
+            wait_epoch_cycle(seen_cycle + SEARCH_START + SEARCH_LENGTH);
+            measure_epoch_cycle = 1 << 30;
+            inverted_search_done = latency_searches > searches;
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
     task automatic run_test;
         reg [31:0] value;
         reg [31:0] status_before;
@@ -1589,6 +1656,28 @@ module corncrake_exc_tb;
                 print_latency;
                 check_response_rules;
 
+            end else if (test == "spectral_toggle") begin
+                // Commands leave the packet ring at fixed byte slots, so a CONTROL write always executes at phase 7,
+                // the only phase of a sample that the ports can reach. The first negated sample enters the FIR 4
+                // cycles after the write, and its main response reaches the lanes 63 cycles later. Comparing every
+                // lane word with the model checks that boundary for the set and for the clear.
+                cycle_limit = 400000;
+                u_amplifier.mode = 1;
+                inverted_search_done = 1'b0;
+                fork
+                    measure_latency_inverted;
+                join_none
+                // adc reset at the cycle of the stimulus file, with the bit set
+                run_file_epochs(test, 24000);
+                print_latency;
+                if (!inverted_search_done) begin
+                    fail("the latency was not measured again with spectral_invert set");
+                end
+
+                // set, after the adc reset, cleared, set, after the core reset
+                check_control_reads(SPECTRAL_INVERT, SPECTRAL_INVERT, 32'd0, SPECTRAL_INVERT, 32'd0);
+                check_response_rules;
+
             end else if (test == "registers") begin
                 cycle_limit = 1200000;
                 u_amplifier.mode = 1;
