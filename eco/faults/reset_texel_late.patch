deliberate test bug: tex_valid is cleared by the core's reset alone, so a beat leaves at the edge that resets the output buffer
--- a/build/reset/rtl/top/txd_collect.v
+++ b/build/reset/rtl/top/txd_collect.v
@@ -178,7 +178,7 @@
 
   // cleared one edge ahead of the collect logic (port_rst)
   always @(posedge clk_core) begin
-    if (core_rst | port_rst) begin
+    if (core_rst) begin
       out_valid <= 1'b0;
     end else begin
       out_valid <= complete | (out_valid & ~tex_ready);
