deliberate test bug: the red byte is not cleared for a null descriptor, so that its texels read
32'h000000FF
--- a/build/eco/rtl/lane/txd_texel_interpolate.v
+++ b/build/eco/rtl/lane/txd_texel_interpolate.v
@@ -54,7 +54,7 @@
     .clk     (clk_core),
     .scan_en (scan_en),
     .enable  (valid_9),
-    .d       (error_9 ? (srgb_9 ? 32'h00000000 : 32'hffff00ff) : color),
+    .d       (error_9 ? (srgb_9 ? 32'h000000ff : 32'hffff00ff) : color),
     .q       (data_10)
   );
 
