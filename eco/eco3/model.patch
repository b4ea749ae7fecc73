diff -ru a/model/golay_sync_model.py b/model/golay_sync_model.py
--- a/model/golay_sync_model.py	2026-12-23 02:58:34.466393554 +0000
+++ b/model/golay_sync_model.py	2026-12-23 02:58:49.598112380 +0000
@@ -47,7 +47,7 @@
 BLOCK_CYCLES = 128
 MASK_CYCLES  = 128
 RUN_DELAY    = 22
-LOSS_COUNT   = 1023
+LOSS_COUNT   = 2047
 SINCE_MAX    = 1023
 RUN_MAX      = 7
 TRACK_UNIT   = 16
@@ -487,8 +487,9 @@
                                 and winner_event.gb_hit)
 
             # An accepted peak or a decision in the cycle in which the
-            # loss counter reads 1,023 still counts within the 1,024
-            # cycles, so it keeps the winner.
+            # loss counter reads 2,047 still counts within the 2,048
+            # cycles, so it keeps the winner (release 1.3; 1,023 and
+            # 1,024 before).
             outcome.loss = (self.loss_count == LOSS_COUNT and not outcome.winner_accepted
                             and not outcome.decision)
 
