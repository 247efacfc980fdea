--- a/model/sardine_model.py
+++ b/model/sardine_model.py
@@ -339,6 +339,66 @@
         return list(self.parts[part].counts.get(tile, [0] * TILE_VOXELS))
 
 
+# Early-replay candidate
+
+class EarlyReplay:
+    """The packer's early-replay candidate, fed in cycle order with change()
+    for each line-count change (+1 for a closed line, -1 or -2 for a replay
+    chunk) and scan() for each pipeline slot that the scan gets. The caller
+    gives scan slots only while REPLAY_CONTROL is 1 and the frame is open, and
+    calls take() when part_memory_if would take the candidate. A change and a
+    scan in one cycle are given change first, because the scan reads the
+    count through the pipeline's forwarding.
+
+    Release 1.1 sets the candidate only at the end of a clean pass and drops
+    it on any change. Release 1.0 set it at the end of every pass and held it,
+    with the scan stopped, until it was taken."""
+
+    def __init__(self, buckets=64, release="1.1"):
+        self.lines = [0] * buckets
+        self.release = release
+        self.next = 0
+        self.clean = False
+        self.best = None
+        self.candidate = None
+
+    def change(self, bucket, delta):
+        self.lines[bucket] += delta
+        if self.release != "1.0":
+            self.clean = False
+            self.candidate = None
+
+    def scan(self):
+        if self.candidate is not None:
+            return
+        bucket = self.next
+        if bucket == 0:
+            self.clean = True
+            self.best = None
+        # strictly more, so the lowest-numbered bucket wins a tie
+        if self.lines[bucket] > 0 and (self.best is None or self.lines[bucket] > self.lines[self.best]):
+            self.best = bucket
+        self.next = (bucket + 1) % len(self.lines)
+        if self.next == 0:
+            if self.release == "1.0" or self.clean:
+                self.candidate = self.best
+            self.best = None
+
+    def scans(self, count):
+        for _ in range(count):
+            self.scan()
+
+    def frame_start(self):
+        self.lines = [0] * len(self.lines)
+        self.clean = False
+        self.candidate = None
+
+    def take(self):
+        bucket = self.candidate
+        self.candidate = None
+        return bucket
+
+
 # Port-rate budget
 
 def port_budget(threshold=4096, share=0.375):
@@ -496,6 +556,57 @@
     binner.finish()
     check("core reset clears the drops", dropped_word(binner), 0)
 
+    # Early replay. Bucket 12 is found fullest, reaches the threshold of 8
+    # lines and is replayed as due, then buckets 30 and 5 fill and bucket 12
+    # gets one line back (or none) before the partition falls idle.
+    def stale_case(release, refill):
+        early = EarlyReplay(64, release)
+        early.change(12, 3)
+        early.scans(64)
+        found = early.candidate
+        early.change(12, 5)
+        for _ in range(4):
+            early.change(12, -2)
+        early.scans(40)
+        for bucket, lines in ((30, 3), (5, 2), (12, refill)):
+            for _ in range(lines):
+                early.change(bucket, 1)
+        early.scans(128)
+        taken = early.take()
+        return found, taken, early.lines[taken] if taken is not None else None
+
+    check("early: 1.0 keeps a stale candidate", stale_case("1.0", 1), (12, 12, 1))
+    check("early: 1.0 takes an empty ring", stale_case("1.0", 0), (12, 12, 0))
+    check("early: 1.1 takes the fullest", stale_case("1.1", 1), (12, 30, 3))
+    check("early: 1.1 after an emptied ring", stale_case("1.1", 0), (12, 30, 3))
+
+    early = EarlyReplay(64)
+    for bucket, lines in ((63, 5), (47, 5), (16, 3)):
+        early.change(bucket, lines)
+    early.scans(20)
+    early.change(16, 1)
+    early.scans(63)
+    check("early: no candidate from a pass with a change", early.candidate, None)
+    early.scans(64)
+    check("early: lowest-numbered of the fullest", early.take(), 47)
+    check("early: nothing held after the take", early.take(), None)
+    early.scans(64)
+    early.frame_start()
+    check("early: a frame start drops the candidate", early.take(), None)
+
+    worst = 0
+    for position in range(64):
+        early = EarlyReplay(64)
+        early.change(9, 1)
+        early.scans(position)
+        early.change(9, 1)
+        slots = 0
+        while early.candidate is None:
+            early.scan()
+            slots += 1
+        worst = max(worst, slots)
+    check("early: candidate within 128 slots of a change", worst <= 128, True)
+
     # Port budget at T = 4096
     budget = port_budget(4096)
     check("port bound at T = 4096", budget["port_events_per_cycle"], 1.6)
