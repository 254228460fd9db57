# =============================================================================
# b2_held_lost.patch : stepping B, sticky held-lost flag in STATUS
# =============================================================================

--- a/rtl/slice/ars_slice_regs.sv
+++ b/rtl/slice/ars_slice_regs.sv
@@ -93,6 +93,23 @@
   end
 
   // --------------------------------------------------------------------------
+  // Held-lost flag
+  // --------------------------------------------------------------------------
+
+  // A flush in the cycle of a clearing write keeps the flag set
+  logic held_lost;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held_lost <= 1'b0;
+    end else if (timeout) begin
+      held_lost <= 1'b1;
+    end else if (write && (reg_addr == ADDR_STATUS) && reg_wdata[2]) begin
+      held_lost <= 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Reads
   // --------------------------------------------------------------------------
 
@@ -100,7 +117,7 @@
     reg_rdata = 32'd0;
     reg_error = 1'b0;
     case (reg_addr)
-      ADDR_STATUS:       reg_rdata = {30'd0, (link_enable == 8'h00), started};
+      ADDR_STATUS:       reg_rdata = {29'd0, held_lost, (link_enable == 8'h00), started};
       ADDR_LINK_ENABLE:  reg_rdata = {24'd0, link_enable};
       ADDR_EPOCH_LENGTH: reg_rdata = {16'd0, epoch_length};
       ADDR_HOLD_TIMEOUT: reg_rdata = {20'd0, hold_timeout};
