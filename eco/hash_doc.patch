--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -147,49 +147,82 @@
 -----------------------
 
 The key of a voxel is K = {z, y, x}, 25 bits with x in K[9:0], y in K[19:10]
-and z in K[24:20]. Table entries store K itself. The home slot is computed
-from a bit permutation P of the key, which spreads compact ground and wall
-patches over the table. P is cut into three digits:
+and z in K[24:20]. Table entries store K itself. The home slot is a weighted
+sum of the coordinates::
+
+    home = (64 x + 496 y + 136 z + 16) mod 511
+
+With these weights no two voxels of a 16 x 16 patch in any of the three axis
+planes, or of an 8 x 8 x 4 box (4 in z), share a home slot, at any offset, so
+a tile that holds only such a patch keeps every voxel. The weight
+of x is 64, so the voxels of one row of a patch lie 64 slots apart rather than
+side by side, and a second patch that meets the first (a wall standing on
+ground) finds free slots within its eight probes. The constant 16 moves every
+slot by the same amount and changes no collision. The weights are derived in
+the section Home slot of release 1.1 below.
+
+Because 2^9 = 1 (mod 511), a 9-bit digit rotated left by k bits is the digit
+times 2^k, bit 9 of x or y has the weight of bit 0, and the complement of a
+digit v is 511 - v, which is -v. The sum is taken over five digits:
 
 .. list-table::
    :header-rows: 1
-   :widths: 12 16 72
+   :widths: 12 44 44
 
    * - Digit
-     - Bits of P
-     - Key bits, most significant first
+     - Bits, most significant first
+     - Value mod 511
    * - D0
-     - P[8:0]
-     - z[0] y[3] y[2] y[1] y[0] x[3] x[2] x[1] x[0]
+     - x[2:0] x[8:3]
+     - 64 x - 64 x[9]
    * - D1
-     - P[17:9]
-     - x[4] z[2] x[9] x[5] z[3] x[7] z[4] y[8] x[6]
+     - y[8:0]
+     - y - y[9]
    * - D2
-     - P[24:18]
-     - z[1] x[8] y[7] y[6] y[4] y[9] y[5]
-
-::
+     - ~y[4:0] ~y[8:5]
+     - 16 y[9] - 16 y
+   * - D3
+     - z[1:0] x[9] z[2:0] z[4:2]
+     - 136 z + 64 x[9] - 64 z[3] - 128 z[4]
+   * - D4
+     - 0 z[4] z[3] 0 ~y[9] 0 0 0 y[9]
+     - 16 - 15 y[9] + 64 z[3] + 128 z[4]
+
+The single-bit terms of the value column cancel in the sum. Cycle 6 adds the
+digits with two carry-save levels in which the carry out of bit 8 is added
+back at bit 0, first D0, D1 and D2, then the first level's sum with D3 and D4.
+The digit-sum register takes the sum of the first level's carry and the second
+level's sum and carry, which is at most 1,533 and fits its 11 bits. Cycle 7
+folds the register to 9 bits with two end-around-carry additions (the modulo
+2^n - 1 adders of "Modulo Addition and Subtraction", section 2.2, chapter 2 of
+P. V. Ananda Mohan, *Residue Number Systems*). The adders can return 511,
+their second form of zero, which is slot 0. D4 is never 0, so every key whose
+home is slot 0 takes this form.
 
-    home = (D0 + D1 + D2) mod 511
+.. list-table::
+   :header-rows: 1
+   :widths: 25 25 25 25
 
-Because 2^9 = 1 (mod 511), the home slot equals P mod 511. It is computed with
-two 9-bit end-around-carry additions, in which the carry out of bit 8 is added
-back at bit 0 (the modulo 2^n - 1 adders of "Modulo Addition and Subtraction",
-section 2.2, chapter 2 of P. V. Ananda Mohan, *Residue Number Systems*). The
-adders can return 511, their second form of zero, which is slot 0.
-
-Two examples: x = 15, y = 15, z = 1 gives D0 = 511 and home slot 0, and
-x = 9, y = 15, z = 1 gives home slot 505, whose probe window wraps from slot 510
-to slot 0.
-
-A 16 x 16 patch aligned to multiples of 16 in both of its axes takes 256
-different home slots as ground (in x and y) or as a wall in x and z. As a wall
-in y and z it does not, because y[0] and z[3] both weigh 16, as do y[2] and
-z[1] (64) and y[3] and z[2] (128), but voxels that share a home slot then lie
-at least 16 slots from the next group, and the probes keep every voxel. A
-patch that is not aligned can put several voxels on one home slot and lose
-some of them to the probe cap. Release 1.1 replaces this home slot (see the
-next section).
+   * - x, y, z
+     - Digit-sum register
+     - Home slot
+     - Note
+   * - 383, 0, 0
+     - 511
+     - 0
+     - second form of zero
+   * - 327, 0, 0
+     - 504
+     - 504
+     - the probe window wraps from slot 510 to slot 0
+   * - 0, 0, 0
+     - 527
+     - 16
+     -
+   * - 1023, 1023, 31
+     - 1,215
+     - 193
+     -
 
 Home slot of release 1.1
 ------------------------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -680,11 +680,11 @@
 Voxel indices follow the order in which the voxels first appeared.
 
 The slot map lets the engine find a voxel from its coordinate without a search
