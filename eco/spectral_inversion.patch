diff --git a/design.json b/design.json
index 43fa27c..50cc1b4 100644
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
