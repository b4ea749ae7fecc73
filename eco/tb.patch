diff -ruN a/tb/golay_sync_tb.sv b/tb/golay_sync_tb.sv
--- a/tb/golay_sync_tb.sv	2026-12-22 00:51:02.881701017 +0000
+++ b/tb/golay_sync_tb.sv	2026-12-22 01:32:48.693652426 +0000
@@ -16,12 +16,14 @@
     localparam integer MAX_DESC   = 256;
     localparam integer MAX_BLOCKS = 1024;
     localparam integer RING_LOG   = 1 << 12;
+    localparam integer MAX_SEL    = 64;
     localparam integer NEVER      = 1 << 30;
 
     localparam [7:0] ADDR_ID     = 8'h00;
     localparam [7:0] ADDR_STATUS = 8'h01;
     localparam [7:0] ADDR_QUAL   = 8'h02;
     localparam [7:0] ADDR_TRACK  = 8'h03;
+    localparam [7:0] ADDR_PEAK   = 8'h04;
     localparam [7:0] ADDR_THRESH = 8'h10;
 
     localparam [3:0] OP_READ  = 4'd0;
@@ -344,7 +346,7 @@
     reg [15:0] shadow [0:255];
 
     function automatic bit reg_known(input [7:0] addr);
-        return addr <= ADDR_TRACK || (addr >= ADDR_THRESH && addr <= ADDR_THRESH + 6);
+        return addr <= ADDR_PEAK || (addr >= ADDR_THRESH && addr <= ADDR_THRESH + 6);
     endfunction
 
     function automatic bit reg_writable(input [7:0] addr);
@@ -454,7 +456,7 @@
         end else begin
             if (status !== ST_DONE)
                 fail($sformatf("read of %02h gave status %0d", addr, status));
-            if (addr != ADDR_STATUS && value !== shadow[addr])
+            if (addr != ADDR_STATUS && addr != ADDR_PEAK && value !== shadow[addr])
                 fail($sformatf("register %02h reads %04h, expected %04h", addr, value, shadow[addr]));
         end
     endtask
@@ -531,10 +533,25 @@
             fail($sformatf("STATUS %04h, expected state %0d with the core ready", value, state));
     endtask
 
+    // PEAK once settled, and the winner and mode of STATUS with it
+    task automatic expect_peak(input [15:0] expected, input string when);
+        reg [15:0] value;
+        reg [15:0] state;
+        reg_read(ADDR_PEAK, value);
+        if (value !== expected)
+            fail($sformatf("PEAK %04h %0s, expected %04h", value, when, expected));
+        reg_read(ADDR_STATUS, state);
+        if (state[4:2] !== value[15:13] || state[6:5] !== winner_mode(value[15:13]))
+            fail($sformatf("STATUS %04h with PEAK %04h %0s", state, value, when));
+    endtask
+
     // ================================================================
     // Case files
     // ================================================================
 
+    // The cases are read from the patched copy of the sources.
+    localparam string CASE_ROOT = "build/eco1/src/tests/cases/";
+
     reg [83:0] afe_mem  [0:MAX_TICKS-1];
     reg [79:0] dm_mem   [0:MAX_WORDS-1];
     reg [6:0]  det_exp  [0:MAX_TICKS-1];
@@ -546,12 +563,16 @@
     integer    desc_tick [0:MAX_DESC-1];
     integer    block_hyp  [0:MAX_BLOCKS-1];
     integer    block_last [0:MAX_BLOCKS-1];
+    integer    sel_tick   [0:MAX_SEL-1];
+    reg [2:0]  sel_winner [0:MAX_SEL-1];
+    reg [12:0] sel_metric [0:MAX_SEL-1];
 
     string  case_name;
     integer afe_lines;
     integer dm_lines;
     integer desc_lines;
     integer det_lines;
+    integer sel_count;
     integer block_count;
     integer packet_count;
     integer meta_cycles;
@@ -566,9 +587,9 @@
 
     function automatic integer open_case_file(input string name);
         integer fd;
-        fd = $fopen({"tests/cases/", case_name, "/", name}, "r");
+        fd = $fopen({CASE_ROOT, case_name, "/", name}, "r");
         if (fd == 0)
-            $fatal(1, "BENCH FAIL %0s: cannot open tests/cases/%0s/%0s", test_name, case_name, name);
+            $fatal(1, "BENCH FAIL %0s: cannot open %0s%0s/%0s", test_name, CASE_ROOT, case_name, name);
         return fd;
     endfunction
 
@@ -637,6 +658,23 @@
         end
         $fclose(fd);
 
