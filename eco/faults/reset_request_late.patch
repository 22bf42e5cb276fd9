deliberate test bug: req_ready is cleared by the core's reset alone, so a group is taken at the edge that resets the intake
--- a/build/reset/rtl/top/txd_intake.v
+++ b/build/reset/rtl/top/txd_intake.v
@@ -143,7 +143,7 @@
 
   // cleared one edge ahead of the intake's logic (port_rst)
   always @(posedge clk_core) begin
-    if (core_rst | port_rst) begin
+    if (core_rst) begin
       ready <= 1'b0;
     end else begin
       ready <= intake_open & credit_ok & ~waiting_next & ~input_may_wait;
