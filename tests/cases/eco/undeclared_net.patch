# =============================================================================
# undeclared_net.patch : exclude mask reads a net never declared
# =============================================================================

--- a/rtl/slice/ars_link_select.sv
+++ b/rtl/slice/ars_link_select.sv
@@ -138,7 +138,7 @@
   assign all_fifteen = &reads_fifteen;
 
   always_ff @(posedge clk) begin
-    s3_exclude <= ~exclude_enable | (reads_fifteen & {8{!all_fifteen}});
+    s3_exclude <= ~exclude_enable | (reads_fifteen & {8{!all_fifteen}}) | spare_mask;
   end
 
   // S3: select loop
