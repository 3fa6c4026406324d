--- a/tests/unit/bin_path_tb.sv
+++ b/tests/unit/bin_path_tb.sv
@@ -24,6 +24,7 @@
   logic [31:0] spec_fb;
   logic        fit_done;
   logic        fit_den_zero;
+  logic        solve_den_zero;
   logic [31:0] delay;
   logic        equalize_phase;
   logic        eq_valid;
@@ -135,6 +136,7 @@
   int          first_eq_cycle;
   int          first_wb_cycle;
   bit          fit_done_previous = 1'b0;
+  logic        solve_den_zero_previous;
   int          fit_latency_min = 1 << 30;
   int          fit_latency_max = 0;
   int          eq_latency_seen = -1;
@@ -148,6 +150,10 @@
       first_eq_cycle = cycle;
     end
     if (reset_n) begin
+      if ((^{solve_den_zero_previous, fit_done, fit_den_zero}) !== 1'bx) begin
+        check(solve_den_zero_previous == (fit_done && fit_den_zero),
+              $sformatf("case %0d: solve_den_zero does not lead fit_den_zero by one cycle", current_case));
+      end
       if (fit_done) begin
         fit_done_cycle = cycle;
         fit_done_count++;
@@ -168,6 +174,7 @@
       end
     end
     fit_done_previous = fit_done;
+    solve_den_zero_previous = solve_den_zero;
   end
 
   // STIMULUS
