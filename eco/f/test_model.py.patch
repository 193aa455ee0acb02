--- a/model/test_model.py
+++ b/model/test_model.py
@@ -51,8 +51,8 @@
         windows = window_sums(sums)
         # bin 40 gives windows 38 to 42, the lowest wins and masks 34 to 42
         self.assertEqual(find_vertices(windows, 1), [38, 47, 56])
-        self.assertEqual(find_vertices(windows, 10), [38, 47])
-        self.assertEqual(find_vertices(windows, 11), [])
+        self.assertEqual(find_vertices(windows, 9), [38, 47])
+        self.assertEqual(find_vertices(windows, 10), [])
 
     def test_shared_window_wins(self):
         sums = [0] * NUM_BINS
@@ -63,6 +63,20 @@
     def test_empty_crossing_has_no_vertex(self):
         self.assertEqual(find_vertices([0] * NUM_BINS, 1), [])
 
+    def test_vertex_exceeds_threshold(self):
+        sums = [0] * NUM_BINS
+        sums[20] = 1
+        self.assertEqual(find_vertices(window_sums(sums), 1), [])
+        sums[21] = 1
+        self.assertEqual(find_vertices(window_sums(sums), 1), [19])
+        sums = [0] * NUM_BINS
+        sums[68:73] = [1020] * 5
+        windows = window_sums(sums)
+        self.assertEqual(max(windows), 5100)
+        self.assertEqual(find_vertices(windows, 5099), [70])
+        self.assertEqual(find_vertices(windows, 5100), [])
+        self.assertEqual(find_vertices(windows, 8191), [])
+
 
 class Requests(unittest.TestCase):
 
@@ -205,8 +219,13 @@
                                         int(offset == 47), data)
         return Model(stim, FAST).run()
 
+    def test_threshold_zero_is_one(self):
+        model = self.run_full_bin(0)
+        self.assertEqual(model.crossings[0].threshold, 1)
+        self.assertEqual(model.crossings[0].vertices, [68])
+
     def test_saturated_bin_sum_is_1020(self):
-        model = self.run_full_bin(1020)
+        model = self.run_full_bin(1019)
         crossing = model.crossings[0]
         self.assertEqual(crossing.counts[0][70], 255)
         self.assertEqual(crossing.bin_sums[70], 1020)
@@ -216,8 +235,8 @@
         self.assertEqual(model.requests[290 + 120][0] >> 52, 0x123)
         self.assertEqual(len(model.requests), 32)
 
-    def test_threshold_one_above(self):
-        model = self.run_full_bin(1021)
+    def test_threshold_met_exactly(self):
+        model = self.run_full_bin(1020)
         self.assertEqual(model.crossings[0].vertices, [])
         self.assertTrue(all(word >> 46 & 1
                             for word, _, _ in model.requests.values()))
