diff -ruN a/model/golay_sync_model.py b/model/golay_sync_model.py
--- a/model/golay_sync_model.py	2026-12-22 00:51:02.881877414 +0000
+++ b/model/golay_sync_model.py	2026-12-22 00:55:50.888374473 +0000
@@ -60,6 +60,8 @@
 
 IDLE, SEARCH, SELECTED, TRACK = "IDLE", "SEARCH", "SELECTED", "TRACK"
 
+METRIC_BITS = 13
+
 
 # ====================================================================
 # Arithmetic
@@ -434,6 +436,7 @@
         self.mask_last = -1
         self.trackers = [Tracker() for _ in range(HYPOTHESES)]
         self.winner = 0
+        self.metric = 0
         self.freq = 0
         self.inverted = False
         self.loss_count = 0
@@ -445,8 +448,8 @@
     def mask_q(self, tick):
         return self.mask_first <= tick <= self.mask_last
 
-    def select(self, qualified):
-        return max(qualified, key=lambda h: (CLASS_RANK[h], self.trackers[h].metric, -h))
+    def select(self, qualified, held):
+        return max(qualified, key=lambda h: (CLASS_RANK[h], held[h], -h))
 
     def step(self, tick, events, estimates, command):
         """Advance every register from tick to tick + 1."""
@@ -457,8 +460,10 @@
             state == TRACK and self.config.track and tick == self.track_end)
         stop = command == "stop"
 
-        # Qualification reads the tracker registers before this cycle's events
+        # Qualification and selection read the tracker registers before
+        # this cycle's events
         qualified = []
+        held = [tracker.metric for tracker in self.trackers]
         if state == SEARCH:
             qualified = [h for h in range(HYPOTHESES) if self.trackers[h].run >= qual]
 
@@ -511,7 +516,8 @@
         elif state == SEARCH and qualified:
             outcome.selection = True
             self.state = SELECTED
-            self.winner = self.select(qualified)
+            self.winner = self.select(qualified, held)
+            self.metric = held[self.winner]
             self.inverted = False
             self.loss_count = 0
             real = sum(estimates[h][0] for h in COVERED[self.winner])
@@ -546,6 +552,11 @@
         return outcome
 
 
+def peak_word(winner, metric):
+    """PEAK register value of a selection."""
+    return (winner << METRIC_BITS) | metric
+
+
 # ====================================================================
 # Whole block, cycle by cycle
 # ====================================================================
@@ -555,7 +566,7 @@
     dm: list = field(default_factory=list)            # (tick, word)
     descriptors: list = field(default_factory=list)   # (tick, mode, hyp, time, freq)
     det: list = field(default_factory=list)           # (tick, mask)
-    selections: list = field(default_factory=list)    # (tick, winner, sums, theta, freq)
+    selections: list = field(default_factory=list)    # (tick, winner, sums, theta, freq, metric)
     decisions: list = field(default_factory=list)     # (tick, winner, word, lane)
     losses: list = field(default_factory=list)
     arms: list = field(default_factory=list)
@@ -641,7 +652,7 @@
             result.arms.append(tick)
         if outcome.selection:
             result.selections.append((tick, arbiter.winner, arbiter.sums, arbiter.theta,
-                                      arbiter.freq))
+                                      arbiter.freq, arbiter.metric))
         if outcome.inversion and arbiter.state == SELECTED:
             result.inversions.append(tick)
         if outcome.loss:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 00:51:02.881952370 +0000
+++ b/model/make_cases.py	2026-12-22 01:27:51.543762638 +0000
@@ -398,6 +398,10 @@
                        for _, mode, hyp, time, freq in result.descriptors)
     with open(folder / "det.txt", "w") as out:
         out.writelines(f"{tick} {mask:02X}\n" for tick, mask in result.det)
+    with open(folder / "peak.txt", "w") as out:
+        out.write(f"selections {len(result.selections)}\n")
+        out.writelines(f"{tick} {winner} {metric}\n"
+                       for tick, winner, *_, metric in result.selections)
 
     with open(folder / "meta.txt", "w") as out:
         out.write(f"cycles {cycles}\n")
@@ -457,9 +461,9 @@
 
         print(f"{scenario.name}: {cycles} cycles, {len(result.dm)} output words, "
               f"{len(result.descriptors)} descriptors, {len(result.det)} det cycles")
