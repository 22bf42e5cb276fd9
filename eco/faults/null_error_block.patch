deliberate test bug: the null bit is dropped for error blocks, so that a null descriptor gives the
error colour on them instead of transparent black
--- a/build/eco/rtl/lane/txd_texel_pipe.v
+++ b/build/eco/rtl/lane/txd_texel_pipe.v
@@ -95,7 +95,7 @@
     .clk     (clk_core),
     .scan_en (scan_en),
     .enable  (valid_4),
-    .d       ({void_extent, dual_plane, dual_channel, texel_error, texel_error ? footprint_null : tag_4[7], tag_4[6:0]}),
+    .d       ({void_extent, dual_plane, dual_channel, texel_error, texel_error ? footprint_null & ~block_error : tag_4[7], tag_4[6:0]}),
     .q       (tag_5)
   );
 
