--- a/model/test_model.py
+++ b/model/test_model.py
@@ -92,13 +92,99 @@
 
     def test_empty_pairs(self):
         table = [table_word(0, 0)] * 512
-        objects = [object_word(0, 0, 3, 700, 600)]
+        objects = [object_word(0, 0, 3, 600, 700)]
         word, _ = request_word(7, 0, 0, [64], objects, table)
         self.assertEqual(word, 7 << 52 | 1 << 46)
         word, _ = request_word(7, 1, 0, [64], objects, table)
         self.assertEqual(word, 7 << 52 | 1 << 47 | 1 << 46)
 
 
+class ObjectsWithoutZ(unittest.TestCase):
+    """z_lo above z_hi marks an object without a z measurement."""
+
+    def setUp(self):
+        # layer l reads least 64 l - 40 from eta 3 and greatest 64 l + 40
+        # from eta 4, so row_lo = (lo + 472) // 64 + l and
+        # row_hi = (hi + 552) // 64 + l
+        self.table = [None] * 512
+        for layer in range(4):
+            self.table[layer << 7 | 3] = table_word(64 * layer - 40, 0)
+            self.table[layer << 7 | 4] = table_word(0, 64 * layer + 40)
+        self.used = tuple(index for layer in range(4)
+                          for index in (layer << 7 | 3, layer << 7 | 4))
+
+    @staticmethod
+    def rows(row_lo, row_hi):
+        rows = 0
+        for layer in range(4):
+            rows |= ((row_hi + layer) << 5 | (row_lo + layer)) << (10 * layer)
+        return rows
+
+    def pair(self, vertex, obj_index, vertices, objects):
+        return request_word(0x5A1, vertex, obj_index, vertices, objects,
+                            self.table)
+
+    def test_window_at_low_end(self):
+        # window 0 to 23: 472 is row 7, 575 row 8
+        objects = [object_word(3, 4, 6, 800, 700)]
+        word, used = self.pair(0, 0, [0], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 6 << 41 | self.rows(7, 8))
+        self.assertEqual(word >> 46 & 1, 0)
+        self.assertEqual(word >> 40 & 1, 0)
+        self.assertEqual(used, self.used)
+
+    def test_windows_at_high_end(self):
+        # window 1000 to 1023: 1472 is row 23 exactly, 1575 row 24;
+        # window 984 to 1023: 1456 is row 22
+        objects = [object_word(3, 4, 6, 800, 700)]
+        word, _ = self.pair(0, 0, [127, 125], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 6 << 41 | self.rows(23, 24))
+        word, _ = self.pair(1, 0, [127, 125], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 1 << 47 | 6 << 41
+                         | self.rows(22, 24))
+
+    def test_z_lo_one_above_z_hi(self):
+        # window 496 to 535 inside the object's ends: 968 is row 15, 1087
+        # row 16
+        objects = [0, object_word(3, 4, 9, 501, 500)]
+        word, used = self.pair(2, 1, [10, 20, 64], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 1 << 49 | 2 << 47 | 9 << 41
+                         | self.rows(15, 16))
+        self.assertEqual(used, self.used)
+
+    def test_z_lo_1023_z_hi_0(self):
+        # rows as for the windows at both ends above
+        objects = [object_word(3, 4, 31, 1023, 0)]
+        word, _ = self.pair(0, 0, [0], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 31 << 41 | self.rows(7, 8))
+        word, _ = self.pair(0, 0, [127], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 31 << 41 | self.rows(23, 24))
+
+    def test_equal_ends_are_a_range(self):
+        # 490 in window 480 to 519: 962 is row 15, 1042 row 16, where the
+        # whole window would start at row 14
+        objects = [object_word(3, 4, 2, 490, 490),
+                   object_word(3, 4, 2, 300, 300)]
+        word, _ = self.pair(0, 0, [62], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 2 << 41 | 1 << 40
+                         | self.rows(15, 16))
+        word, used = self.pair(0, 1, [62], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 1 << 49 | 1 << 46)
+        self.assertEqual(used, ())
+
+    def test_vertex_not_found(self):
+        objects = [object_word(3, 4, 6, 800, 700)]
+        word, used = self.pair(2, 0, [0, 127], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 2 << 47 | 1 << 46)
+        self.assertEqual(used, ())
+
+    def test_object_not_stored(self):
+        objects = [object_word(3, 4, 6, 800, 700)] * 2
+        word, used = self.pair(1, 5, [0, 127], objects)
+        self.assertEqual(word, 0x5A1 << 52 | 5 << 49 | 1 << 47 | 1 << 46)
+        self.assertEqual(used, ())
+
+
 class Crossing(unittest.TestCase):
 
     @staticmethod
