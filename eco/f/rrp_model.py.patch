--- a/model/rrp_model.py
+++ b/model/rrp_model.py
@@ -184,7 +184,10 @@
                 best = b
             elif "tie_high" in faults and windows[b] == windows[best]:
                 best = b
-        if best is None or windows[best] < threshold:
+        # stepping D's rule, where a window equal to the threshold wins, is
+        # kept as a fault to show that the cases tell the two apart
+        least = threshold if "threshold_met" in faults else threshold + 1
+        if best is None or windows[best] < least:
             break
         vertices.append(best)
         reach = 3 if "mask_narrow" in faults else 4
