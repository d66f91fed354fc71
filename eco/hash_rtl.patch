--- a/rtl/vfe_hash.sv
+++ b/rtl/vfe_hash.sv
@@ -35,7 +35,15 @@
   logic [4:0]  step_q;
   logic        lookup_q;
   logic [24:0] key;
-  logic [24:0] spread;
+  logic [8:0]  digit_x;
+  logic [8:0]  digit_y;
+  logic [8:0]  digit_y4;
+  logic [8:0]  digit_z;
+  logic [8:0]  digit_rest;
+  logic [8:0]  save1_sum;
+  logic [8:0]  save1_carry;
+  logic [8:0]  save2_sum;
+  logic [8:0]  save2_carry;
   logic [10:0] digit_sum_q;
   logic        digit_clk;
   logic        digit_enable;
@@ -103,6 +111,10 @@
 
   assign key = {voxel_z, voxel_y, voxel_x};
 
+  function automatic logic [8:0] rotate_carry(logic [8:0] carry);
+    return {carry[7:0], carry[8]};
+  endfunction
+
   // point steps 6 to 20
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -119,26 +131,19 @@
     end
   end
 
-  // cycle 6: digit sum of the permuted key
-  assign spread[3:0] = voxel_x[3:0];
-  assign spread[7:4] = voxel_y[3:0];
-  assign spread[8] = voxel_z[0];
-  assign spread[9] = voxel_x[6];
-  assign spread[10] = voxel_y[8];
-  assign spread[11] = voxel_z[4];
-  assign spread[12] = voxel_x[7];
-  assign spread[13] = voxel_z[3];
-  assign spread[14] = voxel_x[5];
-  assign spread[15] = voxel_x[9];
-  assign spread[16] = voxel_z[2];
-  assign spread[17] = voxel_x[4];
-  assign spread[18] = voxel_y[5];
-  assign spread[19] = voxel_y[9];
-  assign spread[20] = voxel_y[4];
-  assign spread[21] = voxel_y[6];
-  assign spread[22] = voxel_y[7];
-  assign spread[23] = voxel_x[8];
-  assign spread[24] = voxel_z[1];
+  // cycle 6: digits of 64 x + y - 16 y + 136 z, where a rotation by k
+  // multiplies by 2^k mod 511 and the complement of a digit negates it
+  assign digit_x = {voxel_x[2:0], voxel_x[8:3]};
+  assign digit_y = voxel_y[8:0];
+  assign digit_y4 = ~{voxel_y[4:0], voxel_y[8:5]};
+  assign digit_z = {voxel_z[1:0], voxel_x[9], voxel_z[2:0], voxel_z[4:2]};
+  assign digit_rest = {1'b0, voxel_z[4:3], 1'b0, ~voxel_y[9], 3'b000, voxel_y[9]};
+
+  // two carry-save levels, with the carry out of bit 8 added back at bit 0
+  assign save1_sum = digit_x ^ digit_y ^ digit_y4;
+  assign save1_carry = rotate_carry((digit_x & digit_y) | (digit_x & digit_y4) | (digit_y & digit_y4));
+  assign save2_sum = save1_sum ^ digit_z ^ digit_rest;
+  assign save2_carry = rotate_carry((save1_sum & digit_z) | (save1_sum & digit_rest) | (digit_z & digit_rest));
 
   assign digit_enable = point_valid & in_range;
 
@@ -150,7 +155,7 @@
   );
 
   always_ff @(posedge digit_clk) begin
-    digit_sum_q <= {2'b00, spread[8:0]} + {2'b00, spread[17:9]} + {4'b0000, spread[24:18]};
+    digit_sum_q <= {2'b00, save1_carry} + {2'b00, save2_sum} + {2'b00, save2_carry};
   end
 
   // cycle 7: end-around carry folds to mod 511, and all ones is slot 0
