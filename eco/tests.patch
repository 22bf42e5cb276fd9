diff -ruN a/model/astc.py b/model/astc.py
--- a/model/astc.py
+++ b/model/astc.py
@@ -7,6 +7,7 @@
 from partition import select_partition
 
 ERROR_COLOR = 0xFFFF00FF
+NULL_COLOR = 0x00000000
 
 
 @dataclass
@@ -162,6 +163,9 @@
     """RGBA8 texel (R in bits 7:0) of a decoded row for a footprint, offset and sRGB flag."""
     bx, by, bz = footprint
     x, y, z = offset
+    # a null descriptor (BX, BY and BZ all 0) reads as an unbound texture, ahead of every error check
+    if bx == 0 and by == 0 and bz == 0:
+        return NULL_COLOR
     if not all(3 <= d <= 6 for d in footprint):
         return ERROR_COLOR
     if x >= bx or y >= by or z >= bz:
diff -ruN a/model/gen_eco_cases.py b/model/gen_eco_cases.py
--- a/model/gen_eco_cases.py
+++ b/model/gen_eco_cases.py
@@ -0,0 +1,180 @@
+import sys
+
+# the copy holds sources and cases only
+sys.dont_write_bytecode = True
+
+from astc import NULL_COLOR
+from gen_cases import Case, address, descriptor, distinct_entries, random_block
+from generator import ILLEGAL_KINDS
+
+# slots 0 and 1 null, 2 and 3 the same texels under a legal footprint, 4 to 15 one or two dimensions 0
+NULL_LINEAR = 0
+NULL_SRGB = 1
+LEGAL_LINEAR = 2
+LEGAL_SRGB = 3
+TWINS = (NULL_LINEAR, NULL_SRGB, LEGAL_LINEAR, LEGAL_SRGB)
+
+# each footprint bit alone, so that a zero test that ignores one bit takes it for null
+NULL_DESCRIPTORS = [
+    descriptor(0, 0, 0), descriptor(0, 0, 0, 1), descriptor(4, 4, 4), descriptor(4, 4, 4, 1),
+    descriptor(1, 0, 0), descriptor(2, 0, 0, 1), descriptor(4, 0, 0),
+    descriptor(0, 1, 0, 1), descriptor(0, 2, 0), descriptor(0, 4, 0, 1),
+    descriptor(0, 0, 1), descriptor(0, 0, 2, 1), descriptor(0, 0, 4),
+    descriptor(0, 4, 4, 1), descriptor(4, 0, 4), descriptor(4, 4, 0, 1),
+]
+
+# phases: body groups on resident blocks, first touch of every block, groups on shared entries; phase 1 would
+# select the second memory image
+BODY = 0
+FIRST_TOUCH = 2
+SHARED = 3
+
+OWNED_ROWS = 12
+SHARED_ROWS = (12, 13)
+
+# texels per lane of a group; each lane's texels name one block, so the k-th goes to pipe k mod 2
+LANE_SHAPES = ((2, 2, 2, 2), (2, 2, 2, 2), (1, 3, 2, 2), (3, 1, 3, 1), (4, 2, 1, 1), (1, 1, 2, 4), (8, 0, 0, 0))
+
+
+def owned_block(case, row, lane, bank):
+    generator = case.generator
+    kind = row % 6
+    if kind == 0:
+        return generator.legal(max_grid=(4, 4, 4), partitions=1)
+    if kind == 1:
+        return generator.legal(max_grid=(4, 4, 4), partitions=case.random.randint(2, 4))
+    if kind == 2:
+        return generator.legal(max_grid=(4, 4, 4), dual=True)
+    if kind == 3:
+        return generator.void_extent()
+    if kind == 4:
+        return generator.illegal(ILLEGAL_KINDS[(row // 6 + 2 * lane + bank) % len(ILLEGAL_KINDS)])
+    return generator.legal()
+
+
+def any_offset(rng):
+    draw = rng.random()
+    if draw < 0.1:
+        return (7, 7, 7)
+    if draw < 0.4:
+        return tuple(rng.randrange(4) for _ in range(3))
+    return tuple(rng.randrange(8) for _ in range(3))
+
+
+def error_offset(case, texture):
+    rng = case.random
+    footprint = case.footprint(texture)
+    if rng.random() < 0.3:
+        return tuple(rng.randrange(8) for _ in range(3))
+    return tuple(rng.randrange(max(1, d)) for d in footprint)
+
+
+def shaped_texels(case, entries, shape, offset):
+    rng = case.random
+    lanes = list(range(4))
+    rng.shuffle(lanes)
+    texels = []
+    for lane, count in zip(lanes, shape):
+        if count == 0:
+            continue
+        block_address = entries[(lane, rng.randrange(2), rng.randrange(OWNED_ROWS))]
+        texels += [(block_address, offset()) for _ in range(count)]
+    rng.shuffle(texels)
+    return texels
+
+
+def two_wave_texels(case, entries, offset):
+    """One lane bank with two blocks, the other lanes two texels of one block each."""
+    rng = case.random
+    busy = rng.randrange(4)
+    bank = rng.randrange(2)
+    first, second = rng.sample(range(OWNED_ROWS), 2)
+    texels = [(entries[(busy, bank, first)], offset()), (entries[(busy, bank, second)], offset())]
+    for lane in range(4):
+        if lane != busy:
+            block_address = entries[(lane, rng.randrange(2), rng.randrange(OWNED_ROWS))]
+            texels += [(block_address, offset()), (block_address, offset())]
+    rng.shuffle(texels)
+    return texels
+
+
+def null_case():
+    case = Case("null", 1300, NULL_DESCRIPTORS)
+    rng = case.random
+    entries = distinct_entries(rng, range(4), range(2), range(OWNED_ROWS))
+    for (lane, bank, row), block_address in sorted(entries.items(), key=lambda item: (item[0][2], item[0])):
+        case.block(block_address, owned_block(case, row, lane, bank))
+
+    # a second block on each shared entry, so that groups there evict each other
+    shared = {}
+    for lane in range(4):
+        for bank in range(2):
+            for row in SHARED_ROWS:
+                tag = rng.getrandbits(26) * 2
+                shared[(lane, bank, row)] = [case.block(address(tag + k, row, bank, lane), random_block(case.generator))
+                                             for k in range(2)]
+
+    # first touch: every owned block missing, two texels of one block in each lane, both null descriptors
+    for row in range(OWNED_ROWS):
+        for bank in range(2):
+            texels = []
+            for lane in range(4):
+                block_address = entries[(lane, bank, row)]
+                texels += [(block_address, any_offset(rng)) for _ in range(2)]
+            case.group(texels, (NULL_LINEAR, NULL_SRGB)[(row + bank) % 2], FIRST_TOUCH)
+
+    body = []
+
+    # null groups of every lane shape, offsets anywhere
+    for k in range(96):
+        texels = shaped_texels(case, entries, LANE_SHAPES[k % len(LANE_SHAPES)], lambda: any_offset(rng))
+        body.append([(texels, (NULL_LINEAR, NULL_SRGB)[k % 2])])
+
+    # the same texels under both null and both legal descriptors, one to four waves, offsets inside 4x4x4 or not
+    for k in range(40):
+        inside = k % 10 < 8
+
+        def offset():
+            return tuple(rng.randrange(4) for _ in range(3)) if inside else any_offset(rng)
+
+        if k % 5 == 3:
+            texels = two_wave_texels(case, entries, offset)
+        else:
+            texels = shaped_texels(case, entries, LANE_SHAPES[k % len(LANE_SHAPES)], offset)
+        body.append([(texels, texture) for texture in TWINS])
+
+    # descriptors with one or two dimensions 0 give the error color, sRGB or not
+    for texture in range(4, 16):
+        for k in range(6):
+            shape = LANE_SHAPES[(k + texture) % len(LANE_SHAPES)]
+            body.append([(shaped_texels(case, entries, shape, lambda: error_offset(case, texture)), texture)])
+
+    rng.shuffle(body)
+    for groups in body:
+        for texels, texture in groups:
+            case.group(texels, texture, BODY, shuffle=False)
+
+    # shared entries: both blocks of an entry in one group, and groups that evict each other's blocks
+    keys = sorted(shared)
+    for k in range(64):
+        texture = rng.choice(TWINS + (NULL_LINEAR, NULL_SRGB, rng.randrange(4, 16)))
+        texels = []
+        for _ in range(8):
+            key = rng.choice(keys)
+            texels.append((shared[key][rng.randrange(2)], any_offset(rng)))
+        if k % 4 == 0:
+            key = rng.choice(keys)
+            texels[:2] = [(shared[key][0], any_offset(rng)), (shared[key][1], any_offset(rng))]
+        case.group(texels, texture, SHARED)
+    return case
+
+
+def main():
+    case = null_case()
+    print(case.write())
+    null_groups = [g for g in case.groups if NULL_DESCRIPTORS[g[1]] & 0x1FF == 0]
+    print("null: %d groups under a null descriptor, every texel %08x" % (len(null_groups), NULL_COLOR))
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,7 +2,7 @@
 import os
 import unittest
 
-from astc import ERROR_COLOR, decode_block, decode_row, decode_texel, reverse128, texel
+from astc import ERROR_COLOR, NULL_COLOR, decode_block, decode_row, decode_texel, reverse128, texel
 from block_mode import decode_block_mode
 from generator import ILLEGAL_KINDS, BlockGenerator
 from infill import grid_position, simplex_corners
@@ -71,6 +71,18 @@
         self.assertEqual(texel(row, (3, 3, 3), (0, 0, 0), False), 0x00000000)
         self.assertEqual(texel(row, (3, 3, 3), (0, 0, 0), True), 0x00010101)
 
+    def test_null_descriptor(self):
+        rows = [decode_row(SIMPLE_BLOCK), decode_row(void_extent_block(0x1234, 0xABCD, 0x0080, 0xFFFF)), 1 << 729]
+        for row in rows:
+            for srgb in (False, True):
+                for offset in ((0, 0, 0), (2, 1, 0), (7, 7, 7)):
+                    self.assertEqual(texel(row, (0, 0, 0), offset, srgb), NULL_COLOR)
+
+        # one or two dimensions 0 stay errors, whichever footprint bit is left
+        for footprint in ((0, 0, 4), (0, 0, 1), (1, 0, 0), (0, 2, 0), (0, 4, 4), (4, 0, 4), (4, 4, 0)):
+            for srgb in (False, True):
+                self.assertEqual(texel(rows[0], footprint, (0, 0, 0), srgb), ERROR_COLOR)
+
     def test_reserved_mode(self):
         self.assertEqual(decode_row(0), 1 << 729)
         self.assertIsNone(decode_block_mode(0x1E0))
@@ -122,7 +134,7 @@
 
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
-SCENARIOS = ("workload", "decode", "dr1", "dr3", "dr4", "dr5", "dr9", "dr10", "invalidate", "apb", "random")
+SCENARIOS = ("workload", "decode", "dr1", "dr3", "dr4", "dr5", "dr9", "dr10", "invalidate", "apb", "random", "null")
 
 
 def read_hex(folder, name, digits):
@@ -160,7 +172,7 @@
             for group, beat in zip(groups, expected):
                 value = descriptors[(group >> 360) & 0xF]
                 footprint = (value & 7, (value >> 3) & 7, (value >> 6) & 7)
-                image = images[group >> 364]
+                image = images[1 if group >> 364 == 1 else 0]
                 for i in range(8):
                     field = (group >> (45 * i)) & ((1 << 45) - 1)
                     offset = tuple((field >> (36 + 3 * k)) & 7 for k in range(3))
diff -ruN a/tb/txd_scoreboard.sv b/tb/txd_scoreboard.sv
--- a/tb/txd_scoreboard.sv
+++ b/tb/txd_scoreboard.sv
@@ -37,6 +37,8 @@
     bit     clean;
     bit     intake_idle;
     longint oldest_accept;
+    logic [287:0] blocks;
+    int     edge_side;
   } record_t;
 
   logic [255:0] expected [0:MAX_GROUPS-1];
@@ -69,12 +71,53 @@
   int     timed_by_waves [1:8];
   int     longest_by_waves [1:8];
 
+  // groups under a null descriptor, marked by the test sequence
+  bit     null_group [0:MAX_GROUPS-1];
+  bit     null_srgb [0:MAX_GROUPS-1];
+  int     null_texels [0:1];
+  int     null_placed [0:1][0:3][0:PIPES-1];
+  int     null_wrong = 0;
+  int     other_wrong = 0;
+
+  // groups of a rewritten slot, judged under the new value's twin from take_edge on
+  // Side 0 counts the groups accepted at the edge before take_edge, side 1 those accepted at take_edge.
+  int     edge_twin [0:MAX_GROUPS-1];
+  bit     edge_armed = 1'b0;
+  int     edge_slot = 0;
+  longint take_edge = -1;
+  int     edge_accepted [0:1];
+  int     edge_delivered [0:1];
+  int     edge_wrong [0:1];
+  int     edge_group [0:1];
+
   initial begin
     for (int i = 0; i < 32; i++) latency_histogram[i] = 0;
     for (int i = 1; i <= 8; i++) timed_by_waves[i] = 0;
     for (int i = 1; i <= 8; i++) longest_by_waves[i] = 0;
+    clear_null_counts();
+    for (int i = 0; i < MAX_GROUPS; i++) edge_twin[i] = -1;
+    clear_edge();
   end
 
+  task automatic clear_edge();
+    edge_armed = 1'b0;
+    take_edge = -1;
+    for (int side = 0; side < 2; side++) begin
+      edge_accepted[side] = 0;
+      edge_delivered[side] = 0;
+      edge_wrong[side] = 0;
+      edge_group[side] = -1;
+    end
+  endtask
+
+  task automatic clear_null_counts();
+    for (int s = 0; s < 2; s++) begin
+      null_texels[s] = 0;
+      for (int lane = 0; lane < 4; lane++)
+        for (int pipe = 0; pipe < PIPES; pipe++) null_placed[s][lane][pipe] = 0;
+    end
+  endtask
+
   task automatic report(input string text);
     errors++;
     if (errors <= ERROR_LIMIT) $display("ERROR %0t scoreboard: %s", $realtime, text);
@@ -83,9 +126,34 @@
   task automatic load(input string name, input string path);
     case_name = name;
     for (int i = 0; i < MAX_GROUPS; i++) expected[i] = '0;
+    for (int i = 0; i < MAX_GROUPS; i++) null_group[i] = 1'b0;
+    for (int i = 0; i < MAX_GROUPS; i++) null_srgb[i] = 1'b0;
     $readmemh(path, expected);
   endtask
 
+  // A wave sends the k-th texel of a lane to pipe k. Texels of a lane that all name one block share their
+  // waves and hits, so the k-th always lands in pipe k mod PIPES; a lane with two blocks is left out, since
+  // its pipes follow which block hit.
+  task automatic count_null(input record_t record);
+    int srgb;
+    srgb = int'(null_srgb[record.group]);
+    for (int i = 0; i < 8; i++) begin
+      int lane;
+      int earlier;
+      bit single;
+      lane = int'(record.blocks[36*i +: 2]);
+      earlier = 0;
+      single = 1'b1;
+      for (int j = 0; j < 8; j++) begin
+        if (record.blocks[36*j +: 2] != lane) continue;
+        if (record.blocks[36*j +: 36] != record.blocks[36*i +: 36]) single = 1'b0;
+        if (j < i) earlier++;
+      end
+      null_texels[srgb]++;
+      if (single) null_placed[srgb][lane][earlier % PIPES]++;
+    end
+  endtask
+
   task automatic flush();
     queue.delete();
     intake_busy_until = -1000;
@@ -194,6 +262,16 @@
           delivered++;
           checked_total++;
           want = expected[record.group];
+          if (null_group[record.group]) count_null(record);
+          if (record.edge_side >= 0) begin
+            edge_delivered[record.edge_side]++;
+            for (int i = 0; i < 8; i++) if (tex_data[32*i +: 32] !== want[32*i +: 32]) edge_wrong[record.edge_side]++;
+          end
+          for (int i = 0; i < 8; i++) begin
+            if (tex_data[32*i +: 32] === want[32*i +: 32]) continue;
+            if (null_group[record.group]) null_wrong++;
+            else other_wrong++;
+          end
           if (tex_data !== want) begin
             report($sformatf("case %s group %0d (texture slot %0d) accepted at edge %0d: wrong texels", case_name,
                              record.group, record.texture, record.accept_edge));
@@ -250,6 +328,18 @@
         record.clean = misses_outstanding == 0 && edge_count - last_fill_edge > DECODE_SETTLE;
         record.intake_idle = edge_count > intake_busy_until;
         record.oldest_accept = queue.size() > 0 ? queue[0].accept_edge : edge_count;
+        record.blocks = req_block;
+        record.edge_side = -1;
+        if (edge_armed && take_edge >= 0 && int'(req_texture) == edge_slot && req_group >= 0
+            && edge_twin[req_group] >= 0) begin
+          if (edge_count >= take_edge) record.group = edge_twin[req_group];
+          if (edge_count == take_edge - 1) record.edge_side = 0;
+          if (edge_count == take_edge) record.edge_side = 1;
+          if (record.edge_side >= 0) begin
+            edge_accepted[record.edge_side]++;
+            edge_group[record.edge_side] = record.group;
+          end
+        end
         // a group that waited behind the one before it starts its waves only when that one has finished
         intake_busy_until = (intake_busy_until > edge_count ? intake_busy_until : edge_count)
                             + (record.waves_known ? record.waves : 8);
diff -ruN a/tb/txd_top_tb.sv b/tb/txd_top_tb.sv
--- a/tb/txd_top_tb.sv
+++ b/tb/txd_top_tb.sv
@@ -184,6 +184,7 @@
 
   // case data
   string        case_name = "";
+  string        cases_dir = "tests/cases/";
   logic [367:0] groups [0:MAX_GROUPS-1];
   logic [163:0] block_lines [0:MAX_BLOCKS-1];
   logic [31:0]  descriptors [0:15];
@@ -192,6 +193,7 @@
   int           block_count = 0;
   int           block2_count = 0;
   int           entry_users [0:511];
+  int           null_case_groups = 0;
   logic [9:0]   slot_value [0:15];
 
   // group sends left out because the test had taken the only slot with their descriptor
@@ -199,6 +201,7 @@
   string test_name = "workload";
   int    seed = 1;
   int    errors = 0;
+  int    error_limit = 60;
   bit    finished = 1'b0;
   logic [31:0] rng = 32'h6a09_e667;
 
@@ -274,6 +277,9 @@
     $display("bench: test %s case %s: %0d errors (l1 %0d, apb %0d, scoreboard %0d, ports %0d), %0d groups checked, %0d latencies bounded",
              test_name, case_name, total_errors() + (why != ""), u_l1.errors, u_apb.errors, u_scoreboard.errors,
              u_ports.errors, u_scoreboard.checked_total, u_scoreboard.checked_latency_total);
+    if (null_case_groups > 0)
+      $display("bench: wrong texels: %0d in groups under a null descriptor, %0d in other groups",
+               u_scoreboard.null_wrong, u_scoreboard.other_wrong);
     if (why == "" && total_errors() == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -292,7 +298,7 @@
   end
 
   always @(posedge clk_core) begin
-    if (total_errors() > 60) finish_bench("too many errors");
+    if (total_errors() > error_limit) finish_bench("too many errors");
   end
 
   // request driver: entries are group | slot << 16 | measured << 20
@@ -546,7 +552,7 @@
 
   task automatic load_case(input string name);
     string dir;
-    dir = {"tests/cases/", name, "/"};
+    dir = {cases_dir, name, "/"};
     case_name = name;
     if (!file_exists({dir, "info.hex"}) || !file_exists({dir, "groups.hex"}) || !file_exists({dir, "expected.hex"})
         || !file_exists({dir, "blocks.hex"}) || !file_exists({dir, "descriptors.hex"}))
@@ -572,6 +578,13 @@
     if (block2_count > 0) u_l1.load({dir, "blocks2.hex"}, block2_count, 1'b1);
     u_l1.select_image(1'b0);
     u_scoreboard.load(name, {dir, "expected.hex"});
+    null_case_groups = 0;
+    for (int g = 0; g < group_count; g++) begin
+      if (descriptors[group_texture(g)][8:0] != 9'd0) continue;
+      u_scoreboard.null_group[g] = 1'b1;
+      u_scoreboard.null_srgb[g] = descriptors[group_texture(g)][9];
+      null_case_groups++;
+    end
     $display("bench: case %s: %0d groups, %0d blocks, %0d second blocks", name, group_count, block_count, block2_count);
   endtask
 
@@ -1599,10 +1612,464 @@
     check_counters("end of reset_sweep");
   endtask
 
+  // null descriptors: the four values that the null case puts on one texel set, and the groups under each
+  logic [9:0] twin_values [0:3] = '{10'h000, 10'h200, 10'h124, 10'h324};
+  int         by_value_0 [$];
+  int         by_value_1 [$];
+  int         by_value_2 [$];
+  int         by_value_3 [$];
+  int         twin_sets [$];
+  int         other_groups [$];
+
+  function automatic int value_index(logic [9:0] value);
+    for (int v = 0; v < 4; v++) if (twin_values[v] == value) return v;
+    return -1;
+  endfunction
+
+  function automatic int pick_value(int v);
+    case (v)
+      0: return pick(by_value_0);
+      1: return pick(by_value_1);
+      2: return pick(by_value_2);
+      default: return pick(by_value_3);
+    endcase
+  endfunction
+
+  task automatic sort_null_groups();
+    by_value_0.delete();
+    by_value_1.delete();
+    by_value_2.delete();
+    by_value_3.delete();
+    twin_sets.delete();
+    other_groups.delete();
+    for (int g = 0; g < group_count; g++) begin
+      bit twin;
+      if (group_phase(g) != 0) continue;
+      case (value_index(descriptors[group_texture(g)][9:0]))
+        0: by_value_0.push_back(g);
+        1: by_value_1.push_back(g);
+        2: by_value_2.push_back(g);
+        3: by_value_3.push_back(g);
+        default: other_groups.push_back(g);
+      endcase
+
+      // a twin set is four groups in a row with one texel set under the four values
+      twin = g + 3 < group_count && descriptors[group_texture(g)][9:0] == twin_values[0];
+      for (int k = 1; k < 4 && twin; k++)
+        twin = group_phase(g + k) == 0 && descriptors[group_texture(g + k)][9:0] == twin_values[k]
+               && groups[g + k][359:0] == groups[g][359:0];
+      if (twin) twin_sets.push_back(g);
+    end
+    if (by_value_0.size() < 4 || by_value_1.size() < 4 || by_value_2.size() < 4 || by_value_3.size() < 4
+        || twin_sets.size() < 4 || other_groups.size() < 4)
+      finish_bench($sformatf("case %s lacks groups under the null and legal descriptors (%0d %0d %0d %0d, %0d twin sets, %0d others)",
+                             case_name, by_value_0.size(), by_value_1.size(), by_value_2.size(), by_value_3.size(),
+                             twin_sets.size(), other_groups.size()));
+  endtask
+
+  task automatic group_waves(input int group, output int waves, output bit known);
+    logic [287:0] blocks;
+    for (int i = 0; i < 8; i++) blocks[36*i +: 36] = group_block(group, i);
+    u_scoreboard.plan_waves(blocks, waves, known);
+  endtask
+
+  // resident twin sets one group at a time into an idle intake: every value takes 12 plus the waves
+  task automatic null_latency();
+    int timed [1:8];
+    int saved_sink;
+    int saved_gaps;
+    saved_sink = u_sink.mode;
+    saved_gaps = gap_mode;
+    u_sink.mode = 0;
+    gap_mode = 0;
+    for (int w = 1; w <= 8; w++) timed[w] = 0;
+    foreach (twin_sets[n]) begin
+      int latency [0:3];
+      int waves;
+      bit known;
+      group_waves(twin_sets[n], waves, known);
+      if (!known || !group_settles(twin_sets[n])) continue;
+      for (int k = 0; k < 4; k++) begin
+        wait_idle(4000, "null latency");
+        wait_core(4);
+        u_scoreboard.clear_statistics();
+        push_any(twin_sets[n] + k);
+        wait_idle(4000, "null latency");
+        latency[k] = u_scoreboard.checked_latency == 1 ? u_scoreboard.max_latency : -1;
+      end
+      if (latency[0] != 12 + waves || latency[1] != latency[0] || latency[2] != latency[0] || latency[3] != latency[0])
+        report($sformatf("twin set at group %0d (%0d waves): latency %0d null linear, %0d null sRGB, %0d and %0d legal, expected %0d",
+                         twin_sets[n], waves, latency[0], latency[1], latency[2], latency[3], 12 + waves));
+      timed[waves]++;
+    end
+    for (int w = 1; w <= 8; w++)
+      if (timed[w] > 0)
+        $display("bench: %0d resident %0d-wave twin sets timed, %0d edges under each of the four descriptors", timed[w], w,
+                 12 + w);
+    if (timed[1] == 0 || timed[2] == 0 || timed[4] == 0)
+      report($sformatf("twin sets timed: %0d of one wave, %0d of two, %0d of four; each needs one", timed[1], timed[2],
+                       timed[4]));
+    u_sink.mode = saved_sink;
+    gap_mode = saved_gaps;
+  endtask
+
+  // one-wave resident groups back to back with tex_ready high: one group a cycle, null or not
+  task automatic null_stream(input int v, input string what);
+    int chosen [$];
+    int cycles;
+    int waves;
+    bit known;
+    u_sink.mode = 0;
+    gap_mode = 0;
+    for (int g = 0; g < group_count; g++) begin
+      if (group_phase(g) != 0 || descriptors[group_texture(g)][9:0] != twin_values[v] || !group_settles(g)) continue;
+      group_waves(g, waves, known);
+      if (known && waves == 1) chosen.push_back(g);
+    end
+    if (chosen.size() < 8) begin
+      report($sformatf("%s: only %0d resident one-wave groups", what, chosen.size()));
+      return;
+    end
+    wait_idle(4000, what);
+    u_scoreboard.clear_statistics();
+    while (send_queue.size() < 400) foreach (chosen[i]) push_group(chosen[i], slot_for(chosen[i]), 1'b1);
+    wait_idle(20000, what);
+    cycles = int'(u_scoreboard.measured_last - u_scoreboard.measured_first + 1);
+    $display("bench: %s: %0d groups delivered in %0d cycles", what, u_scoreboard.measured_count, cycles);
+    if (cycles != u_scoreboard.measured_count)
+      report($sformatf("%s: %0d groups took %0d cycles, not one a cycle", what, u_scoreboard.measured_count, cycles));
+  endtask
+
+  // groups under the value that a slot holds, sent to that slot
+  task automatic push_value_groups(input int count, input int slot);
+    int v;
+    v = value_index(slot_value[slot]);
+    if (v < 0) begin
+      report($sformatf("sequence fault: slot %0d holds %03x, which no twin group uses", slot, slot_value[slot]));
+      return;
+    end
+    for (int i = 0; i < count; i++) push_group(pick_value(v), slot, 1'b0);
+  endtask
+
+  // groups of the case on their own slots, the moving slot aside
+  task automatic push_unmoved_groups(input int count, input int moving);
+    for (int i = 0; i < count; i++) begin
+      int group;
+      group = random_range(0, 2) == 0 ? pick(by_value_0) : random_range(0, 1) == 0 ? pick(by_value_1) : pick(other_groups);
+      if (group_texture(group) != moving && slot_value[group_texture(group)] == descriptors[group_texture(group)][9:0])
+        push_group(group, group_texture(group), 1'b0);
+    end
+  endtask
+
+  // a slot rewritten between null and legal values while groups under its old value are in flight; on odd
+  // rounds an invalidation comes first, so that those groups also wait for fills
+  logic [9:0] rewrite_order [0:7] = '{10'h000, 10'h124, 10'h200, 10'h324, 10'h000, 10'h324, 10'h200, 10'h124};
+
+  task automatic null_rewrites(input int moving);
+    int busy_rounds;
+    busy_rounds = 0;
+    for (int round = 0; round < 8; round++) begin
+      int in_flight;
+      if (round % 2 == 1) invalidate();
+      push_value_groups(random_range(4, 12), moving);
+      wait_sent();
+      push_unmoved_groups(random_range(8, 30), moving);
+      wait_core(random_range(0, 12));
+      in_flight = 0;
+      foreach (u_scoreboard.queue[i]) if (u_scoreboard.queue[i].texture == 4'(moving)) in_flight++;
+      if (in_flight > 0) busy_rounds++;
+      write_descriptor(moving, {22'd0, rewrite_order[round]});
+      push_value_groups(random_range(4, 12), moving);
+      push_unmoved_groups(random_range(0, 10), moving);
+      apb_expect(12'(4 * moving), {22'd0, rewrite_order[round]}, "rewritten descriptor");
+    end
+    wait_idle(100000, "null rewrites");
+    $display("bench: %0d of 8 rewrites began with groups of the slot in flight", busy_rounds);
+    if (busy_rounds != 8) report($sformatf("only %0d of 8 rewrites began with groups of the slot in flight", busy_rounds));
+    check_counters("null rewrites");
+  endtask
+
+  // the reset value replaces a null slot: 4x4x4 linear until it is written again
+  task automatic null_apb_reset(input int moving, input int still);
+    write_descriptor(still, {22'd0, DESC_RESET});
+    write_descriptor(moving, {22'd0, twin_values[0]});
+    push_value_groups(random_range(4, 12), moving);
+    wait_sent();
+    push_value_groups(random_range(10, 40), still);
+    wait_core(random_range(0, 30));
+    #(random_ns(0.0, PCLK_PERIOD));
+    apb_reset(random_ns(RESET_MIN_NS, 120.0));
+    wait_pclk(1);
+    expect_status_idle(apb_rise_edge, RELOAD_EDGES, "after presetn rose in the null test");
+    wait_idle(100000, "null APB reset");
+    for (int i = 0; i < 16; i++) apb_expect(12'(4 * i), {22'd0, DESC_RESET}, "descriptor after APB reset");
+    push_value_groups(random_range(6, 12), moving);
+    push_value_groups(random_range(6, 12), 0);
+    push_value_groups(random_range(6, 12), 1);
+    wait_idle(100000, "reset value on the null slots");
+
+    // null again, then back to the reset value
+    write_descriptor(moving, {22'd0, twin_values[1]});
+    push_value_groups(random_range(6, 12), moving);
+    wait_sent();
+    write_descriptor(moving, {22'd0, DESC_RESET});
+    push_value_groups(random_range(6, 12), moving);
+    wait_idle(100000, "null APB reset");
+    check_counters("null APB reset");
+  endtask
+
+  task automatic null_summary();
+    $display("bench: null texels checked: %0d linear, %0d sRGB, of which in a known lane and pipe:",
+             u_scoreboard.null_texels[0], u_scoreboard.null_texels[1]);
+    for (int lane = 0; lane < 4; lane++)
+      for (int pipe = 0; pipe < 2; pipe++) begin
+        $display("bench:   lane %0d pipe %0d: %0d linear, %0d sRGB", lane, pipe, u_scoreboard.null_placed[0][lane][pipe],
+                 u_scoreboard.null_placed[1][lane][pipe]);
+        for (int srgb = 0; srgb < 2; srgb++)
+          if (u_scoreboard.null_placed[srgb][lane][pipe] == 0)
+            report($sformatf("lane %0d pipe %0d saw no null texel with sRGB %0d", lane, pipe, srgb));
+      end
+  endtask
+
+  // groups of one slot, one a cycle, across the edge at which the core takes a DESC write
+  // The core takes the write at the third clk_core edge after the crossing's request rises. With the crossing
+  // idle the request rises at the pclk edge after S, the only edge that gives apb_pready at S+4.
+  localparam int EDGE_STREAM = 40;
+  // a request edge this close to a clk_core edge could be synchronized at either edge
+  localparam real EDGE_MARGIN_NS = 0.15;
+  int  edge_offset = 0;
+  bit  edge_after_null = 1'b0;
+  real last_core_rise = 0.0;
+  int  edge_sets [$];
+
+  always @(posedge clk_core) last_core_rise = $realtime;
+
+  function automatic real next_core_rise(real at);
+    return last_core_rise + core_period * $ceil((at - last_core_rise) / core_period);
+  endfunction
+
+  // one-wave twin sets on entries of their own, each texel apart under the null and the legal values
+  task automatic choose_edge_sets();
+    edge_sets.delete();
+    foreach (twin_sets[n]) begin
+      int waves;
+      bit known;
+      bit apart;
+      group_waves(twin_sets[n], waves, known);
+      if (!known || waves != 1 || !group_settles(twin_sets[n])) continue;
+      apart = 1'b1;
+      for (int a = 0; a < 2; a++)
+        for (int b = 2; b < 4; b++)
+          for (int i = 0; i < 8; i++)
+            if (u_scoreboard.expected[twin_sets[n] + a][32*i +: 32] == u_scoreboard.expected[twin_sets[n] + b][32*i +: 32])
+              apart = 1'b0;
+      if (apart) edge_sets.push_back(twin_sets[n]);
+    end
+    if (edge_sets.size() < 4)
+      finish_bench($sformatf("case %s has %0d one-wave resident twin sets with every texel apart, the edge test needs 4",
+                             case_name, edge_sets.size()));
+  endtask
+
+  // a pclk edge P whose write would set up at P + 10 ns and raise its request at P + 20 ns, that request
+  // falling in the given third of the clk_core period
+  task automatic wait_request_phase(input int third);
+    real low;
+    real width;
+    real lead;
+    width = (core_period - 2.0 * EDGE_MARGIN_NS) / 3.0;
+    low = EDGE_MARGIN_NS + width * third;
+    for (int tries = 0; tries < 400; tries++) begin
+      real request;
+      @(posedge pclk);
+      request = $realtime + 2.0 * PCLK_PERIOD;
+      lead = next_core_rise(request) - request;
+      if (lead >= low && lead < low + width) return;
+    end
+    finish_bench($sformatf("no pclk edge in 400 puts the request %0.3f to %0.3f ns before a clk_core edge", low,
+                           low + width));
+  endtask
+
+  task automatic edge_write(input int number, input int moving, input int old_value, input int new_value);
+    int  misses_before;
+    real lead_seen;
+    real request_time;
+    longint take;
+    logic [31:0] status;
+    string judged;
+
+    u_scoreboard.clear_edge();
+    foreach (edge_sets[n]) u_scoreboard.edge_twin[edge_sets[n] + old_value] = edge_sets[n] + new_value;
+    u_scoreboard.edge_slot = moving;
+    u_scoreboard.edge_armed = 1'b1;
+    misses_before = u_l1.miss_count;
+
+    // crossing idle
+    wait_pclk(3);
+    apb_read(ADDR_STATUS, status, 1'b0);
+    if (status !== 32'd0) report($sformatf("edge write %0d: STATUS reads %08x before the write, expected 0", number, status));
+    wait_request_phase(number % 3);
+
+    for (int i = 0; i < EDGE_STREAM; i++) push_group(edge_sets[i % edge_sets.size()] + old_value, moving, 1'b0);
+    fork
+      write_descriptor(moving, {22'd0, twin_values[new_value]});
+      begin
+        @(posedge pclk);
+        if (!(apb_psel && !apb_penable && apb_pwrite))
+          report($sformatf("edge write %0d: no DESC setup phase ended at the chosen pclk edge", number));
+        @(posedge pclk);
+        request_time = $realtime;
+        take = u_scoreboard.edge_count + 3;
+        u_scoreboard.take_edge = take + edge_offset;
+        @(posedge clk_core);
+        lead_seen = $realtime - request_time;
+      end
+    join
+    expect_cycles(5, $sformatf("edge write %0d", number));
+    wait_idle(20000, "descriptor edge");
+    u_scoreboard.edge_armed = 1'b0;
+    foreach (edge_sets[n]) u_scoreboard.edge_twin[edge_sets[n] + old_value] = -1;
+
+    judged = "";
+    if (edge_offset != 0) judged = $sformatf(", judged from edge %0d", take + edge_offset);
+    $display("bench: edge write %0d: slot %0d %03x -> %03x, request edge at %0.3f ns, next clk_core edge %0.3f ns later, new table from core edge %0d%s",
+             number, moving, twin_values[old_value], twin_values[new_value], request_time, lead_seen, take, judged);
+    for (int side = 0; side < 2; side++) begin
+      string which;
+      which = side == 0 ? "last old" : "first new";
+      $display("bench:   %s edge %0d: %0d group accepted (%0d), %0d of %0d texels wrong under %03x", which,
+               u_scoreboard.take_edge - 1 + side, u_scoreboard.edge_accepted[side], u_scoreboard.edge_group[side],
+               u_scoreboard.edge_wrong[side], 8 * u_scoreboard.edge_delivered[side],
+               twin_values[side == 0 ? old_value : new_value]);
+    end
+    if (lead_seen < EDGE_MARGIN_NS || lead_seen > core_period - EDGE_MARGIN_NS)
+      report($sformatf("edge write %0d: clk_core edge %0.3f ns after the request edge, inside the margin", number, lead_seen));
+    for (int side = 0; side < 2; side++)
+      if (u_scoreboard.edge_accepted[side] != 1 || u_scoreboard.edge_delivered[side] != 1)
+        report($sformatf("edge write %0d: %0d groups of slot %0d accepted and %0d delivered at edge %0d, expected one",
+                         number, u_scoreboard.edge_accepted[side], moving, u_scoreboard.edge_delivered[side],
+                         u_scoreboard.take_edge - 1 + side));
+    if (u_l1.miss_count != misses_before)
+      report($sformatf("edge write %0d: %0d misses on resident blocks", number, u_l1.miss_count - misses_before));
+  endtask
+
+  // null over legal and legal over null in turn, across the three thirds of the clk_core period
+  task automatic desc_edge_writes(input int moving);
+    int old_value;
+    int wrong;
+    settings(0, 0, 4, 30, 1'b0, 0);
+    choose_edge_sets();
+    $display("bench: descriptor edge on slot %0d with %0d twin sets, %0d groups a write", moving, edge_sets.size(),
+             EDGE_STREAM);
+    old_value = value_index(slot_value[moving]);
+    if (old_value < 0) begin
+      write_descriptor(moving, {22'd0, twin_values[2]});
+      old_value = 2;
+    end
+
+    // every set resident under the slot's value
+    wait_idle(100000, "before the descriptor edge");
+    foreach (edge_sets[n]) push_group(edge_sets[n] + old_value, moving, 1'b0);
+    wait_idle(100000, "before the descriptor edge");
+
+    wrong = 0;
+    for (int number = 0; number < 8; number++) begin
+      int new_value;
+      new_value = value_index(rewrite_order[number]);
+      if (new_value == old_value) continue;
+      edge_write(number, moving, old_value, new_value);
+      wrong += u_scoreboard.edge_wrong[0] + u_scoreboard.edge_wrong[1];
+      old_value = new_value;
+    end
+    $display("bench: descriptor edge: %0d wrong texels in the groups at the edges", wrong);
+  endtask
+
+  task automatic test_null();
+    int misses_before;
+    int moving;
+    int still;
+
+    settings(1, 1, 1, 40, 1'b1, 1);
+    start_case("null", 1'b1);
+    sort_null_groups();
+    u_scoreboard.clear_null_counts();
+    moving = 2;
+    still = 3;
+
+    step("null groups on missing blocks, ports random");
+    misses_before = u_l1.miss_count;
+    push_phase(2);
+    wait_idle(100000, "null first touch");
+    expect_one_miss_each(2, u_l1.miss_count - misses_before, "null groups on missing blocks");
+    check_counters("null first touch");
+
+    // the rows that null groups fetched, read under every descriptor of the case
+    step("resident passes");
+    resident_pass(0, "null resident pass, ports random");
+    settings(0, 0, 4, 30, 1'b0, 0);
+    resident_pass(0, "null resident pass, tex_ready high");
+
+    step("latency and throughput");
+    null_latency();
+    null_stream(0, "null linear stream");
+    null_stream(1, "null sRGB stream");
+    null_stream(2, "legal stream");
+
+    step("shared entries, ports random");
+    settings(1, 2, 1, 40, 1'b1, 1);
+    push_phase(3);
+    push_phase(3);
+    wait_idle(200000, "null shared entries");
+    check_counters("null shared entries");
+
+    step("descriptor rewritten in traffic");
+    settings(1, 1, 1, 40, 1'b0, 1);
+    null_rewrites(moving);
+
+    step("APB reset after a null write");
+    null_apb_reset(moving, still);
+    write_case_descriptors();
+
+    // descriptors survive a core reset, which empties the cache
+    step("core reset");
+    #(random_ns(0.0, core_period));
+    core_reset(random_ns(RESET_MIN_NS, 100.0));
+    wait_ready_after_reset("null core reset");
+    apb_expect(12'h000, {22'd0, twin_values[0]}, "null descriptor after a core reset");
+    apb_expect(12'h004, {22'd0, twin_values[1]}, "null descriptor after a core reset");
+    push_value_groups(16, 0);
+    push_value_groups(16, 1);
+    push_value_groups(8, 2);
+    wait_idle(100000, "null after a core reset");
+    check_counters("end of null");
+    null_summary();
+    if (edge_after_null) begin
+      step("descriptor edge");
+      desc_edge_writes(2);
+      check_counters("end of the descriptor edge");
+    end
+  endtask
+
+  task automatic test_desc_edge();
+    settings(1, 1, 1, 40, 1'b0, 1);
+    start_case("null", 1'b1);
+    sort_null_groups();
+    step("null groups on missing blocks");
+    push_phase(2);
+    wait_idle(100000, "edge first touch");
+    step("descriptor edge");
+    desc_edge_writes(2);
+    check_counters("end of desc_edge");
+  endtask
+
   initial begin
     for (int i = 0; i < 16; i++) slot_value[i] = DESC_RESET;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 60;
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/";
+    if (cases_dir.len() > 0 && cases_dir[cases_dir.len() - 1] != "/") cases_dir = {cases_dir, "/"};
+    if (!$value$plusargs("edge_offset=%d", edge_offset)) edge_offset = 0;
+    edge_after_null = $test$plusargs("desc_edge");
     rng = rng ^ (seed * 32'h0001_0003);
     if (rng == 0) rng = 32'h1;
     $display("bench: test %s seed %0d clk_core period %0.3f ns", test_name, seed, core_period);
@@ -1617,6 +2084,8 @@
       "reset_min": test_reset_min();
       "reset_sweep": test_reset_sweep();
       "lanes": test_lanes();
+      "null": test_null();
+      "desc_edge": test_desc_edge();
       default: finish_bench($sformatf("unknown test %s", test_name));
     endcase
     wait_core(20);