+        fd = open_case_file("peak.txt");
+        sel_count = 0;
+        code = $fscanf(fd, "%s %d", key, h);
+        if (code != 2 || key != "selections" || h < 0 || h > MAX_SEL)
+            $fatal(1, "BENCH FAIL peak.txt of %0s does not start with its selection count", name);
+        code = $fscanf(fd, "%d %d %d", first, second, value);
+        while (code == 3) begin
+            sel_tick[sel_count]   = first;
+            sel_winner[sel_count] = second[2:0];
+            sel_metric[sel_count] = value[12:0];
+            sel_count = sel_count + 1;
+            code = (sel_count < h) ? $fscanf(fd, "%d %d %d", first, second, value) : 0;
+        end
+        $fclose(fd);
+        if (sel_count != h)
+            $fatal(1, "BENCH FAIL peak.txt of %0s lists %0d of its %0d selections", name, sel_count, h);
+
         cfg_qual       = -1;
         cfg_track      = -1;
         cfg_arm_tick   = -1;
@@ -708,8 +746,8 @@
         if (meta_cycles < 0 || meta_cycles >= MAX_TICKS)
             $fatal(1, "BENCH FAIL meta.txt of %0s gives no usable cycle count", name);
 
-        $display("case %0s: %0d input words, %0d output words, %0d descriptors, %0d flag cycles, %0d packets, %0d blocks, %0d cycles",
-                 name, afe_lines, dm_lines, desc_lines, det_lines, packet_count, block_count, meta_cycles);
+        $display("case %0s: %0d input words, %0d output words, %0d descriptors, %0d flag cycles, %0d selections, %0d packets, %0d blocks, %0d cycles",
+                 name, afe_lines, dm_lines, desc_lines, det_lines, sel_count, packet_count, block_count, meta_cycles);
     endtask
 
     // ================================================================
@@ -866,6 +904,299 @@
     endtask
 
     // ================================================================
