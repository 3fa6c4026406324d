--- a/model/aligner_model.py
+++ b/model/aligner_model.py
@@ -15,6 +15,7 @@
 PREDICT_LIMIT = 2047           # largest slope of a prediction, in 1/256 sample
 GAIN_COMPENSATION = 19898      # round(32768 / K)
 QUOTIENT_DIGITS = 33
+WEIGHT_MINIMUM = 256           # smaller magnitudes get no fit weight
 DELAY_LIMIT = (1 << 31) - 1
 EXPONENT_BITS = 6
 UNITY_COEFFICIENT = 0x7FFF0000
@@ -304,11 +305,12 @@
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
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -346,6 +346,21 @@
     ]
 
 
+def threshold(table):
+    # One strong tone at bin 10 and two weak tones at bins 40 and 41, whose
+    # cross-spectrum magnitudes land exactly on 256 and on 255. The strong
+    # bin alone gives D = 0, so the weak bins decide whether the solve runs.
+    blocks = []
+    for level, magnitude in ((0.2825, 256), (0.282, 255)):
+        spectrum = np.zeros(model.POINTS, complex)
+        spectrum[10] = 125 * model.POINTS
+        spectrum[40] = spectrum[41] = level * 125 * model.POINTS
+        ref, fb = circular_delay(spectrum, 3.0)
+        blocks.append({"ref": quantize(ref), "fb": quantize(fb), "delay": 3.0,
+                       "note": "tones, bins 40 and 41 at magnitude %d" % magnitude})
+    return unity_coefficients(), blocks
+
+
 def unity(table):
     ref, fb, seed = clean_noise(800, 0.0, False, table)
     return unity_coefficients(), [{"ref": ref, "fb": fb, "delay": 0.0, "note": "noise seed %d" % seed}]
@@ -384,6 +399,7 @@
     "sweep": sweep,
     "tones": tones,
     "zero_den": zero_den,
+    "threshold": threshold,
     "unity": unity,
     "limits": limits,
     "slip": slip,
