deliberate test bug: miss_valid is cleared by the core's reset alone, so a miss is sent at the edge that resets the miss table
--- a/build/reset/rtl/top/txd_miss_control.v
+++ b/build/reset/rtl/top/txd_miss_control.v
@@ -164,7 +164,7 @@
 
   // cleared one edge ahead of the miss table (port_rst)
   always @(posedge clk_core) begin
-    if (core_rst | port_rst) begin
+    if (core_rst) begin
       miss_out_valid <= 1'b0;
     end else begin
       miss_out_valid <= (queued != 8'd0) | (miss_out_valid & ~miss_ready);
