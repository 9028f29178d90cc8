--- a/orr_cluster.sv
+++ b/orr_cluster.sv
@@ -99,6 +99,8 @@
     logic [3:0]         load;
 
     // Centroid loop
+    logic [5:0]         early_count;
+    logic               quarter_step;
     logic [10:0]        distance [4];
     logic signed [13:0] moved_i  [4];
     logic signed [13:0] moved_q  [4];
@@ -160,11 +162,14 @@
         return forward[10] ? backward : forward[9:0];
     endfunction
 
-    // c + ((16 x - c) >>> 4)
-    function automatic logic signed [13:0] approach(input logic signed [9:0] value, input logic signed [13:0] centre);
+    // c + ((16 x - c) >>> 2) for a quarter step, else c + ((16 x - c) >>> 4)
+    function automatic logic signed [13:0] approach(input logic signed [9:0] value, input logic signed [13:0] centre,
+                                                    input logic quarter);
         logic signed [14:0] difference;
+        logic signed [14:0] step;
         difference = {value[9], value, 4'd0} - {centre[13], centre};
-        return centre + 14'(difference >>> 4);
+        step       = quarter ? (difference >>> 2) : (difference >>> 4);
+        return centre + 14'(step);
     endfunction
 
     // Four label bits, bit 3 first
@@ -293,12 +298,26 @@
     // Centroid loop
     // -------------------------------------------------------------------------
 
+    // The first 32 samples of each first pass take a step of 1/4. The count
+    // is cleared with the start centroids, so every window starts it again.
+    always_ff @(posedge engine_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            early_count <= '0;
+        end else if (load[3]) begin
+            early_count <= '0;
+        end else if (!early_count[5]) begin
+            early_count <= early_count + 6'd1;
+        end
+    end
+
+    assign quarter_step = !early_count[5];
+
     // Distances and the eight candidate updates side by side, so that the
     // winner only steers the last multiplexer in front of each centroid.
     for (genvar k = 0; k < 4; k++) begin : g_candidate
         assign distance[k] = {1'b0, separation(sample_i, centroid_i[k][13:4])} + {1'b0, separation(sample_q, centroid_q[k][13:4])};
-        assign moved_i[k]  = approach(sample_i, centroid_i[k]);
-        assign moved_q[k]  = approach(sample_q, centroid_q[k]);
+        assign moved_i[k]  = approach(sample_i, centroid_i[k], quarter_step);
+        assign moved_q[k]  = approach(sample_q, centroid_q[k], quarter_step);
     end
 
     // Four-way minimum, lowest index on a tie. ahead_jk: j wins over k.
