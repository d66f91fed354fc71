--- a/rtl/vfe_csr.sv
+++ b/rtl/vfe_csr.sv
@@ -270,9 +270,12 @@
   // configuration registers, one gate a byte
   assign write_regs = write_now & ~write_window;
 
+  // enable clears at E0 of lite_rst_n itself, a lite_clk cycle ahead of the
+  // pitches and shifts, so that pt_tready falls before a header can copy
+  // them as they clear
   vfe_csr_byte #(.WIDTH(1)) u_ctrl (
     .lite_clk(lite_clk),
-    .lite_rst_q(lite_rst_q),
+    .clear_n(lite_rst_n),
     .scan_en(scan_en),
     .load(write_regs & (aw_word_q == ADDR_CTRL) & w_strb_q[0]),
     .wdata(w_data_q[0]),
@@ -282,7 +285,7 @@
   for (genvar b = 0; b < 2; b++) begin : g_pitch
     vfe_csr_byte #(.WIDTH(8)) u_pitch_x (
       .lite_clk(lite_clk),
-      .lite_rst_q(lite_rst_q),
+      .clear_n(lite_rst_q),
       .scan_en(scan_en),
       .load(write_regs & (aw_word_q == ADDR_PITCH_X) & w_strb_q[b]),
       .wdata(w_data_q[8*b +: 8]),
@@ -291,7 +294,7 @@
 
     vfe_csr_byte #(.WIDTH(8)) u_pitch_y (
       .lite_clk(lite_clk),
-      .lite_rst_q(lite_rst_q),
+      .clear_n(lite_rst_q),
       .scan_en(scan_en),
       .load(write_regs & (aw_word_q == ADDR_PITCH_Y) & w_strb_q[b]),
       .wdata(w_data_q[8*b +: 8]),
@@ -300,7 +303,7 @@
 
     vfe_csr_byte #(.WIDTH(8)) u_pitch_z (
       .lite_clk(lite_clk),
-      .lite_rst_q(lite_rst_q),
+      .clear_n(lite_rst_q),
       .scan_en(scan_en),
       .load(write_regs & (aw_word_q == ADDR_PITCH_Z) & w_strb_q[b]),
       .wdata(w_data_q[8*b +: 8]),
@@ -310,7 +313,7 @@
 
   vfe_csr_byte #(.WIDTH(5)) u_shift1 (
     .lite_clk(lite_clk),
-    .lite_rst_q(lite_rst_q),
+    .clear_n(lite_rst_q),
     .scan_en(scan_en),
     .load(write_regs & (aw_word_q == ADDR_SHIFT) & w_strb_q[0]),
     .wdata(w_data_q[4:0]),
@@ -319,7 +322,7 @@
 
   vfe_csr_byte #(.WIDTH(5)) u_shift2 (
     .lite_clk(lite_clk),
-    .lite_rst_q(lite_rst_q),
+    .clear_n(lite_rst_q),
     .scan_en(scan_en),
     .load(write_regs & (aw_word_q == ADDR_SHIFT) & w_strb_q[1]),
     .wdata(w_data_q[12:8]),
--- a/rtl/vfe_csr_byte.sv
+++ b/rtl/vfe_csr_byte.sv
@@ -2,7 +2,7 @@
   parameter int WIDTH = 8
 ) (
   input  logic             lite_clk,
-  input  logic             lite_rst_q,
+  input  logic             clear_n,
   input  logic             scan_en,
   input  logic             load,
   input  logic [WIDTH-1:0] wdata,
@@ -11,7 +11,7 @@
   logic enable;
   logic byte_clk;
 
-  assign enable = load | ~lite_rst_q;
+  assign enable = load | ~clear_n;
 
   vfe_clock_gate u_gate (
     .clk(lite_clk),
@@ -21,7 +21,7 @@
   );
 
   always_ff @(posedge byte_clk) begin
-    if (!lite_rst_q) begin
+    if (!clear_n) begin
       value <= '0;
     end else begin
       value <= wdata;