-of the list. It computes the home slot exactly as the block does, with the key
-permutation and the reduction mod 511 of *Euphrates-VFE specification*,
-section Voxel key and home slot, and probes as the block does::
+of the list. It computes the home slot exactly as the block does (*Euphrates-VFE
+specification*, section Voxel key and home slot), and probes as the block
+does::
 
-    home = P(x, y, z) mod 511
+    home = (64 x + 496 y + 136 z + 16) mod 511
     for k = 0 to 7:
         s = (home + k) mod 511
         if slot s is not valid: stop, the voxel is absent
@@ -693,8 +693,10 @@
     the voxel is absent
 
 Slots are not emptied within a tile, so this finds all voxels of the tile and
-stops at the first empty slot. The permutation is part of the interface, and
-the engine must change with it.
+stops at the first empty slot. The home slot is part of the interface, and
+the engine must change with it. Release 1.0 computed it from a bit
+permutation of the key, so an engine built for release 1.0 finds almost no
+voxel of a release 1.1 tile.
 
 Crossing bus
 ------------
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -11,8 +11,8 @@
 Reference model and testbench
 =============================
 
-The model (``model/vfe_model_pkg.sv``) computes the quantizer, the permuted key
-and its home slot, the eight-probe window with both caps, the active-site list,
+The model (``model/vfe_model_pkg.sv``) computes the quantizer, the weighted home
+slot, the eight-probe window with both caps, the active-site list,
 both MLP layers with the requantizer, the max-pool and the whole output stream
 of a tile, and keeps the control registers and counters. The testbench
 (``tb/``) drives the point stream, the AXI4-Lite port, the crossing bus and the
@@ -40,7 +40,7 @@
      - five tiles that share keys, two empty tiles, a max-pool byte that is not a bit superset of the old one, random gaps on ``pt_tvalid``, ``vox_tready`` high 60% of the time
      - 21,200
    * - ``caps``
-     - probe cap (12 keys on one home), a window that wraps from slot 510, a key whose digit sum is all ones, the voxel cap (296 voxels offered), requantizer saturation, shifts 0 and 31
+     - probe cap (12 keys on one home), a window that wraps from slot 510 (x = 327, y = 0, z = 0), a key whose digit sum is all ones (x = 383, y = 0, z = 0), the voxel cap (296 voxels offered), requantizer saturation, shifts 0 and 31
      - 46,500
    * - ``patches``
      - 16 x 16 ground, x-z and y-z patches keep all 256 voxels, and the drain length of a full tile
@@ -60,8 +60,14 @@
    * - ``random``
      - 16 random actions drawn from the runs above
      - 32,200
+   * - ``planes``
+     - twelve unaligned 16 x 16 patches, four in each axis plane, some across x or y = 511/512, each in raster or shuffled order with repeated points; every voxel kept by the model and by the block (drained header count, coordinate list, ``PROBE_DROPS``); prints ``FIGURE shape_drops``
+     - 287,800
+   * - ``boxes``
+     - eight 8 x 8 x 4 boxes and four each of 8 x 4 x 8 and 4 x 8 x 8 at unaligned offsets, checked as in ``planes``
+     - 380,700
 
-All nine runs take about 2 s at RTL in the sign-off command's simulator.
+All eleven runs take about 7 s at RTL in the sign-off command's simulator.
 
 Assertions
 ==========
@@ -463,11 +469,8 @@
   checked once against Yices by a script that was not kept.
 - The negative run of mutant 1 itself ends in a counterexample to the
   induction step, not in a trace from reset.
-- The ``patches`` run offers 16 x 16 patches aligned to multiples of 16 only.
-  A patch that is not aligned can lose voxels to the probe cap. A quick script
-  that was not kept found that about 62% of randomly placed unaligned ground
-  patches kept all 256 voxels, the worst one 244, and the worst unaligned x-z
-  wall 220.
+- The ``patches`` run offers 16 x 16 patches aligned to multiples of 16, and
+  ``planes`` and ``boxes`` unaligned ones.
 - Release 1.1: because the home slot is linear mod 511, a shape's shared home
   slots do not depend on its offset, so the random offsets of ``planes`` and
   ``boxes`` vary only the bit patterns that the adder sees. The mixed tiles of
