Engineering change 2 of revision B: a linear solve, like a nonlinear one, waits for the settle point after a core
reset (specification, Settle point). This file is the difference of rtl/exc_solver.v between revision B as laid
out (run 20) and the changed source, written by git diff. The layout of revision B is built from the source with
this patch applied in reverse (make's base source), and the change is made on its routed database by the change
stage (flow/corncrake_exc/change.tcl), whose gates the equivalence of sign-off holds to the synthesis of the
changed source.

diff --git a/rtl/exc_solver.v b/rtl/exc_solver.v
index b699e71..14db67b 100644
--- a/rtl/exc_solver.v
+++ b/rtl/exc_solver.v
@@ -362,7 +362,9 @@ module exc_solver #(
     // stream settle point
     // first_pass_done comes from the west end of the band, so it is registered here before use. The last predistorter
     // output that depends on an unwritten interleaver cell leaves 728 cycles after the copy rises at FIR_TAPS 12, so a
-    // nonlinear solve takes its first capture no sooner than 1,024 cycles after it.
+    // solve of either problem takes its first capture no sooner than 1,024 cycles after it: in the first pass the
+    // stream is nearly periodic, its correlation sums at lags -1, 0 and +1 trace no parabola about the loop delay,
+    // and a linear solve there would carry the fraction estimate's error into its filter as a delay.
     reg        first_pass_copy;
     reg [10:0] stream_wait_count;
     wire       stream_settled = stream_wait_count[10];
@@ -1071,7 +1073,7 @@ module exc_solver #(
                             depth <= LINEAR_UNKNOWNS;
                             lookahead <= 2'd2;
                         end
-                        if (problem && !stream_settled) begin
+                        if (!stream_settled) begin
                             state <= S_SETTLE_WAIT;
                         end else begin
                             capture_start <= 1'b1;
