diff -ru a/rtl/core_config.v b/rtl/core_config.v
--- a/rtl/core_config.v	2026-12-22 00:47:17.340348612 +0000
+++ b/rtl/core_config.v	2026-12-22 00:47:17.529059767 +0000
@@ -10,13 +10,14 @@
     input  wire [111:0] cfg_data,
     output wire         cfg_ack,
     output wire         stat_req,
-    output wire [7:0]   stat_data,
+    output wire [20:0]  stat_data,
     input  wire         stat_ack_async,
     output reg          core_up,
     input  wire         seen_down_async,
     input  wire [1:0]   state,
     input  wire [2:0]   winner,
     input  wire [1:0]   mode,
+    input  wire [12:0]  peak,
     output wire [2:0]   qual,
     output reg  [15:0]  track,
     output reg  [90:0]  thresh,
@@ -143,12 +144,14 @@
         .done      ()
     );
 
-    // Not reset, so that a core reset leaves it unchanged under a capture
-    reg [6:0] status_q;
+    // Not reset, so that a core reset leaves it unchanged under a capture.
+    // The peak metric of the last selection travels with its winner and
+    // mode in the same transfer.
+    reg [19:0] status_q;
 
     always @(posedge clk) begin
         if (stat_start) begin
-            status_q <= {mode, winner, state};
+            status_q <= {peak, mode, winner, state};
         end
     end
 
diff -ru a/rtl/golay_sync.v b/rtl/golay_sync.v
--- a/rtl/golay_sync.v	2026-12-22 00:47:17.340709673 +0000
+++ b/rtl/golay_sync.v	2026-12-22 00:47:17.527315329 +0000
@@ -237,6 +237,7 @@
     wire [23:0] freq;
     wire [1:0]  state;
     wire [1:0]  mode;
+    wire [12:0] peak;
 
     mode_arbiter #(
         .CHANNELS (CHANNELS)
@@ -265,6 +266,7 @@
         .freq        (freq),
         .state       (state),
         .mode        (mode),
+        .peak        (peak),
         .desc_valid  (dm_desc_valid),
         .desc_mode   (dm_desc_mode),
         .desc_hyp    (dm_desc_hyp),
@@ -294,7 +296,7 @@
     wire [111:0] cfg_data;
     wire         cfg_ack;
     wire         stat_req;
-    wire [7:0]   stat_data;
+    wire [20:0]  stat_data;
     wire         stat_ack;
     wire         core_up;
     wire         seen_down;
@@ -313,6 +315,7 @@
         .state           (state),
         .winner          (winner),
         .mode            (mode),
+        .peak            (peak),
         .qual            (qual),
         .track           (track),
         .thresh          (thresh),
diff -ru a/rtl/mode_arbiter.v b/rtl/mode_arbiter.v
--- a/rtl/mode_arbiter.v	2026-12-22 00:47:17.341084158 +0000
+++ b/rtl/mode_arbiter.v	2026-12-22 01:00:23.663657332 +0000
@@ -30,6 +30,7 @@
     output wire [23:0]  freq,
     output reg  [1:0]   state,
     output reg  [1:0]   mode,
+    output reg  [12:0]  peak,
     output reg          desc_valid,
     output reg  [1:0]   desc_mode,
     output reg  [2:0]   desc_hyp,
@@ -200,9 +201,11 @@
     reg [13:0] half_key  [0:1];
     reg [2:0]  half_hyp  [0:1];
     reg [2:0]  class_best [0:2];
+    reg [12:0] class_metric [0:2];
     reg [2:0]  class_any;
     reg [2:0]  best_hyp;
     reg [1:0]  best_class;
+    reg [12:0] best_metric;
     integer    k;
     integer    c;
 
@@ -233,22 +236,27 @@
                 end
             end
             if (half_key[0] >= half_key[1]) begin
-                class_best[c] = half_hyp[0];
+                class_best[c]   = half_hyp[0];
+                class_metric[c] = half_key[0][12:0];
             end else begin