+    // PEAK and STATUS against the core's selections
+    // ================================================================
+
+    // The node shows the core's winner, mode and metric as they were at
+    // most 13 ring cycles before a read's data word arrived, and loads
+    // STATUS and PEAK at one edge. The core's values are kept as a
+    // timeline, entry j holding from entry_from[j] on, and the entry
+    // shown by the reads never goes back. Half of the selections are
+    // straddled by a pair of reads, and the others met by pairs every
+    // six ring cycles, which show when their transfer lands.
+    localparam integer MAX_ENTRIES = 64;
+    localparam longint STALE_PS    = 130000;
+
+    reg [15:0] entry_value [0:MAX_ENTRIES-1];
+    longint    entry_from  [0:MAX_ENTRIES-1];
+    longint    entry_read  [0:MAX_ENTRIES-1];
+    bit        entry_straddled [0:MAX_ENTRIES-1];
+    integer    entries        = 0;
+    integer    entry_shown    = 0;
+    integer    ready_entry    = -1;
+    integer    peak_pairs     = 0;
+    integer    peak_level     = 0;
+    integer    peak_straddles = 0;
+    integer    peak_splits    = 0;
+    integer    peak_quiet_from = NEVER;
+    integer    peak_quiet_to   = -1;
+    bit        peak_trace      = 1'b0;
+
+    initial peak_trace = $test$plusargs("peak_trace");
+
+    function automatic [15:0] peak_word(input [2:0] winner, input [12:0] metric);
+        return {winner, metric};
+    endfunction
+
+    function automatic [1:0] winner_mode(input [2:0] winner);
+        if (winner == 3'd6)
+            return 2'd2;
+        if (winner >= 3'd4)
+            return 2'd1;
+        return 2'd0;
+    endfunction
+
+    // STATUS[6:2] that goes with a PEAK value
+    function automatic [4:0] status_fields(input [15:0] peak);
+        return {winner_mode(peak[15:13]), peak[15:13]};
+    endfunction
+
+    function automatic longint data_edge_ps(input integer data_cycle);
+        return longint'(data_cycle) * 10000 + 5000;
+    endfunction
+
+    // ring cycle of the last data edge before at_ps, or the first at or after it
+    function automatic integer cycle_before(input longint at_ps);
+        return int'((at_ps - 5001) / 10000);
+    endfunction
+
+    function automatic integer cycle_from(input longint at_ps);
+        return int'((at_ps + 4999) / 10000);
+    endfunction
+
+    function automatic longint core_edge_ps(input integer t);
+        return tick0_ps + longint'(t) * longint'(core_period_ps);
+    endfunction
+
+    task automatic timeline_start(input [15:0] value);
+        entries        = 1;
+        entry_value[0] = value;
+        entry_from[0]  = 0;
+        entry_read[0]  = -1;
+        entry_straddled[0] = 1'b0;
+        entry_shown    = 0;
+        ready_entry    = -1;
+        peak_pairs     = 0;
+        peak_level     = 0;
+        peak_straddles = 0;
+        peak_splits    = 0;
+    endtask
+
+    task automatic timeline_add(input [15:0] value, input longint from_ps, input bit straddled);
+        if (entries >= MAX_ENTRIES)
+            $fatal(1, "BENCH FAIL too many PEAK timeline entries");
+        entry_value[entries]     = value;
+        entry_from[entries]      = from_ps;
+        entry_read[entries]      = -1;
+        entry_straddled[entries] = straddled;
+        entries = entries + 1;
+    endtask
+
+    // A selection in cycle c is held from edge c + 1.
+    task automatic timeline_add_case();
+        integer k;
+        for (k = 0; k < sel_count; k = k + 1)
+            timeline_add(peak_word(sel_winner[k], sel_metric[k]),
+                         core_edge_ps(sel_tick[k] + play_offset + 1), k % 2 == 0);
+    endtask
+
+    function automatic integer entry_at(input longint at_ps);
+        integer j;
+        j = 0;
+        while (j + 1 < entries && entry_from[j + 1] <= at_ps)
+            j = j + 1;
+        return j;
+    endfunction
+
+    function automatic integer oldest_allowed(input integer data_cycle);
+        return entry_at(data_edge_ps(data_cycle) - STALE_PS - longint'(core_period_ps));
+    endfunction
+
+    // Finds the entry that a read shows, at or after the last one shown.
+    task automatic check_shown(input bit is_peak, input [15:0] value, input integer data_cycle,
+                               output integer shown);
+        integer low;
+        integer high;
+        integer j;
+        string  allowed;
+        low   = oldest_allowed(data_cycle);
+        high  = entry_at(data_edge_ps(data_cycle));
+        shown = -1;
+        for (j = (low > entry_shown) ? low : entry_shown; j <= high && shown < 0; j = j + 1)
+            if (is_peak ? (value === entry_value[j]) : (value[6:2] === status_fields(entry_value[j])))
+                shown = j;
+        if (shown >= 0) begin
+            entry_shown = shown;
+            if (is_peak && entry_read[shown] < 0)
+                entry_read[shown] = data_edge_ps(data_cycle);
+        end else begin
+            allowed = "";
+            for (j = low; j <= high; j = j + 1)
+                allowed = {allowed, $sformatf(" %04h", is_peak ? entry_value[j] : {9'd0, status_fields(entry_value[j]), 2'd0})};
+            if (entry_shown > low)
+                allowed = {allowed, $sformatf(", and no older than %04h already read", entry_value[entry_shown])};
+            if (is_peak)
+                fail($sformatf("PEAK %04h with its data word in ring cycle %0d, the selections allow%0s",
+                               value, data_cycle, allowed));
+            else
+                fail($sformatf("STATUS %04h (winner %0d, mode %0d) with its data word in ring cycle %0d, the selections allow PEAK%0s",
+                               value, value[4:2], value[6:5], data_cycle, allowed));
+        end
+    endtask
+
+    // STATUS read, then PEAK read with gap idle cycles before its data word
+    task automatic read_pair(input integer gap, output [15:0] status_value, output [15:0] peak_value,
+                             output integer status_data, output integer peak_data);
+        reg [15:0] status_head;
+        reg [15:0] peak_head;
+        reg [15:0] head_out;
+        reg [3:0]  status;
+        integer    status_head_cycle;
+        integer    peak_head_cycle;
+        status_head = header(1'b0, 3'd0, OP_READ, ADDR_STATUS);
+        peak_head   = header(1'b0, 3'd0, OP_READ, ADDR_PEAK);
+        ring_send(status_head, 16'h0000, 0, status_head_cycle, status_data);
+        ring_send(peak_head, 16'h0000, gap, peak_head_cycle, peak_data);
+        ring_put(1'b0, 16'd0);
+        ring_response(status_head_cycle, status_data, head_out, status_value);
+        check_response(status_head, 16'h0000, head_out, status_value, status);
+        if (status !== ST_DONE)
+            fail($sformatf("STATUS read gave status %0d", status));
+        ring_response(peak_head_cycle, peak_data, head_out, peak_value);
+        check_response(peak_head, 16'h0000, head_out, peak_value, status);
+        if (status !== ST_DONE)
+            fail($sformatf("PEAK read gave status %0d", status));
+    endtask
+
+    // After a ring reset the entry of the core's value holds, for the
+    // node, from the first read that shows STATUS[7] high.
+    task automatic check_pair(input [15:0] status_value, input [15:0] peak_value,
+                              input integer status_data, input integer peak_data,
+                              output integer shown_status, output integer shown_peak);
+        if (ready_entry >= 0 && status_value[7] === 1'b1) begin
+            if (entry_from[ready_entry] < data_edge_ps(status_data))
+                entry_from[ready_entry] = data_edge_ps(status_data);
+            ready_entry = -1;
+        end
+        if (peak_trace)
+            $display("pair: STATUS %04h in ring cycle %0d, PEAK %04h in %0d, entries %0d to %0d allowed",
+                     status_value, status_data, peak_value, peak_data,
+                     oldest_allowed(status_data), entry_at(data_edge_ps(peak_data)));
+        check_shown(1'b0, status_value, status_data, shown_status);
+        check_shown(1'b1, peak_value, peak_data, shown_peak);
+        peak_pairs = peak_pairs + 1;
+        if (oldest_allowed(status_data) == entry_at(data_edge_ps(peak_data))) begin
+            peak_level = peak_level + 1;
+            if (peak_value[15:13] !== status_value[4:2] || status_value[6:5] !== winner_mode(peak_value[15:13]))
+                fail($sformatf("PEAK %04h and STATUS %04h disagree with no selection near the two reads",
+                               peak_value, status_value));
+        end else if (peak_value[15:13] !== status_value[4:2]) begin
+            peak_splits = peak_splits + 1;
+        end
+    endtask
+
+    // Reads STATUS and PEAK in pairs up to end_tick. In a straddling
+    // pair the STATUS data word arrives before the selection and the
+    // PEAK data word 13 ring cycles after it, so that the pair must
+    // split when the winner changes. With write_peak each straddle is
+    // followed by a write to PEAK.
+    task automatic peak_watch(input integer end_tick, input bit write_peak);
+        integer    next;
+        integer    status_data;
+        integer    peak_data;
+        integer    straddle_data;
+        integer    last_data;
+        integer    shown_status;
+        integer    shown_peak;
+        integer    ct;
+        reg [15:0] status_value;
+        reg [15:0] peak_value;
+        reg [3:0]  status;
+
+        @(negedge ring_clk);
+        next = 1;
+        while (tick() < end_tick) begin
+            while (next < entries && (!entry_straddled[next] || cycle_before(entry_from[next]) - 1 <= ring_cycle))
+                next = next + 1;
+            straddle_data = (next < entries) ? cycle_before(entry_from[next]) : NEVER;
+            ct = tick() - play_offset;
+
+            if (straddle_data - 1 <= ring_cycle + 6) begin
+                while (ring_cycle < straddle_data - 2)
+                    @(negedge ring_clk);
+                last_data = cycle_from(entry_from[next] + STALE_PS + longint'(core_period_ps));
+                read_pair(last_data - straddle_data - 2, status_value, peak_value, status_data, peak_data);
+                if (status_data != straddle_data || peak_data != last_data)
+                    fail("bench timing: straddling pair not sent in its ring cycles");
+                check_pair(status_value, peak_value, status_data, peak_data, shown_status, shown_peak);
+                if (!(shown_status < next && shown_peak == next))
+                    fail($sformatf("selection of PEAK %04h between the STATUS read (ring cycle %0d) and the PEAK read (%0d) shows STATUS %04h, PEAK %04h",
+                                   entry_value[next], status_data, peak_data, status_value, peak_value));
+                peak_straddles = peak_straddles + 1;
+                if (write_peak && !(ct >= peak_quiet_from && ct <= peak_quiet_to))
+                    reg_write(ADDR_PEAK, ~peak_value, status);
+                next = next + 1;
+            end else if (ct >= peak_quiet_from && ct <= peak_quiet_to) begin
+                @(negedge ring_clk);
+            end else begin
+                read_pair(0, status_value, peak_value, status_data, peak_data);
+                check_pair(status_value, peak_value, status_data, peak_data, shown_status, shown_peak);
+            end
+        end
+    endtask
+
+    // Every entry after the first must have been read.
+    task automatic peak_report(input string what);
+        integer j;
+        string  delays;
+        string  kind;
+        delays = "";
+        for (j = 1; j < entries; j = j + 1) begin
+            kind = entry_straddled[j] ? "straddled, after" : "after";
+            if (entry_read[j] < 0)
+                fail($sformatf("PEAK %04h (%0s entry %0d) never read", entry_value[j], what, j));
+            else
+                delays = {delays, $sformatf(" %04h %0s %0.1f", entry_value[j], kind,
+                                            (entry_read[j] - entry_from[j]) / 10000.0)};
+        end
+        $display("PEAK %0s: %0d pairs, %0d with one value allowed, %0d straddled selections, %0d split pairs; first read in ring cycles:%0s",
+                 what, peak_pairs, peak_level, peak_straddles, peak_splits, delays);
+    endtask
+
+    // Plays the loaded case again, configured and armed in time. The
+    // replay moves by whole 128-cycle estimator blocks, which keeps
+    // every strobe, block and lag memory phase.
+    task automatic replay_case();
+        integer arm_ready;
+        configure_case();
+        checker_clear();
+        arm_ready   = tick() + 8 * (10000 / core_period_ps + 1);
+        play_offset = 0;
+        if (arm_ready > cfg_arm_tick)
+            play_offset = ((arm_ready - cfg_arm_tick) / 128 + 1) * 128;
+        play_cut      = NEVER;
+        det_to        = meta_cycles + play_offset;
+        out_to        = meta_cycles + play_offset;
+        play_on       = 1'b1;
+        check_on      = 1'b1;
+        junk_in_reset = 1'b0;
+        arm_case();
+    endtask
+
+    // Reads PEAK and STATUS until the first selection of the replay has
+    // reached the node, and returns its PEAK value. PEAK holds the
+    // value from before, settled, from the start.
+    task automatic replay_first_selection(input string what, input [15:0] earlier, output [15:0] selected);
+        if (sel_count == 0)
+            fail($sformatf("case %0s gives no selection", case_name));
+        selected = peak_word(sel_winner[0], sel_metric[0]);
+        timeline_start(earlier);
+        timeline_add(selected, core_edge_ps(sel_tick[0] + play_offset + 1), 1'b1);
+        peak_watch(sel_tick[0] + play_offset + 250, 1'b0);
+        peak_report(what);
+    endtask
+
+    // ================================================================
     // Run: a case folder, compared bit-exactly
     // ================================================================
 
@@ -881,8 +1212,18 @@
         wait_ready();
         configure_case();
         arm_case();
-        wait_tick(meta_cycles + 1);
+
+        // STATUS and PEAK through the case, ring kept quiet in the power window
+        timeline_start(16'h0000);
+        timeline_add_case();
+        if (name == "workload") begin
+            peak_quiet_from = window_start;
+            peak_quiet_to   = window_end;
+        end
+        peak_watch(meta_cycles + 1, 1'b1);
         check_counts();
+        peak_report(name);
+        read_all_config();
 
         // a case without flags gives no latency
         if (block_count > 0 && det_lines > 0) begin
@@ -1067,9 +1408,13 @@
         if (value[6:2] !== {2'd1, 3'd4})
             fail($sformatf("STATUS %04h, expected winner 4 in mode 1", value));
 
+        // With a zero input every metric is 0, so PEAK holds the winner alone.
+        expect_peak(peak_word(3'd4, 13'd0), "after the selection of H4");
+
         command_ok(OP_STOP);
         wait_ring_cycles(12);
         expect_state(2'd0);
+        expect_peak(peak_word(3'd4, 13'd0), "after a stop");
 
         // QUAL 0: H6 qualifies on its first peak
         reg_write_ok(ADDR_QUAL, 16'd0);
@@ -1078,6 +1423,7 @@
         reg_read(ADDR_STATUS, value);
         if (value[6:2] !== {2'd2, 3'd6})
             fail($sformatf("STATUS %04h, expected winner 6 in mode 2", value));
+        expect_peak(peak_word(3'd6, 13'd0), "after the selection of H6");
 
         // Threshold 1: the delay lines hold zeros by now, so every
         // metric is 0 and no bank may flag. A metric bit that is not
@@ -1090,6 +1436,7 @@
         wait_tick(tick() + 600);
         quiet_on = 1'b0;
         expect_state(2'd1);
+        expect_peak(peak_word(3'd6, 13'd0), "after an arm without a selection");
     endtask
 
     // ================================================================
@@ -1117,14 +1464,19 @@
         reg_read(ADDR_STATUS, value);
         if (value !== READY_BIT)
             fail($sformatf("STATUS %04h after reset, expected %04h", value, READY_BIT));
+        expect_peak(16'h0000, "before any selection");
         read_all_config();
 
         // unknown addresses read as zero with status 2
-        reg_read(8'h04, value);
+        reg_read(8'h05, value);
+        reg_read(8'h07, value);
+        reg_read(8'h08, value);
+        reg_read(8'h0C, value);
         reg_read(8'h0F, value);
         reg_read(8'h17, value);
         reg_read(8'h20, value);
         reg_read(8'h80, value);
+        reg_read(8'h84, value);
         reg_read(8'hFF, value);
 
         // write and read back, with the unused bits dropped
@@ -1147,10 +1499,12 @@
         // read-only and unknown addresses refuse writes with status 2
         reg_write(ADDR_ID, 16'h1234, status);
         reg_write(ADDR_STATUS, 16'hFFFF, status);
-        reg_write(8'h04, 16'h5555, status);
+        reg_write(ADDR_PEAK, 16'h5555, status);
+        reg_write(ADDR_PEAK, 16'hFFFF, status);
         reg_write(8'h17, 16'h0001, status);
         reg_write(8'hFF, 16'hFFFF, status);
         read_all_config();
+        expect_peak(16'h0000, "after writes to it");
 
         // op codes 4 to 15 are bad requests and change nothing
         for (op = 4; op < 16; op = op + 1) begin
@@ -1233,6 +1587,7 @@
         wait_ring_cycles(12);
         expect_state(2'd0);
         read_all_config();
+        expect_peak(16'h0000, "after arm and stop without a selection");
     endtask
 
     // ================================================================
@@ -1245,7 +1600,7 @@
         integer    head_cycle;
 
         play_case_start("fullscale");
-        watchdog_ns = 60000;
+        watchdog_ns = 100000;
         start_up();
         wait_ready();
         configure_case();
@@ -1333,6 +1688,74 @@
         expect_state(2'd0);
         read_all_config();
         core_idle = 1'b0;
+
+        peak_ring_reset();
+    endtask
+
+    // PEAK over a third ring reset, cutting a PEAK read, after the
+    // selection of H6 in a replay of the case. PEAK reads 0000 in the
+    // first cycle after the release and until the first transfer, then
+    // the core's value, which the stop of the reload leaves as it is.
+    task automatic peak_ring_reset();
+        reg [15:0] selected;
+        reg [15:0] earlier;
+        reg [15:0] head;
+        integer    head_cycle;
+
+        // The first play may have selected H6 before the reload stopped it.
+        reg_read(ADDR_PEAK, earlier);
+        if (earlier !== 16'h0000 && earlier !== peak_word(sel_winner[0], sel_metric[0]))
+            fail($sformatf("PEAK %04h after the first play, expected 0000 or %04h",
+                           earlier, peak_word(sel_winner[0], sel_metric[0])));
+        replay_case();
+        replay_first_selection("before the ring reset", earlier, selected);
+
+        head = header(1'b0, 3'd0, OP_READ, ADDR_PEAK);
+        ring_put(1'b1, head);
+        head_cycle = ring_cycle;
+        @(negedge ring_clk);
+        ring_reset_assert();
+        ring_in_valid = 1'b0;
+        ring_in_data  = idle_word();
+        det_to = tick();
+        out_to = tick();
+        ring_put(1'b1, head);
+        ring_put(1'b1, 16'h0000);
+        ring_put(1'b0, 16'd0);
+        @(negedge ring_clk);
+        ring_reset_release();
+        ring_in_valid = 1'b0;
+        ring_in_data  = idle_word();
+        ring_put(1'b0, 16'd0);
+        ring_put(1'b1, head);
+        if (ring_cycle != ring_base)
+            fail("bench timing: PEAK read is not in the first cycle after release");
+        ring_put(1'b1, 16'h0000);
+        ring_put(1'b0, 16'd0);
+        shadow_defaults();
+        ring_wait_logged(ring_base + 2);
+
+        if (ring_got_valid[(head_cycle + 1) % RING_LOG] !== 1'b1 ||
+            ring_got_word[(head_cycle + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_PEAK))
+            fail($sformatf("PEAK header before the reset answered %04h", ring_got_word[(head_cycle + 1) % RING_LOG]));
+        if (ring_got_word[(ring_base + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_PEAK) ||
+            ring_got_word[(ring_base + 2) % RING_LOG] !== 16'h0000)
+            fail($sformatf("PEAK read in the first cycle after the ring reset answered %04h %04h, expected the reset value 0000",
+                           ring_got_word[(ring_base + 1) % RING_LOG], ring_got_word[(ring_base + 2) % RING_LOG]));
+
+        timeline_start(16'h0000);
+        timeline_add(selected, data_edge_ps(ring_base), 1'b0);
+        ready_entry = 1;
+        peak_watch(tick() + 700, 1'b0);
+        peak_report("over the ring reset");
+        if (ready_entry >= 0)
+            fail("STATUS never showed the core ready after the ring reset");
+
+        wait_ready();
+        wait_ring_cycles(16);
+        expect_state(2'd0);
+        expect_peak(selected, "after the stop of the reload");
+        read_all_config();
     endtask
 
     // ================================================================
@@ -1484,8 +1907,16 @@
         junk_in_reset = 1'b0;
         arm_case();
         read_all_config();
-        wait_tick(meta_cycles + play_offset + 1);
+
+        // The hold after the reset is long over, so PEAK reads 0000 until
+        // the replay selects.
+        if (ring_fall_ps() - STALE_PS - longint'(core_period_ps) < core_edge_ps(48) + 30000)
+            fail("bench timing: replay reads start within the status hold");
+        timeline_start(16'h0000);
+        timeline_add_case();
+        peak_watch(meta_cycles + play_offset + 1, 1'b0);
         check_counts();
+        peak_report("replay after the core reset");
     endtask
 
     // ================================================================
@@ -1510,7 +1941,7 @@
         longint    limit_ps;
         longint    data_ps;
 
-        watchdog_ns = 20000;
+        watchdog_ns = 60000;
         start_up();
         wait_ready();
         for (h = 0; h < 7; h = h + 1)
@@ -1530,6 +1961,7 @@
         reg_read(ADDR_STATUS, settled);
         if (settled[6:2] === 5'd0)
             fail($sformatf("STATUS %04h after the selection shows no winner or mode", settled));
+        expect_peak(peak_word(settled[4:2], 13'd0), "after a selection with a zero input");
 
         // core reset of 64 cycles
         @(negedge core_clk);
@@ -1566,6 +1998,97 @@
         reg_read(ADDR_STATUS, value);
         if (value[6:0] !== 7'd0)
             fail($sformatf("STATUS %04h after the core reset, expected no winner or mode", value));
+        expect_peak(16'h0000, "after the core reset");
+
+        peak_hold();
+    endtask
+
+    // PEAK over a second core reset, after the selection of H6 in the
+    // full-scale case: read during the reset, with the header at the
+    // first ring edge after core edge R, and with the data word at the
+    // last edge of the hold, all showing the value from before the
+    // reset, then 0000.
+    task automatic peak_hold();
+        reg [15:0] selected;
+        reg [15:0] head;
+        reg [15:0] head_out;
+        reg [15:0] value;
+        reg [15:0] status_value;
+        reg [15:0] peak_value;
+        reg [3:0]  status;
+        integer    head_cycle [0:1];
+        integer    data_cycle [0:1];
+        integer    status_data;
+        integer    peak_data;
+        integer    last;
+        integer    k;
+        longint    reset_ps;
+        longint    limit_ps;
+        string     when;
+
+        load_case("fullscale");
+        replay_case();
+        replay_first_selection("before the core reset", 16'h0000, selected);
+
+        check_on = 1'b0;
+        play_on  = 1'b0;
+        head = header(1'b0, 3'd0, OP_READ, ADDR_PEAK);
+        @(negedge core_clk);
+        core_reset_assert();
+        reset_ps = core_fall_ps();
+        ring_send(head, 16'h0000, 0, head_cycle[0], data_cycle[0]);
+        ring_put(1'b0, 16'd0);
+        while (core_fall_ps() < reset_ps + 64 * longint'(core_period_ps))
+            @(negedge core_clk);
+        ring_put(1'b1, head);
+        head_cycle[1] = ring_cycle;
+        @(negedge core_clk);
+        core_reset_release();
+        ring_put(1'b1, 16'h0000);
+        data_cycle[1] = ring_cycle;
+        ring_put(1'b0, 16'd0);
+        if (data_edge_ps(data_cycle[0]) <= reset_ps + 4 * core_period_ps || data_edge_ps(data_cycle[0]) >= tick0_ps)
+            fail("bench timing: PEAK data word not within the core reset");
+        if (data_edge_ps(head_cycle[1]) <= tick0_ps || data_edge_ps(head_cycle[1] - 1) >= tick0_ps)
+            fail("bench timing: PEAK header not at the first ring edge after core edge R");
+
+        limit_ps = core_edge_ps(48) + 30000;
+        last = cycle_before(limit_ps + 1);
+        if (ring_cycle > last - 4)
+            fail("bench timing: STATUS and PEAK reads cannot reach the last edge of the hold");
+        while (ring_cycle < last - 4)
+            @(negedge ring_clk);
+        read_pair(0, status_value, peak_value, status_data, peak_data);
+        if (peak_data != last)
+            fail("bench timing: PEAK data word not at the last edge of the hold");
+        core_idle = 1'b1;
+
+        for (k = 0; k < 2; k = k + 1) begin
+            ring_response(head_cycle[k], data_cycle[k], head_out, value);
+            check_response(head, 16'h0000, head_out, value, status);
+            when = "in the first ring cycle after core edge R";
+            if (k == 0)
+                when = "during the core reset";
+            if (status !== ST_DONE || value !== selected)
+                fail($sformatf("PEAK read %0s gave status %0d value %04h, before the reset %04h",
+                               when, status, value, selected));
+        end
+        if (peak_value !== selected || status_value[6:2] !== status_fields(selected))
+            fail($sformatf("STATUS %04h and PEAK %04h within 3 ring cycles of core edge R + 48, before the reset PEAK %04h",
+                           status_value, peak_value, selected));
+        $display("PEAK hold: %04h during the reset, after edge R and at the last edge of the hold, %0d ps after core edge R + 48",
+                 peak_value, data_edge_ps(peak_data) - tick0_ps - 48 * longint'(core_period_ps));
+
+        // then 0000 from the first transfer after the hold
+        timeline_start(selected);
+        timeline_add(16'h0000, limit_ps, 1'b0);
+        peak_watch(tick() + 400, 1'b0);
+        peak_report("over the core reset");
+        wait_ready();
+        wait_ring_cycles(16);
+        expect_state(2'd0);
+        expect_peak(16'h0000, "after the core reset");
+        core_idle = 1'b0;
     endtask
 
     // ================================================================
diff -ruN a/tests/cases/fullscale/peak.txt b/tests/cases/fullscale/peak.txt
--- a/tests/cases/fullscale/peak.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/fullscale/peak.txt	2026-12-22 01:27:53.763394816 +0000
@@ -0,0 +1,3 @@
+selections 2
+1418 6 3504
+3018 1 388
diff -ruN a/tests/cases/gaps/peak.txt b/tests/cases/gaps/peak.txt
--- a/tests/cases/gaps/peak.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/gaps/peak.txt	2026-12-22 01:27:53.422626453 +0000
@@ -0,0 +1,8 @@
+selections 7
+1426 0 517
+2826 1 600
+4222 2 612
+5618 3 406
+7009 4 707
+8407 5 1257
+9800 6 3122
diff -ruN a/tests/cases/lost/peak.txt b/tests/cases/lost/peak.txt
--- a/tests/cases/lost/peak.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/lost/peak.txt	2026-12-22 01:27:54.483020046 +0000
@@ -0,0 +1,6 @@
+selections 5
+1421 4 1331
+4438 2 543
+6021 6 2154
+9042 2 386
+10630 0 233
diff -ruN a/tests/cases/offsets/peak.txt b/tests/cases/offsets/peak.txt
--- a/tests/cases/offsets/peak.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/offsets/peak.txt	2026-12-22 01:27:55.302265171 +0000
@@ -0,0 +1,9 @@
+selections 8
+1418 6 1057
+2826 1 179
+4215 5 445
+5632 6 1181
+7038 3 162
+8429 4 451
+9834 1 188
+11230 1 208
diff -ruN a/tests/cases/thresh_max/peak.txt b/tests/cases/thresh_max/peak.txt
--- a/tests/cases/thresh_max/peak.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/thresh_max/peak.txt	2026-12-22 01:27:53.623862114 +0000
@@ -0,0 +1 @@
+selections 0
diff -ruN a/tests/cases/workload/peak.txt b/tests/cases/workload/peak.txt
--- a/tests/cases/workload/peak.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/workload/peak.txt	2026-12-22 01:27:52.900648628 +0000
@@ -0,0 +1,8 @@
+selections 7
+1426 0 535
+4778 1 522
+8126 2 564
+11474 3 358
+14817 4 796
+18167 5 1178
+21512 6 2537
diff -ruN a/tests/channels2/channels2_tb.sv b/tests/channels2/channels2_tb.sv
--- a/tests/channels2/channels2_tb.sv	2026-12-22 00:51:02.884831443 +0000
+++ b/tests/channels2/channels2_tb.sv	2026-12-22 01:27:32.159428500 +0000
@@ -17,6 +17,7 @@
     localparam integer AMPLITUDE  = 90;
 
     localparam [7:0] ADDR_STATUS = 8'h01;
+    localparam [7:0] ADDR_PEAK   = 8'h04;
     localparam [7:0] ADDR_THRESH = 8'h10;
 
     localparam [3:0] OP_READ  = 4'd0;
@@ -25,6 +26,7 @@
 
     localparam [3:0] ST_DONE    = 4'd0;
     localparam [3:0] ST_REFUSED = 4'd1;
+    localparam [3:0] ST_BAD     = 4'd2;
 
     // ================================================================
     // Design under test
@@ -269,6 +271,19 @@
             fail("core never reported ready");
     endtask
 
+    // PEAK and STATUS, settled, with the winner fields agreeing
+    task automatic expect_peak(input [15:0] expected, input string when);
+        reg [3:0]  status;
+        reg [15:0] peak;
+        reg [15:0] state;
+        ring_request(OP_READ, ADDR_PEAK, 16'd0, status, peak);
+        if (status !== ST_DONE || peak !== expected)
+            fail($sformatf("PEAK read %0s gave status %0d value %04h, expected %04h", when, status, peak, expected));
+        ring_request(OP_READ, ADDR_STATUS, 16'd0, status, state);
+        if (state[4:2] !== peak[15:13] || state[6:5] !== ((peak[15:13] == 3'd2) ? 2'd1 : 2'd0))
+            fail($sformatf("STATUS %04h with PEAK %04h %0s", state, peak, when));
+    endtask
+
     // ================================================================
     // Checks
     // ================================================================
@@ -381,6 +396,10 @@
     integer worst_latency;
     integer freq_signed;
     integer cef_sample;
+    integer n;
+    integer metric;
+    reg [3:0]  status;
+    reg [15:0] value;
     reg [15:0] expect_time;
 
     initial begin
@@ -409,6 +428,11 @@
 
         // Configuration and arm
         wait_core_ready();
+        expect_peak(16'h0000, "before any selection");
+        ring_request(OP_WRITE, ADDR_PEAK, 16'hFFFF, status, value);
+        if (status !== ST_BAD || value !== 16'hFFFF)
+            fail($sformatf("write to PEAK gave status %0d, data word %04h", status, value));
+        expect_peak(16'h0000, "after a write to it");
         ring_command(OP_WRITE, ADDR_THRESH + 8'd0, 16'h1FFF);
         ring_command(OP_WRITE, ADDR_THRESH + 8'd1, 16'h1FFF);
         ring_command(OP_WRITE, ADDR_THRESH + 8'd2, 16'h0200);
@@ -461,6 +485,13 @@
                 fail($sformatf("frequency word %06h without a carrier offset", desc_freq));
         end
 
+        // The third Ga block qualifies H2. With 3-bit samples of 3 for a
+        // chip of +1 and -4 for -1, its metric is 3 or 4 for each chip.
+        metric = 0;
+        for (n = 0; n < LENGTH; n = n + 1)
+            metric = metric + ((golay_a[n] > 0) ? 3 : 4);
+        expect_peak({3'd2, metric[12:0]}, "after the selection of H2");
+
         // Output words
         $display("%0d output words from tick %0d to %0d", out_count, out_first_tick, out_last_tick);
         if (out_first_tick < 0 || desc_tick < 0 || (desc_tick - out_first_tick) / 2 < 2 * LENGTH / 5)
