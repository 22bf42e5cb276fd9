diff --git a/rtl/top/txd_top.v b/rtl/top/txd_top.v
index 7977b22..dcf0d3d 100644
--- a/rtl/top/txd_top.v
+++ b/rtl/top/txd_top.v
@@ -37,6 +37,9 @@ module txd_top #(
   localparam PIPES = 4 * TEXEL_PIPES;
 
   wire         core_rst;
+  wire         intake_ready;
+  wire         collect_valid;
+  wire         miss_send_valid;
   wire [159:0] desc_table;
   wire         desc_loaded;
   wire         inval_req;
@@ -160,7 +163,7 @@ module txd_top #(
   );
 
   // reset sweep and invalidation
-  assign drained = ~req_ready & ~input_valid & ~wait_valid & ~lookup_busy & table_empty;
+  assign drained = ~intake_ready & ~input_valid & ~wait_valid & ~lookup_busy & table_empty;
 
   txd_cache_sweep u_sweep (
     .clk_core     (clk_core),
@@ -180,7 +183,7 @@ module txd_top #(
     .core_rst        (core_rst),
     .scan_en         (scan_en),
     .req_valid       (req_valid),
-    .req_ready       (req_ready),
+    .req_ready       (intake_ready),
     .req_block       (req_block),
     .req_offset      (req_offset),
     .req_texture     (req_texture),
@@ -213,7 +216,7 @@ module txd_top #(
   txd_tag_store u_tags (
     .clk_core     (clk_core),
     .req_valid    (req_valid),
-    .req_ready    (req_ready),
+    .req_ready    (intake_ready),
     .port_start   (port_start),
     .port_row     (port_row),
     .port_present (port_present),
@@ -288,7 +291,7 @@ module txd_top #(
     .entry_row       (entry_row),
     .table_empty     (table_empty),
     .row_done        (row_done),
-    .miss_valid      (miss_valid),
+    .miss_valid      (miss_send_valid),
     .miss_ready      (miss_ready),
     .miss_addr       (miss_addr),
     .miss_id         (miss_id),
@@ -491,7 +494,7 @@ module txd_top #(
     .texel_slot     (texel_slot),
     .texel_position (texel_position),
     .texel_data     (texel_data),
-    .tex_valid      (tex_valid),
+    .tex_valid      (collect_valid),
     .tex_ready      (tex_ready),
     .tex_data       (tex_data),
     .credit_return  (credit_return)
@@ -502,4 +505,10 @@ module txd_top #(
   // the top's own chains are stitched after placement
   assign scan_out = {5'd0, lane_scan_out};
 
+  // Held low from the edge at which core_rst rises, one edge before it resets the logic behind the ports, so
+  // that nothing transfers at that edge. The units inside see their own flops.
+  assign req_ready = intake_ready & ~core_rst;
+  assign tex_valid = collect_valid & ~core_rst;
+  assign miss_valid = miss_send_valid & ~core_rst;
+
 endmodule
