--- a/tb/aligner_tb.sv
+++ b/tb/aligner_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [31:0] DONE = 32'h04;
   localparam logic [31:0] CAPTURE_ERROR = 32'h08;
   localparam logic [31:0] START_IGNORED = 32'h10;
+  localparam logic [31:0] FIT_INVALID = 32'h20;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -765,12 +766,36 @@
   );
     if (expected_meta[block * 4 + 2][0] && expected_meta[block * 4] !== delay_before)
       fail($sformatf("vectors: block %0d has a zero denominator but changes the delay", block));
+    if (expected_meta[block * 4 + 2][0])
+      status = status | FIT_INVALID;
     read_expect(STATUS_ADDRESS, status);
     read_expect(DELAY_ADDRESS, expected_meta[block * 4]);
     read_expect(EXPONENT_ADDRESS, expected_meta[block * 4 + 1]);
     read_expect(BLOCKS_ADDRESS, completed & 32'hFFFF);
     write_word(STATUS_ADDRESS, DONE);
     read_expect(STATUS_ADDRESS, status & ~DONE);
+
+    // the fit is idle and its clock gated while the flag is cleared
+    if (expected_meta[block * 4 + 2][0]) begin
+      write_word(STATUS_ADDRESS, FIT_INVALID, 4'b1110);
+      read_expect(STATUS_ADDRESS, status & ~DONE);
+      write_word(STATUS_ADDRESS, FIT_INVALID);
+      read_expect(STATUS_ADDRESS, status & ~DONE & ~FIT_INVALID);
+    end
+  endtask
+
+  // The zero block of the zero_den case sets the flag again, and a core
+  // reset after the solve clears it.
+  task automatic test_fit_invalid_reset();
+    if (!expected_meta[1 * 4 + 2][0])
+      abort("zero_den block 1 has a denominator");
+    write_word(CTRL_ADDRESS, START);
+    wait_status(ARMED, ARMED);
+    feed_block(1, 0);
+    repeat (6000) @(negedge clk);
+    wait_status(FIT_INVALID, FIT_INVALID);
+    core_reset_pulse(10);
+    read_expect(STATUS_ADDRESS, 0);
   endtask
 
   int completed_blocks = 0;
@@ -1404,8 +1429,12 @@
     endcase
 
     case (test)
-      "workload", "stalls", "sweep", "zero_den", "unity":
+      "workload", "stalls", "sweep", "unity":
         run_case(test, gap_percent, ready, continuous, wind_down);
+      "zero_den": begin
+        run_case(test, gap_percent, ready, continuous, wind_down);
+        test_fit_invalid_reset();
+      end
       "tones": begin
         run_case("tones", gap_percent, ready, continuous, wind_down);
         run_case("limits", gap_percent, ready, continuous, wind_down);
