--- a/model/aligner_model.py
+++ b/model/aligner_model.py
@@ -12,6 +12,7 @@
 UNWRAP_BITS = 28
 GAIN_COMPENSATION = 19898      # round(32768 / K)
 QUOTIENT_DIGITS = 33
+WEIGHT_MINIMUM = 256           # smaller magnitudes get no fit weight
 DELAY_LIMIT = (1 << 31) - 1
 EXPONENT_BITS = 6
 UNITY_COEFFICIENT = 0x7FFF0000
@@ -280,11 +281,12 @@
         phase.append(p)
         unwrapped.append(u)
 
-        S0 += m
-        S1 += m * f
-        S2 += m * f * f
-        Sp += m * u
-        S1p += m * f * u
+        w = m if m >= WEIGHT_MINIMUM else 0
+        S0 += w
+        S1 += w * f
+        S2 += w * f * f
+        Sp += w * u
+        S1p += w * f * u
 
     N = S0 * S1p - S1 * Sp
     D = S0 * S2 - S1 * S1
