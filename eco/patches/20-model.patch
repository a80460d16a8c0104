Reference model: count sums clipped at the accumulator and transform inputs clipped to 16 bits, with tests

diff --git a/model/oxlip/block.py b/model/oxlip/block.py
index 05be83d..b6c8aaa 100644
--- a/model/oxlip/block.py
+++ b/model/oxlip/block.py
@@ -8,11 +8,12 @@ an input, because that depends on timing the model does not have.
 
 from dataclasses import dataclass, field
 
-from .corr import accumulate, correlate, to_signed
+from .corr import accumulate_counted, correlate, to_signed
 from .fft import bitrev, engine_fft64, inverse_range, round_shift, range_fft, sat16
 
 PERIOD_SAMPLES = 128
 FRAME_PERIODS = 64
+LATE_DROP_PERIODS = 2
 CODES = 8
 RECEIVERS = 2
 SPILL_BINS = 16
@@ -62,6 +63,8 @@ class Counts:
     col_errors: int = 0
     periods_taken: int = 0
     columns_done: int = 0
+    acc_clipped: int = 0
+    xfe_clipped: int = 0
 
 
 @dataclass
@@ -108,6 +111,7 @@ class Framer:
         self.outcome = outcome
         self.frames = []
         self.frame_numbers = []
+        self.unfinished = []
         self.frames_started = 0
         self.frame_number = 0
         self.frame = None
@@ -125,6 +129,7 @@ class Framer:
         self.last_error_cycle = cycle
         if self.frame is not None:
             self.outcome.counts.framing_dropped += 1
+            self.unfinished.append(self.frame)
         self.frame = None
         self.period = None
 
@@ -198,13 +203,19 @@ class Framer:
             self.frame = None
 
 
-def frame_sums(periods, spectrum):
-    """24-bit sums of one frame, as sums[receiver][code][bin]."""
+def frame_sums(periods, spectrum, counts=None):
+    """24-bit sums of one frame, as sums[receiver][code][bin].
+
+    With counts, the I and Q sums clipped on their way into the banks are
+    added to counts.acc_clipped.
+    """
     sums = [None, None]
     for receiver, samples in periods:
         positions = range_fft(samples)
         bins = [positions[bitrev(k, 7)] for k in range(PERIOD_SAMPLES)]
-        sums[receiver] = accumulate(sums[receiver], correlate(bins, spectrum))
+        sums[receiver], clipped = accumulate_counted(sums[receiver], correlate(bins, spectrum))
+        if counts is not None:
+            counts.acc_clipped += clipped
     return sums
 
 
@@ -218,8 +229,12 @@ class Drain:
         self.estimates = {}
 
     def profile(self, sums, settings, channel):
-        inputs = [(sat16(round_shift(i, settings.shift)), sat16(round_shift(q, settings.shift)))
-                  for i, q in sums]
+        inputs = []
+        for i, q in sums:
+            wide = (round_shift(i, settings.shift), round_shift(q, settings.shift))
+            point = (sat16(wide[0]), sat16(wide[1]))
+            self.outcome.counts.xfe_clipped += (point[0] != wide[0]) + (point[1] != wide[1])
+            inputs.append(point)
         positions = inverse_range(inputs)
         output = []
         for p, (xi, xq) in enumerate(positions):
@@ -327,10 +342,17 @@ def simulate(sample_lines, spectrum, settings, late_drops=(), column_beats=()):
     for index, periods in enumerate(framer.frames):
         if index in late_drops:
             counts.frames_dropped += 1
-            counts.periods_taken -= FRAME_PERIODS - 2
+            counts.periods_taken -= FRAME_PERIODS - LATE_DROP_PERIODS
+            frame_sums(periods[:LATE_DROP_PERIODS], spectrum, counts)
             continue
-        drain.frame(frame_sums(periods, spectrum), settings[index], framer.frame_numbers[index])
+        drain.frame(frame_sums(periods, spectrum, counts), settings[index], framer.frame_numbers[index])
         counts.frames_done += 1
 
+    # Periods of frames that are never drained still write their sums.
+    if framer.frame:
+        framer.unfinished.append(framer.frame)
+    for periods in framer.unfinished:
+        frame_sums(periods, spectrum, counts)
+
     doppler(column_beats, outcome)
     return outcome
diff --git a/model/oxlip/corr.py b/model/oxlip/corr.py
index abb0dc1..2386a42 100644
--- a/model/oxlip/corr.py
+++ b/model/oxlip/corr.py
@@ -34,17 +34,26 @@ def correlate(bins, spectrum):
 
 def accumulate(sums, products):
     """Add one period's products into sums[code][bin], saturating at 24 bits."""
