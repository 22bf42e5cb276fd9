diff --git a/rtl/top/txd_collect.v b/rtl/top/txd_collect.v
index c9945f2..61423b3 100644
--- a/rtl/top/txd_collect.v
+++ b/rtl/top/txd_collect.v
@@ -3,6 +3,7 @@ module txd_collect #(
 ) (
   input                          clk_core,
   input                          core_rst,
+  input                          port_rst,
   input                          scan_en,
   input  [4*TEXEL_PIPES-1:0]     texel_valid,
   input  [16*TEXEL_PIPES-1:0]    texel_slot,
@@ -165,18 +166,25 @@ module txd_collect #(
   always @(posedge clk_core) begin
     clear_slot <= head;
     if (core_rst) begin
-      out_valid <= 1'b0;
       head <= 4'd0;
       release_pulse <= 1'b0;
       clear <= 1'b0;
     end else begin
-      out_valid <= complete | (out_valid & ~tex_ready);
       head <= head + {3'd0, move};
       release_pulse <= out_valid & tex_ready;
       clear <= move;
     end
   end
 
+  // cleared one edge ahead of the collect logic (port_rst)
+  always @(posedge clk_core) begin
+    if (core_rst | port_rst) begin
+      out_valid <= 1'b0;
+    end else begin
+      out_valid <= complete | (out_valid & ~tex_ready);
+    end
+  end
+
   assign tex_valid = out_valid;
   assign tex_data = out_data;
   assign credit_return = release_pulse;
diff --git a/rtl/top/txd_config.v b/rtl/top/txd_config.v
index 2710329..67d4168 100644
--- a/rtl/top/txd_config.v
+++ b/rtl/top/txd_config.v
@@ -14,6 +14,7 @@ module txd_config (
   input          test_mode,
   input          scan_en,
   output         core_rst,
+  output         port_rst,
   output [159:0] desc_table,
   output         desc_loaded,
   output         inval_req,
@@ -68,6 +69,11 @@ module txd_config (
 
   assign core_rst = core_reset;
 
+  // The port handshake flops take the synchronized level itself, so that they are cleared at the first
+  // clk_core edge after rst_n falls, one edge ahead of the logic behind the ports: no port transfers at the
+  // edge that resets that logic.
+  assign port_rst = ~core_rst_sync_n;
+
   // reset state of each domain as seen by the other
   txd_reset_state_crossing u_core_state (
     .clk          (pclk),
diff --git a/rtl/top/txd_intake.v b/rtl/top/txd_intake.v
index d3c07f0..e28e049 100644
--- a/rtl/top/txd_intake.v
+++ b/rtl/top/txd_intake.v
@@ -1,6 +1,7 @@
 module txd_intake (
   input          clk_core,
   input          core_rst,
+  input          port_rst,
   input          scan_en,
   input          req_valid,
   output         req_ready,
@@ -140,8 +141,9 @@ module txd_intake (
   assign input_may_wait = ready & ~(port_start & ~head_next);
   assign credit_ok = ({1'b0, credits} + {5'd0, credit_return}) > ({5'd0, accepted} + {5'd0, ready});
 
+  // cleared one edge ahead of the intake's logic (port_rst)
   always @(posedge clk_core) begin
-    if (core_rst) begin
+    if (core_rst | port_rst) begin
       ready <= 1'b0;
     end else begin
       ready <= intake_open & credit_ok & ~waiting_next & ~input_may_wait;
diff --git a/rtl/top/txd_miss_control.v b/rtl/top/txd_miss_control.v
index c076071..52e11f7 100644
--- a/rtl/top/txd_miss_control.v
+++ b/rtl/top/txd_miss_control.v
@@ -1,6 +1,7 @@
 module txd_miss_control (
   input          clk_core,
   input          core_rst,
+  input          port_rst,
   input          scan_en,
   input          alloc_valid,
   input  [35:0]  alloc_block,
@@ -153,16 +154,23 @@ module txd_miss_control (
 
   always @(posedge clk_core) begin
     if (core_rst) begin
-      miss_out_valid <= 1'b0;
       taken <= 1'b0;
       taken_id <= 3'd0;
     end else begin
-      miss_out_valid <= (queued != 8'd0) | (miss_out_valid & ~miss_ready);
       taken <= miss_out_valid & miss_ready;
       taken_id <= miss_out_id;
     end
   end
 
+  // cleared one edge ahead of the miss table (port_rst)
+  always @(posedge clk_core) begin
+    if (core_rst | port_rst) begin
+      miss_out_valid <= 1'b0;
+    end else begin
+      miss_out_valid <= (queued != 8'd0) | (miss_out_valid & ~miss_ready);
+    end
+  end
+
   assign miss_valid = miss_out_valid;
   assign miss_addr = {miss_out_block, 4'd0};
   assign miss_id = miss_out_id;
diff --git a/rtl/top/txd_top.v b/rtl/top/txd_top.v
index 7977b22..b004b81 100644
--- a/rtl/top/txd_top.v
+++ b/rtl/top/txd_top.v
@@ -37,6 +37,7 @@ module txd_top #(
   localparam PIPES = 4 * TEXEL_PIPES;
 
   wire         core_rst;
+  wire         port_rst;
   wire [159:0] desc_table;
   wire         desc_loaded;
   wire         inval_req;
@@ -149,6 +150,7 @@ module txd_top #(
     .test_mode    (test_mode),
     .scan_en      (scan_en),
     .core_rst     (core_rst),
+    .port_rst     (port_rst),
     .desc_table   (desc_table),
     .desc_loaded  (desc_loaded),
     .inval_req    (inval_req),
@@ -178,6 +180,7 @@ module txd_top #(
   txd_intake u_intake (
     .clk_core        (clk_core),
     .core_rst        (core_rst),
+    .port_rst        (port_rst),
     .scan_en         (scan_en),
     .req_valid       (req_valid),
     .req_ready       (req_ready),
@@ -279,6 +282,7 @@ module txd_top #(
   txd_miss_control u_miss (
     .clk_core        (clk_core),
     .core_rst        (core_rst),
+    .port_rst        (port_rst),
     .scan_en         (scan_en),
     .alloc_valid     (alloc_valid),
     .alloc_block     (alloc_block),
@@ -486,6 +490,7 @@ module txd_top #(
   ) u_collect (
     .clk_core       (clk_core),
     .core_rst       (core_rst),
+    .port_rst       (port_rst),
     .scan_en        (scan_en),
     .texel_valid    (texel_valid),
     .texel_slot     (texel_slot),
