--- a/rtl/vfe_core.sv
+++ b/rtl/vfe_core.sv
@@ -30,6 +30,7 @@
   output logic         status_idle,
   output logic         status_tile,
   output logic         status_drain,
+  output logic         status_drops,
   output logic [31:0]  count_points,
   output logic [31:0]  count_range,
   output logic [31:0]  count_probe,
@@ -278,6 +279,17 @@
   assign counter_clear = ~rst_n | ~rst_q;
   assign counter_event = {discard, drain_done, voxel_drop, probe_drop, range_drop, pt_start};
 
+  // STATUS.drops: a point of the open or the last drained tile was dropped;
+  // set with the counters, cleared by a core reset and at the handshake of
+  // the next header (release 1.4.1)
+  always_ff @(posedge clk) begin
+    if (counter_clear || tile_open) begin
+      status_drops <= 1'b0;
+    end else if (range_drop || probe_drop || voxel_drop) begin
+      status_drops <= 1'b1;
+    end
+  end
+
   for (genvar c = 0; c < 6; c++) begin : g_counter
     logic        count_enable;
     logic        count_clk;
--- a/rtl/vfe_csr.sv
+++ b/rtl/vfe_csr.sv
@@ -35,6 +35,7 @@
   input  logic        status_idle,
   input  logic        status_tile,
   input  logic        status_drain,
+  input  logic        status_drops,
   input  logic [31:0] count_points,
   input  logic [31:0] count_range,
   input  logic [31:0] count_probe,
@@ -251,7 +252,7 @@
   always_comb begin
     case (ar_word_q)
       ADDR_CTRL: register_value = {31'd0, ctrl_enable};
-      ADDR_STATUS: register_value = {28'd0, status_drain, status_tile, status_idle, status_ready};
+      ADDR_STATUS: register_value = {27'd0, status_drops, status_drain, status_tile, status_idle, status_ready};
       ADDR_PITCH_X: register_value = {16'd0, pitch_x};
       ADDR_PITCH_Y: register_value = {16'd0, pitch_y};
       ADDR_PITCH_Z: register_value = {16'd0, pitch_z};
--- a/rtl/vfe_top.sv
+++ b/rtl/vfe_top.sv
@@ -58,6 +58,7 @@
   logic        status_idle;
   logic        status_tile;
   logic        status_drain;
+  logic        status_drops;
   logic [31:0] count_points;
   logic [31:0] count_range;
   logic [31:0] count_probe;
@@ -99,6 +100,7 @@
     .status_idle(status_idle),
     .status_tile(status_tile),
     .status_drain(status_drain),
+    .status_drops(status_drops),
     .count_points(count_points),
     .count_range(count_range),
     .count_probe(count_probe),
@@ -148,6 +150,7 @@
     .status_idle(status_idle),
     .status_tile(status_tile),
     .status_drain(status_drain),
+    .status_drops(status_drops),
     .count_points(count_points),
     .count_range(count_range),
     .count_probe(count_probe),