+    return accumulate_counted(sums, products)[0]
+
+
+def accumulate_counted(sums, products):
+    """accumulate(), and the number of I and Q sums that it clipped."""
     if sums is None:
-        return [list(row) for row in products]
+        return [list(row) for row in products], 0
     result = []
+    clipped = 0
     for code in range(CODES):
         row = []
         for k in range(BINS):
             old_i, old_q = sums[code][k]
             add_i, add_q = products[code][k]
-            row.append((saturate(old_i + add_i, SUM_BITS), saturate(old_q + add_q, SUM_BITS)))
+            wide = (old_i + add_i, old_q + add_q)
+            point = (saturate(wide[0], SUM_BITS), saturate(wide[1], SUM_BITS))
+            clipped += (point[0] != wide[0]) + (point[1] != wide[1])
+            row.append(point)
         result.append(row)
-    return result
+    return result, clipped
 
 
 def to_signed(value, bits):
diff --git a/model/oxlip/vectors.py b/model/oxlip/vectors.py
index 27aa4ac..df871b4 100644
--- a/model/oxlip/vectors.py
+++ b/model/oxlip/vectors.py
@@ -444,6 +444,8 @@ def case_files(case):
         counts.col_errors,
         counts.periods_taken,
         counts.frames_dropped,
+        int(counts.acc_clipped > 0),
+        int(counts.xfe_clipped > 0),
     ]
     files = {
         "samples.hex": lines_file([line.word() for line in case.schedule.lines], 9),
@@ -477,7 +479,9 @@ The counts in ``meta.hex`` are, in order: sample lines, column beats, range
 profile beats, Doppler beats, frames taken (all 64 periods received), frames
 dropped by a framing error, framing errors, column framing errors, code
 periods that reach the accumulator (each has its latency checked) and frames
-dropped for a late drain.
+dropped for a late drain. Two flags follow, 1 or 0: ``STATUS.acc_sat`` and
+``STATUS.xfe_sat`` as expected at the end of the case. No case sets
+``acc_sat``, because 32 products of at most 2^16 need only 22 of the 24 bits.
 
 A frame's settings must be in the registers when it is handed to the drain,
 151 cycles after its last sample. Cycles after the end of ``samples.hex``
diff --git a/model/tests/test_block.py b/model/tests/test_block.py
index e413dd1..7afff8e 100644
--- a/model/tests/test_block.py
+++ b/model/tests/test_block.py
@@ -5,6 +5,7 @@ import os
 import random
 import sys
 import unittest
+from unittest import mock
 
 sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
 
@@ -72,6 +73,32 @@ class Accumulation(unittest.TestCase):
         result = corr.accumulate(sums, products)
         self.assertEqual(result[3][7], (top, -(1 << 23)))
 
+    def test_counts_clipped_sums(self):
+        top = (1 << 23) - 1
+        sums = [[(top - 5, -top)] * 128 for _ in range(8)]
+        products = [[(100, -100)] * 128 for _ in range(8)]
+        self.assertEqual(corr.accumulate_counted(sums, products)[1], 2 * 8 * 128)
+
+    def test_sums_at_the_limits_do_not_count(self):
+        top = (1 << 23) - 1
+        sums = [[(top - 100, -top + 99)] * 128 for _ in range(8)]
+        products = [[(100, -100)] * 128 for _ in range(8)]
+        result, clipped = corr.accumulate_counted(sums, products)
+        self.assertEqual(result[0][0], (top, -(1 << 23)))
+        self.assertEqual(clipped, 0)
+        self.assertEqual(corr.accumulate_counted(None, products)[1], 0)
+
+    def test_frame_never_reaches_24_bits(self):
+        # 32 products of at most 2^16 need 22 bits, so no input sets the flag
+        largest = 0
+        for xi in (-32768, 32767):
+            for xq in (-32768, 32767):
+                for si in (-2048, 2047):
+                    for sq in (-2048, 2047):
+                        largest = max(largest, *(abs(v) for v in corr.lane_product((xi, xq), (si, sq))))
+        self.assertEqual(largest, 1 << 16)
+        self.assertLess(32 * largest, (1 << 23) - 1)
+
     def test_dc_sample_sum(self):
         # a constant sample is bin 0 only: 100 << 4 = 1600, times 1024/2048 = 800 per period
         spectrum = zero_spectrum()
@@ -223,6 +250,54 @@ class Drain(unittest.TestCase):
             block.simulate(frame_lines(), zero_spectrum(), [])
 
 
+class SaturationEvents(unittest.TestCase):
+
+    def dc_spectrum(self):
+        spectrum = zero_spectrum()
+        spectrum[0] = [(1024, 0), (-2048, 0)] + [(0, 0)] * 6
+        return spectrum
+
+    def test_transform_input_clips(self):
+        # bin 0 sums of 32 * 16376 and 32 * -32752 exceed 16 bits at shift 0
+        outcome = block.simulate(frame_lines((2047, 0)), self.dc_spectrum(), [DrainSettings(shift=0)])
+        self.assertEqual(outcome.counts.xfe_clipped, 4)
+        self.assertEqual(outcome.counts.acc_clipped, 0)
+
+    def test_transform_input_fits(self):
+        outcome = block.simulate(frame_lines((2047, 0)), self.dc_spectrum(), [DrainSettings(shift=5)])
+        self.assertEqual(outcome.counts.xfe_clipped, 0)
+        self.assertEqual(outcome.counts.acc_clipped, 0)
+
+    def test_rounding_carry_counts(self):
+        outcome = block.Outcome()
+        drain = block.Drain(outcome)
+        sums = [(65535, -65536), (65534, -65537)] + [(0, 0)] * 126
+        drain.profile(sums, DrainSettings(shift=1), 0)
+        # 65535 rounds to 32768 and -65537 to -32768
+        self.assertEqual(outcome.counts.xfe_clipped, 1)
+
+    def test_doppler_input_never_clips(self):
+        beats = column_beats(9, value=0x8000_8000_8000_8000)
+        outcome = block.simulate([], zero_spectrum(), [], column_beats=beats)
+        self.assertEqual(outcome.counts.columns_done, 1)
+        self.assertEqual(outcome.counts.xfe_clipped, 0)
+
+    def test_undrained_periods_count(self):
+        # With 16-bit sums, three periods of 16376 clip. Only the dropped
+        # frame and the unfinished one carry them.
+        spectrum = self.dc_spectrum()
+        with mock.patch.object(corr, "SUM_BITS", 16):
+            clean = block.simulate(frame_lines(), spectrum, [DrainSettings()])
+            dropped = block.simulate(frame_lines((2047, 0), periods=9) + frame_lines(), spectrum,
+                                     [DrainSettings()])
+            unfinished = block.simulate(frame_lines((2047, 0), periods=9), spectrum, [])
+        self.assertEqual(clean.counts.acc_clipped, 0)
+        self.assertEqual(dropped.counts.framing_dropped, 1)
+        self.assertGreater(dropped.counts.acc_clipped, 0)
+        self.assertEqual(unfinished.counts.frames_taken, 0)
+        self.assertEqual(unfinished.counts.acc_clipped, dropped.counts.acc_clipped)
+
+
 class Columns(unittest.TestCase):
 
     def run_beats(self, beats):
diff --git a/model/tests/test_vectors.py b/model/tests/test_vectors.py
index d0a8312..91b88a6 100644
--- a/model/tests/test_vectors.py
+++ b/model/tests/test_vectors.py
@@ -79,7 +79,9 @@ class CommittedCases(unittest.TestCase):
 
             _, meta = read_numbers(os.path.join(folder, "meta.hex"))
             meta = [int(number, 16) for number in meta]
-            self.assertEqual(len(meta), 10)
+            self.assertEqual(len(meta), 12)
+            self.assertIn(meta[10], (0, 1))
+            self.assertIn(meta[11], (0, 1))
             self.assertEqual(meta[0], lengths["samples.hex"])
             self.assertEqual(meta[1], lengths["columns.hex"])
             self.assertEqual(meta[2], lengths["rp_expected.hex"])
@@ -91,10 +93,11 @@ class CommittedCases(unittest.TestCase):
 
     def test_case_counts(self):
         expected = {
-            "workload": {4: 3, 8: 192},
-            "framing": {4: 3, 5: 5, 6: 5, 7: 3, 8: 221},
-            "drop_late": {4: 4, 8: 194, 9: 1},
-            "fullscale": {4: 2, 8: 128},
+            "workload": {4: 3, 8: 192, 10: 0, 11: 1},
+            "framing": {4: 3, 5: 5, 6: 5, 7: 3, 8: 221, 10: 0, 11: 0},
+            "drop_late": {4: 4, 8: 194, 9: 1, 10: 0, 11: 0},
+            "fullscale": {4: 2, 8: 128, 10: 0, 11: 1},
+            "spill": {10: 0, 11: 0},
         }
         for name, counts in expected.items():
             _, meta = read_numbers(os.path.join(CASES, name, "meta.hex"))
