diff -ru a/rtl/lane/txd_texel_grid.v b/rtl/lane/txd_texel_grid.v
--- a/rtl/lane/txd_texel_grid.v
+++ b/rtl/lane/txd_texel_grid.v
@@ -9,7 +9,8 @@
   output [20:0] position_5,
   output [2:0]  row_step_5,
   output [5:0]  plane_step_5,
-  output        grid_error
+  output        grid_error,
+  output        footprint_null
 );
 
   wire [104:0] candidates;
@@ -86,6 +87,7 @@
 
   assign plane_step = grid_size[2:0] * grid_size[5:3];
   assign grid_error = input_error_4 | (|size_faults);
+  assign footprint_null = footprint_4 == 9'd0;
 
   txd_lane_gated_register #(.WIDTH(30)) u_stage5 (
     .clk     (clk_core),
diff -ru a/rtl/lane/txd_texel_interpolate.v b/rtl/lane/txd_texel_interpolate.v
--- a/rtl/lane/txd_texel_interpolate.v
+++ b/rtl/lane/txd_texel_interpolate.v
@@ -54,7 +54,7 @@
     .clk     (clk_core),
     .scan_en (scan_en),
     .enable  (valid_9),
-    .d       (error_9 ? 32'hffff00ff : color),
+    .d       (error_9 ? (srgb_9 ? 32'h00000000 : 32'hffff00ff) : color),
     .q       (data_10)
   );
 
diff -ru a/rtl/lane/txd_texel_pipe.v b/rtl/lane/txd_texel_pipe.v
--- a/rtl/lane/txd_texel_pipe.v
+++ b/rtl/lane/txd_texel_pipe.v
@@ -34,6 +34,8 @@
   wire [2:0]   row_step_5;
   wire [5:0]   plane_step_5;
   wire         grid_error;
+  wire         footprint_null;
+  wire         texel_error;
   wire [15:0]  corner_low_6;
   wire [31:0]  corner_high_6;
   wire [3:0]   corner_upper_6;
@@ -86,11 +88,14 @@
     .q       (tag_4)
   );
 
+  // An error texel's colour ignores sRGB, so its sRGB bit carries the null descriptor instead.
+  assign texel_error = grid_error | block_error;
+
   txd_lane_gated_register #(.WIDTH(13)) u_tag_stage5 (
     .clk     (clk_core),
     .scan_en (scan_en),
     .enable  (valid_4),
-    .d       ({void_extent, dual_plane, dual_channel, grid_error | block_error, tag_4}),
+    .d       ({void_extent, dual_plane, dual_channel, texel_error, texel_error ? footprint_null : tag_4[7], tag_4[6:0]}),
     .q       (tag_5)
   );
 
@@ -136,17 +141,18 @@
 
   // weight half
   txd_texel_grid u_weight_grid (
-    .clk_core     (clk_core),
-    .scan_en      (scan_en),
-    .valid_3      (dispatch_valid),
-    .valid_4      (valid_4),
-    .offset_3     (dispatch_offset),
-    .footprint_3  (dispatch_footprint),
-    .grid_size    (grid_size),
-    .position_5   (position_5),
-    .row_step_5   (row_step_5),
-    .plane_step_5 (plane_step_5),
-    .grid_error   (grid_error)
+    .clk_core       (clk_core),
+    .scan_en        (scan_en),
+    .valid_3        (dispatch_valid),
+    .valid_4        (valid_4),
+    .offset_3       (dispatch_offset),
+    .footprint_3    (dispatch_footprint),
+    .grid_size      (grid_size),
+    .position_5     (position_5),
+    .row_step_5     (row_step_5),
+    .plane_step_5   (plane_step_5),
+    .grid_error     (grid_error),
+    .footprint_null (footprint_null)
   );
 
   txd_texel_simplex u_weight_simplex (
