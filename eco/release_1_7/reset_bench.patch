--- a/tb/vfe_bench_pkg.sv
+++ b/tb/vfe_bench_pkg.sv
@@ -161,6 +161,25 @@
     bit lite_reset_sampled = 1'b1;
     longint enable_edge = 0;
 
+    typedef struct packed {
+      logic [15:0] pitch_x;
+      logic [15:0] pitch_y;
+      logic [15:0] pitch_z;
+      logic [4:0]  shift1;
+      logic [4:0]  shift2;
+    } configuration_t;
+
+    // a header taken after lite_rst_n, before enable is written again, must copy the configuration from before
+    // the reset, because the core has to close the point stream before the registers clear
+    configuration_t held_configuration = '0;
+    bit configuration_held = 1'b0;
+
+    // after lite_rst_n, two low cycles of pt_tready in idle show that the core has seen enable 0, and it must
+    // then stay low until enable is written
+    longint port_watch_edge = -1;
+    longint port_closed_edge = -1;
+    int port_low_cycles = 0;
+
     // point stream driver
     typedef struct {
       logic [63:0] data;
@@ -182,6 +201,13 @@
     int drain_beats = 0;
     longint drain_cycles = -1;
 
+    // drains of a sweep tile under each configuration, to name the one a wrong drain ran with
+    typedef vox_beat_t beat_list_t[$];
+    string configuration_names[3] = '{"the configuration written before the reset", "the reset configuration",
+                                      "the configuration written after the reset"};
+    beat_list_t configuration_drains[3];
+    string sweep_case = "";
+
     // voxel keys of the latest drain, as the block sent them
     int drained_voxels = 0;
     int drained_sites = 0;
@@ -506,6 +532,26 @@
       end
     endfunction
 
