--- a/model/vfe_model_pkg.sv
+++ b/model/vfe_model_pkg.sv
@@ -423,6 +423,9 @@
     logic [31:0] tiles;
     logic [31:0] discards;
 
+    // STATUS.drops once the counters have settled
+    logic        drops;
+
     int          merges_not_superset;
 
     function new();
@@ -451,6 +454,7 @@
       voxel_drops = '0;
       tiles = '0;
       discards = '0;
+      drops = 1'b0;
     endfunction
 
     // registers of the control block and counters of the core, without STATUS and WIN_DATA
@@ -517,6 +521,7 @@
           return 1'b0;
         end
         tile = new(data, pitch_x, pitch_y, pitch_z, shift1, shift2);
+        drops = 1'b0;
       end else begin
         outcome = tile.add_point(data);
         points++;
@@ -526,6 +531,9 @@
           POINT_VOXEL_DROP: voxel_drops++;
           default: ;
         endcase
+        if (outcome != POINT_WRITTEN) begin
+          drops = 1'b1;
+        end
       end
       if (last) begin
         tile.drain(weights, beats);
