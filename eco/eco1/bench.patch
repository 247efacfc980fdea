--- a/tb/bin_partition_tb.sv
+++ b/tb/bin_partition_tb.sv
@@ -28,7 +28,7 @@
     if (!$value$plusargs("part=%d", part_sel)) begin
       case (test_name)
         "config", "vectors": part_sel = 0;
-        "latency", "hot_tile", "early": part_sel = 1;
+        "latency", "hot_tile", "early", "early_traffic": part_sel = 1;
         "live_mix", "full_ring": part_sel = 3;
         default: part_sel = 2;
       endcase
@@ -998,7 +998,7 @@
     region = region_of(address);
     if (region == 1) begin
       ring_read_headers++;
-      if (early_watch && int'(address[17:11]) != early_bucket) early_replay_started(int'(address[17:11]));
+      early_replay_started(int'(address[17:11]));
       if (int'(address[17:11]) != replay_bucket) replay_started(int'(address[17:11]));
     end
     due = core_cycle + rnd_range(mem_latency_min, mem_latency_max);
@@ -1048,8 +1048,6 @@
       end
     end
     mi_last_due = due;
-    if (region == 1 && early_watch && ring_rp[int'(address[17:11])] == ring_wp[int'(address[17:11])])
-      early_bucket = -1;
   endfunction
 
   // Replay threshold. With early replay off and the frame open, a replay may
@@ -1071,6 +1069,9 @@
       if (records < 4) records = 4;
       if (records > 8188) records = 8188;
       threshold_lines = (records + 3) / 4;
+      threshold_since = (frame_open_top || draining) ? core_cycle : core_cycle - RULE_SETTLE;
+      early_stretches = 0;
+      quiet_run = 0;
     end else begin
       early_enabled = data[0];
     end
@@ -1096,38 +1097,118 @@
     replay_bucket = bucket;
   endfunction
 
-  // Early replay order. While the rings stand still and every bucket is below
-  // the threshold, each replay must start on a ring that holds the most lines.
-  bit early_watch = 1'b0;
-  int early_bucket = -1;
+  // Early replay order. The take needs 256 cycles with no record taken and
+  // the port idle, and the rings seen here change only with a request, so a
+  // take sees the rings of the quiet stretch that it ends. We keep the rings
+  // of every stretch of at least EARLY_QUIET cycles (256 less some slack) in
+  // an open frame, with early replay on at some point, a line waiting and no
+  // ring at the threshold. A replay that starts on a ring below the threshold,
+  // counting the lines that may still wait in the packer, is early, and its
+  // bucket must be the lowest-numbered of those holding the most lines in one
+  // of the stretches since the last ring read. One stretch is the rule. The
+  // first replay of a frame zeroes its tile for about 512 quiet cycles before
+  // its first read, so records during that time can add a second one.
+  localparam int EARLY_QUIET = 248;
+  localparam int EARLY_KEPT = 8;
+
+  int threshold_since = 0;
   int early_replays = 0;
+  int early_overtaken = 0;
+  int quiet_run = 0;
+  int quiet_longest = 0;
+  bit quiet_early = 1'b0;
+  int early_stretches = 0;
+  int stretch_fullest [EARLY_KEPT];
+  int stretch_lines [EARLY_KEPT][BUCKETS];
 
   function automatic int ring_lines(int bucket);
     if (ring_wp[bucket] == ring_rp[bucket] && ring_state[bucket * LINES + ring_rp[bucket]] == 2'd1) return LINES;
     return (ring_wp[bucket] - ring_rp[bucket] + LINES) % LINES;
   endfunction
 
-  function automatic void early_replay_started(int bucket);
+  // Once a core cycle, ahead of that cycle's mo_ transfer
+  function automatic void quiet_cycle();
     int most;
     int fullest;
-    most = 0;
-    fullest = 0;
-    for (int t = 0; t < BUCKETS; t++) begin
-      if (ring_lines(t) > most) begin
-        most = ring_lines(t);
-        fullest = t;
+    bit below;
+    if (early_enabled || wr_q.size() != 0 || cfg_wr_valid) quiet_early = 1'b1;
+    if (!(xi_valid && xi_ready) && !mo_valid && !mi_valid && mi_q.size() == 0 && lat_q.size() == 0) begin
+      quiet_run++;
+      return;
+    end
+
+    if (quiet_run > quiet_longest) quiet_longest = quiet_run;
+    if (quiet_run >= EARLY_QUIET && quiet_early && frame_open_top && !draining) begin
+      most = 0;
+      fullest = 0;
+      below = 1'b1;
+      for (int t = 0; t < BUCKETS; t++) begin
+        if (ring_lines(t) > most) begin
+          most = ring_lines(t);
+          fullest = t;
+        end
+        if (ring_lines(t) >= threshold_lines) below = 1'b0;
+      end
+      if (most > 0 && below) begin
+        if (early_stretches < EARLY_KEPT) begin
+          stretch_fullest[early_stretches] = fullest;
+          for (int t = 0; t < BUCKETS; t++) stretch_lines[early_stretches][t] = ring_lines(t);
+        end
+        early_stretches++;
       end
     end
-    if (fault == 8 && !fault_done) begin
+    quiet_run = 0;
+    quiet_early = early_enabled;
+  endfunction
+
+  // Every ring read, ahead of its bookkeeping
+  function automatic void early_replay_started(int bucket);
+    bit below;
+    int kept;
+    int held;
+    int most;
+    int fullest;
+    // reads after the first of a job
+    if (early_stretches == 0 && bucket == replay_bucket) return;
+
+    below = frame_open_top && !draining && core_cycle - threshold_since > RULE_SETTLE &&
+            ring_lines(bucket) + pend_bucket[bucket] / 4 < threshold_lines;
+    kept = (early_stretches < EARLY_KEPT) ? early_stretches : EARLY_KEPT;
+    held = -1;
+    for (int s = kept - 1; s >= 0; s--)
+      if (stretch_fullest[s] == bucket) held = s;
+    if (fault == 8 && !fault_done && below) begin
       fault_done = 1'b1;
-      most++;
+      held = -1;
     end
-    if (ring_lines(bucket) != most)
-      fail($sformatf("early replay of bucket %0d with %0d lines while bucket %0d holds %0d", bucket, ring_lines(bucket),
-                     fullest, most));
-    early_bucket = bucket;
-    early_replays++;
-    note($sformatf("early replay of bucket %0d, %0d lines", bucket, ring_lines(bucket)));
+
+    // with more stretches than kept, the one of the take may be lost
+    if (below && held < 0 && early_stretches == 0)
+      fail($sformatf("replay of bucket %0d with %0d lines, below the threshold of %0d lines, after at most %0d quiet cycles",
+                     bucket, ring_lines(bucket), threshold_lines, quiet_longest));
+    else if (below && held < 0 && early_stretches <= EARLY_KEPT)
+      fail($sformatf("early replay of bucket %0d with %0d lines while bucket %0d holds %0d%s", bucket,
+                     stretch_lines[0][bucket], stretch_fullest[0], stretch_lines[0][stretch_fullest[0]],
+                     (early_stretches > 1) ? $sformatf(" (first of %0d quiet stretches)", early_stretches) : ""));
+
+    // traffic since the take may have filled other rings further
+    if (below || held >= 0) begin
+      most = 0;
+      fullest = 0;
+      for (int t = 0; t < BUCKETS; t++) begin
+        if (ring_lines(t) > most) begin
+          most = ring_lines(t);
+          fullest = t;
+        end
+      end
+      if (fullest != bucket) early_overtaken++;
+      early_replays++;
+      note($sformatf("early replay of bucket %0d, %0d lines at the take, %0d now, bucket %0d holds %0d now, %0d stretches",
+                     bucket, (held < 0) ? -1 : stretch_lines[held][bucket], ring_lines(bucket), fullest, most,
+                     early_stretches));
+    end
+    early_stretches = 0;
+    quiet_longest = 0;
   endfunction
 
   always @(posedge core_clk) begin
@@ -1135,6 +1216,7 @@
       fail("mo_valid high while the core domain is in reset");
 
     if (monitor_ok) begin
+      quiet_cycle();
       if (mo_prev_wait && (!mo_valid || {mo_header, mo_data} != mo_prev))
         fail("mo_ changed or dropped valid before it was taken");
       if (mo_valid && mo_ready) begin
@@ -1375,7 +1457,10 @@
       frame_number = 0;
       threshold_lines = 1024;
       early_enabled = 1'b1;
+      early_stretches = 0;
+      quiet_run = 0;
       replay_rule_since = core_cycle - RULE_SETTLE;
+      threshold_since = core_cycle - RULE_SETTLE;
       idle_must_be_low = 1'b0;
       done_state = DONE_LOW;
       done_seen = 1'b0;
@@ -1453,6 +1538,7 @@
     end
     pend_flush.delete();
     replay_bucket = -1;
+    early_stretches = 0;
     ring_max_fill = 0;
     image_beats_written = 0;
     ring_read_headers = 0;
@@ -1498,6 +1584,7 @@
   task automatic drain_frame();
     int start;
     draining = 1'b1;
+    early_stretches = 0;
     link0_stopped = (part_id == 2'd0);
     note($sformatf("drain of frame %0d", core_frame));
     idle_must_be_low = 1'b0;
@@ -2114,7 +2201,7 @@
 
   // The bound is loose: a replay needs the idle wait, a scan of every bucket
   // and a tile swap before its first ring read.
-  task automatic wait_early_replays(int limit);
+  task automatic wait_early_replays(int limit, int unflushed = 0);
     int last_reads;
     int last_change;
     bit waiting;
@@ -2135,7 +2222,7 @@
         finish_run();
       end
     end
-    wait_commits(records_binned, 20000);
+    wait_commits(records_binned - unflushed, 20000);
   endtask
 
   task automatic early_round(int tile [], int lines [], bit off_first);
@@ -2151,10 +2238,8 @@
       if (ring_read_headers != reads) fail("ring read with early replay off and every bucket below the threshold");
     end
     first = early_replays;
-    early_watch = 1'b1;
     write_reg(8'h07, 32'd1);
     wait_early_replays(8000);
-    early_watch = 1'b0;
     if (early_replays - first != tile.size())
       fail($sformatf("%0d early replays for %0d buckets", early_replays - first, tile.size()));
     drain_frame();
@@ -2172,6 +2257,130 @@
     early_round('{31, 63, 9}, '{1, 4, 2}, 1'b0);
   endtask
 
+  // Records into buckets 48 to 63, three at most to each in a frame, so that
+  // no line closes and no count changes
+  int keep_next = 48;
+  int keep_fill [BUCKETS];
+
+  // Every record of the buckets below 'buckets' flushed
+  task automatic wait_lines_flushed(int limit, int buckets = BUCKETS);
+    int start;
+    int pending;
+    start = core_cycle;
+    pending = 1;
+    while (pending != 0 || inj_q.size() != 0 || xi_valid) begin
+      @(posedge core_clk);
+      pending = 0;
+      for (int t = 0; t < buckets; t++) pending += pend_bucket[t];
+      if (core_cycle - start > limit) begin
+        fail($sformatf("lines not flushed %0d cycles after the last record", limit));
+        finish_run();
+      end
+    end
+  endtask
+
+  // One record every 150 cycles keeps the partition from an early replay
+  task automatic keep_busy(int cycles);
+    int start;
+    int tries;
+    start = core_cycle;
+    while (core_cycle - start < cycles) begin
+      tries = 0;
+      while (keep_fill[keep_next] >= 3) begin
+        keep_next = (keep_next == BUCKETS - 1) ? 48 : keep_next + 1;
+        tries++;
+        if (tries > BUCKETS) begin
+          fail("bench error: no bucket left to keep the partition busy");
+          finish_run();
+        end
+      end
+      keep_fill[keep_next]++;
+      inject(keep_next, rnd_range(0, VOXELS - 1));
+      wait_core(150);
+    end
+  endtask
+
+  // A scan pass finds 'stale' the fullest, then traffic changes the rings
+  // before the partition is idle: either 'stale' is replayed as due and
+  // refilled with 'refill' lines, or other buckets overtake it. Release 1.0
+  // took the bucket of the old pass.
+  task automatic stale_round(int stale, int first_lines, bit due, int refill, int tile [], int lines []);
+    int start;
+    int first;
+    int expected;
+    int kept;
+    write_reg(8'h07, 32'd1);
+    start_frame();
+    for (int t = 0; t < BUCKETS; t++) keep_fill[t] = 0;
+    fill_ring(stale, first_lines);
+    keep_busy(600);
+
+    if (due) begin
+      fill_ring(stale, threshold_lines - first_lines);
+      start = core_cycle;
+      while (ring_lines(stale) != 0 || bucket_reads[stale] < threshold_lines || mi_q.size() != 0 || lat_q.size() != 0)
+      begin
+        keep_busy(150);
+        if (core_cycle - start > 20000) begin
+          fail($sformatf("bucket %0d at the threshold not replayed within 20000 cycles", stale));
+          finish_run();
+        end
+      end
+      keep_busy(300);
+    end
+
+    expected = (due ? 0 : 1) + ((refill > 0) ? 1 : 0);
+    for (int i = 0; i < tile.size(); i++) begin
+      fill_ring(tile[i], lines[i]);
+      expected++;
+    end
+    fill_ring(stale, refill);
+    first = early_replays;
+    wait_lines_flushed(2000, 48);
+    kept = 0;
+    for (int t = 48; t < BUCKETS; t++) kept += keep_fill[t];
+    wait_early_replays(8000, kept);
+    if (early_replays - first != expected)
+      fail($sformatf("%0d early replays checked for %0d buckets", early_replays - first, expected));
+    drain_frame();
+  endtask
+
+  // Bursts of whole lines with gaps around the idle wait, so that early
+  // replays are taken between bursts and wait for their swap while records
+  // come in
+  task automatic burst_round(int bursts);
+    int tile;
+    write_reg(8'h07, 32'd1);
+    start_frame();
+    for (int i = 0; i < bursts; i++) begin
+      tile = 7 * rnd_range(0, 8);
+      fill_ring(tile, rnd_range(1, 3));
+      wait_queue_below(0);
+      wait_core(chance(40) ? rnd_range(250, 700) : rnd_range(10, 240));
+    end
+    wait_lines_flushed(2000);
+    wait_early_replays(8000);
+    drain_frame();
+  endtask
+
+  task automatic test_early_traffic();
+    set_traffic(95, 0, 95, 0, 0, 4, 20);
+    write_reg(8'h06, 32'd32);
+    phase = "stale candidate, replayed as due";
+    stale_round(12, 3, 1'b1, 1, '{30, 5}, '{3, 2});
+    phase = "stale candidate, emptied as due";
+    stale_round(20, 2, 1'b1, 0, '{41, 3}, '{2, 4});
+    phase = "stale candidate, overtaken";
+    stale_round(9, 3, 1'b0, 0, '{35}, '{4});
+    phase = "bursts";
+    burst_round(120);
+    phase = "bursts, slow memory";
+    set_traffic(90, 10, 80, 3, 20, 10, 60);
+    burst_round(60);
+    if (early_overtaken == 0) fail("no early replay found its ring overtaken by the time of its first read");
+    $display("FIGURE early_replays_checked %0d", early_replays);
+  endtask
+
   task automatic push_cfg(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
     ev_q.push_back(make_cfg(opcode, address, data));
   endtask
@@ -2429,6 +2638,7 @@
       "full_ring": test_full_ring();
       "hot_tile": test_hot_tile();
       "early": test_early();
+      "early_traffic": test_early_traffic();
       "config": test_config();
       "vectors": test_vectors();
       "reset_alone": test_reset_alone();
@@ -2439,8 +2649,8 @@
     if (frames_checked == 0 && test_name != "unknown") fail("no frame was drained and checked");
     $display("%0d frames checked, %0d records binned, %0d commits, %0d requests, longest mi_ stall %0d, longest xi_ hold %0d",
              frames_checked, records_total, commits_total, requests_total, mi_stall_max, xi_blocked_max);
-    $display("%0d replay starts held to the threshold, %0d early replays held to the fullest ring", replays_checked,
-             early_replays);
+    $display("%0d replay starts held to the threshold, %0d early replays held to the fullest ring (%0d overtaken by their first read)",
+             replays_checked, early_replays, early_overtaken);
     finish_run();
   end
 
