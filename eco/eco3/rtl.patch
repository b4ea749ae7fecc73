diff -ru a/rtl/mode_arbiter.v b/rtl/mode_arbiter.v
--- a/rtl/mode_arbiter.v	2026-12-23 02:58:34.461541725 +0000
+++ b/rtl/mode_arbiter.v	2026-12-23 02:58:40.679410866 +0000
@@ -115,6 +115,7 @@
     // ----------------------------------------------------------------
 
     reg  [9:0]  loss_count_q;
+    reg         loss_half_q;
     reg  [19:0] track_left_q;
     reg         track_on_q;
     reg         inverted_q;
@@ -136,7 +137,12 @@
     wire block      = arm || stop;
     wire select     = (state == SEARCH) && (qualified != 7'd0) && !block;
     wire decision   = (state == SELECTED) && inverted && winner_gb && !block;
-    wire loss       = (state == SELECTED) && (loss_count_q == 10'd1023)
+    // The loss counter is 11 bits: loss_half_q is its top bit, set when
+    // the low ten bits pass 1,023 and cleared with them. In SELECTED the
+    // count never passes 2,047, since in that cycle the winner is either
+    // kept by a peak (the count clears) or left, so the bit needs no
+    // carry out.
+    wire loss       = (state == SELECTED) && loss_half_q && (loss_count_q == 10'd1023)
                       && !winner_accept && !block;
     wire abort      = block || loss;
 
@@ -404,6 +410,16 @@
         end
     end
 
+    // Top bit of the loss count (release 1.3): set as the low ten bits
+    // pass 1,023, so that the loss comes when the count reads 2,047
+    always @(posedge clk) begin
+        if (rst || select || winner_accept) begin
+            loss_half_q <= 1'b0;
+        end else if ((state == SELECTED) && (loss_count_q == 10'd1023)) begin
+            loss_half_q <= 1'b1;
+        end
+    end
+
     // Track length, latched at the decision, reaching 1 in the cycle
     // track * 16 after it
     always @(posedge clk) begin
diff -ru a/rtl/ring_node.v b/rtl/ring_node.v
--- a/rtl/ring_node.v	2026-12-23 02:58:34.461935443 +0000
+++ b/rtl/ring_node.v	2026-12-23 02:58:40.679651096 +0000
@@ -179,6 +179,7 @@
     reg [90:0] thresh_q;
     reg [6:0]  core_status;
     reg [12:0] core_peak;
+    reg        refused_q;
 
     // Threshold select, one bit for each hypothesis
     wire [6:0] thresh_line = 7'b1 << addr_q[2:0];
@@ -213,7 +214,7 @@
                 read_value = BLOCK_ID;
             end
             ADDR_STATUS: begin
-                read_value = {7'b0, reload_flight, core_ready, core_status};
+                read_value = {6'b0, refused_q, reload_flight, core_ready, core_status};
             end
             ADDR_QUAL: begin
                 read_value = {13'b0, qual_q};
@@ -235,6 +236,24 @@
         endcase
     end
 
+    // Refused since the last STATUS read (release 1.3): set by a refusal
+    // (status 1) when its header arrives, cleared by the data word of a
+    // STATUS read, which still returns it as 1. A refusal comes with a
+    // header and a read's data word with a data word, so the two never
+    // meet in one cycle.
+    wire refuse_take = header_in & execute & (status == STATUS_REFUSED);
+    wire status_read = data_in & read_hit & (addr_q == ADDR_STATUS);
+
+    always @(posedge clk) begin
+        if (rst) begin
+            refused_q <= 1'b0;
+        end else if (refuse_take) begin
+            refused_q <= 1'b1;
+        end else if (status_read) begin
+            refused_q <= 1'b0;
+        end
+    end
+
     // ----------------------------------------------------------------
     // Ring output
     // ----------------------------------------------------------------
