--- a/rtl/bucket_packer.v
+++ b/rtl/bucket_packer.v
@@ -111,6 +111,7 @@
     reg [7:0]  scan_next;
     reg [11:0] best_count;
     reg [6:0]  best_bucket;
+    reg        scan_clean;
     reg        early_q;
     reg [6:0]  early_bucket_q;
 
@@ -486,28 +487,39 @@
         end
     end
 
-    // Early replay candidate: one pass over all buckets in idle slots
+    // Early replay candidate: one pass over all buckets in idle slots. A
+    // change of any bucket's line count drops the candidate and spoils the
+    // pass in progress, so a candidate that is held is still the fullest
+    // bucket when it is taken.
     wire scan_better = (s2_count > best_count);
+    wire count_change = line_start | (s2_go & s2_chunk & (chunk_lines != 3'd0));
+    wire scan_first = s2_scan & ~clear_active & (s2_bucket == 7'd0);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             scan_next <= 8'd0;
             best_count <= 12'd0;
             best_bucket <= 7'd0;
+            scan_clean <= 1'b0;
             early_q <= 1'b0;
             early_bucket_q <= 7'd0;
         end else if (clear_start) begin
             scan_next <= 8'd0;
             best_count <= 12'd0;
+            scan_clean <= 1'b0;
             early_q <= 1'b0;
         end else begin
             if (issue & issue_scan)
                 scan_next <= (scan_next == LAST_BUCKET) ? 8'd0 : scan_next + 8'd1;
-            if (early_accept)
+            if (count_change)
+                scan_clean <= 1'b0;
+            else if (scan_first)
+                scan_clean <= 1'b1;
+            if (early_accept | count_change)
                 early_q <= 1'b0;
             if (s2_scan & ~clear_active) begin
                 if ({1'b0, s2_bucket} == LAST_BUCKET) begin
-                    early_q <= scan_better | (best_count != 12'd0);
+                    early_q <= scan_clean & (scan_better | (best_count != 12'd0));
                     early_bucket_q <= scan_better ? s2_bucket : best_bucket;
                     best_count <= 12'd0;
                 end else if (scan_better) begin
