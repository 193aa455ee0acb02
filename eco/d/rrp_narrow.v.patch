--- a/rtl/rrp_narrow.v
+++ b/rtl/rrp_narrow.v
@@ -134,16 +134,20 @@
 
     wire [9:0]  window_low;
     wire [9:0]  window_high;
+    wire        no_z;
     wire        low_cut;
     wire        high_cut;
     wire [9:0]  overlap_low;
     wire [9:0]  overlap_high;
     wire        empty;
 
+    // An object without a z measurement (z_lo above z_hi) takes the whole
+    // vertex window, so neither end of the window is cut.
     assign window_low = bin_low_z[fetch_low_bin];
     assign window_high = bin_high_z[fetch_high_bin];
-    assign low_cut = fetch_z_lo > window_low;
-    assign high_cut = fetch_z_hi < window_high;
+    assign no_z = fetch_z_lo > fetch_z_hi;
+    assign low_cut = ~no_z & (fetch_z_lo > window_low);
+    assign high_cut = ~no_z & (fetch_z_hi < window_high);
     assign overlap_low = low_cut ? fetch_z_lo : window_low;
     assign overlap_high = high_cut ? fetch_z_hi : window_high;
     assign empty = ~fetch_exists | (overlap_low > overlap_high);
