# =============================================================================
# b1_link_select.patch : stepping B, link select skips loads of 15
# =============================================================================

--- a/rtl/slice/ars_link_select.sv
+++ b/rtl/slice/ars_link_select.sv
@@ -37,6 +37,8 @@
   logic [31:0] s3_aged;
   logic [31:0] s3_aged_next;
   logic [7:0]  exclude_enable;
+  logic [7:0]  reads_fifteen;
+  logic        all_fifteen;
   logic [7:0]  s3_exclude;
 
   // Stage control. Only an S3 cell with every link excluded holds.
@@ -126,8 +128,17 @@
   // own, so that a change of the exclude rule stays ahead of the loop.
   assign exclude_enable = hold ? link_enable : s2_enable;
 
+  // Links reading 15 are skipped unless all eight do
+  always_comb begin
+    for (int link = 0; link < 8; link++) begin
+      reads_fifteen[link] = &s3_aged_next[4*link +: 4];
+    end
+  end
+
+  assign all_fifteen = &reads_fifteen;
+
   always_ff @(posedge clk) begin
-    s3_exclude <= ~exclude_enable;
+    s3_exclude <= ~exclude_enable | (reads_fifteen & {8{!all_fifteen}});
   end
 
   // S3: select loop
