--- a/orr_centroid_step.sv
+++ b/orr_centroid_step.sv
@@ -6,14 +6,12 @@
 module orr_centroid_step (
     input  logic signed [9:0]  value,
     input  logic signed [13:0] centre,
+    input  logic               quarter,
     output logic signed [13:0] moved
 );
 
-    // Both are kept, so that synthesis builds a subtractor and an adder with
-    // the step operand between them. One carry network would leave no net on
-    // which a later step select can sit. In the netlist the step is one net
-    // with difference bits 14 to 4 and carries their names, and keeping it
-    // stops the adder from folding its four sign bits into one input.
+    // Both are kept, so that synthesis builds the subtractor and the adder of
+    // the base with the step select between them.
     (* dont_touch *) logic signed [14:2] difference;
     (* dont_touch *) logic signed [13:0] step;
     logic                   [1:0]  remainder;
@@ -21,8 +19,9 @@
     // 16 x - c
     assign {difference, remainder} = {value[9], value, 4'd0} - {centre[13], centre};
 
-    // (16 x - c) >>> 4, the adder's operand
-    assign step  = {{3{difference[14]}}, difference[14:4]};
+    // (16 x - c) >>> 2 or >>> 4, the adder's operand
+    assign step  = quarter ? {difference[14], difference[14:2]}
+                           : {{3{difference[14]}}, difference[14:4]};
     assign moved = centre + step;
 
 endmodule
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
@@ -286,22 +288,38 @@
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
 
-        // c + ((16 x - c) >>> 4)
+        // c + ((16 x - c) >>> 2) for a quarter step, else c + ((16 x - c) >>> 4)
         orr_centroid_step u_step_i (
-            .value  (sample_i),
-            .centre (centroid_i[k]),
-            .moved  (moved_i[k])
+            .value   (sample_i),
+            .centre  (centroid_i[k]),
+            .quarter (quarter_step),
+            .moved   (moved_i[k])
         );
 
         orr_centroid_step u_step_q (
-            .value  (sample_q),
-            .centre (centroid_q[k]),
-            .moved  (moved_q[k])
+            .value   (sample_q),
+            .centre  (centroid_q[k]),
+            .quarter (quarter_step),
+            .moved   (moved_q[k])
         );
     end
 
