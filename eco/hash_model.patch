--- a/model/vfe_model_pkg.sv
+++ b/model/vfe_model_pkg.sv
@@ -98,67 +98,8 @@
 
   // voxel hash
 
-  function automatic logic [24:0] permute(logic [9:0] x, logic [9:0] y, logic [4:0] z);
-    logic [24:0] digits;
-    digits[3:0] = x[3:0];
-    digits[7:4] = y[3:0];
-    digits[8] = z[0];
-    digits[9] = x[6];
-    digits[10] = y[8];
-    digits[11] = z[4];
-    digits[12] = x[7];
-    digits[13] = z[3];
-    digits[14] = x[5];
-    digits[15] = x[9];
-    digits[16] = z[2];
-    digits[17] = x[4];
-    digits[18] = y[5];
-    digits[19] = y[9];
-    digits[20] = y[4];
-    digits[21] = y[6];
-    digits[22] = y[7];
-    digits[23] = x[8];
-    digits[24] = z[1];
-    return digits;
-  endfunction
-
-  function automatic void unpermute(logic [24:0] digits, output logic [9:0] x, output logic [9:0] y,
-                                    output logic [4:0] z);
-    x[3:0] = digits[3:0];
-    y[3:0] = digits[7:4];
-    z[0] = digits[8];
-    x[6] = digits[9];
-    y[8] = digits[10];
-    z[4] = digits[11];
-    x[7] = digits[12];
-    z[3] = digits[13];
-    x[5] = digits[14];
-    x[9] = digits[15];
-    z[2] = digits[16];
-    x[4] = digits[17];
-    y[5] = digits[18];
-    y[9] = digits[19];
-    y[4] = digits[20];
-    y[6] = digits[21];
-    y[7] = digits[22];
-    x[8] = digits[23];
-    z[1] = digits[24];
-  endfunction
-
-  function automatic int fold_511(int sum);
-    return (sum & 511) + (sum >> 9);
-  endfunction
-
-  // end-around-carry sum of the three digits, where all ones means slot 0
-  function automatic int home_of_digits(logic [24:0] digits);
-    int sum;
-    sum = fold_511(int'(digits[8:0]) + int'(digits[17:9]));
-    sum = fold_511(sum + int'(digits[24:18]));
-    return sum == 511 ? 0 : sum;
-  endfunction
-
   function automatic int home_slot(logic [9:0] x, logic [9:0] y, logic [4:0] z);
-    return home_of_digits(permute(x, y, z));
+    return (64 * int'(x) + 496 * int'(y) + 136 * int'(z) + 16) % 511;
   endfunction
 
   // requantizer
