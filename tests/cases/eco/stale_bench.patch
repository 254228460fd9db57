# =============================================================================
# stale_bench.patch : written against A's model, not B's
# =============================================================================

--- a/tb/ars_ref_model.sv
+++ b/tb/ars_ref_model.sv
@@ -779,7 +779,7 @@
       if (s2_valid[s] && s2_new[s]) begin
         for (int L = 0; L < LINKS; L++)
           s2[s].aged[L] = link_enable[s][L] ? 4'(aged_load(s2[s].row[8*L +: 8])) : 4'd15;
-        s2[s].excluded = ~link_enable[s];
+        s2[s].excluded = ~link_enable[s] | 8'h80;
         s2_new[s] = 0;
       end
 
