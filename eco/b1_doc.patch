--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -144,7 +144,7 @@
 2      DONE             W1C     set when the last pair of a block is transferred
 3      CAPTURE_ERROR    W1C     set when a capture is discarded for unequal valids
 4      START_IGNORED    W1C     set when START is written while busy
-5      (reserved)       RO 0    free for the fit-invalid flag of stepping B1
+5      FIT_INVALID      W1C     set when a block's fit denominator is zero (stepping B1)
 31:6   (reserved)       RO 0
 =====  ===============  ======  ============================================================
 
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -269,7 +269,8 @@
 solve of the block follows, so the fit ends at most 210 cycles after the last
 bin's sums.
 
-With weight w = m and x = f, the fit accumulates exact sums
+With x = f and weight w = m, or w = 0 for m < 256 in stepping B1, the fit
+accumulates exact sums
 
 S0 = sum w, S1 = sum w x, S2 = sum w x^2, Sp = sum w u, S1p = sum w x u
 
@@ -293,12 +294,12 @@
   clamped to 2^31 - 1,
 * the new delay is -mag for N > 0, +mag for N < 0 and 0 for N = 0.
 
-When D = 0, stepping A0 leaves the delay register unchanged and completes
-the block. The DELAY register takes the new value when the solve ends, and
-the equalize pass of the same block uses it.
+When D = 0, the delay register is left unchanged and the block completes.
+Stepping B1 also sets STATUS.FIT_INVALID. The DELAY register takes the new
+value when the solve ends, and the equalize pass of the same block uses it.
 
 The measurement is within 0.01 samples of the true delay on these signals,
-as the model check measures it:
+in stepping B1 with its weight rule as well, as the model check measures it:
 
 * Full-band noise, for delays of up to 1.5 samples in magnitude, in at least
   39 of 40 blocks. The reference is complex white noise of 2,800 rms per
