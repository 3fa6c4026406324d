--- a/model/aligner_model.py
+++ b/model/aligner_model.py
@@ -15,6 +15,7 @@
 PREDICT_LIMIT = 2047           # largest slope of a segment fit, in 1/256 sample
 GAIN_COMPENSATION = 19898      # round(32768 / K)
 QUOTIENT_DIGITS = 33
+WEIGHT_MINIMUM = 256           # smaller magnitudes get no fit weight
 DELAY_LIMIT = (1 << 31) - 1
 EXPONENT_BITS = 6
 UNITY_COEFFICIENT = 0x7FFF0000
@@ -334,7 +335,7 @@
         phase.append(p)
         unwrapped.append(u)
 
-        w = m
+        w = m if m >= WEIGHT_MINIMUM else 0
         segment[0] += w
         segment[1] += w * f
         segment[2] += w * f * f
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -361,6 +361,21 @@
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
@@ -459,18 +474,41 @@
     return unity_coefficients(), blocks
 
 
+def weak_carrier(table):
+    # Two carriers with the one at f = -300 weaker, delayed by 1.25 samples.
+    # In these blocks the weight mask leaves the weak carrier a single bin,
+    # so the turn across the long gap between the carriers must be taken
+    # from the strong carrier's fit. A block that no longer keeps exactly
+    # one bin there, or measures wrong in the model, stops the script.
+    blocks = []
+    for seed, level, turn in ((8, 0.3, 12), (16, 0.5, 5)):
+        ref, fb = band_pair(seed, carriers((-359, -241, level), (241, 359, 1.0)), turn / 16, 1.25)
+        solution = measure(ref, fb, table)
+        kept = sum(m >= model.WEIGHT_MINIMUM for m in solution["magnitude"][:model.POINTS // 2])
+        measured = 0.0 if solution["delay"] is None else solution["delay"] / 65536
+        if kept != 1 or solution["delay"] is None or abs(measured - 1.25) > TOLERANCE:
+            raise SystemExit("weak_carrier: seed %d keeps %d weighted bins below f = 0 and measures %.5f samples"
+                             % (seed, kept, measured))
+        blocks.append({"ref": ref, "fb": fb, "delay": 1.25,
+                       "note": "band noise seed %d, carrier at f = -300 at %.1f, receiver phase %d/16 turn"
+                               % (seed, level, turn)})
+    return unity_coefficients(), blocks
+
+
 CASES = {
     "workload": workload,
     "stalls": stalls,
     "sweep": sweep,
     "tones": tones,
     "zero_den": zero_den,
+    "threshold": threshold,
     "unity": unity,
     "limits": limits,
     "slip": slip,
     "band": band,
     "weak_bins": weak_bins,
     "gap_edge": gap_edge,
+    "weak_carrier": weak_carrier,
 }
 
 
