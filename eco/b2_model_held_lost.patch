# =============================================================================
# b2_model_held_lost.patch : reference model keeps each slice's HELD_LOST flag
# =============================================================================

--- a/tb/ars_ref_model.sv
+++ b/tb/ars_ref_model.sv
@@ -154,6 +154,8 @@ package ars_model_pkg;
     int unsigned flushes       [SLICES];
     int unsigned timeouts      [SLICES];
     int unsigned late_cells    [SLICES];
+    bit          held_lost     [SLICES];
+    int          held_lost_set [SLICES];
     int unsigned ager_races    [SLICES];
     int unsigned ager_read_races;
     int unsigned empty_expiries;
@@ -391,6 +393,8 @@ package ars_model_pkg;
         flushes[s]            = 0;
         timeouts[s]           = 0;
         late_cells[s]         = 0;
+        held_lost[s]          = 0;
+        held_lost_set[s]      = -1;
         ager_races[s]         = 0;
         ager_read_races       = 0;
         empty_expiries        = 0;
@@ -515,6 +519,8 @@ package ars_model_pkg;
       end
       s = node - 1;
       case (addr)
+        // A flush in the cycle of the clearing write keeps the flag set
+        SL_STATUS:       if (data[2] && held_lost_set[s] != cyc) held_lost[s] = 0;
         SL_LINK_ENABLE:  link_enable[s] = data[7:0];
         SL_EPOCH_LENGTH: slice_epoch_length[s] = (data[15:0] < MIN_EPOCH) ? MIN_EPOCH : int'(data[15:0]);
         SL_HOLD_TIMEOUT: hold_timeout[s] = (data[11:0] == 0) ? 1 : int'(data[11:0]);
@@ -553,6 +559,7 @@ package ars_model_pkg;
         SL_STATUS: begin
           value[0] = open;
           value[1] = !open || (link_enable_prev1[s] == 0);
+          value[2] = held_lost[s];
         end
         SL_LINK_ENABLE:  value = link_enable[s];
         SL_EPOCH_LENGTH: value = slice_epoch_length[s];
@@ -569,6 +576,15 @@ package ars_model_pkg;
       return 1;
     endfunction
 
+    // A STATUS read of slice s sampled in a cycle from the frame's cycle on:
+    // the flag may have been set after the sample
+    function bit status_agrees(int s, logic [31:0] value, int from);
+      logic [31:0] now;
+      void'(read_register(s + 1, SL_STATUS, now));
+      if (value == now) return 1;
+      return held_lost[s] && held_lost_set[s] >= from && value == (now & ~32'h4);
+    endfunction
+
     // ========================================================================
     // Landing probes
     // ========================================================================
@@ -1523,6 +1539,8 @@ package ars_model_pkg;
       if (expired && ctx_count[s][c] != 0) begin
         request_release(s, c, 1);
         timeouts[s]++;
+        held_lost[s]     = 1;
+        held_lost_set[s] = cyc;
         return;
       end
       if (ctx_count[s][c] != 0) expiries_restarted[s]++;
@@ -1986,6 +2004,8 @@ package ars_model_pkg;
         mix({link_enable[s], link_enable_prev1[s], link_enable_prev2[s]});
         mix(hold_timeout[s]);
         mix(idle_timeout[s]);
+        mix(held_lost[s]);
+        mix(held_lost_set[s]);
         mix(top_credit[s]);
         mix(top_credit_back[s].size());
         mix(slot_free_at[s].size());
@@ -2130,6 +2150,19 @@ package ars_model_pkg;
       merge();
     endfunction
 
+    // Keep the candidates whose STATUS of slice s agrees with a read sampled
+    // from cycle from on
+    function void require_status(int s, logic [31:0] value, int from);
+      ars_ref_model kept [$];
+      foreach (cands[i]) begin
+        if (cands[i].status_agrees(s, value, from)) kept.push_back(cands[i]);
+        else last_message = $sformatf("cycle %0d: slice %0d HELD_LOST is %0d, the ring returned STATUS %h",
+                                      cands[i].cyc, s, cands[i].held_lost[s], value);
+      end
+      if (kept.size() == 0) failed = 1;
+      else cands = kept;
+    endfunction
+
     // Keep the candidates whose register reads the value the ring returned
     function void require(int node, int addr, logic [31:0] value);
       ars_ref_model kept [$];
