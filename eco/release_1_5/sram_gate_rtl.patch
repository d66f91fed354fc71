--- a/rtl/vfe_sram_feature.sv
+++ b/rtl/vfe_sram_feature.sv
@@ -9,11 +9,25 @@
 );
   // no access during scan shift, so shifting never writes the array
   logic enable;
+  logic macro_clk;
 
   assign enable = ce & ~scan_en;
 
-  fakeram_256x128 u_macro (
+  // release 1.5: the macro's clock has a gate of its own, open in exactly
+  // the cycles with an access (enable, the same signal as ce_in) and, by
+  // the test enable as at every gate of the design, throughout scan shift,
+  // where ce_in is low and the macro takes no access. Without an access
+  // the macro sees no edge and rd_out holds what the last access left; the
+  // design reads rd_out only in the cycle after a read
+  vfe_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(enable),
+    .scan_en(scan_en),
+    .gclk(macro_clk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk(macro_clk),
     .ce_in(enable),
     .we_in(we),
     .addr_in(addr),
--- a/rtl/vfe_sram_hash.sv
+++ b/rtl/vfe_sram_hash.sv
@@ -9,11 +9,25 @@
 );
   // no access during scan shift, so shifting never writes the array
   logic enable;
+  logic macro_clk;
 
   assign enable = ce & ~scan_en;
 
-  fakeram7_256x34 u_macro (
+  // release 1.5: the macro's clock has a gate of its own, open in exactly
+  // the cycles with an access (enable, the same signal as ce_in) and, by
+  // the test enable as at every gate of the design, throughout scan shift,
+  // where ce_in is low and the macro takes no access. Without an access
+  // the macro sees no edge and rd_out holds what the last access left; the
+  // design reads rd_out only in the cycle after a read
+  vfe_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(enable),
+    .scan_en(scan_en),
+    .gclk(macro_clk)
+  );
+
+  fakeram7_256x34 u_macro (
+    .clk(macro_clk),
     .ce_in(enable),
     .we_in(we),
     .addr_in(addr),
--- a/rtl/vfe_sram_site.sv
+++ b/rtl/vfe_sram_site.sv
@@ -9,11 +9,25 @@
 );
   // no access during scan shift, so shifting never writes the array
   logic enable;
+  logic macro_clk;
 
   assign enable = ce & ~scan_en;
 
-  fakeram7_256x32 u_macro (
+  // release 1.5: the macro's clock has a gate of its own, open in exactly
+  // the cycles with an access (enable, the same signal as ce_in) and, by
+  // the test enable as at every gate of the design, throughout scan shift,
+  // where ce_in is low and the macro takes no access. Without an access
+  // the macro sees no edge and rd_out holds what the last access left; the
+  // design reads rd_out only in the cycle after a read
+  vfe_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(enable),
+    .scan_en(scan_en),
+    .gclk(macro_clk)
+  );
+
+  fakeram7_256x32 u_macro (
+    .clk(macro_clk),
     .ce_in(enable),
     .we_in(we),
     .addr_in(addr),
--- a/rtl/vfe_sram_weight.sv
+++ b/rtl/vfe_sram_weight.sv
@@ -9,11 +9,25 @@
 );
   // no access during scan shift, so shifting never writes the array
   logic enable;
+  logic macro_clk;
 
   assign enable = ce & ~scan_en;
 
-  fakeram7_64x256 u_macro (
+  // release 1.5: the macro's clock has a gate of its own, open in exactly
+  // the cycles with an access (enable, the same signal as ce_in) and, by
+  // the test enable as at every gate of the design, throughout scan shift,
+  // where ce_in is low and the macro takes no access. Without an access
+  // the macro sees no edge and rd_out holds what the last access left; the
+  // design reads rd_out only in the cycle after a read
+  vfe_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(enable),
+    .scan_en(scan_en),
+    .gclk(macro_clk)
+  );
+
+  fakeram7_64x256 u_macro (
+    .clk(macro_clk),
     .ce_in(enable),
     .we_in(we),
     .addr_in(addr),
