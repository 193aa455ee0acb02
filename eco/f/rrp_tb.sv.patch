--- a/tb/rrp_tb.sv
+++ b/tb/rrp_tb.sv
@@ -219,7 +219,7 @@
         string path;
         reg finished;
 
-        path = {"build/eco_d/cases/", test, ".txt"};
+        path = {"build/eco_f/cases/", test, ".txt"};
         fd = $fopen(path, "r");
         if (fd == 0) begin
             fail_now({"cannot open ", path});
