deliberate test bug: the stage-10 select of release 1.2.1 put back into the patched RTL, so that a null
descriptor's texels are magenta again and the patched testbench must fail
--- a/build/eco/rtl/lane/txd_texel_interpolate.v
+++ b/build/eco/rtl/lane/txd_texel_interpolate.v
@@ -54,7 +54,7 @@
     .clk     (clk_core),
     .scan_en (scan_en),
     .enable  (valid_9),
-    .d       (error_9 ? (srgb_9 ? 32'h00000000 : 32'hffff00ff) : color),
+    .d       (error_9 ? 32'hffff00ff : color),
     .q       (data_10)
   );
 