-                class_best[c] = half_hyp[1];
+                class_best[c]   = half_hyp[1];
+                class_metric[c] = half_key[1][12:0];
             end
             class_any[c] = half_key[0][13] | half_key[1][13];
         end
 
         if (class_any[2]) begin
-            best_hyp   = class_best[2];
-            best_class = 2'd2;
+            best_hyp    = class_best[2];
+            best_class  = 2'd2;
+            best_metric = class_metric[2];
         end else if (class_any[1]) begin
-            best_hyp   = class_best[1];
-            best_class = 2'd1;
+            best_hyp    = class_best[1];
+            best_class  = 2'd1;
+            best_metric = class_metric[1];
         end else begin
-            best_hyp   = class_best[0];
-            best_class = 2'd0;
+            best_hyp    = class_best[0];
+            best_class  = 2'd0;
+            best_metric = class_metric[0];
         end
     end
 
@@ -454,6 +462,7 @@
             winner       <= 3'd0;
             winner_hot_q <= 7'd1;
             mode         <= 2'd0;
+            peak         <= 13'd0;
             est_re_q     <= 133'd0;
             est_im_q     <= 133'd0;
             pair_re_q    <= 60'd0;
@@ -462,6 +471,7 @@
             winner       <= best_hyp;
             winner_hot_q <= 7'd1 << best_hyp;
             mode         <= best_class;
+            peak         <= best_metric;
             est_re_q     <= est_re;
             est_im_q     <= est_im;
             pair_re_q    <= pair_re;
diff -ru a/rtl/ring_node.v b/rtl/ring_node.v
--- a/rtl/ring_node.v	2026-12-22 00:47:17.341200663 +0000
+++ b/rtl/ring_node.v	2026-12-22 00:47:17.530499896 +0000
@@ -14,7 +14,7 @@
     output reg  [111:0] cfg_data,
     input  wire         cfg_ack_async,
     input  wire         stat_req_async,
-    input  wire [7:0]   stat_data,
+    input  wire [20:0]  stat_data,
     output wire         stat_ack,
     input  wire         core_up_async,
     output reg          seen_down
@@ -26,6 +26,7 @@
     localparam [7:0]  ADDR_STATUS    = 8'h01;
     localparam [7:0]  ADDR_QUAL      = 8'h02;
     localparam [7:0]  ADDR_TRACK     = 8'h03;
+    localparam [7:0]  ADDR_PEAK      = 8'h04;
     localparam [4:0]  PAGE_THRESH    = 5'b00010;
 
     localparam [3:0]  OP_READ        = 4'd0;
@@ -102,7 +103,7 @@
     // Header address class
     wire in_thresh = (in_addr[7:3] == PAGE_THRESH) & (in_addr[2:0] != 3'd7);
     wire in_config = (in_addr == ADDR_QUAL) | (in_addr == ADDR_TRACK) | in_thresh;
-    wire in_known  = (in_addr == ADDR_ID) | (in_addr == ADDR_STATUS) | in_config;
+    wire in_known  = (in_addr == ADDR_ID) | (in_addr == ADDR_STATUS) | (in_addr == ADDR_PEAK) | in_config;
 
     // Response status
     reg [3:0] status;
@@ -177,6 +178,7 @@
     reg [15:0] track_q;
     reg [90:0] thresh_q;
     reg [6:0]  core_status;
+    reg [12:0] core_peak;
 
     // Threshold select, one bit for each hypothesis
     wire [6:0] thresh_line = 7'b1 << addr_q[2:0];
@@ -219,6 +221,9 @@
             ADDR_TRACK: begin
                 read_value = track_q;
             end
+            ADDR_PEAK: begin
+                read_value = {core_status[4:2], core_peak};
+            end
             default: begin
                 read_value = 16'h0000;
                 for (h = 0; h < 7; h = h + 1) begin
@@ -337,8 +342,10 @@
     always @(posedge clk) begin
         if (rst) begin
             core_status <= 7'b0;
+            core_peak   <= 13'b0;
         end else if (stat_take) begin
             core_status <= stat_data[7:1];
+            core_peak   <= stat_data[20:8];
         end
     end
 
