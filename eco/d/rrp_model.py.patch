--- a/model/rrp_model.py
+++ b/model/rrp_model.py
@@ -205,6 +205,10 @@
         return word | 1 << 46, ()
     eta_lo, eta_hi, phi, z_lo, z_hi = object_fields(objects[obj_index])
     window_low, window_high = vertex_range(vertices[vertex])
+    # An object without a z measurement (z_lo above z_hi) takes the whole
+    # vertex window.
+    if z_lo > z_hi:
+        z_lo, z_hi = window_low, window_high
     low_z = max(z_lo, window_low)
     high_z = min(z_hi, window_high)
     if low_z > high_z:
