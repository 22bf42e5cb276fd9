deliberate test bug: req_ready is not held low while core_rst is high, so a group is taken at the edge that resets the intake
--- a/build/reset/rtl/top/txd_top.v
+++ b/build/reset/rtl/top/txd_top.v
@@ -507,7 +507,7 @@
 
   // Held low from the edge at which core_rst rises, one edge before it resets the logic behind the ports, so
   // that nothing transfers at that edge. The units inside see their own flops.
-  assign req_ready = intake_ready & ~core_rst;
+  assign req_ready = intake_ready;
   assign tex_valid = collect_valid & ~core_rst;
   assign miss_valid = miss_send_valid & ~core_rst;
 
