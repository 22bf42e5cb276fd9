diff -ruN a/tb/txd_l1_model.sv b/tb/txd_l1_model.sv
--- a/tb/txd_l1_model.sv
+++ b/tb/txd_l1_model.sv
@@ -26,11 +26,17 @@
   int  latency_max = 30;
   bit  junk_fills = 1'b0;
   bit  hold_fills = 1'b0;
+  // Misses taken from the second clk_core edge after rst_n falls until it rises are kept and answered, as by an
+  // L1 that counts misses from the edge that resets the core's logic. Their fills are counted apart, since the
+  // core has no record of them.
+  bit  answer_reset_misses = 1'b0;
 
   bit           pending [0:7];
   logic [35:0]  pending_addr [0:7];
   logic [127:0] pending_data [0:7];
   longint       pending_due [0:7];
+  bit           pending_stale [0:7];
+  longint       pending_taken [0:7];
 
   longint edge_count = 0;
   longint last_fill_edge = -1000;
@@ -41,6 +47,10 @@
   int     misses_total = 0;
   int     fills_total = 0;
   int     stray_fills_total = 0;
+  int     reset_fills = 0;
+  longint fall_edge = -1000;
+  longint rise_edge = -1000;
+  longint last_reset_fill_edge = -1000;
   int     errors = 0;
   logic [31:0] rng = 32'h1234_5678;
 
@@ -55,6 +65,7 @@
       pending_addr[i] = 36'd0;
       pending_data[i] = 128'd0;
       pending_due[i] = 0;
+      pending_stale[i] = 1'b0;
     end
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     rng = 32'h9e37_79b9 ^ (seed * 32'h0101_0f0f);
@@ -114,10 +125,25 @@
   endtask
 
   // a core reset drops every miss sent before it
-  always @(negedge rst_n) clear_pending();
+  always @(negedge rst_n) begin
+    fall_edge = edge_count;
+    clear_pending();
+  end
 
   always @(posedge rst_n) begin
-    clear_pending();
+    rise_edge = edge_count;
+    if (answer_reset_misses) begin
+      for (int i = 0; i < 8; i++) begin
+        if (pending[i] && pending_taken[i] >= fall_edge + 2) begin
+          pending_stale[i] = 1'b1;
+        end else if (pending[i]) begin
+          pending[i] = 1'b0;
+          outstanding--;
+        end
+      end
+    end else begin
+      clear_pending();
+    end
     clear_counts();
   end
 
@@ -144,6 +170,8 @@
         if (!holds(block))
           report($sformatf("miss address %010x (block %09x) is not in the case's memory", miss_addr, block));
         pending[miss_id] = 1'b1;
