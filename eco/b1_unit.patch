--- a/tests/unit/bin_path_tb.sv
+++ b/tests/unit/bin_path_tb.sv
@@ -25,6 +25,7 @@
   logic [31:0] spec_fb;
   logic        fit_done;
   logic        fit_den_zero;
+  logic        fit_invalid;
   logic [31:0] delay;
   logic        equalize_phase;
   logic        eq_valid;
@@ -149,6 +150,10 @@
       first_eq_cycle = cycle;
     end
     if (reset_n) begin
+      if ((^{fit_invalid, fit_done, fit_den_zero}) !== 1'bx) begin
+        check(fit_invalid == (fit_done && fit_den_zero),
+              $sformatf("case %0d: fit_invalid differs from fit_den_zero", current_case));
+      end
       if (fit_done) begin
         fit_done_cycle = cycle;
         fit_done_count++;
