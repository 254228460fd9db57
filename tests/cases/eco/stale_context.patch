# =============================================================================
# stale_context.patch : written against A, not against the patch before
# =============================================================================

--- a/rtl/slice/ars_link_select.sv
+++ b/rtl/slice/ars_link_select.sv
@@ -127,7 +127,7 @@
   assign exclude_enable = hold ? link_enable : s2_enable;
 
   always_ff @(posedge clk) begin
-    s3_exclude <= ~exclude_enable;
+    s3_exclude <= ~exclude_enable | 8'h80;
   end
 
   // S3: select loop
