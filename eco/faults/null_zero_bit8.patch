deliberate test bug: the null test ignores footprint bit 8 (the top bit of BZ), so that a descriptor
with BX and BY 0 and BZ 4 gives transparent black instead of the error colour
--- a/build/eco/rtl/lane/txd_texel_grid.v
+++ b/build/eco/rtl/lane/txd_texel_grid.v
@@ -87,7 +87,7 @@
 
   assign plane_step = grid_size[2:0] * grid_size[5:3];
   assign grid_error = input_error_4 | (|size_faults);
-  assign footprint_null = footprint_4 == 9'd0;
+  assign footprint_null = footprint_4[7:0] == 8'd0;
 
   txd_lane_gated_register #(.WIDTH(30)) u_stage5 (
     .clk     (clk_core),