+        pending_stale[miss_id] = 1'b0;
+        pending_taken[miss_id] = edge_count;
         pending_addr[miss_id] = block;
         pending_data[miss_id] = use_image_two ? (image_two.exists(block) ? image_two[block] : '0)
                                               : (image_one.exists(block) ? image_one[block] : '0);
@@ -182,9 +210,14 @@
             fill_data = pending_data[i];
             pending[i] = 1'b0;
             outstanding--;
-            fill_count++;
             fills_total++;
             last_fill_edge = edge_count + 1;
+            if (pending_stale[i]) begin
+              reset_fills++;
+              last_reset_fill_edge = edge_count + 1;
+            end else begin
+              fill_count++;
+            end
           end
           choice--;
         end
diff -ruN a/tb/txd_top_tb.sv b/tb/txd_top_tb.sv
--- a/tb/txd_top_tb.sv
+++ b/tb/txd_top_tb.sv
@@ -2061,6 +2061,226 @@
     check_counters("end of desc_edge");
   endtask
 
+  // the handshakes at the first two clk_core edges after rst_n falls, by port: request, texel, miss
+  string reset_port_names [0:2] = '{"request", "texel", "miss"};
+  string reset_output_names [0:2] = '{"req_ready", "tex_valid", "miss_valid"};
+  string reset_input_names [0:2] = '{"req_valid", "tex_ready", "miss_ready"};
+  int    reset_edge_number = 0;
+  int    reset_edge_taken [1:2][0:2];
+  logic  reset_edge_outputs [0:2];
+  logic  reset_edge_inputs [0:2];
+  real   reset_fall_at = 0.0;
+  bit [7:0] reset_miss_ids = 8'd0;
+  int    reset_miss_count = 0;
+
+  always @(negedge rst_n) reset_fall_at = $realtime;
+
+  always @(posedge clk_core) begin
+    if (rst_n) reset_edge_number = 0;
+    else if (reset_edge_number < 3) reset_edge_number++;
+    if (!rst_n && reset_edge_number <= 2) begin
+      reset_edge_taken[reset_edge_number][0] += int'(req_valid && req_ready === 1'b1);
+      reset_edge_taken[reset_edge_number][1] += int'(tex_valid === 1'b1 && tex_ready === 1'b1);
+      reset_edge_taken[reset_edge_number][2] += int'(miss_valid === 1'b1 && miss_ready === 1'b1);
+      if (reset_edge_number == 2) begin
+        reset_edge_outputs = '{req_ready, tex_valid, miss_valid};
+        reset_edge_inputs = '{req_valid, tex_ready, miss_ready};
+      end
+    end
+    if (rst_n && miss_valid === 1'b1 && miss_ready === 1'b1) begin
+      reset_miss_ids[miss_id] = 1'b1;
+      reset_miss_count++;
+    end
+  end
+
+  function automatic bit entries_apart(int first, int second);
+    for (int i = 0; i < 8; i++)
+      for (int j = 0; j < 8; j++)
+        if (block_entry(group_block(first, i)) == block_entry(group_block(second, j))) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // groups whose eight blocks own eight entries, so that after a reset they miss once on each id
+  int spread_groups [$];
+
+  task automatic choose_spread_groups();
+    spread_groups.delete();
+    for (int g = 0; g < group_count; g++) begin
+      bit spread;
+      if (group_phase(g) != 0 || !group_settles(g) || slot_for(g) < 0) continue;
+      spread = 1'b1;
+      for (int i = 0; i < 8; i++)
+        for (int j = 0; j < i; j++)
+          if (block_entry(group_block(g, i)) == block_entry(group_block(g, j))) spread = 1'b0;
+      if (spread) spread_groups.push_back(g);
+    end
+    if (spread_groups.size() < 16)
+      finish_bench($sformatf("case %s has %0d groups on eight entries of their own, the reset edge test needs 16",
+                             case_name, spread_groups.size()));
+  endtask
+
+  // A fill for a miss taken at the second edge then lands after the first group of the reset has sent its
+  // misses and before their own fills come back.
+  localparam int RESET_EDGE_LATENCY = 160;
+  localparam int RESET_EDGE_HELD = 3;
+  real reset_fall_fractions [0:2] = '{0.15, 0.5, 0.85};
+  int  reset_edge_late [0:2];
+
+  function automatic real pclk_phase(real at);
+    real since;
+    since = at - 3.3 - PCLK_PERIOD / 2.0;
+    return since - PCLK_PERIOD * $floor(since / PCLK_PERIOD);
+  endfunction
+
+  task automatic reset_edge_round(input int round);
+    int held [$];
+    int missing;
+    int offered;
+    int after;
+    int count;
+    int quarter;
+    real fraction;
+    real edge_zero;
+    string taken;
+    string faults;
+
+    missing = spread_groups[(3 * round) % spread_groups.size()];
+    after = spread_groups[(3 * round + 1) % spread_groups.size()];
+    offered = spread_groups[(3 * round + 2) % spread_groups.size()];
+    foreach (spread_groups[i]) begin
+      int g;
+      g = spread_groups[(3 * round + 3 + i) % spread_groups.size()];
+      if (held.size() < RESET_EDGE_HELD && entries_apart(g, missing) && entries_apart(g, offered)) held.push_back(g);
+    end
+    if (held.size() < RESET_EDGE_HELD) begin
+      report($sformatf("reset edge round %0d: fewer than %0d groups apart from groups %0d and %0d", round,
+                       RESET_EDGE_HELD, missing, offered));
+      return;
+    end
+
+    // held groups resident
+    settings(0, 0, RESET_EDGE_LATENCY - 4, RESET_EDGE_LATENCY + 4, 1'b0, 0);
+    foreach (held[i]) push_any(held[i]);
+    wait_idle(20000, "reset edge warm-up");
+
+    // a group waiting on tex_ready, misses queued behind miss_valid
+    u_sink.mode = 3;
+    wait_core(2);
+    foreach (held[i]) push_any(held[i]);
+    wait_sent();
+    u_l1.ready_mode = 3;
+    wait_core(2);
+    push_any(missing);
+    wait_sent();
+    count = 0;
+    while (tex_valid !== 1'b1 || miss_valid !== 1'b1) begin
+      wait_core(1);
+      if (++count > 200) begin
+        report($sformatf("reset edge round %0d: tex_valid %b miss_valid %b 200 edges after the groups were sent", round,
+                         tex_valid, miss_valid));
+        break;
+      end
+    end
+    wait_core(8);
+    driver_on = 1'b0;
+    push_any(offered);
+
+    // With the lookup held by the missing group, req_ready is high every other cycle, since it assumes a
+    // transfer whenever it is high. The edge chosen here ends a cycle with req_ready high and nothing offered,
+    // so that the group offered after it meets req_ready high in the cycle before the second edge after rst_n
+    // falls, unless the port is cleared at the first.
+    fraction = reset_fall_fractions[round % 3];
+    quarter = (round / 3) % 4;
+    count = 0;
+    forever begin
+      real phase;
+      @(posedge clk_core);
+      edge_zero = $realtime;
+      phase = pclk_phase(edge_zero + fraction * core_period) - PCLK_PERIOD / 4.0 * real'(quarter);
+      if (req_ready === 1'b1 && tex_valid === 1'b1 && miss_valid === 1'b1 && phase >= 0.2
+          && phase < PCLK_PERIOD / 4.0 - 0.2) break;
+      if (++count > 2000) begin
+        report($sformatf("reset edge round %0d: no clk_core edge in 2000 with req_ready high and the fall in pclk quarter %0d",
+                         round, quarter));
+        break;
+      end
+    end
+
+    // ports ready, then rst_n
+    u_sink.mode = 0;
+    u_sink.tex_ready = 1'b1;
+    u_l1.ready_mode = 0;
+    u_l1.miss_ready = 1'b1;
+    driver_on = 1'b1;
+    for (int e = 1; e <= 2; e++) for (int p = 0; p < 3; p++) reset_edge_taken[e][p] = 0;
+    reset_edge_outputs = '{1'bx, 1'bx, 1'bx};
+    reset_edge_inputs = '{1'bx, 1'bx, 1'bx};
+    #(fraction * core_period);
+    fork
+      core_reset(RESET_MIN_NS);
+      begin
+        // the group still offered is withdrawn, so that the first group after the reset is the chosen one
+        wait_core(3);
+        #(core_period / 4.0);
+        driver_on = 1'b0;
+        send_queue.delete();
+        req_valid = 1'b0;
+      end
+    join
+    driver_on = 1'b1;
+
+    taken = "";
+    faults = "";
+    for (int p = 0; p < 3; p++) begin
+      taken = {taken, $sformatf(" %s %0d/%0d", reset_port_names[p], reset_edge_taken[1][p], reset_edge_taken[2][p])};
+      reset_edge_late[p] += reset_edge_taken[2][p];
+      if (reset_edge_taken[2][p] != 0)
+        faults = {faults, $sformatf(", %0d %s transfer at the second edge", reset_edge_taken[2][p], reset_port_names[p])};
+      if (reset_edge_outputs[p] !== 1'b0)
+        faults = {faults, $sformatf(", %s %b before the second edge", reset_output_names[p], reset_edge_outputs[p])};
+      if (reset_edge_inputs[p] !== 1'b1)
+        faults = {faults, $sformatf(", %s %b before the second edge, so the port was not tried", reset_input_names[p],
+                                    reset_edge_inputs[p])};
+    end
+    $display("bench: reset edge round %0d: rst_n fell %0.3f ns after a clk_core edge and %0.3f ns after a pclk edge; transfers at the first/second edge:%s; before the second req_ready %b tex_valid %b miss_valid %b",
+             round, reset_fall_at - edge_zero, pclk_phase(reset_fall_at), taken, reset_edge_outputs[0],
+             reset_edge_outputs[1], reset_edge_outputs[2]);
+    if (faults != "") report($sformatf("reset edge round %0d%s", round, faults));
+
+    // the first group after the reset misses on ids 0 to 7
+    wait_ready_after_reset($sformatf("reset edge round %0d", round));
+    reset_miss_ids = 8'd0;
+    reset_miss_count = 0;
+    push_any(after);
+    wait_idle(20000, "reset edge after the reset");
+    $display("bench: reset edge round %0d: %0d fills for misses taken in reset, the last %0d edges after rst_n rose; group %0d missed on ids %08b",
+             round, u_l1.reset_fills, u_l1.reset_fills > 0 ? u_l1.last_reset_fill_edge - u_l1.rise_edge : 0, after,
+             reset_miss_ids);
+    if (reset_miss_count != 8 || reset_miss_ids != 8'hff)
+      report($sformatf("reset edge round %0d: the first group after the reset missed %0d times on ids %08b, expected once on each",
+                       round, reset_miss_count, reset_miss_ids));
+    check_counters($sformatf("reset edge round %0d", round));
+  endtask
+
+  // three phases of the fall in clk_core, each in four quarters of pclk
+  task automatic test_reset_edge();
+    int wrong;
+    settings(0, 0, RESET_EDGE_LATENCY - 4, RESET_EDGE_LATENCY + 4, 1'b0, 0);
+    u_l1.answer_reset_misses = 1'b1;
+    start_case("decode", 1'b1);
+    choose_spread_groups();
+    for (int p = 0; p < 3; p++) reset_edge_late[p] = 0;
+    for (int round = 0; round < 12; round++) begin
+      u_l1.reset_fills = 0;
+      reset_edge_round(round);
+    end
+    wrong = u_scoreboard.null_wrong + u_scoreboard.other_wrong;
+    $display("bench: reset edge: transfers at the second edge by port: request %0d, texel %0d, miss %0d",
+             reset_edge_late[0], reset_edge_late[1], reset_edge_late[2]);
+    $display("bench: reset edge: %0d transfers at the second edge, %0d wrong texels",
+             reset_edge_late[0] + reset_edge_late[1] + reset_edge_late[2], wrong);
+  endtask
+
   initial begin
     for (int i = 0; i < 16; i++) slot_value[i] = DESC_RESET;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2086,8 +2306,10 @@
       "lanes": test_lanes();
       "null": test_null();
       "desc_edge": test_desc_edge();
+      "reset_edge": test_reset_edge();
       default: finish_bench($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name != "reset_edge" && $test$plusargs("reset_edge")) test_reset_edge();
     wait_core(20);
     if (u_scoreboard.queue.size() != 0)
       report($sformatf("%0d groups accepted and never delivered", u_scoreboard.queue.size()));
