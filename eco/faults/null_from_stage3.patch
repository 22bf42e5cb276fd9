deliberate test bug: the null test reads the footprint one stage early, so that a texel takes the
null bit of the texel dispatched after it in the same pipe
--- a/build/eco/rtl/lane/txd_texel_grid.v
+++ b/build/eco/rtl/lane/txd_texel_grid.v
@@ -87,7 +87,7 @@
 
   assign plane_step = grid_size[2:0] * grid_size[5:3];
   assign grid_error = input_error_4 | (|size_faults);
-  assign footprint_null = footprint_4 == 9'd0;
+  assign footprint_null = footprint_3 == 9'd0;
 
   txd_lane_gated_register #(.WIDTH(30)) u_stage5 (
     .clk     (clk_core),
