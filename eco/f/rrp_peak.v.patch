--- a/rtl/rrp_peak.v
+++ b/rtl/rrp_peak.v
@@ -47,11 +47,12 @@
         end
     end
 
-    // A threshold of 0 is searched as 1, so that a masked window, which
-    // reads 0, can never become a vertex.
+    // A winner must exceed the crossing's copy, so the search takes the copy
+    // plus one with the "at least" comparisons. 8191 holds instead of
+    // wrapping to 0, which would let a masked window, reading 0, win.
     always @(posedge clk) begin
         if (start)
-            search_threshold <= (threshold == 13'd0) ? 13'd1 : threshold;
+            search_threshold <= (threshold == 13'h1FFF) ? 13'h1FFF : threshold + 13'd1;
     end
 
     // -------------------------------------------------------------------------
