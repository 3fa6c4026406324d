--- a/rtl/aligner.sv
+++ b/rtl/aligner.sv
@@ -45,7 +45,8 @@
   output logic [8:0]   scan_out
 );
 
-  // Bank port 0 data and fit_den_zero are left open.
+  // Bank port 0 data and fit_den_zero are left open. The fit-invalid flag
+  // takes fit_invalid, which is built from registers that layout keeps.
   /* verilator lint_off PINCONNECTEMPTY */
 
   // RESETS
@@ -127,6 +128,7 @@
   logic        armed;
   logic        block_done;
   logic        capture_error;
+  logic        fit_invalid;
   logic [31:0] delay;
   logic [5:0]  exponent_ref;
   logic [5:0]  exponent_fb;
@@ -163,6 +165,7 @@
     .armed         (armed),
     .block_done    (block_done),
     .capture_error (capture_error),
+    .fit_invalid   (fit_invalid),
     .delay         (delay),
     .exponent_ref  (exponent_ref),
     .exponent_fb   (exponent_fb),
@@ -477,6 +480,7 @@
     .spec_fb        (fb_stream_data),
     .fit_done       (fit_done),
     .fit_den_zero   (),
+    .fit_invalid    (fit_invalid),
     .delay          (delay),
     .equalize_phase (equalize_phase),
     .eq_valid       (eq_valid),
--- a/rtl/bin_path.sv
+++ b/rtl/bin_path.sv
@@ -13,6 +13,7 @@
 
   output logic        fit_done,       // pulse, the solve has ended
   output logic        fit_den_zero,   // with fit_done
+  output logic        fit_invalid,    // with fit_den_zero, from the fit_done and denominator registers
   output logic [31:0] delay,          // DELAY register, Q16.16
 
   input  logic        equalize_phase, // high from the first bin until wb_last
@@ -153,6 +154,7 @@
     .in_phase     (cordic_out_z),
     .fit_done     (fit_done),
     .fit_den_zero (fit_den_zero),
+    .fit_invalid  (fit_invalid),
     .delay        (delay),
     .busy         (fit_busy)
   );
--- a/rtl/fit.sv
+++ b/rtl/fit.sv
@@ -10,6 +10,7 @@
 
   output logic        fit_done,
   output logic        fit_den_zero,
+  output logic        fit_invalid,         // equals fit_den_zero, without its register
   output logic [31:0] delay,               // Q16.16
 
   output logic        busy
@@ -64,6 +65,12 @@
   logic               gap_start;
   logic               segment_end;         // the bin at the input is LONG_GAP past the anchor
   logic               long_gap_anchor;     // an anchor LONG_GAP or more past the last one
+  logic               weight_kept;         // magnitude of 256 or more
+
+  // Bins under 256 get no weight. Only the low byte is masked, because the
+  // high byte is zero whenever the mask applies, so the respin gates eight
+  // register inputs.
+  assign weight_kept = in_magnitude[15:8] != '0;
 
   assign in_anchor = in_valid && (first_pending || in_magnitude != 16'd0);
   assign segment_end = in_valid && !first_pending && distance == 10'(LONG_GAP);
@@ -94,7 +101,7 @@
     end
 
     step_anchor <= in_magnitude != 16'd0;
-    step_weight <= in_magnitude;
+    step_weight <= {in_magnitude[15:8], in_magnitude[7:0] & {8{weight_kept}}};
     step_phase <= in_phase;
     step_delta <= in_phase - phase_anchor;
   end
@@ -993,6 +1000,12 @@
     endcase
   end
 
+  // Stepping A0 leaves fit_den_zero open, so layout removes its register.
+  // The respin builds the same pulse from fit_done and the denominator,
+  // which still holds the value that NORMALIZE tested: its shifts never
+  // turn a nonzero denominator to zero.
+  assign fit_invalid = fit_done && denominator_zero;
+
   assign busy = state != ACCUMULATE || step_valid || offset_valid || unwrap_valid || compressed_valid || product_valid || term_valid || fit_done;
 
 endmodule
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -20,6 +20,7 @@
   input  logic        armed,
   input  logic        block_done,     // pulse, last pair transferred
   input  logic        capture_error,  // pulse
+  input  logic        fit_invalid,    // pulse, the solve ended on a zero denominator
   input  logic [31:0] delay,
   input  logic [5:0]  exponent_ref,
   input  logic [5:0]  exponent_fb,
@@ -70,6 +71,7 @@
   logic        done_flag;
   logic        capture_error_flag;
   logic        start_ignored_flag;
+  logic        fit_invalid_flag;
   logic [5:0]  exponent_ref_last;
   logic [5:0]  exponent_fb_last;
   logic [15:0] blocks;
@@ -107,7 +109,7 @@
     case (req_addr)
       ADDRESS_ID:       register_value = BLOCK_ID;
       ADDRESS_CTRL:     register_value = {30'd0, continuous, 1'b0};
-      ADDRESS_STATUS:   register_value = {27'd0, start_ignored_flag, capture_error_flag, done_flag, armed, busy};
+      ADDRESS_STATUS:   register_value = {26'd0, fit_invalid_flag, start_ignored_flag, capture_error_flag, done_flag, armed, busy};
       ADDRESS_DELAY:    register_value = delay;
       ADDRESS_EXPONENT: register_value = {18'd0, exponent_fb_last, 2'd0, exponent_ref_last};
       ADDRESS_BLOCKS:   register_value = {16'd0, blocks};
@@ -191,6 +193,17 @@
     end
   end
 
+  // FIT-INVALID FLAG
+  // Built from a spare reset flop on an ungated clock leaf, so the reset
+  // reaches it at its asynchronous reset pin and not through its data input.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      fit_invalid_flag <= 1'b0;
+    end else begin
+      fit_invalid_flag <= fit_invalid || (fit_invalid_flag && !(status_clear && req_wdata[5]));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       exponent_ref_last <= '0;
