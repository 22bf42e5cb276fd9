deliberate test bug: srgb_9 ignored at stage 10, so that every error texel is transparent black and
no texel gives the error colour
--- a/build/eco/rtl/lane/txd_texel_interpolate.v
+++ b/build/eco/rtl/lane/txd_texel_interpolate.v
@@ -54,7 +54,7 @@
     .clk     (clk_core),
     .scan_en (scan_en),
     .enable  (valid_9),
-    .d       (error_9 ? (srgb_9 ? 32'h00000000 : 32'hffff00ff) : color),
+    .d       (error_9 ? 32'h00000000 : color),
     .q       (data_10)
   );
 
