--- a/tb/vfe_bench_pkg.sv
+++ b/tb/vfe_bench_pkg.sv
@@ -182,6 +182,11 @@
     int drain_beats = 0;
     longint drain_cycles = -1;
 
+    // voxel keys of the latest drain, as the block sent them
+    int drained_voxels = 0;
+    int drained_sites = 0;
+    bit drained_keys[logic [24:0]];
+
     // point latency
     typedef struct {
       longint accept_edge;
@@ -548,6 +553,7 @@
         fail($sformatf("voxel stream beat %0d of the drain is %h section %0d last %b", drain_beats, received.data,
                        received.user, received.last));
       end
+      note_drained_beat(received);
       drain_beats++;
       if (wanted.last) begin
         model.tiles++;
@@ -558,6 +564,21 @@
       end
     endfunction
 
+    function void note_drained_beat(vox_beat_t beat);
+      if (beat.user == SECTION_HEADER) begin
+        drained_voxels = beat.data[31:16];
+        drained_sites = 0;
+        drained_keys.delete();
+      end else if (beat.user == SECTION_COORDINATES) begin
+        for (int e = 0; e < 4; e++) begin
+          if (drained_sites < drained_voxels) begin
+            drained_keys[beat.data[32 * e +: 25]] = 1'b1;
+            drained_sites++;
+          end
+        end
+      end
+    endfunction
+
     function void vox_tick();
       drive.vox_tready = noise_chance(vox_ready_percent);
       vox_waiting = 1'b0;
@@ -1547,26 +1568,28 @@
       return point;
     endfunction
 
-    function voxel_point_t voxel_of_digits(logic [24:0] digits);
-      logic [9:0] x;
-      logic [9:0] y;
-      logic [4:0] z;
-      unpermute(digits, x, y, z);
-      return voxel_at(x, y, z);
+    function logic [24:0] voxel_key(voxel_point_t point);
+      return {5'(point.z), 10'(point.y), 10'(point.x)};
     endfunction
 
     // a voxel whose key has the given home slot
     function voxel_point_t voxel_with_home(int home);
-      logic [24:0] digits;
-      int high;
-      int middle;
-      high = random_range(0, 127);
-      middle = random_range(0, 511);
-      digits = {7'(high), 9'(middle), 9'(((home - middle - high) % 511 + 1022) % 511)};
-      if (home_of_digits(digits) != home) begin
+      int x;
+      int y;
+      int z;
+      y = random_range(0, 1023);
+      z = random_range(0, 31);
+      x = ((home - 16 - 496 * y - 136 * z) % HASH_SLOTS + HASH_SLOTS) % HASH_SLOTS;
+
+      // 8 is the inverse of the x weight 64, because 64 * 8 = 512 = 1 mod 511
+      x = 8 * x % HASH_SLOTS;
+      if (x + HASH_SLOTS <= 1023 && random_chance(50)) begin
+        x += HASH_SLOTS;
+      end
+      if (home_slot(10'(x), 10'(y), 5'(z)) != home) begin
         fail("bench: key construction missed its home slot");
       end
-      return voxel_of_digits(digits);
+      return voxel_at(x, y, z);
     endfunction
 
     function voxel_point_t outside_point();
@@ -1591,7 +1614,7 @@
         logic [24:0] key;
         point = voxel_at(x0 + random_range(0, span_xy - 1), y0 + random_range(0, span_xy - 1),
                          z0 + random_range(0, span_z - 1));
-        key = {5'(point.z), 10'(point.y), 10'(point.x)};
+        key = voxel_key(point);
         if (!taken.exists(key)) begin
           taken[key] = 1'b1;
           set.push_back(point);
@@ -1600,6 +1623,42 @@
       return set;
     endfunction
 
+    // a 16 x 16 patch in the x-y (0), x-z (1) or y-z (2) plane, in raster order from its low corner
+    function point_list_t plane_patch(int plane, int x0, int y0, int z0);
+      point_list_t set;
+      for (int i = 0; i < 16; i++) begin
+        for (int j = 0; j < 16; j++) begin
+          case (plane)
+            0: set.push_back(voxel_at(x0 + i, y0 + j, z0));
+            1: set.push_back(voxel_at(x0 + i, y0, z0 + j));
+            default: set.push_back(voxel_at(x0, y0 + i, z0 + j));
+          endcase
+        end
+      end
+      return set;
+    endfunction
+
+    function point_list_t box_shape(int x0, int y0, int z0, int size_x, int size_y, int size_z);
+      point_list_t set;
+      for (int i = 0; i < size_x; i++) begin
+        for (int j = 0; j < size_y; j++) begin
+          for (int k = 0; k < size_z; k++) begin
+            set.push_back(voxel_at(x0 + i, y0 + j, z0 + k));
+          end
+        end
+      end
+      return set;
+    endfunction
+
+    // a random offset that is not a multiple of step
+    function int unaligned(int low, int high, int step);
+      int value;
+      do begin
+        value = random_range(low, high);
+      end while (value % step == 0);
+      return value;
+    endfunction
+
     function point_list_t pick_points(point_list_t set, int count, int outside_percent);
       point_list_t points;
       for (int n = 0; n < count; n++) begin
@@ -1626,14 +1685,21 @@
       end
     endfunction
 
-    // voxels that the model keeps for a list of points
-    function int predict_voxels(logic [47:0] origin, logic [15:0] pitch_x, logic [15:0] pitch_y,
-                                logic [15:0] pitch_z, point_list_t points);
+    // the model's tile for a list of points, with its voxels and drops
+    function vfe_tile predict_tile(logic [47:0] origin, logic [15:0] pitch_x, logic [15:0] pitch_y,
+                                   logic [15:0] pitch_z, point_list_t points);
       vfe_tile scratch;
       scratch = new({16'd0, origin}, pitch_x, pitch_y, pitch_z, 5'd0, 5'd0);
       foreach (points[n]) begin
         void'(scratch.add_point(make_point(origin, pitch_x, pitch_y, pitch_z, points[n])));
       end
+      return scratch;
+    endfunction
+
+    function int predict_voxels(logic [47:0] origin, logic [15:0] pitch_x, logic [15:0] pitch_y,
+                                logic [15:0] pitch_z, point_list_t points);
+      vfe_tile scratch;
+      scratch = predict_tile(origin, pitch_x, pitch_y, pitch_z, points);
       return scratch.voxels;
     endfunction
 
@@ -1862,11 +1928,14 @@
       queue_standard_tile(16'd21, points, 0, 4, 0);
       wait_quiet();
 
-      // window wrap at slot 510 and a digit sum of all ones
+      // probe windows across the wrap, and slot 0 from a sum that folds to 511
       keys.delete();
       points.delete();
-      keys.push_back(voxel_of_digits(25'h00001FF));
-      keys.push_back(voxel_of_digits({7'd0, 9'd211, 9'd300}));
+      if (home_slot(10'd383, 10'd0, 5'd0) != 0 || home_slot(10'd327, 10'd0, 5'd0) != 504) begin
+        fail("bench: the wrap keys missed their home slots");
+      end
+      keys.push_back(voxel_at(383, 0, 0));
+      keys.push_back(voxel_at(327, 0, 0));
       for (int n = 0; n < 4; n++) begin
         keys.push_back(voxel_with_home(510));
       end
@@ -1964,6 +2033,159 @@
       finish_run(1'b1);
     endtask
 
+    // a tile of one compact shape, all of whose voxels must be kept by the model and by the block
+    task queue_shape(logic [15:0] number, string name, point_list_t shape, bit shuffled, inout int drops,
+                     inout int lossy_tiles);
+      point_list_t points;
+      vfe_tile predicted;
+      logic [31:0] drops_before;
+      int drops_now;
+      int missing;
+      int shared_homes;
+      bit homes[int];
+      string order;
+
+      foreach (shape[n]) begin
+        homes[home_slot(10'(shape[n].x), 10'(shape[n].y), 5'(shape[n].z))] = 1'b1;
+      end
+      shared_homes = shape.size() - homes.num();
+
+      points = shape;
+      for (int n = 0; n < 8; n++) begin
+        voxel_point_t point;
+        point = shape[random_range(0, shape.size() - 1)];
+        point.intensity = random_range(0, 255);
+        points.push_back(point);
+      end
+      if (shuffled) begin
+        shuffle_points(points);
+      end
+      predicted = predict_tile(STANDARD_ORIGIN, STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, points);
+
+      csr_check(ADDR_PROBE_DROPS);
+      drops_before = read_data;
+      set_vox_ready(random_chance(50) ? 100 : random_range(60, 95));
+      queue_standard_tile(number, points);
+      wait_quiet();
+      wait_counters_settled();
+      csr_check(ADDR_PROBE_DROPS);
+      drops_now = int'(read_data - drops_before);
+
+      missing = 0;
+      foreach (shape[n]) begin
+        if (!drained_keys.exists(voxel_key(shape[n]))) begin
+          missing++;
+        end
+      end
+      order = shuffled ? "shuffled" : "raster";
+      $display("%s%s%s", $sformatf("tile %0d, %s %s, %0d shared home slots: ", number, name, order, shared_homes),
+               $sformatf("model keeps %0d voxels with %0d probe drops, ", predicted.voxels, predicted.probe_drops),
+               $sformatf("block drains %0d voxels with %0d missing and %0d probe drops", drained_voxels, missing,
+                         drops_now));
+      drops += drops_now;
+      if (predicted.voxels != shape.size() || predicted.probe_drops != 0 || drained_voxels != shape.size() ||
+          missing != 0 || drops_now != 0) begin
+        lossy_tiles++;
+      end
+    endtask
+
+    // the tiles are all sent before a loss fails the run, so that the figure counts every tile
+    task finish_shapes(int drops, int lossy_tiles, int tiles);
+      finish_run(1'b1);
+      $display("FIGURE shape_drops %0d", drops);
+      if (lossy_tiles != 0) begin
+        fail($sformatf("%0d of %0d shape tiles lost voxels, %0d probe drops at the block", lossy_tiles, tiles,
+                       drops));
+      end
+    endtask
+
+    task run_planes();
+      string plane_names[3] = '{"x-y", "x-z", "y-z"};
+      int drops;
+      int lossy_tiles;
+      int tiles;
+
+      start_block(1'b1);
+      drops = 0;
+      lossy_tiles = 0;
+      tiles = 0;
+
+      for (int plane = 0; plane < 3; plane++) begin
+        for (int placement = 0; placement < 4; placement++) begin
+          int first;
+          int second;
+          int fixed;
+          int corner[3];
+
+          // placements 0 and 1 cross 511/512 in the first axis, and placement 1 also crosses it in y on
+          // the ground, or puts the wall at 511 or 512
+          first = placement < 2 ? random_range(497, 511) : unaligned(0, 1008, 16);
+          if (plane == 0) begin
+            second = placement == 1 ? random_range(497, 511) : unaligned(0, 1008, 16);
+            fixed = random_range(0, 31);
+          end else begin
+            second = unaligned(0, 16, 16);
+            fixed = placement == 1 ? random_range(511, 512) : random_range(0, 1023);
+          end
+
+          case (plane)
+            0: corner = '{first, second, fixed};
+            1: corner = '{first, fixed, second};
+            default: corner = '{fixed, first, second};
+          endcase
+          queue_shape(16'(81 + tiles), $sformatf("%s patch at (%0d, %0d, %0d)", plane_names[plane], corner[0],
+                                                 corner[1], corner[2]),
+                      plane_patch(plane, corner[0], corner[1], corner[2]), placement % 2, drops, lossy_tiles);
+          tiles++;
+        end
+      end
+      finish_shapes(drops, lossy_tiles, tiles);
+    endtask
+
+    task run_boxes();
+      int drops;
+      int lossy_tiles;
+      int tiles;
+
+      // sixteen full tiles take about 390,000 cycles
+      watchdog_limit = 600000;
+      start_block(1'b1);
+      drops = 0;
+      lossy_tiles = 0;
+      tiles = 0;
+
+      // 8 x 8 x 4 across 511/512 in x, in y and in both, then anywhere else
+      for (int placement = 0; placement < 8; placement++) begin
+        int x0;
+        int y0;
+        int z0;
+        x0 = placement == 0 || placement == 2 ? random_range(505, 511) : unaligned(0, 1016, 8);
+        y0 = placement == 1 || placement == 2 ? random_range(505, 511) : unaligned(0, 1016, 8);
+        z0 = unaligned(0, 28, 4);
+        queue_shape(16'(91 + tiles), $sformatf("8 x 8 x 4 box at (%0d, %0d, %0d)", x0, y0, z0),
+                    box_shape(x0, y0, z0, 8, 8, 4), placement % 2, drops, lossy_tiles);
+        tiles++;
+      end
+
+      // 8 x 4 x 8 and 4 x 8 x 8, whose few shared home slots the probes must absorb
+      for (int placement = 0; placement < 8; placement++) begin
+        int size_x;
+        int size_y;
+        int x0;
+        int y0;
+        int z0;
+        size_x = placement < 4 ? 8 : 4;
+        size_y = 12 - size_x;
+        x0 = unaligned(0, 1024 - size_x, size_x);
+        y0 = unaligned(0, 1024 - size_y, size_y);
+        z0 = unaligned(0, 24, 8);
+        queue_shape(16'(91 + tiles), $sformatf("%0d x %0d x 8 box at (%0d, %0d, %0d)", size_x, size_y, x0, y0, z0),
+                    box_shape(x0, y0, z0, size_x, size_y, 8), placement % 2, drops, lossy_tiles);
+        tiles++;
+      end
+      finish_shapes(drops, lossy_tiles, tiles);
+    endtask
+
     task run_core_reset();
       point_list_t set;
       point_list_t first;
@@ -2511,6 +2733,8 @@
         "tiles": run_tiles();
         "caps": run_caps();
         "patches": run_patches();
+        "planes": run_planes();
+        "boxes": run_boxes();
         "core_reset": run_core_reset();
         "lite_reset": run_lite_reset();
         "window": run_window();
--- a/design.json
+++ b/design.json
@@ -70,7 +70,9 @@
    "+test=lite_reset +seed=6",
    "+test=window +seed=7",
    "+test=enable +seed=8",
-   "+test=random +seed=9"
+   "+test=random +seed=9",
+   "+test=planes +seed=10",
+   "+test=boxes +seed=11"
   ]
  },
  "spec": "doc/plan.rst",
