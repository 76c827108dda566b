--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -209,3 +209,54 @@
         out.append((sat16(samples[n][0] - si), sat16(samples[n][1] - sq)))
     return out, peaks
 
+
+
+# CAPTURE STOP BY A DROPPED PEAK
+
+CAPTURE_ENTRIES = 2048
+STOP_WRITES = 1024          # counted capture writes, the stop's own included
+STROBE_TO_CAPTURE = 38      # cycles from the dropped-peak strobe to the write of its sample
+
+
+def dropped_peaks(peaks):
+    """Sample index of every peak that DROP_COUNT counts, in stream order."""
+    return [peak.n for peak in peaks if peak.dropped]
+
+
+def arming_drop(drops, first_write):
+    """The dropped peak that arms the stop in a run whose first capture write is sample first_write.
+
+    ENABLE, CAPTURE_RUN and CAPTURE_ON_DROP are taken as set by the write that starts the run.
+    A strobe comes STROBE_TO_CAPTURE cycles before its sample is written, and it arms only after
+    that write, so the peak's sample must be at least STROBE_TO_CAPTURE samples into the run.
+    Returns None when no drop qualifies.
+    """
+    for n in drops:
+        if n >= first_write + STROBE_TO_CAPTURE:
+            return n
+    return None
+
+
+def capture_after_drop(out, first_write, drop):
+    """Capture buffers and CAPTURE_POINTER after a run is stopped by the peak at sample drop.
+
+    out is the output stream as from stream(), and the run writes samples first_write onwards
+    to entries 0 onwards, one sample a cycle. Returns (entries, pointer, wrapped): entries holds
+    2,048 packed words, None where the run wrote nothing.
+    """
+    if drop < first_write + STROBE_TO_CAPTURE:
+        raise ValueError("a peak at sample %d cannot arm a run that starts at %d" % (drop, first_write))
+    last = drop + STOP_WRITES - STROBE_TO_CAPTURE
+    if last >= len(out):
+        raise ValueError("the stream ends before the stop at sample %d" % last)
+    entries = [None] * CAPTURE_ENTRIES
+    for n in range(max(first_write, last + 1 - CAPTURE_ENTRIES), last + 1):
+        entries[(n - first_write) % CAPTURE_ENTRIES] = pack(*out[n])
+    written = last + 1 - first_write
+    pointer = written % CAPTURE_ENTRIES
+    return entries, pointer, written >= CAPTURE_ENTRIES
+
+
+def drop_entry(pointer):
+    """Entry of the dropped peak's own sample, from CAPTURE_POINTER after the stop."""
+    return (pointer - (STOP_WRITES - STROBE_TO_CAPTURE + 1)) % CAPTURE_ENTRIES
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -146,5 +146,68 @@
         self.assertEqual(out[20], (8000, 0))
 
 
+class CaptureStop(unittest.TestCase):
+
+    # Sample n of the stream carries n in both halves, so every entry names its sample
+    stream = [(n & 0x7FFF, -(n & 0x7FFF)) for n in range(6000)]
+
+    def sample_of(self, word):
+        return model.unpack(word)[0]
+
+    def test_drops_as_counted(self):
+        taps = [0] * model.SHAPER_TAPS
+        taps[12] = 16384
+        symbols = [(500 if slot % 2 else 0, 0, 0) for slot in range(24)] + [(0, 0, 0)] * 8
+        _, peaks = model.stream(symbols, taps, [1000] * 4, [0] * 512, n_cpg=4)
+        drops = model.dropped_peaks(peaks)
+        self.assertEqual(len(drops), len(peaks) - 8)
+        self.assertEqual(drops, sorted(drops))
+        _, peaks = model.stream(symbols, taps, [1000] * 4, [0] * 512, n_cpg=4, cancel=False)
+        self.assertEqual(model.dropped_peaks(peaks), [])
+
+    def test_arming_drop(self):
+        self.assertEqual(model.arming_drop([130, 137, 138, 900], 100), 138)
+        self.assertIsNone(model.arming_drop([120, 137], 100))
+
+    def test_wrapped_run(self):
+        first, drop = 40, 3000
+        entries, pointer, wrapped = model.capture_after_drop(self.stream, first, drop)
+        self.assertTrue(wrapped)
+        self.assertEqual(pointer, (drop + 987 - first) % 2048)
+        self.assertEqual(self.sample_of(entries[model.drop_entry(pointer)]), drop)
+        self.assertEqual(self.sample_of(entries[(pointer - 1) % 2048]), drop + 986)
+        self.assertEqual(self.sample_of(entries[pointer]), drop - 1061)
+        self.assertEqual(self.sample_of(entries[(pointer - 1024) % 2048]), drop - 37)
+        self.assertNotIn(None, entries)
+
+    def test_run_not_wrapped(self):
+        first, drop = 200, 200 + 38
+        entries, pointer, wrapped = model.capture_after_drop(self.stream, first, drop)
+        self.assertFalse(wrapped)
+        self.assertEqual(pointer, 1025)
+        self.assertEqual(model.drop_entry(pointer), 38)
+        self.assertEqual(self.sample_of(entries[0]), first)
+        self.assertEqual(self.sample_of(entries[38]), drop)
+        self.assertEqual(entries[1025:], [None] * 1023)
+
+    def test_wrap_at_the_stop(self):
+        # 1,024 writes up to the strobe fill the buffers exactly at the stop
+        first = 10
+        drop = first + 1023 + 38
+        entries, pointer, wrapped = model.capture_after_drop(self.stream, first, drop)
+        self.assertTrue(wrapped)
+        self.assertEqual(pointer, 0)
+        self.assertEqual(self.sample_of(entries[0]), first)
+        _, pointer, wrapped = model.capture_after_drop(self.stream, first, drop - 1)
+        self.assertFalse(wrapped)
+        self.assertEqual(pointer, 2047)
+
+    def test_refused(self):
+        with self.assertRaises(ValueError):
+            model.capture_after_drop(self.stream, 100, 137)
+        with self.assertRaises(ValueError):
+            model.capture_after_drop(self.stream, 100, len(self.stream) - 986)
+
+
 if __name__ == "__main__":
     unittest.main()
