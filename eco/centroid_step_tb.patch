--- a/orr_model.sv
+++ b/orr_model.sv
@@ -45,6 +45,7 @@
   localparam int     PARITY_FIRST     = 88;
   localparam int     LOWEST           = 5;
   localparam int     CONFIDENCE_LIMIT = 63;
+  localparam int     EARLY_SAMPLES    = 32;
 
   localparam longint WINDOW_LAST      = 1023;
   localparam longint RESOLVE_CYCLES   = 3082;
@@ -89,6 +90,7 @@
     int unsigned    overflow;
     int unsigned    sent;
     int unsigned    resolve_max;
+    int unsigned    early_changed;
     longint         busy_until;
 
     // Core configuration
@@ -407,6 +409,11 @@
       int             sample_b_q;
       longint         demod_end;
       orr_signature_t signature;
+      int             start_i[4];
+      int             start_q[4];
+      int             sixteenth_i[4];
+      int             sixteenth_q[4];
+      int             sixteenth_crc;
 
       // Window samples
       for (int t = 0; t < WINDOW_LENGTH; t++) begin
@@ -446,11 +453,30 @@
         centroid_q[3] = saturate14(2 * centroid_q[1]);
       end
 
-      // Three passes, labels on the last
+      // The same passes with a step of 1/16 throughout, as before the early
+      // step, to count the windows whose signature the early step changes
+      start_i       = centroid_i;
+      start_q       = centroid_q;
+      sixteenth_crc = 'hFFFF;
+      for (int pass = 0; pass < 3; pass++) begin
+        for (int t = 0; t < WINDOW_LENGTH; t++) begin
+          centroid_step(window_i[t], window_q[t], 4, winner, margin);
+          if (pass == 2) begin
+            sixteenth_crc = label_crc(sixteenth_crc, 4 * margin + winner);
+          end
+        end
+      end
+      sixteenth_i = centroid_i;
+      sixteenth_q = centroid_q;
+      centroid_i  = start_i;
+      centroid_q  = start_q;
+
+      // Three passes, labels on the last. The first samples of the first
+      // pass take a step of 1/4, the others 1/16.
       crc = 'hFFFF;
       for (int pass = 0; pass < 3; pass++) begin
         for (int t = 0; t < WINDOW_LENGTH; t++) begin
-          centroid_step(window_i[t], window_q[t], winner, margin);
+          centroid_step(window_i[t], window_q[t], (pass == 0 && t < EARLY_SAMPLES) ? 2 : 4, winner, margin);
           if (pass == 2) begin
             label_cluster[t] = winner;
             crc              = label_crc(crc, 4 * margin + winner);
@@ -458,6 +484,10 @@
         end
       end
 
+      if (crc != sixteenth_crc || centroid_i != sixteenth_i || centroid_q != sixteenth_q) begin
+        early_changed++;
+      end
+
       // Signature
       signature.index = window.index[7:0];
       for (int k = 0; k < 4; k++) begin
@@ -488,7 +518,8 @@
     // Clustering
     // -------------------------------------------------------------------------
 
-    function void centroid_step(int sample_i, int sample_q, output int winner, output int margin);
+    // The winner moves by 2 ** -shift of its distance to the sample
+    function void centroid_step(int sample_i, int sample_q, int shift, output int winner, output int margin);
       int distance[4];
       int least;
       int second;
@@ -531,9 +562,9 @@
         margin = 3;
       end
 
-      // Step of 1/16
-      centroid_i[winner] = centroid_i[winner] + ((16 * sample_i - centroid_i[winner]) >>> 4);
-      centroid_q[winner] = centroid_q[winner] + ((16 * sample_q - centroid_q[winner]) >>> 4);
+      // Step of 1/4 or 1/16
+      centroid_i[winner] = centroid_i[winner] + ((16 * sample_i - centroid_i[winner]) >>> shift);
+      centroid_q[winner] = centroid_q[winner] + ((16 * sample_q - centroid_q[winner]) >>> shift);
     endfunction
 
     function int label_crc(int crc, int label);
--- a/orr_tb.sv
+++ b/orr_tb.sv
@@ -1189,6 +1189,7 @@
         print_detections(detection_totals(0, 0));
         require(signatures_read == signatures_kept && signatures_kept >= pairs / 2, "a signature read after every window");
         require(latency_windows >= pairs / 2, "latency measured on most windows");
+        $display("INFO %s: early step changed %0d of %0d signatures", test_name, model.early_changed, signatures_kept);
     endtask
 
     // -------------------------------------------------------------------------
@@ -2171,6 +2172,63 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // Test: step of 1/4 on the first 32 samples of a window
+    // -------------------------------------------------------------------------
+
+    // Lone replies with three times their amplitude at samples 31 and 32 of
+    // the window, the last sample of the step of 1/4 and the first of 1/16.
+    // Only the both-cluster takes these two samples, so its final centroid,
+    // which the signature holds, shows the step that each of them took.
+    task automatic test_early_step();
+        longint      position;
+        int          magnitude;
+        int          phase;
+        int          part_i;
+        int          part_q;
+        orr_reply_t  reply;
+        int          kept_before;
+        int          read_before;
+        int          changed_before;
+
+        // Counts from here on, since the run takes this test after another
+        kept_before    = signatures_kept;
+        read_before    = signatures_read;
+        changed_before = model.early_changed;
+
+        follow_on = 1'b1;
+        fork
+            signature_reader();
+        join_none
+
+        position = air_position + 200;
+        for (int w = 0; w < 6; w++) begin
+            magnitude = stimulus.range(100, 140);
+            phase     = stimulus.range(0, 15);
+            reply     = new_reply(17, magnitude, phase);
+            record_reply(position, reply);
+
+            // Sample 31 ends a preamble pulse, sample 32 is quiet
+            phase_parts(2 * magnitude, phase, part_i, part_q);
+            air.add(position + 31, part_i, part_q);
+            phase_parts(3 * magnitude, phase, part_i, part_q);
+            air.add(position + 32, part_i, part_q);
+
+            position = position + REPLY_SAMPLES + stimulus.range(200, 400);
+        end
+
+        wait_idle();
+        follow_on = 1'b0;
+        check_core_registers(1'b0);
+        print_totals();
+        $display("INFO %s: %0d signatures read of %0d kept, early step changed %0d", test_name, signatures_read,
+                 signatures_kept, model.early_changed);
+        // The reader also reads the earlier test's last signature once at its start
+        require(signatures_read - read_before == 6 + int'(kept_before > 0) && signatures_kept - kept_before == 6,
+                "a signature read after each of 6 windows");
+        require(model.early_changed - changed_before == 6, "the early step changes every signature");
+    endtask
+
+    // -------------------------------------------------------------------------
     // Run
     // -------------------------------------------------------------------------
 
@@ -2192,7 +2250,7 @@
         case (name)
             "workload":       return 1_000_000;
             "overlap":        return 900_000;
-            "silence":        return 150_000;
+            "silence":        return 350_000;
             "late_preamble":  return 400_000;
             "df_bit":         return 200_000;
             "full_list":      return 2_500_000;
@@ -2211,7 +2269,10 @@
         case (name)
             "workload":       test_workload();
             "overlap":        test_overlap();
-            "silence":        test_silence();
+            "silence":        begin
+                test_silence();
+                test_early_step();
+            end
             "late_preamble":  test_late_preamble();
             "df_bit":         test_df_bit();
             "full_list":      test_full_list();