-        for tick, winner, sums, theta, freq in result.selections:
+        for tick, winner, sums, theta, freq, metric in result.selections:
             print(f"  select H{winner} in tick {tick}, sum ({sums[0]}, {sums[1]}), "
-                  f"F {freq:06X}")
+                  f"F {freq:06X}, PEAK {model.peak_word(winner, metric):04X}")
         for tick, mode, hyp, time, freq in result.descriptors:
             print(f"  descriptor in tick {tick}: mode {mode} hyp {hyp} time {time} F {freq:06X}")
         for tick in result.losses:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 00:51:02.881999348 +0000
+++ b/model/test_model.py	2026-12-22 00:56:48.127404649 +0000
@@ -274,6 +274,63 @@
 check("outputs do not depend on the arm cycle in the silence",
       (later.dm, later.det, later.descriptors) == (result.dm, result.det, result.descriptors))
 
+# The selection keeps the metric of the winner's qualifying peak, which
+# the bank reports one cycle before dm_det shows it.
+if result.selections:
+    tick, winner, *_, metric = result.selections[0]
+    flags = [t for t, mask in result.det if mask >> 6 & 1 and t <= tick]
+    word = model.word_arriving(6, flags[-1] - model.DETECT_DELAY - model.EVENT_DELAY[6])
+    stream = model.front_end(np.ones(total, dtype=np.int64), lanes)[6]
+    peak_metric = int(model.bank_metrics(stream, length).ma[word].max())
+    check(f"H6 packet: PEAK of the selection is the third flagged peak ({metric} against "
+          f"{peak_metric})", len(flags) == 3 and flags[-1] == tick and metric == peak_metric
+          and model.peak_word(winner, metric) == 0xC000 | peak_metric)
+
+# ====================================================================
+# PEAK metric held by the arbiter
+# ====================================================================
+
+
+def peak_events(first_sample, metrics, qual_change=None):
+    """Steps H0 alone through periodic peaks; returns (arbiter, selection step)."""
+    arbiter = model.ModeArbiter(model.Config(qual=3))
+    arbiter.step(0, [None] * model.HYPOTHESES, [(0, 0)] * model.HYPOTHESES, "arm")
+    peaks = {(first_sample + 128 * k) // model.LANES: (k, (first_sample + 128 * k) % model.LANES)
+             for k in range(len(metrics))}
+    selected_at = None
+    for word in range(1, max(peaks) + 3):
+        events = [None] * model.HYPOTHESES
+        if word in peaks:
+            k, lane = peaks[word]
+            events[0] = model.WordEvent(word, True, lane, metrics[k], (metrics[k], 0), False, 0)
+            if qual_change is not None and k == qual_change[0]:
+                arbiter.config.qual = qual_change[1]
+        else:
+            events[0] = model.WordEvent(word, False, 0, 0, (0, 0), False, 0)
+        if arbiter.step(word, events, [(0, 0)] * model.HYPOTHESES, None).selection:
+            selected_at = word
+    return arbiter, selected_at
+
+
+arbiter, selected_at = peak_events(7, (300, 410, 520))
+check("metric of the peak that brings the run to QUAL",
+      arbiter.metric == 520 and selected_at == (7 + 256) // model.LANES + 1,
+      f"metric {arbiter.metric}, selection in step {selected_at}")
+
+# QUAL lowered to 2 in the cycle of the third peak: the run of 2 qualifies
+# from the registers and the metric held is that of the second peak.
+arbiter, selected_at = peak_events(7, (300, 410, 520), qual_change=(2, 2))
+check("QUAL lowered during the search: the held metric, not the peak of that cycle",
+      arbiter.metric == 410 and arbiter.trackers[0].metric == 520
+      and selected_at == (7 + 256) // model.LANES,
+      f"metric {arbiter.metric}, tracker {arbiter.trackers[0].metric}, step {selected_at}")
+
+kept = []
+for command in ("stop", "arm", "stop"):
+    arbiter.step(1000 + len(kept), [None] * model.HYPOTHESES, [(0, 0)] * model.HYPOTHESES, command)
+    kept.append(arbiter.metric)
+check("stop and arm keep the metric and the winner", kept == [410] * 3 and arbiter.winner == 0)
+
 # ====================================================================
 # Summary
 # ====================================================================
