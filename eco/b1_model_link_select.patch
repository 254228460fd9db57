# =============================================================================
# b1_model_link_select.patch : reference model skips links reading 15
# =============================================================================

--- a/tb/ars_ref_model.sv
+++ b/tb/ars_ref_model.sv
@@ -25,8 +25,19 @@ package ars_model_pkg;
     logic [63:0]     row;
     logic [7:0][3:0] aged;
     logic [7:0]      excluded;
+    logic [7:0]      enabled;
   } slice_cell_t;
 
+  typedef struct {
+    int              dest;
+    int              slice;
+    int              link;
+    logic [7:0]      enabled;
+    logic [7:0][3:0] aged;
+    int              depth [LINKS];
+    int              rotate;
+  } choice_t;
+
   typedef struct {
     cell_t data;
     int    start;
@@ -205,6 +216,8 @@ package ars_model_pkg;
     int          depth  [SLICES][LINKS];
     int          rotate [SLICES];
     int          earliest [SLICES][LINKS];
+    bit          choice_watch [int];
+    choice_t     choices [int unsigned];
 
     bit          s2_last_valid [SLICES];
     int          s2_last_dest  [SLICES];
@@ -765,6 +778,7 @@ package ars_model_pkg;
     function void slice_decide(int s, int k);
       bit          used [4];
       logic [7:0]  excluded;
+      logic [7:0]  enabled;
       int          d;
 
       for (int m = 0; m < 4; m++) used[m] = 0;
@@ -775,6 +789,7 @@ package ars_model_pkg;
         int best;
         int best_value;
         excluded = s3_new[s] ? s3[s].excluded : ~link_enable_prev1[s];
+        enabled  = s3_new[s] ? s3[s].enabled : link_enable_prev1[s];
         s3_new[s] = 0;
         best       = -1;
         best_value = 1 << 30;
@@ -792,6 +807,20 @@ package ars_model_pkg;
         if (best >= 0) begin
           link_job_t job;
           int        start;
+
+          // Choices for watched destinations, as the select saw them
+          if (choice_watch.exists(s3[s].dest)) begin
+            choice_t choice;
+            choice.dest    = s3[s].dest;
+            choice.slice   = s;
+            choice.link    = best;
+            choice.enabled = enabled;
+            choice.aged    = s3[s].aged;
+            choice.rotate  = rotate[s];
+            for (int L = 0; L < LINKS; L++) choice.depth[L] = depth[s][L];
+            choices[cell_tag(s3[s].data)] = choice;
+          end
+
           start                 = (cyc + 2 > earliest[s][best]) ? cyc + 2 : earliest[s][best];
           job.data              = s3[s].data;
           job.start             = start;
@@ -852,11 +881,18 @@ package ars_model_pkg;
 
       for (int m = 0; m < 4; m++) load_port_used[s][m] = used[m];
 
-      // S2 in the cell's first cycle there
+      // S2 in the cell's first cycle there. A link that reads 15 is
+      // excluded unless all eight do, and a disabled link reads 15.
       if (s2_valid[s] && s2_new[s]) begin
-        for (int L = 0; L < LINKS; L++)
+        bit all_fifteen;
+        all_fifteen = 1;
+        for (int L = 0; L < LINKS; L++) begin
           s2[s].aged[L] = link_enable[s][L] ? 4'(aged_load(s2[s].row[8*L +: 8])) : 4'd15;
-        s2[s].excluded = ~link_enable[s];
+          if (s2[s].aged[L] != 4'd15) all_fifteen = 0;
+        end
+        for (int L = 0; L < LINKS; L++)
+          s2[s].excluded[L] = !link_enable[s][L] || (s2[s].aged[L] == 4'd15 && !all_fifteen);
+        s2[s].enabled = link_enable[s];
         s2_new[s] = 0;
       end
 
@@ -1828,6 +1864,7 @@ package ars_model_pkg;
         c.row      = '0;
         c.aged     = '0;
         c.excluded = '0;
+        c.enabled  = '0;
         cin_queue[s].push_back(c);
       end
       if (!s1_valid[s] && cin_queue[s].size() != 0) begin
