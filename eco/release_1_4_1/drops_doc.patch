--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -400,7 +400,7 @@
      - STATUS
      - RO
      - 0 (``rst_n``)
-     - [0] ready, [1] idle, [2] tile open, [3] draining
+     - [0] ready, [1] idle, [2] tile open, [3] draining, [4] drops
    * - 0x008
      - PITCH_X
      - RW
@@ -539,6 +539,12 @@
    * - 3
      - draining
      - The input is in DRAIN
+   * - 4
+     - drops
+     - A point of the open tile, or of the tile drained last, has been dropped
+       (out of range, probe cap or voxel cap). Set within 24 cycles of the
+       dropped point's handshake, as the counters are; cleared from the
+       handshake of the next header and by ``rst_n``
 
 A read performed at a later edge than a state change sees the new state. idle
 therefore reads 0 for any read performed two or more edges after the handshake
