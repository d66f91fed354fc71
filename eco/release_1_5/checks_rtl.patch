--- a/rtl/vfe_core.sv
+++ b/rtl/vfe_core.sv
@@ -290,6 +290,28 @@
     end
   end
 
+  // STATUS.drops checks
+  // a drop is checked at the bound, 24 cycles on, and a clear in between
+  // excuses it; Verilator takes no cycle ranges, hence the list of clears
+  drops_set : assert property (@(posedge clk)
+    $past(range_drop || probe_drop || voxel_drop, 24) |-> status_drops
+      || $past(counter_clear || tile_open, 1) || $past(counter_clear || tile_open, 2)
+      || $past(counter_clear || tile_open, 3) || $past(counter_clear || tile_open, 4)
+      || $past(counter_clear || tile_open, 5) || $past(counter_clear || tile_open, 6)
+      || $past(counter_clear || tile_open, 7) || $past(counter_clear || tile_open, 8)
+      || $past(counter_clear || tile_open, 9) || $past(counter_clear || tile_open, 10)
+      || $past(counter_clear || tile_open, 11) || $past(counter_clear || tile_open, 12)
+      || $past(counter_clear || tile_open, 13) || $past(counter_clear || tile_open, 14)
+      || $past(counter_clear || tile_open, 15) || $past(counter_clear || tile_open, 16)
+      || $past(counter_clear || tile_open, 17) || $past(counter_clear || tile_open, 18)
+      || $past(counter_clear || tile_open, 19) || $past(counter_clear || tile_open, 20)
+      || $past(counter_clear || tile_open, 21) || $past(counter_clear || tile_open, 22)
+      || $past(counter_clear || tile_open, 23) || $past(counter_clear || tile_open, 24));
+
+  drops_reset : assert property (@(posedge clk) !rst_n |=> !status_drops);
+
+  drops_header : assert property (@(posedge clk) tile_open |=> !status_drops);
+
   for (genvar c = 0; c < 6; c++) begin : g_counter
     logic        count_enable;
     logic        count_clk;
--- a/rtl/vfe_drain.sv
+++ b/rtl/vfe_drain.sv
@@ -498,5 +498,12 @@
   // lanes of one entry are never written from two sources at once
   landing_order : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
     $onehot0({header_write, f_valid_q, slow_valid_q[3]}));
+
+  // a feature beat lands only in the cycle after the drain's read of its
+  // memory, which feature_single_claim in the pool keeps a read
+  for (genvar m = 0; m < 4; m++) begin : g_read_use
+    feature_read_use : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
+      f_valid_q && f_part_q == 2'(m) |-> $past(drain_f_ce[m]));
+  end
 `endif
 endmodule
--- a/rtl/vfe_hash.sv
+++ b/rtl/vfe_hash.sv
@@ -434,5 +434,12 @@
   // one requester a cycle on the hash banks
   request_owner : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
     $onehot0({probe_issue, insert_issue, drain_h_ce, clearing_q}));
+
+  // read registers load only in the cycle after a read of their bank
+  h0_read_use : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
+    h0_read_q |-> $past(h0_ce_q && !h0_we_q));
+
+  h1_read_use : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
+    h1_read_q |-> $past(h1_ce_q && !h1_we_q));
 `endif
 endmodule
--- a/rtl/vfe_maxpool.sv
+++ b/rtl/vfe_maxpool.sv
@@ -233,5 +233,11 @@
     @(posedge clk) disable iff (!rst_n || !reset_seen) load_q |-> rotate_q == 3'd0;
   endproperty
   assert property (segments_idle_at_load);
+
+  // the segments take the old features only in the cycle after their read
+  for (genvar m = 0; m < 4; m++) begin : g_read_use
+    old_bytes_use : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      load_q && !voxel_new_q |-> $past(f_ce[m] && !write_q));
+  end
 `endif
 endmodule
--- a/rtl/vfe_sites.sv
+++ b/rtl/vfe_sites.sv
@@ -116,5 +116,9 @@
   // one requester a cycle on the active-site list
   request_owner : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
     $onehot0({site_append, site_update, update_q[3], drain_al_ce}));
+
+  // the read register loads only in the cycle after a read of the list
+  al_read_use : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
+    read_q |-> $past(al_ce_q && !al_we_q));
 `endif
 endmodule
--- a/rtl/vfe_weight_port.sv
+++ b/rtl/vfe_weight_port.sv
@@ -365,5 +365,16 @@
       win_state_q == WIN_READ |-> phase_head == 7'd0 && phase_tail == 7'd0;
   endproperty
   assert property (window_only_when_empty);
+
+  // the weight row and the parameter registers take a memory's read data
+  // only in the cycle after a read of that memory
+  wa_row_use : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    row_load_q && !row_from_wb_q |-> $past(wa_ce && !win_write));
+
+  wb_row_use : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    row_load_q && row_from_wb_q |-> $past(wb_ce && !win_write));
+
+  wb_param_use : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    wb_target_d_q inside {TO_UNIT0, TO_UNIT1, TO_UNIT2, TO_SPARE} |-> $past(wb_ce && !win_write));
 `endif
 endmodule
