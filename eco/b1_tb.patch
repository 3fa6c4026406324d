--- a/tb/aligner_tb.sv
+++ b/tb/aligner_tb.sv
@@ -2,6 +2,11 @@
   timeunit 1ns;
   timeprecision 1ps;
 
+  // Stepping B1 reads its own cases, which its sign-off names by this define.
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
   // REGISTER MAP
 
   localparam logic [13:0] ID_ADDRESS = 14'h000;
@@ -21,6 +26,7 @@
   localparam logic [31:0] DONE = 32'h04;
   localparam logic [31:0] CAPTURE_ERROR = 32'h08;
   localparam logic [31:0] START_IGNORED = 32'h10;
+  localparam logic [31:0] FIT_INVALID = 32'h20;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -256,7 +262,7 @@
   task automatic load_case(input string name);
     string prefix;
     int count;
-    prefix = {"tests/cases/", name};
+    prefix = {`CASE_DIR, name};
     count = count_words({prefix, "_meta.hex"});
     if (count <= 0 || count % 4 != 0) begin
       abort($sformatf("%s_meta.hex is missing or holds %0d words", prefix, count));
@@ -267,14 +273,14 @@
       abort($sformatf("case %s has %0d blocks, the bench holds %0d", name, block_count, MAX_BLOCKS));
       return;
     end
-    if (!expect_words("tests/cases/twiddle.hex", 256)
+    if (!expect_words({`CASE_DIR, "twiddle.hex"}, 256)
         || !expect_words({prefix, "_coef.hex"}, 512)
         || !expect_words({prefix, "_ref.hex"}, 512 * block_count)
         || !expect_words({prefix, "_fb.hex"}, 512 * block_count)
         || !expect_words({prefix, "_out.hex"}, 1024 * block_count)
         || !expect_words({prefix, "_edge.hex"}, 1024 * block_count))
       return;
-    $readmemh("tests/cases/twiddle.hex", twiddle_table);
+    $readmemh({`CASE_DIR, "twiddle.hex"}, twiddle_table);
     $readmemh({prefix, "_coef.hex"}, coefficients);
     $readmemh({prefix, "_ref.hex"}, reference_words, 0, 512 * block_count - 1);
     $readmemh({prefix, "_fb.hex"}, feedback_words, 0, 512 * block_count - 1);
@@ -801,12 +807,36 @@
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
+  // Block 1 of the loaded case sets the flag again, and a core reset after
+  // the solve clears it.
+  task automatic test_fit_invalid_reset();
+    if (!expected_meta[1 * 4 + 2][0])
+      abort("block 1 of the loaded case has a denominator");
+    write_word(CTRL_ADDRESS, START);
+    wait_status(ARMED, ARMED);
+    feed_block(1, 0);
+    repeat (6000) @(negedge clk);
+    wait_status(FIT_INVALID, FIT_INVALID);
+    core_reset_pulse(10);
+    read_expect(STATUS_ADDRESS, 0);
   endtask
 
   // DELAY must hold the previous block's value until the block's own solve
@@ -1366,7 +1396,7 @@
   // before a block runs.
   task automatic restore_twiddle();
     logic [31:0] table_words [256];
-    $readmemh("tests/cases/twiddle.hex", table_words);
+    $readmemh({`CASE_DIR, "twiddle.hex"}, table_words);
     for (int k = 0; k < 256; k++) begin
       if (twiddle_table[k] !== table_words[k]) begin
         write_word(twiddle_address(k), table_words[k]);
@@ -1665,11 +1695,17 @@
     endcase
 
     case (test)
-      "workload", "stalls", "zero_den", "unity", "weak_bins":
+      "workload", "stalls", "unity", "weak_bins":
         run_case(test, gap_percent, ready, continuous, wind_down);
+      "zero_den": begin
+        run_case(test, gap_percent, ready, continuous, wind_down);
+        run_case("threshold", gap_percent, ready, continuous, wind_down);
+        test_fit_invalid_reset();
+      end
       "band": begin
         run_case("band", gap_percent, ready, continuous, wind_down);
         run_case("gap_edge", gap_percent, ready, continuous, wind_down);
+        run_case("weak_carrier", gap_percent, ready, continuous, wind_down);
         run_two_bin_block();
       end
       "sweep": begin
