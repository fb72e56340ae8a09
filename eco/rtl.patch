--- a/rtl/me_decision.sv
+++ b/rtl/me_decision.sv
@@ -1,4 +1,5 @@
-// Decision: position and candidate minimum with the fixed tie order, the chosen vector and the result port.
+// Decision: position and candidate minimum with the fixed tie order (a candidate's center position
+// first, then its other eight in raster order), the chosen vector and the result port.
 module me_decision #(
   parameter int LANES = 9
 ) (
@@ -85,12 +86,19 @@
   logic             rows_first;
   logic             rows_cand_last;
 
+  // In the neighborhood's middle row the center lane (step 1) is taken over step 0 on a tie, so a
+  // candidate's center position comes first; every other comparison keeps the earlier position.
+  // With one row a pass, the passes count 0 to 2 and pass 1 is the only odd one.
+  logic center_row [ROWS];
+
   always_comb begin
     for (int row = 0; row < ROWS; row++) begin
+      center_row[row] = (ROWS == 1) ? pass_index[0] : int'(pass_index) * ROWS + row == 1;
       row_sad[row]  = lane_sad[(3*row)*SAD_W +: SAD_W];
       row_step[row] = 2'd0;
       for (int step = 1; step < 3; step++) begin
-        if (lane_sad[(3*row+step)*SAD_W +: SAD_W] < row_sad[row]) begin
+        if (lane_sad[(3*row+step)*SAD_W +: SAD_W] < row_sad[row] ||
+            (step == 1 && center_row[row] && lane_sad[(3*row+step)*SAD_W +: SAD_W] == row_sad[row])) begin
           row_sad[row]  = lane_sad[(3*row+step)*SAD_W +: SAD_W];
           row_step[row] = 2'(step);
         end
@@ -124,7 +132,9 @@
   end
 
   // CANDIDATE MINIMUM OVER ITS PASSES
-  // The passes of a candidate share its center, so the running minimum keeps only the steps.
+  // The passes of a candidate share its center, so the running minimum keeps only the steps. A row
+  // whose minimum is the center position replaces the running minimum on a tie too. Steps count 0 to
+  // 2, so step 1 is the odd one.
   logic [SAD_W-1:0] run_sad;
   logic [1:0]       run_step_x;
   logic [1:0]       run_step_y;
@@ -139,6 +149,7 @@
   logic [2:0]       cand_type;
   logic             cand_is_first;
   logic             cand_is_last;
+  logic             pick_center;
 
   always_comb begin
     pick_any    = rows_pass != 2'd0;
@@ -146,7 +157,9 @@
     pick_step_x = run_step_x;
     pick_step_y = run_step_y;
     for (int row = 0; row < ROWS; row++) begin
-      if (row_live_q[row] && (!pick_any || row_sad_q[row] < pick_sad)) begin
+      pick_center = ((ROWS == 1) ? rows_pass[0] : int'(rows_pass) * ROWS + row == 1) && row_step_q[row][0];
+      if (row_live_q[row] && (!pick_any || row_sad_q[row] < pick_sad ||
+                              (pick_center && row_sad_q[row] == pick_sad))) begin
         pick_any    = 1'b1;
         pick_sad    = row_sad_q[row];
         pick_step_x = row_step_q[row];
