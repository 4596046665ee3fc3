diff --git a/model/detector.py b/model/detector.py
index d4746c4..7899386 100644
--- a/model/detector.py
+++ b/model/detector.py
@@ -30,7 +30,7 @@ SINR_MAX = MANTISSA_MAX * 2.0 ** (EXPONENT_MAX - 16)
 # Binary angles: cpe in 2^-16 turn, slope in 2^-24 turn per tone
 CPE_UNIT = 2.0 * np.pi / 2 ** 16
 SLOPE_UNIT = 2.0 * np.pi / 2 ** 24
-SLOPE_MAX = 32767 * SLOPE_UNIT
+SLOPE_MAX = (2 ** 22 - 1) * SLOPE_UNIT
 
 
 def loop_shifts(loop):
@@ -216,10 +216,11 @@ def equalize(samples, factor, positions, fixed=False):
 
 TRACKERS = ("specified", "float", "sinr")
 
-# Tracker state widths; the phase outputs are the upper 16 bits
+# Tracker state widths; the phase outputs drop the lowest 8 bits
 CPE_BITS = 24
-SLOPE_BITS = 24
+SLOPE_BITS = 31
 SLOPE_RATE_BITS = 20
+RESIDUAL_SLOPE_BITS = 24
 OUTPUT_SHIFT = 8
 ANGLE_BITS = 16
 SYMBOL_MODULO = 128
@@ -309,7 +310,9 @@ class SpecifiedTracker:
 
     def angles(self, positions):
         cpe, slope = self.outputs()
-        codes = (cpe + ((TONES[positions] * slope) >> 8)) % 2 ** ANGLE_BITS
+        # bits [23:8] of k * slope: whole turns drop out
+        products = ((TONES[positions] * slope) >> 8) % 2 ** ANGLE_BITS
+        codes = (cpe + products) % 2 ** ANGLE_BITS
         return codes * CPE_UNIT
 
     def measure(self, pilots):
@@ -319,7 +322,7 @@ class SpecifiedTracker:
         common = stripped.sum()
         weighted = int(np.sum(FIT_WEIGHTS * stripped.imag))
         phase_error = vector_angle(int(common.real) >> 3, int(common.imag) >> 3)
-        slope_error = limit_signed(weighted << FIT_SHIFT, SLOPE_BITS)
+        slope_error = limit_signed(weighted << FIT_SHIFT, RESIDUAL_SLOPE_BITS)
         return phase_error, slope_error
 
     def update(self, pilots):
diff --git a/model/test_model.py b/model/test_model.py
index 4e2c5db..db1189a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -236,14 +236,80 @@ def test_rotation_angle_formats():
 def test_slope_saturates():
     tracker = detector.SpecifiedTracker(0x0000)
     tracker.start(0)
-    tracker.slope = 2 ** 23 - 100
+    tracker.slope = 2 ** 30 - 100
     tracker.slope_rate = 2 ** 19 - 1
     tracker.start(3)
-    assert tracker.slope == 2 ** 23 - 1 and tracker.outputs()[1] == 32767
+    assert tracker.slope == 2 ** 30 - 1 and tracker.outputs()[1] == 2 ** 22 - 1
+
+    # From one limit to the other takes 4096 steps at the largest rate
     tracker.slope_rate = -2 ** 19
-    for n in range(4, 40):
-        tracker.start(n)
-    assert tracker.slope == -2 ** 23 and tracker.outputs()[1] == -32768
+    number = 3
+    for _ in range(32):
+        number += 127
+        tracker.start(number)
+    assert tracker.slope == 2 ** 30 - 1 - 4064 * 2 ** 19
+    for _ in range(2):
+        number += 127
+        tracker.start(number)
+    assert tracker.slope == -2 ** 30 and tracker.outputs()[1] == -2 ** 22
+
+    # The rate keeps its own 20-bit limit
+    tracker.slope_rate = 2 ** 19 - 10
+    tracker.update(np.zeros((2, 6)))
+    assert tracker.slope_rate == 2 ** 19 - 10
+    tilt = np.where(detector.PILOT_INDICES > 0, 1.0j, -1.0j)
+    tracker.update(tracker.pilot_values() * tilt)
+    assert tracker.slope_rate == 2 ** 19 - 1
+
+
+def test_residual_slope_keeps_24_bits():
+    # A tilt of a quarter turn across the pilots measures past 2^23 and is
+    # held there, as the fit's own saturation does, whatever the slope width.
+    tracker = detector.SpecifiedTracker(0x0000)
+    tracker.start(0)
+    tilt = np.where(detector.PILOT_INDICES > 0, 1.0j, -1.0j)
+    assert tracker.measure(tracker.pilot_values() * tilt)[1] == 2 ** 23 - 1
+    assert tracker.measure(tracker.pilot_values() * np.conj(tilt))[1] == -2 ** 23
+    tracker.update(tracker.pilot_values() * tilt)
+    assert tracker.slope == 2 ** 23 - 1
+
+
+def test_rotation_angle_at_slope_limits():
+    tracker = detector.SpecifiedTracker()
+    positions = np.array([detector.tables.DATA_AND_PILOT_TONES.index(k) for k in (-58, 58)])
+
+    def codes(cpe, slope):
+        tracker.cpe = cpe << 8
+        tracker.slope = slope
+        return list(np.rint(tracker.angles(positions) / detector.CPE_UNIT).astype(int) % 2 ** 16)
+
+    # 58 (2^22 - 1) / 2^8 is 950271.8, that is 14 turns and 0x7fff; with
+    # the slope at its minimum both edge tones land on half a turn.
+    assert codes(0, 2 ** 30 - 1) == [0x8000, 0x7FFF]
+    assert codes(0, -2 ** 30) == [0x8000, 0x8000]
+
+    # The sum with cpe wraps at a full turn
+    assert codes(0x9000, 2 ** 30 - 1) == [0x1000, 0x0FFF]
+    assert codes(0x7FFF, -2 ** 30) == [0xFFFF, 0xFFFF]
+    assert codes(0x8001, -2 ** 30) == [0x0001, 0x0001]
+
+    # The same words as bits [23:8] of the rotator's 30-bit product
+    for slope in (2 ** 22 - 1, -2 ** 22, 12345, -54321):
+        for index, tone in enumerate((-58, 58)):
+            product = (tone * slope) & (2 ** 30 - 1)
+            assert codes(0x1234, slope << 8)[index] == (0x1234 + (product >> 8)) & 0xFFFF
+
+
+def test_float_tracker_slope_limit():
+    assert abs(detector.SLOPE_MAX - np.pi / 2) < 1e-6
+    tracker = detector.FloatTracker(0x0000)
+    tracker.start(0)
+    tracker.slope_rate = 0.01
+    tracker.start(200)
+    assert tracker.slope == detector.SLOPE_MAX
+    tracker.slope_rate = -0.01
+    tracker.start(600)
+    assert tracker.slope == -detector.SLOPE_MAX
 
 
 # Fixed-point view