+    function void watch_port();
+      if (port_watch_edge < 0 || cycle < port_watch_edge) begin
+        return;
+      end
+      if (core_state != CORE_IDLE || window_active()) begin
+        port_low_cycles = 0;
+      end else if (seen.pt_tready === 1'b1) begin
+        if (port_closed_edge >= 0) begin
+          fail($sformatf("pt_tready high in the cycle from edge %0d, after lite_rst_n and two low cycles in idle %s",
+                         cycle, $sformatf("from edge %0d, with enable not written since", port_closed_edge - 1)));
+        end
+        port_low_cycles = 0;
+      end else begin
+        port_low_cycles++;
+        if (port_low_cycles == 2 && port_closed_edge < 0) begin
+          port_closed_edge = cycle;
+        end
+      end
+    endfunction
+
     // the crossing must repeat isp_in two cycles later
 
     function void crossing_tick();
@@ -548,7 +594,7 @@
       end
       wanted = expected_beats.pop_front();
       beats_compared++;
-      if (received !== wanted) begin
+      if (received !== wanted && !name_configuration(received, wanted)) begin
         $display("expected voxel stream beat %h section %0d last %b", wanted.data, wanted.user, wanted.last);
         fail($sformatf("voxel stream beat %0d of the drain is %h section %0d last %b", drain_beats, received.data,
                        received.user, received.last));
@@ -564,6 +610,38 @@
       end
     endfunction
 
+    // the header beat of a sweep tile's drain names its configuration, and the rest of the drain is then
+    // compared with the drain of that configuration
+    function bit name_configuration(vox_beat_t received, vox_beat_t wanted);
+      int found;
+      int expected;
+      if (drain_beats != 0 || configuration_drains[0].size() == 0) begin
+        return 1'b0;
+      end
+      found = -1;
+      expected = -1;
+      for (int n = 0; n < 3; n++) begin
+        if (configuration_drains[n][0] === received) begin
+          found = n;
+        end
+        if (configuration_drains[n][0] === wanted) begin
+          expected = n;
+        end
+      end
+      if (expected < 0) begin
+        return 1'b0;
+      end
+      if (found < 0) begin
+        fail($sformatf("tile ran with none of the three configurations, not with %s (%s)",
+                       configuration_names[expected], sweep_case));
+        return 1'b0;
+      end
+      fail($sformatf("tile ran with %s, not with %s (%s)", configuration_names[found], configuration_names[expected],
+                     sweep_case));
+      expected_beats = configuration_drains[found][1:$];
+      return 1'b1;
+    endfunction
+
     function void note_drained_beat(vox_beat_t beat);
       if (beat.user == SECTION_HEADER) begin
         drained_voxels = beat.data[31:16];
@@ -608,6 +686,13 @@
       last_accept_edge = at_edge;
       closes = model.accept_beat(beat.data, core_state == CORE_IDLE ? beat.user : 1'b0, beat.last, expected_beats,
                                  outcome);
+      if (core_state == CORE_IDLE && beat.user && configuration_held && model.tile != null) begin
+        model.tile.pitch_x = held_configuration.pitch_x;
+        model.tile.pitch_y = held_configuration.pitch_y;
+        model.tile.pitch_z = held_configuration.pitch_z;
+        model.tile.shift1 = held_configuration.shift1;
+        model.tile.shift2 = held_configuration.shift2;
+      end
 
       if (core_state == CORE_IDLE) begin
         if (beat.user) begin
@@ -866,8 +951,15 @@
       if (lite_reset_request) begin
         if (previous) begin
           abandon_accesses();
+          if (model.enable) begin
+            held_configuration = '{model.pitch_x, model.pitch_y, model.pitch_z, model.shift1, model.shift2};
+            configuration_held = 1'b1;
+          end
           model.lite_reset();
           enable_edge = cycle + 1;
+          port_watch_edge = cycle + 1;
+          port_closed_edge = -1;
+          port_low_cycles = 0;
         end
         drive.lite_rst_n = 1'b0;
         drive.csr_awvalid = 1'b0;
@@ -970,6 +1062,10 @@
               if (model.enable != enable_before) begin
                 enable_edge = cycle + 1;
               end
+              if (model.enable) begin
+                configuration_held = 1'b0;
+                port_watch_edge = -1;
+              end
             end
           end
           break;
@@ -1028,6 +1124,7 @@
       end
       classify_now();
       check_outputs();
+      watch_port();
       crossing_tick();
 
       previous_rst_n = drive.rst_n;
@@ -2330,9 +2427,249 @@
       configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, STANDARD_SHIFT, STANDARD_SHIFT);
       set_enable(1'b1);
       queue_standard_tile(16'd53, pick_points(set, 20, 5), 0, 10);
+      wait_quiet();
+
+      // the fall of lite_rst_n swept across a header
+      sweep_lite_reset();
       finish_run(1'b1);
     endtask
 
+    // lite_rst_n against a header
+
+    localparam int SWEEP_FIRST = -8;
+    localparam int SWEEP_LAST = 9;
+    localparam int SWEEP_OFFSETS = SWEEP_LAST - SWEEP_FIRST + 1;
+    localparam int SWEEP_SETTLE = 24;
+    localparam int SWEEP_TILE = 600;
+
+    task configure_all(configuration_t setting);
+      configure(setting.pitch_x, setting.pitch_y, setting.pitch_z, setting.shift1, setting.shift2);
+    endtask
+
+    function bit lite_edge_at(longint at_edge);
+      return ((at_edge - cycle) % 2 == 0) == (seen.lite_clk === 1'b1);
+    endfunction
+
+    function beat_list_t predict_drain(stream_beat_t beats[$], configuration_t setting);
+      vfe_tile scratch;
+      beat_list_t drain;
+      scratch = new(beats[0].data, setting.pitch_x, setting.pitch_y, setting.pitch_z, setting.shift1, setting.shift2);
+      for (int n = 1; n < beats.size(); n++) begin
+        void'(scratch.add_point(beats[n].data));
+      end
+      scratch.drain(model.weights, drain);
+      return drain;
+    endfunction
+
+    // 0 when pt_tready is high in the cycles that begin at a lite_clk edge, 1 in the others, -1 when it does not
+    // alternate
+    task ready_phase(output int phase);
+      int high[2];
+      high[0] = 0;
+      high[1] = 0;
+      for (int n = 0; n < 6; n++) begin
+        @(tick_event);
+        if (seen.pt_tready === 1'b1) begin
+          high[seen.lite_clk === 1'b1 ? 0 : 1]++;
+        end
+      end
+      phase = high[0] == 3 && high[1] == 0 ? 0 : (high[0] == 0 && high[1] == 3 ? 1 : -1);
+    endtask
+
+    // lite_rst_n falls offset edges after the header is first offered, and the second configuration and CTRL = 1
+    // follow once the port has been seen closed
+    task reset_case(int number, int offset, int lite_cycles, int phase, configuration_t first,
+                    configuration_t second, point_list_t targets, output longint taken_at, output bit kept);
+      stream_beat_t beats[$];
+      stream_beat_t beat;
+      string ready_text;
+      longint offer_edge;
+      longint fall_edge;
+      longint rise_edge;
+      longint quiet_edge;
+      longint enable_write_edge;
+      int opened;
+      int waited;
+
+      beat.data = {16'(number), STANDARD_ORIGIN};
+      beat.user = 1'b1;
+      beat.last = 1'b0;
+      beat.gap = 0;
+      beats.push_back(beat);
+      foreach (targets[n]) begin
+        voxel_point_t point;
+        point = targets[n];
+        point.intensity = random_range(0, 255);
+        beat.data = make_point(STANDARD_ORIGIN, first.pitch_x, first.pitch_y, first.pitch_z, point);
+        beat.user = random_chance(50);
+        beat.last = n == targets.size() - 1;
+        beats.push_back(beat);
+      end
+      configuration_drains[0] = predict_drain(beats, first);
+      configuration_drains[1] = predict_drain(beats, '0);
+      configuration_drains[2] = predict_drain(beats, second);
+      if (configuration_drains[0][0] === configuration_drains[1][0] ||
+          configuration_drains[0][0] === configuration_drains[2][0] ||
+          configuration_drains[1][0] === configuration_drains[2][0]) begin
+        fail("bench: two configurations give the same drain header for the sweep tile");
+      end
+
+      // the reset can only fall at a lite_clk edge
+      if (offset >= 0) begin
+        offer_edge = cycle + 3;
+        if (!lite_edge_at(offer_edge + offset)) begin
+          offer_edge++;
+        end
+        fall_edge = offer_edge + offset;
+      end else begin
+        fall_edge = cycle + 3;
+        if (!lite_edge_at(fall_edge)) begin
+          fall_edge++;
+        end
+        offer_edge = fall_edge - offset;
+      end
+      rise_edge = fall_edge + 2 * lite_cycles;
+      quiet_edge = (rise_edge > offer_edge ? rise_edge : offer_edge) + SWEEP_SETTLE;
+      if (phase == 0) begin
+        ready_text = "pt_tready high after lite_clk edges";
+      end else begin
+        ready_text = "pt_tready high between lite_clk edges";
+      end
+      sweep_case = $sformatf("sweep case %0d, lite_rst_n low from edge %0d to edge %0d, header from edge %0d, %s",
+                             number - SWEEP_TILE, fall_edge, rise_edge, offer_edge, ready_text);
+      opened = tiles_opened;
+
+      while (cycle < rise_edge || cycle < offer_edge) begin
+        if (cycle == offer_edge - 2) begin
+          foreach (beats[n]) begin
+            point_queue.push_back(beats[n]);
+          end
+        end
+        if (cycle == fall_edge - 2) begin
+          request_lite_reset(1'b1);
+        end
+        if (cycle == rise_edge - 2) begin
+          request_lite_reset(1'b0);
+        end
+        @(tick_event);
+      end
+      if (enable_edge != fall_edge) begin
+        fail($sformatf("bench: lite_rst_n was first sampled low at edge %0d, not at edge %0d", enable_edge,
+                       fall_edge));
+      end
+
+      // a tile taken before the port closed drains, and a header that waits must leave it closed
+      waited = 0;
+      while (!(core_state == CORE_IDLE && expected_beats.size() == 0 && cycle >= quiet_edge &&
+               cycle >= state_edge + 4)) begin
+        @(tick_event);
+        if (++waited > 8000) begin
+          fail($sformatf("timeout waiting for idle (%s)", sweep_case));
+          break;
+        end
+      end
+      if (port_closed_edge < 0) begin
+        fail($sformatf("pt_tready never low in two cycles in a row after lite_rst_n (%s)", sweep_case));
+      end
+
+      configure_all(second);
+      set_enable(1'b1);
+      enable_write_edge = write_edge;
+      wait_quiet();
+      wait_counters_settled();
+      csr_check(ADDR_TILES);
+      if (tiles_opened != opened + 1) begin
+        fail($sformatf("bench: %0d tiles opened in %s", tiles_opened - opened, sweep_case));
+      end
+
+      kept = header_edge < enable_write_edge;
+      taken_at = header_edge - fall_edge;
+      $display("%s: header taken at edge %0d, %0d from the reset, with %s", sweep_case, header_edge, taken_at,
+               configuration_names[kept ? 0 : 2]);
+      for (int n = 0; n < 3; n++) begin
+        configuration_drains[n].delete();
+      end
+      sweep_case = "";
+    endtask
+
+    task sweep_lite_reset();
+      configuration_t first;
+      configuration_t second;
+      point_list_t targets;
+      point_list_t empty;
+      bit covered[int];
+      int cases;
+      int empty_tiles;
+      int kept_count;
+      longint latest_kept;
+
+      // four points in three voxels, which the second configuration puts in two and the reset one in one
+      first = '{16'h1000, 16'h0800, 16'h4000, STANDARD_SHIFT, 5'd11};
+      second = '{16'h0400, 16'h0400, 16'h2000, 5'd10, 5'd14};
+      targets.push_back(voxel_at(2, 5, 7));
+      targets.push_back(voxel_at(8, 5, 7));
+      targets.push_back(voxel_at(8, 5, 7));
+      targets.push_back(voxel_at(9, 5, 7));
+
+      set_response_ready(100);
+      cases = 0;
+      empty_tiles = 0;
+      kept_count = 0;
+      latest_kept = -1000;
+
+      // the phase of the alternation of pt_tready is measured before each case, and an empty tile is drained to
+      // move it once every case of that phase has run
+      while (covered.num() < 6 * SWEEP_OFFSETS && cases + empty_tiles < 24 * SWEEP_OFFSETS) begin
+        int phase;
+        int chosen;
+        longint taken_at;
+        bit kept;
+
+        configure_all(first);
+        set_enable(1'b1);
+        cycles(ENABLE_SETTLE + 2);
+        ready_phase(phase);
+        if (phase < 0) begin
+          fail("pt_tready does not alternate in idle with enable 1");
+          break;
+        end
+        chosen = -1;
+        for (int key = 3 * SWEEP_OFFSETS * phase; key < 3 * SWEEP_OFFSETS * (phase + 1) && chosen < 0; key++) begin
+          if (!covered.exists(key)) begin
+            chosen = key;
+          end
+        end
+        set_vox_ready(random_range(40, 100));
+        if (chosen < 0) begin
+          empty_tiles++;
+          queue_standard_tile(16'(SWEEP_TILE + 500 + empty_tiles), empty);
+          wait_quiet();
+          continue;
+        end
+
+        covered[chosen] = 1'b1;
+        cases++;
+        reset_case(SWEEP_TILE + cases, SWEEP_FIRST + chosen % SWEEP_OFFSETS, 1 + chosen / SWEEP_OFFSETS % 3, phase,
+                   first, second, targets, taken_at, kept);
+        if (kept) begin
+          kept_count++;
+          if (taken_at > latest_kept) begin
+            latest_kept = taken_at;
+          end
+        end
+      end
+
+      $display("lite_rst_n sweep: %0d cases and %0d empty tiles, %0d headers taken with %s (the latest %0d %s",
+               cases, empty_tiles, kept_count, configuration_names[0], latest_kept,
+               $sformatf("edges after it), %0d with %s", cases - kept_count, configuration_names[2]));
+      if (covered.num() < 6 * SWEEP_OFFSETS) begin
+        fail($sformatf("bench: the sweep ran %0d of its %0d cases", covered.num(), 6 * SWEEP_OFFSETS));
+      end
+      if (kept_count == 0 || kept_count == cases) begin
+        fail("bench: the sweep never saw both outcomes");
+      end
+    endtask
+
     task run_window();
       logic [9:0] target;
       int id;
