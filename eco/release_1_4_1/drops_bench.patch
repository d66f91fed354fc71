--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
    "+test=enable +seed=8",
    "+test=random +seed=9",
    "+test=planes +seed=10",
-   "+test=boxes +seed=11"
+   "+test=boxes +seed=11",
+   "+test=drops +seed=12"
   ]
  },
  "spec": "doc/plan.rst",
--- a/tb/vfe_bench_pkg.sv
+++ b/tb/vfe_bench_pkg.sv
@@ -53,6 +53,7 @@
     localparam int FIRST_WRITE_OFFSET = 41;
     localparam int WRITE_WINDOW = 200;
     localparam int COUNTER_SETTLE = 130;
+    localparam int DROPS_SETTLE = 24;
 
     // a full tile drains in about 1,700 cycles, and 10% is allowed on top
     localparam int DRAIN_LIMIT = 1870;
@@ -221,6 +222,16 @@
     bit surely_busy_now = 1'b0;
     int idle_wait = 0;
 
+    // STATUS.drops: the handshake of the first dropped point since the last clear, and a count of the clears
+    // (headers and core resets)
+    longint drops_edge = -1;
+    int drops_clears = 0;
+    int drops_now = -1;
+    int drops_clears_now = 0;
+    int drops_high_clears = -1;
+    int drops_reads = 0;
+    int drops_reads_across = 0;
+
     // control-register master: accesses complete in order, and the next address may be offered
     // while a response is stalled
     typedef struct {
@@ -240,6 +251,8 @@
       logic [1:0]  resp;
       logic [31:0] expected;
       int          status;
+      int          drops;
+      int          drops_clears;
       bit          counters_ok;
       bit          all_idle;
       bit          all_busy;
@@ -263,6 +276,7 @@
     longint read_edge = -1;
     bit read_abandoned = 1'b0;
     bit read_checked = 1'b0;
+    int read_drops = -1;
 
     // a window word that a reset may or may not have written
     bit window_uncertain = 1'b0;
@@ -418,6 +432,17 @@
         default: ;
       endcase
 
+      // drops reads 0 from the second edge after rst_n is first sampled low, and 1 from the 25th edge after
+      // the handshake of the first dropped point
+      if (core_state == CORE_RESET || core_state == CORE_CLEAR) begin
+        drops_now = cycle + 1 >= reset_edge + 2 ? 0 : -1;
+      end else if (!model.drops) begin
+        drops_now = 0;
+      end else begin
+        drops_now = cycle + 1 > drops_edge + DROPS_SETTLE ? 1 : -1;
+      end
+      drops_clears_now = drops_now < 0 && core_state inside {CORE_RESET, CORE_CLEAR} ? -1 : drops_clears;
+
       counters_now = (cycle >= last_accept_edge + COUNTER_SETTLE && cycle >= state_edge + IDLE_SETTLE) ||
                      (core_state == CORE_RESET && cycle >= reset_edge + 4);
       surely_idle_now = core_state == CORE_IDLE && cycle >= idle_solid_edge;
@@ -438,6 +463,12 @@
             if (status_now != read_jobs[n].status) begin
               read_jobs[n].status = -1;
             end
+            if (drops_now != read_jobs[n].drops) begin
+              read_jobs[n].drops = -1;
+            end
+            if (drops_clears_now != read_jobs[n].drops_clears) begin
+              read_jobs[n].drops_clears = -1;
+            end
             read_jobs[n].counters_ok &= counters_now;
           end
         end
@@ -612,6 +643,8 @@
       if (core_state == CORE_IDLE) begin
         if (beat.user) begin
           header_edge = at_edge;
+          drops_edge = -1;
+          drops_clears++;
           tile_points = 0;
           previous_point_edge = -1;
           tiles_opened++;
@@ -649,6 +682,9 @@
       end
       previous_point_edge = at_edge;
       point_records.push_back('{at_edge, outcome == POINT_WRITTEN, -1});
+      if (outcome != POINT_WRITTEN && drops_edge < 0) begin
+        drops_edge = at_edge;
+      end
       case (outcome)
         POINT_RANGE_DROP: total_range_drops++;
         POINT_PROBE_DROP: total_probe_drops++;
@@ -771,12 +807,23 @@
       end else if (job.resp !== RESP_OKAY) begin
         fail($sformatf("read of register %h answered %0d", job.address, job.resp));
       end else if (job.address == ADDR_STATUS) begin
-        if (job.status >= 0) begin
-          job.checked = 1'b1;
-          if (job.read_data !== 32'(job.status)) begin
-            fail($sformatf("STATUS reads %h, expected %h", job.read_data, job.status));
+        job.checked = job.status >= 0 && job.drops >= 0;
+        if (job.status >= 0 && {job.read_data[31:5], job.read_data[3:0]} !== 31'(job.status)) begin
+          fail($sformatf("STATUS reads %h, expected %h in the bits other than drops", job.read_data, job.status));
+        end
+        if (job.drops >= 0) begin
+          drops_reads++;
+          if (job.read_data[4] !== 1'(job.drops)) begin
+            fail($sformatf("STATUS.drops reads %b, expected %b", job.read_data[4], 1'(job.drops)));
           end
         end
+
+        // a read inside the setting window may see either value, but never 0 after a 1 with no clear between
+        if (job.drops_clears >= 0 && job.read_data[4] === 1'b1) begin
+          drops_high_clears = job.drops_clears;
+        end else if (job.drops_clears >= 0 && job.drops_clears == drops_high_clears) begin
+          fail("STATUS.drops reads 0 after a 1 with no header or core reset between");
+        end
       end else if (model.is_counter(job.address)) begin
         if (job.counters_ok) begin
           job.checked = 1'b1;
@@ -991,6 +1038,8 @@
             read_jobs[n].taken_edge = cycle + 1;
             read_jobs[n].expected = model.register_value(read_jobs[n].address);
             read_jobs[n].status = status_now;
+            read_jobs[n].drops = drops_now;
+            read_jobs[n].drops_clears = drops_clears_now;
             read_jobs[n].counters_ok = counters_now;
           end
           break;
@@ -1045,6 +1094,8 @@
         reset_edge = cycle + 1;
         set_state(CORE_RESET, cycle + 1);
         model.core_reset();
+        drops_edge = -1;
+        drops_clears++;
         expected_beats.delete();
         drop_points(cycle + 1);
         ignore_writes = 1'b1;
@@ -1185,6 +1236,8 @@
       job.resp = '0;
       job.expected = '0;
       job.status = -1;
+      job.drops = -1;
+      job.drops_clears = -1;
       job.counters_ok = 1'b0;
       job.all_idle = 1'b1;
       job.all_busy = 1'b1;
@@ -1280,6 +1333,7 @@
         read_edge = finished[id].taken_edge;
         read_abandoned = finished[id].abandoned;
         read_checked = finished[id].checked;
+        read_drops = finished[id].drops;
         finished.delete(id);
       end
     endtask
@@ -1333,10 +1387,17 @@
       set_outstanding(1);
     endtask
 
+    // drops is judged as well, so the read waits out the setting window of a point dropped just before
     task expect_status(int value);
+      int waited;
+      waited = 0;
+      while (drops_now < 0 && waited <= DROPS_SETTLE + 4) begin
+        @(tick_event);
+        waited++;
+      end
       csr_check(ADDR_STATUS);
-      if (read_data !== 32'(value)) begin
-        fail($sformatf("STATUS reads %h, expected %h", read_data, value));
+      if ({read_data[31:5], read_data[3:0]} !== 31'(value)) begin
+        fail($sformatf("STATUS reads %h, expected %h in the bits other than drops", read_data, value));
       end
     endtask
 
@@ -2722,6 +2783,310 @@
       finish_run(1'b0);
     endtask
 
+    // STATUS.drops
+
+    // STATUS reads back to back, or spaced by the given number of cycles, until the given edge
+    task poll_status(longint until_edge, int spacing = 0);
+      while (cycle < until_edge) begin
+        csr_read(ADDR_STATUS);
+        if (spacing > 0) begin
+          cycles(spacing);
+        end
+      end
+    endtask
+
+    // a read whose address is offered from the first control-register edge after a change of the flag, which
+    // must see the new value; the slave may hold arready low for one of every two lite_clk cycles
+    task read_status_after(longint change_edge, bit value, string change);
+      if (cycle >= change_edge) begin
+        fail($sformatf("bench: the read after %s at edge %0d could only start at edge %0d", change, change_edge,
+                       cycle + 1));
+      end
+      while (cycle < change_edge - 1) begin
+        @(tick_event);
+      end
+      csr_read(ADDR_STATUS);
+      $display("STATUS read taken %0d edges after %s reads %h", read_edge - change_edge, change, read_data);
+      if (read_edge > change_edge + 4 || read_drops < 0) begin
+        fail($sformatf("bench: the read after %s at edge %0d was taken at edge %0d and not judged", change,
+                       change_edge, read_edge));
+      end else if (read_drops != int'(value)) begin
+        fail($sformatf("bench: STATUS.drops predicted %0d after %s, expected %b", read_drops, change, value));
+      end
+    endtask
+
+    // the index of the first point that the model drops, or -1
+    function int first_drop(point_list_t points);
+      vfe_tile scratch;
+      scratch = new({16'd0, STANDARD_ORIGIN}, STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, 5'd0, 5'd0);
+      foreach (points[n]) begin
+        if (scratch.add_point(make_point(STANDARD_ORIGIN, STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z,
+                                         points[n])) != POINT_WRITTEN) begin
+          return n;
+        end
+      end
+      return -1;
+    endfunction
+
+    function void check_drop_kinds(string kind, point_list_t points, int range_drops, int probe_drops,
+                                   int voxel_drops);
+      vfe_tile predicted;
+      predicted = predict_tile(STANDARD_ORIGIN, STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, points);
+      if (predicted.range_drops != range_drops || predicted.probe_drops != probe_drops ||
+          predicted.voxel_drops != voxel_drops) begin
+        fail($sformatf("bench: the %s tile drops %0d, %0d and %0d points by range, probe cap and voxel cap", kind,
+                       predicted.range_drops, predicted.probe_drops, predicted.voxel_drops));
+      end
+    endfunction
+
+    // a tile sent with every slot used, so that its first dropped point is taken at a known edge
+    task open_drops_tile(logic [15:0] number, point_list_t points, output longint drop_edge,
+                         input bit across = 1'b0);
+      int opened;
+      int first;
+      bit was_set;
+
+      was_set = model.drops;
+      first = first_drop(points);
+      opened = tiles_opened;
+      queue_standard_tile(number, points, 0, 0, across ? random_range(4, 15) : 0);
+      if (was_set && across) begin
+        read_across_header(opened);
+      end else begin
+        while (tiles_opened == opened) begin
+          @(tick_event);
+        end
+        if (was_set) begin
+          read_status_after(header_edge, 1'b0, "the header");
+        end
+      end
+      drop_edge = first < 0 ? -1 : header_edge + 2 + SLOT_CYCLES * first;
+    endtask
+
+    function void count_read_across();
+      drops_reads_across++;
+    endfunction
+
+    // reads back to back while the header is offered. The slave performs a read at a lite_clk edge, so a read
+    // taken before a handshake that falls between two of them is performed wholly before or wholly after it,
+    // and idle tells which: the flag must then read 1 with idle 1 and 0 with idle 0.
+    task read_across_header(int opened);
+      do begin
+        csr_read(ADDR_STATUS, random_range(0, 1));
+      end while (tiles_opened == opened);
+      if (read_edge <= header_edge && (header_edge - read_edge) % 2 == 1) begin
+        count_read_across();
+        $display("STATUS read taken %0d edges before the header reads %h", header_edge - read_edge, read_data);
+        if (read_data[4] !== read_data[1]) begin
+          fail($sformatf("STATUS.drops reads %b with idle %b, read taken at edge %0d across the header at edge %0d",
+                         read_data[4], read_data[1], read_edge, header_edge));
+        end
+      end
+    endtask
+
+    // reads before, inside and after the setting window of the first dropped point
+    task watch_drop(longint drop_edge, string kind);
+      poll_status(drop_edge - 60, 97);
+      poll_status(drop_edge + 4);
+      read_status_after(drop_edge + DROPS_SETTLE, 1'b1, $sformatf("the %s drop", kind));
+      if (drops_edge != drop_edge) begin
+        fail($sformatf("bench: the %s drop was taken at edge %0d, not at edge %0d", kind, drops_edge, drop_edge));
+      end
+    endtask
+
+    // the flag over the rest of the tile and a slowed drain, and in idle afterwards
+    task watch_drain(bit value);
+      int drain_reads;
+      set_vox_ready(25);
+      while (core_state == CORE_TILE) begin
+        csr_read(ADDR_STATUS);
+        cycles(53);
+      end
+      drain_reads = 0;
+      while (core_state == CORE_DRAIN) begin
+        csr_read(ADDR_STATUS);
+        if (core_state == CORE_DRAIN && read_drops == int'(value)) begin
+          drain_reads++;
+        end
+      end
+      set_vox_ready(100);
+      wait_quiet();
+      poll_status(cycle + 40);
+      if (drain_reads == 0 || read_drops != int'(value)) begin
+        fail($sformatf("bench: STATUS.drops %b not judged in the drain (%0d reads) and in idle after it", value,
+                       drain_reads));
+      end
+    endtask
+
+    function point_list_t range_drop_points(int count, int drop);
+      point_list_t points;
+      points = voxel_box(count, 300, 400, 6, 12, 4);
+      points[drop] = outside_point();
+      return points;
+    endfunction
+
+    // eight keys on the probe window of one home slot, a ninth that finds it full, and old keys again
+    function point_list_t probe_drop_points();
+      point_list_t points;
+      int home;
+      home = random_range(20, 480);
+      for (int n = 0; n < 9; n++) begin
+        points.push_back(voxel_with_home(home));
+      end
+      for (int n = 0; n < 3; n++) begin
+        voxel_point_t point;
+        point = points[random_range(0, 7)];
+        point.intensity = random_range(0, 255);
+        points.push_back(point);
+      end
+      return points;
+    endfunction
+
+    // a full ground patch, a new voxel whose probes find a free slot, and old voxels again
+    function point_list_t voxel_drop_points();
+      point_list_t points;
+      point_list_t trial;
+      points = plane_patch(0, 320, 640, 9);
+      shuffle_points(points);
+      for (int attempt = 0; attempt < 50; attempt++) begin
+        vfe_tile predicted;
+        trial = points;
+        trial.push_back(voxel_at(random_range(600, 700), random_range(600, 700), random_range(20, 31)));
+        predicted = predict_tile(STANDARD_ORIGIN, STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, trial);
+        if (predicted.voxel_drops == 1 && predicted.probe_drops == 0) begin
+          break;
+        end
+      end
+      for (int n = 0; n < 3; n++) begin
+        voxel_point_t point;
+        point = points[random_range(0, 255)];
+        point.intensity = random_range(0, 255);
+        trial.push_back(point);
+      end
+      return trial;
+    endfunction
+
+    task run_drops();
+      point_list_t points;
+      point_list_t empty;
+      longint drop_edge;
+      longint clear_edge;
+
+      start_block(1'b1);
+      set_vox_ready(100);
+      set_response_ready(100);
+      set_point_user(50);
+
+      // a tile without drops leaves the flag at 0
+      points = voxel_box(8, 100, 100, 2, 12, 4);
+      check_drop_kinds("clean", points, 0, 0, 0);
+      open_drops_tile(16'd301, points, drop_edge);
+      poll_status(cycle + 300, 37);
+      watch_drain(1'b0);
+
+      // each kind of drop alone, each cleared by the next header
+      points = range_drop_points(8, 3);
+      check_drop_kinds("range", points, 1, 0, 0);
+      open_drops_tile(16'd302, points, drop_edge);
+      watch_drop(drop_edge, "range");
+      watch_drain(1'b1);
+
+      points = probe_drop_points();
+      check_drop_kinds("probe", points, 0, 1, 0);
+      open_drops_tile(16'd303, points, drop_edge);
+      watch_drop(drop_edge, "probe cap");
+      watch_drain(1'b1);
+
+      // beats discarded with no tile open leave it set
+      queue_strays(4);
+      while (point_queue.size() > 0 || pt_loaded) begin
+        csr_read(ADDR_STATUS);
+      end
+      poll_status(cycle + 40);
+      if (read_drops != 1) begin
+        fail("bench: STATUS.drops not judged after the discarded beats");
+      end
+
+      // an empty tile clears the flag as well
+      open_drops_tile(16'd304, empty, drop_edge);
+      wait_quiet();
+      poll_status(cycle + 40);
+
+      points = voxel_drop_points();
+      check_drop_kinds("voxel", points, 0, 0, 1);
+      open_drops_tile(16'd305, points, drop_edge);
+      watch_drop(drop_edge, "voxel cap");
+      watch_drain(1'b1);
+
+      // short tiles that drop their first point, with reads across each header at a random phase
+      for (int n = 0; n < 12; n++) begin
+        points = range_drop_points(3, 0);
+        check_drop_kinds("short", points, 1, 0, 0);
+        cycles(random_range(0, 3));
+        open_drops_tile(16'(311 + n), points, drop_edge, 1'b1);
+        watch_drain(1'b1);
+      end
+      if (drops_reads_across == 0) begin
+        fail("bench: no STATUS read was judged across a header");
+      end
+
+      // lite_rst_n keeps the flag
+      pulse_lite_reset(3);
+      poll_status(cycle + 40);
+      if (read_drops != 1) begin
+        fail("bench: STATUS.drops not judged after lite_rst_n");
+      end
+      configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, STANDARD_SHIFT, STANDARD_SHIFT);
+      set_enable(1'b1);
+
+      // rst_n in idle clears it; the beats of a tile cut off below must then be discarded, not opened
+      set_point_user(0);
+      clear_edge = cycle + 2;
+      request_core_reset(1'b1);
+      read_status_after(clear_edge + 1, 1'b0, "rst_n in idle");
+      poll_status(cycle + 20);
+      request_core_reset(1'b0);
+      poll_status(cycle + 300, 11);
+      wait_quiet();
+
+      // rst_n in a tile after its drop, whose remaining beats are then discarded
+      points = range_drop_points(10, 2);
+      check_drop_kinds("range", points, 1, 0, 0);
+      open_drops_tile(16'd306, points, drop_edge);
+      watch_drop(drop_edge, "range");
+      cycles(100);
+      clear_edge = cycle + 2;
+      request_core_reset(1'b1);
+      read_status_after(clear_edge + 1, 1'b0, "rst_n in a tile");
+      cycles(20);
+      request_core_reset(1'b0);
+      poll_status(cycle + 600, 23);
+      wait_quiet();
+      poll_status(cycle + 40);
+
+      // a one-cycle rst_n four edges after a probe-cap drop, before the flag need be set
+      points = probe_drop_points();
+      check_drop_kinds("probe", points, 0, 1, 0);
+      open_drops_tile(16'd307, points, drop_edge);
+      poll_status(drop_edge - 20);
+      while (cycle < drop_edge + 2) begin
+        @(tick_event);
+      end
+      clear_edge = cycle + 2;
+      pulse_core_reset(1);
+      read_status_after(clear_edge + 1, 1'b0, "rst_n behind a drop");
+      poll_status(cycle + 600, 7);
+      wait_quiet();
+
+      // and a clean tile at the end
+      points = voxel_box(6, 700, 700, 12, 12, 4);
+      open_drops_tile(16'd308, points, drop_edge);
+      watch_drain(1'b0);
+      finish_run(1'b1);
+      $display("STATUS.drops judged in %0d reads, %0d of them across a header", drops_reads, drops_reads_across);
+      $display("FIGURE drops_reads %0d", drops_reads);
+    endtask
+
     task run(string name, int seed);
       test_name = name;
       stimulus_state ^= mix(64'(seed));
@@ -2740,6 +3105,7 @@
         "window": run_window();
         "enable": run_enable();
         "random": run_random();
+        "drops": run_drops();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
 
