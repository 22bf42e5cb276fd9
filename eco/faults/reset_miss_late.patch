deliberate test bug: miss_valid is not held low while core_rst is high, so a miss is sent at the edge that resets the miss table
--- a/build/reset/rtl/top/txd_top.v
+++ b/build/reset/rtl/top/txd_top.v
@@ -509,6 +509,6 @@
   // that nothing transfers at that edge. The units inside see their own flops.
   assign req_ready = intake_ready & ~core_rst;
   assign tex_valid = collect_valid & ~core_rst;
-  assign miss_valid = miss_send_valid & ~core_rst;
+  assign miss_valid = miss_send_valid;
 
 endmodule
