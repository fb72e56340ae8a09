--- a/tb/cepheus_me_tb.sv
+++ b/tb/cepheus_me_tb.sv
@@ -134,7 +134,7 @@
 
   task automatic load_case();
     string dir;
-    dir = {"tests/cases/", case_name, "/"};
+    dir = {"tests/cases/center_first/", case_name, "/"};
 
     for (int i = 0; i <= MaxEntries; i++) begin
       pix_mem[i]  = '1;
@@ -1562,7 +1562,7 @@
     parse_case();
     cycle_limit = 300000 + 8 * pix_count;
     case (test_name)
-      "workload", "integer", "straddle", "edges", "config", "small", "coarse", "wrap": begin
+      "workload", "integer", "straddle", "edges", "config", "small", "coarse", "wrap", "flat", "ties": begin
         measure_blocks = 1'b1;
         power_up();
         test_case();
