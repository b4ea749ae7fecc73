diff -ruN a/tb/golay_sync_tb.sv b/tb/golay_sync_tb.sv
--- a/tb/golay_sync_tb.sv	2026-12-23 04:51:29.710793441 +0000
+++ b/tb/golay_sync_tb.sv	2026-12-23 04:51:29.713829555 +0000
@@ -340,6 +340,65 @@
     end
 
     // ================================================================
+    // Refused flag
+    // ================================================================
+
+    // STATUS[9] is followed from the words on ring_in and this node's
+    // responses on ring_out. A response with status 1 sets it, and the
+    // data word of each STATUS read executed here must return it, then
+    // clears it. A ring reset clears it with the framing.
+    bit        refused_model   = 1'b0;
+    bit        framing_data    = 1'b0;
+    bit        word_pending    = 1'b0;
+    bit        word_header     = 1'b0;
+    reg [15:0] word_value      = 16'd0;
+    reg [15:0] framed_header   = 16'd0;
+    integer    refused_reads   = 0;
+    integer    refused_ones    = 0;
+    integer    refused_sets    = 0;
+
+    function automatic bit executed_here(input [15:0] head);
+        return head[15] == 1'b0 && head[14:12] == 3'd0;
+    endfunction
+
+    always @(posedge ring_clk) begin : refused_monitor
+        integer c;
+        c = ring_cycle;
+
+        // response to the word of the previous cycle
+        if (word_pending && ring_out_valid === 1'b1) begin
+            if (word_header && executed_here(word_value) && ring_out_data[11:8] == ST_REFUSED) begin
+                refused_model = 1'b1;
+                refused_sets  = refused_sets + 1;
+            end
+            if (!word_header && executed_here(framed_header) && framed_header[11:8] == OP_READ &&
+                framed_header[7:0] == ADDR_STATUS) begin
+                if (ring_out_data[9] !== refused_model)
+                    fail($sformatf("STATUS %04h with its data word in ring cycle %0d, refused flag expected %b",
+                                   ring_out_data, c - 1, refused_model));
+                refused_reads = refused_reads + 1;
+                if (ring_out_data[9] === 1'b1)
+                    refused_ones = refused_ones + 1;
+                refused_model = 1'b0;
+            end
+        end
+
+        // word sampled now
+        word_pending = 1'b0;
+        if (c >= ring_drop_from && c <= ring_drop_to) begin
+            framing_data  = 1'b0;
+            refused_model = 1'b0;
+        end else if (ring_in_valid === 1'b1) begin
+            word_pending = 1'b1;
+            word_header  = !framing_data;
+            word_value   = ring_in_data;
+            if (word_header)
+                framed_header = ring_in_data;
+            framing_data = !framing_data;
+        end
+    end
+
+    // ================================================================
     // Ring requests
     // ================================================================
 
@@ -533,6 +592,13 @@
             fail($sformatf("STATUS %04h, expected state %0d with the core ready", value, state));
     endtask
 
+    task automatic expect_refused(input bit expected, input string when);
+        reg [15:0] value;
+        reg_read(ADDR_STATUS, value);
+        if (value[9] !== expected)
+            fail($sformatf("STATUS %04h %0s, refused flag expected %b", value, when, expected));
+    endtask
+
     // PEAK once settled, and the winner and mode of STATUS with it
     task automatic expect_peak(input [15:0] expected, input string when);
         reg [15:0] value;
@@ -550,7 +616,7 @@
     // ================================================================
 
     // The cases are read from the patched copy of the sources.
-    localparam string CASE_ROOT = "build/eco1/src/tests/cases/";
+    localparam string CASE_ROOT = "build/eco3/src/tests/cases/";
 
     reg [83:0] afe_mem  [0:MAX_TICKS-1];
     reg [79:0] dm_mem   [0:MAX_WORDS-1];
@@ -751,6 +817,53 @@
     endtask
 
     // ================================================================
+    // Single samples
+    // ================================================================
+
+    // One sample of 3 on lane 0 of a word of zeros, driven in the cycle
+    // with a listed tick. Its lane is the first to hold it, so H6 hits at
+    // lane 0 on each of the 103 words that its 512 samples reach.
+    localparam [79:0] PULSE_WORD = 80'h30;
+    localparam integer MAX_PULSES = 16;
+
+    // Two full-scale samples on lanes 0 and 1, which H4 hits on
+    localparam [79:0] PAIR_PULSE_WORD = 80'h007F_007F;
+
+    integer    pulse_tick [0:MAX_PULSES-1];
+    reg [79:0] pulse_data [0:MAX_PULSES-1];
+    integer    pulse_count = 0;
+
+    function automatic bit pulse_due(input integer t);
+        integer k;
+        for (k = 0; k < pulse_count; k = k + 1)
+            if (pulse_tick[k] == t)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    function automatic [79:0] pulse_word(input integer t);
+        integer k;
+        for (k = 0; k < pulse_count; k = k + 1)
+            if (pulse_tick[k] == t)
+                return pulse_data[k];
+        return 80'd0;
+    endfunction
+
+    task automatic pulse_add_word(input integer t, input [79:0] word);
+        if (pulse_count >= MAX_PULSES)
+            $fatal(1, "BENCH FAIL too many single samples listed");
+        if (t <= tick())
+            fail($sformatf("bench timing: single sample for tick %0d listed at tick %0d", t, tick()));
+        pulse_tick[pulse_count] = t;
+        pulse_data[pulse_count] = word;
+        pulse_count = pulse_count + 1;
+    endtask
+
+    task automatic pulse_add(input integer t);
+        pulse_add_word(t, PULSE_WORD);
+    endtask
+
+    // ================================================================
     // Case player and checker
     // ================================================================
 
@@ -763,6 +876,9 @@
     bit     play_on        = 1'b0;
     integer play_offset    = 0;
     integer play_cut       = NEVER;
+    integer splice_from    = NEVER;
+    integer splice_to      = -1;
+    integer splice_shift   = 0;
     bit     junk_in_reset  = 1'b0;
     bit     check_on       = 1'b0;
     integer det_to         = -1;
@@ -799,6 +915,12 @@
         if (play_on && t >= 0 && ct >= 0 && ct < afe_lines && ct < play_cut) begin
             afe_valid = afe_mem[ct][80];
             afe_data  = afe_mem[ct][79:0];
+        end else if (play_on && t >= 0 && ct - splice_shift >= splice_from && ct - splice_shift <= splice_to) begin
+            afe_valid = afe_mem[ct - splice_shift][80];
+            afe_data  = afe_mem[ct - splice_shift][79:0];
+        end else if (pulse_due(t)) begin
+            afe_valid = 1'b1;
+            afe_data  = pulse_word(t);
         end else if (junk_in_reset && (core_rst_n === 1'b0 || t <= 0)) begin
             afe_valid = 1'b1;
             afe_data  = junk_word(core_cycle);
@@ -1261,13 +1383,18 @@
     // Output valid history for the window ends
     // ================================================================
 
-    reg valid_seen [0:MAX_TICKS-1];
+    reg       valid_seen [0:MAX_TICKS-1];
+    reg [6:0] det_history  [0:MAX_TICKS-1];
+    reg       desc_history [0:MAX_TICKS-1];
 
     always @(negedge core_clk) begin : valid_history
         integer t;
         t = tick();
-        if (t >= 0 && t < MAX_TICKS)
-            valid_seen[t] = dm_valid;
+        if (t >= 0 && t < MAX_TICKS) begin
+            valid_seen[t]   = dm_valid;
+            det_history[t]  = dm_det;
+            desc_history[t] = dm_desc_valid;
+        end
     end
 
     // ends of the output run nearest to a tick
@@ -1298,6 +1425,449 @@
     endfunction
 
     // ================================================================
+    // Run: lost, the loss count
+    // ================================================================
+
+    localparam integer LOSS_CYCLES = 2048;
+
+    function automatic integer output_step(input [2:0] winner);
+        return (winner == 3'd6) ? 1 : (winner >= 3'd4) ? 2 : 4;
+    endfunction
+
+    // tick of dm_valid on the winner's word phase
+    function automatic integer output_phase(input [2:0] winner);
+        return (winner == 3'd6) ? 0 : (winner >= 3'd4) ? 1 : 2;
+    endfunction
+
+    // Each selection of the case that sends no descriptor ends in a
+    // loss. The count restarts after the selection and after each
+    // flagged peak of the winner, whose accepted peak is in the cycle
+    // before its flag, and the loss comes in the cycle in which it
+    // reads 2,047. The last word of the winner leaves 5 cycles later,
+    // or on the last word phase before that.
+    task automatic check_case_losses();
+        integer k;
+        integer s;
+        integer w;
+        integer limit;
+        integer t;
+        integer loss;
+        integer expected;
+        integer last;
+        integer decided;
+        integer losses;
+
+        losses = 0;
+        for (k = 0; k < sel_count; k = k + 1) begin
+            s = sel_tick[k] + play_offset;
+            w = sel_winner[k];
+            limit = (k + 1 < sel_count) ? sel_tick[k + 1] + play_offset : meta_cycles + play_offset;
+            decided = 0;
+            for (t = s + 1; t < limit; t = t + 1)
+                if (desc_history[t] === 1'b1)
+                    decided = 1;
+            if (decided == 0) begin
+                loss = s + LOSS_CYCLES;
+                for (t = s + 1; t < limit && t - 1 <= loss; t = t + 1)
+                    if (det_history[t][w] === 1'b1)
+                        loss = t - 1 + LOSS_CYCLES;
+                expected = loss + 5;
+                while ((expected - output_phase(w[2:0])) % output_step(w[2:0]) != 0)
+                    expected = expected - 1;
+                last = -1;
+                for (t = s; t < limit; t = t + 1)
+                    if (valid_seen[t] === 1'b1)
+                        last = t;
+                if (last != expected)
+                    fail($sformatf("H%0d selected at case tick %0d sent its last word at %0d, a loss at %0d gives %0d",
+                                   w, s - play_offset, last - play_offset, loss - play_offset, expected - play_offset));
+                $display("loss of H%0d selected at case tick %0d: loss cycle %0d, last word at %0d",
+                         w, s - play_offset, loss - play_offset, last - play_offset);
+                losses = losses + 1;
+            end
+        end
+        if (losses == 0)
+            fail("the case gives no loss");
+    endtask
+
+    // An accepted H6 peak in a given cycle, from a single sample driven
+    // 10 cycles before it. Its flag follows one cycle after the peak.
+    task automatic peak_at(input integer accept_cycle);
+        pulse_add(accept_cycle - 10);
+    endtask
+
+    function automatic bit h6_flag(input integer t);
+        return det_history[t][6] === 1'b1;
+    endfunction
+
+    // First flag of a single sample, one cycle after its accepted peak
+    task automatic check_peak_flag(input integer accept_cycle, input string what);
+        wait_tick(accept_cycle + 2);
+        if (!h6_flag(accept_cycle + 1) || h6_flag(accept_cycle))
+            fail($sformatf("H6 flags %b %b at ticks %0d and %0d, the peak %0s must be accepted in the first",
+                           det_history[accept_cycle][6], det_history[accept_cycle + 1][6],
+                           accept_cycle, accept_cycle + 1, what));
+    endtask
+
+    // H6 output of a selection: a word in every cycle from 27 cycles
+    // after the selection through 5 cycles after the cycle that ends
+    // it, and none from then up to quiet_to. A selection within 5 cycles
+    // of a loss is checked from its first word.
+    task automatic check_h6_run(input integer selection, input integer end_cycle, input integer quiet_to,
+                                input string what);
+        integer t;
+        integer first;
+        integer last;
+        bit     expected;
+        wait_tick(quiet_to + 1);
+        first = selection + 27;
+        last  = end_cycle + 5;
+        for (t = (valid_seen[selection] === 1'b1) ? first : selection; t <= quiet_to; t = t + 1) begin
+            expected = (t >= first && t <= last);
+            if (valid_seen[t] !== expected) begin
+                fail($sformatf("dm_valid %b at tick %0d, %0s: selection at %0d, output expected from %0d to %0d",
+                               valid_seen[t], t, what, selection, first, last));
+                break;
+            end
+        end
+    endtask
+
+    function automatic integer last_valid(input integer from_tick, input integer to_tick);
+        integer t;
+        last_valid = -1;
+        for (t = from_tick; t <= to_tick; t = t + 1)
+            if (valid_seen[t] === 1'b1)
+                last_valid = t;
+    endfunction
+
+    // Sends an arm or stop with its header in a given ring cycle.
+    task automatic command_at(input [3:0] op, input integer head_cycle);
+        reg [15:0] head_out;
+        reg [15:0] data_out;
+        if (ring_cycle >= head_cycle)
+            fail($sformatf("bench timing: command for ring cycle %0d at ring cycle %0d", head_cycle, ring_cycle));
+        while (ring_cycle < head_cycle - 1)
+            @(negedge ring_clk);
+        ring_packet(header(1'b0, 3'd0, op, 8'h00), 16'h0000, 0, head_out, data_out);
+        if (head_out !== header(1'b1, 3'd0, ST_DONE, 8'h00))
+            fail($sformatf("command %0d answered %04h", op, head_out));
+    endtask
+
+    // Core cycle of a command sent in ring cycle head_cycle while H6
+    // runs after the selection in cycle selection. Its output stops
+    // with the word that reached the derotator in that cycle.
+    task automatic command_cycle(input [3:0] op, input integer selection, input integer head_cycle,
+                                 output integer core_cycle_taken);
+        integer last;
+        command_at(op, head_cycle);
+        wait_tick(tick() + 61);
+        last = last_valid(selection + 27, tick() - 1);
+        core_cycle_taken = last - 5;
+        if (last < 0 || core_cycle_taken - selection > LOSS_CYCLES - 100)
+            fail($sformatf("command %0d did not stop the output of the selection at tick %0d", op, selection));
+    endtask
+
+    task automatic run_loss_rules();
+        check_case_losses();
+        watchdog_ns = watchdog_ns + 60000;
+        loss_rules();
+    endtask
+
+    task automatic loss_rules();
+        integer h;
+        integer s;
+        integer a1;
+        integer a2;
+        integer a3;
+        integer loss;
+        integer head;
+        integer taken;
+        integer taken_later;
+        integer m;
+        integer t;
+        integer first_flag;
+        reg [3:0] status;
+
+        // H6 is the only bank that can hit, and one peak selects it.
+        play_on  = 1'b0;
+        check_on = 1'b0;
+        pulse_count = 0;
+        reg_write_ok(ADDR_QUAL, 16'd0);
+        for (h = 0; h < 6; h = h + 1)
+            reg_write_ok(thresh_addr(h), 16'h1FFF);
+        reg_write_ok(thresh_addr(6), 16'd2);
+        command_ok(OP_ARM);
+        wait_tick(tick() + 200);
+
+        // silence after the selection
+        s = tick() + 40;
+        peak_at(s - 1);
+        wait_tick(s + LOSS_CYCLES + 60);
+        check_peak_flag(s - 1, "that selects");
+        check_h6_run(s, s + LOSS_CYCLES, s + LOSS_CYCLES + 60, "no peak after the selection");
+
+        // peaks 1,024 and 2,047 cycles after the last, and one in the loss cycle
+        s  = tick() + 40;
+        a1 = s + 1024;
+        a2 = a1 + LOSS_CYCLES - 1;
+        a3 = a2 + LOSS_CYCLES;
+        peak_at(s - 1);
+        peak_at(a1);
+        peak_at(a2);
+        peak_at(a3);
+        wait_tick(a3 + LOSS_CYCLES + 60);
+        check_peak_flag(a1, "1,024 cycles after the selection");
+        check_peak_flag(a2, "2,047 cycles after the last");
+        check_peak_flag(a3, "in the loss cycle");
+        check_h6_run(s, a3 + LOSS_CYCLES, a3 + LOSS_CYCLES + 60, "peaks 1,024, 2,047 and 2,048 cycles apart");
+
+        // A peak one cycle after the loss cycle comes in SEARCH and
+        // selects H6 again.
+        s  = tick() + 40;
+        a1 = s + LOSS_CYCLES + 1;
+        peak_at(s - 1);
+        peak_at(a1);
+        wait_tick(a1 + 1 + LOSS_CYCLES + 60);
+        check_peak_flag(a1, "after the loss cycle");
+        check_h6_run(s, s + LOSS_CYCLES, a1 + 1 + 26, "peak in the cycle after the loss cycle");
+        check_h6_run(a1 + 1, a1 + 1 + LOSS_CYCLES, a1 + 1 + LOSS_CYCLES + 60, "selection after the loss");
+
+        // arm in the loss cycle
+        loss_command(OP_ARM);
+
+        // stop in the loss cycle
+        loss_command(OP_STOP);
+        command_ok(OP_ARM);
+        wait_tick(tick() + 200);
+
+        // Core reset with the count past 1,023, long enough for the node
+        // to see it, then arms until the first is taken after the reload.
+        // The next selection is lost 2,048 cycles after it.
+        s = tick() + 40;
+        peak_at(s - 1);
+        wait_tick(s + 1500);
+        @(negedge core_clk);
+        core_reset_assert();
+        repeat (64) @(negedge core_clk);
+        core_reset_release();
+        pulse_count = 0;
+        status = ST_REFUSED;
+        for (h = 0; h < 100 && status !== ST_DONE; h = h + 1)
+            command(OP_ARM, status);
+        if (status !== ST_DONE)
+            fail("no arm taken after the core reset");
+        $display("loss count over a core reset: arm taken after %0d refusals, at tick %0d", h - 1, tick());
+        wait_tick(tick() + 200);
+        s = tick() + 40;
+        peak_at(s - 1);
+        wait_tick(s + LOSS_CYCLES + 60);
+        check_peak_flag(s - 1, "after the core reset");
+        check_h6_run(s, s + LOSS_CYCLES, s + LOSS_CYCLES + 60, "first selection after a core reset");
+
+        // selection after another winner
+        selection_after_other_winner();
+    endtask
+
+    // H4 is selected by a pair pulse and stopped once its count is past
+    // 1,023, then a single sample selects H6. The winner is still H4 in
+    // the selection cycle and has no peak there, so only the selection
+    // clears the count, and H6 is lost 2,048 cycles after it.
+    task automatic selection_after_other_winner();
+        integer    s;
+        integer    t;
+        integer    stop_tick;
+        integer    last_flag;
+        reg [15:0] value;
+
+        // H4 selected and stopped
+        reg_write_ok(thresh_addr(6), 16'h1FFF);
+        reg_write_ok(thresh_addr(4), 16'd2);
+        command_ok(OP_ARM);
+        wait_tick(tick() + 200);
+        s = tick() + 40;
+        pulse_add_word(s - 10, PAIR_PULSE_WORD);
+        wait_tick(s + 1800);
+        reg_read(ADDR_STATUS, value);
+        if (value[6:0] !== {winner_mode(3'd4), 3'd4, 2'd2})
+            fail($sformatf("STATUS %04h 1,800 cycles after the pair pulse, H4 must still be selected", value));
+        stop_tick = tick();
+        last_flag = -1;
+        for (t = s - 10; t < stop_tick; t = t + 1)
+            if (det_history[t][4] === 1'b1)
+                last_flag = t;
+        if (last_flag < 0 || stop_tick - last_flag < 1024)
+            fail($sformatf("last H4 flag at tick %0d, the count must be past 1,023 at the stop after tick %0d",
+                           last_flag, stop_tick));
+        command_ok(OP_STOP);
+
+        // H6 selected with no peak of H4
+        reg_write_ok(thresh_addr(4), 16'h1FFF);
+        reg_write_ok(thresh_addr(6), 16'd2);
+        command_ok(OP_ARM);
+        wait_tick(tick() + 200);
+        s = tick() + 40;
+        peak_at(s - 1);
+        wait_tick(s + LOSS_CYCLES + 60);
+        check_peak_flag(s - 1, "that selects H6 after H4");
+        check_h6_run(s, s + LOSS_CYCLES, s + LOSS_CYCLES + 60, "H6 selected after H4 whose count passed 1,023");
+        $display("H6 selected at tick %0d after H4, whose count was %0d or more at the stop: last word at %0d",
+                 s, stop_tick - last_flag, last_valid(s, s + LOSS_CYCLES + 60));
+    endtask
+
+    // ================================================================
+    // Run: fullscale, a decision in the loss cycle
+    // ================================================================
+
+    // H6 decides on the Gb peak of the block after its inverted Ga
+    // block, whose peak is the last accepted. The replay plays the case
+    // up to the end of the inverted block, then zeros, and the Gb block
+    // alone, moved so that its decision falls in the cycle in which the
+    // count reads 2,047, or one cycle later. The decision keeps the
+    // winner and sends a descriptor, and one cycle later the winner is
+    // lost and no descriptor follows.
+    integer first_desc_tick;
+
+    task automatic decision_at_loss(input integer late);
+        integer b;
+        integer inverted_last;
+        integer peak;
+        integer decision;
+        integer arm_ready;
+        integer t;
+        integer expected;
+        integer seen;
+
+        inverted_last = -1;
+        for (b = 0; b < block_count; b = b + 1)
+            if (block_hyp[b] == 6 && block_last[b] < first_desc_tick)
+                inverted_last = block_last[b];
+        peak = -1;
+        for (t = 0; t < first_desc_tick; t = t + 1)
+            if (det_exp[t][6] === 1'b1)
+                peak = t - 1;
+        decision = first_desc_tick - 1;
+        if (inverted_last < 0 || peak < 0)
+            fail("the case gives no inverted H6 block before its descriptor");
+
+        configure_case();
+        checker_clear();
+        arm_ready   = tick() + 8 * (10000 / core_period_ps + 1);
+        play_offset = 0;
+        if (arm_ready > cfg_arm_tick)
+            play_offset = ((arm_ready - cfg_arm_tick) / 128 + 1) * 128;
+        play_cut     = inverted_last + 1;
+        splice_from  = inverted_last;
+        splice_to    = decision - 5;
+        splice_shift = peak + LOSS_CYCLES + late - decision;
+        check_on     = 1'b0;
+        play_on      = 1'b1;
+        arm_case();
+
+        expected = peak + LOSS_CYCLES + late + 1 + play_offset;
+        wait_tick(expected + 200);
+        play_on      = 1'b0;
+        splice_from  = NEVER;
+        splice_to    = -1;
+
+        if (!h6_flag(peak + 1 + play_offset))
+            fail($sformatf("no H6 flag of the inverted block at case tick %0d", peak + 1));
+        for (t = peak + 2 + play_offset; t < expected; t = t + 1)
+            if (h6_flag(t))
+                fail($sformatf("H6 flag at case tick %0d between the inverted block and the moved Gb block",
+                               t - play_offset));
+        seen = -1;
+        for (t = peak + 2 + play_offset; t < expected + 200; t = t + 1)
+            if (desc_history[t] === 1'b1)
+                seen = t;
+        if (late == 0) begin
+            if (seen < 0)
+                fail($sformatf("no descriptor, a decision in the loss cycle %0d sends it at case tick %0d",
+                               expected - 1 - play_offset, expected - play_offset));
+            else if (seen != expected)
+                fail($sformatf("descriptor at case tick %0d, a decision in the loss cycle %0d sends it at %0d",
+                               seen - play_offset, expected - 1 - play_offset, expected - play_offset));
+            if (last_valid(expected, expected + 199) != expected + 199)
+                fail("output stopped after a decision in the loss cycle");
+        end else begin
+            if (seen >= 0)
+                fail($sformatf("descriptor at case tick %0d, after the loss in cycle %0d",
+                               seen - play_offset, expected - 2 - play_offset));
+            if (last_valid(expected - 60, expected + 199) != expected - 2 + 5)
+                fail($sformatf("last output word at case tick %0d, the loss in cycle %0d gives %0d",
+                               last_valid(expected - 60, expected + 199) - play_offset,
+                               expected - 2 - play_offset, expected - 2 + 5 - play_offset));
+        end
+        $display("Gb block moved by %0d cycles: decision %0s the loss cycle, descriptor %0s",
+                 splice_shift, (late == 0) ? "in" : "one cycle after", (seen >= 0) ? "sent" : "not sent");
+    endtask
+
+    task automatic run_decision_at_loss();
+        if (desc_count == 0 || desc_hyp[0] != 3'd6)
+            fail("the case must decide on H6 first");
+        first_desc_tick = desc_tick[0];
+        watchdog_ns = watchdog_ns + 30000;
+        decision_at_loss(0);
+        decision_at_loss(1);
+    endtask
+
+    // An arm or stop in the cycle in which the count reads 2,047. A
+    // ring cycle is not a whole number of core cycles, but 71 ring
+    // cycles are exactly 1,000, so a command sent 71 m ring cycles after
+    // another acts 1,000 m core cycles after it. One command while H6
+    // runs gives its cycle, and the next selection is placed so that its
+    // loss meets the second. A single sample 100 cycles after the loss
+    // cycle shows the mask of an arm, which starts in the cycle of the
+    // arm, and is not seen at all after a stop.
+    task automatic loss_command(input [3:0] op);
+        integer s;
+        integer head;
+        integer taken;
+        integer m;
+        integer loss;
+        integer first_flag;
+        integer t;
+        string  what;
+
+        what = (op == OP_ARM) ? "arm" : "stop";
+        s = tick() + 40;
+        peak_at(s - 1);
+        wait_tick(s + 300);
+        head = ring_cycle + 2;
+        command_cycle(op, s, head, taken);
+        if (op == OP_STOP)
+            command_ok(OP_ARM);
+        wait_tick(tick() + 200);
+
+        m    = (tick() + 60 + LOSS_CYCLES - taken) / 1000 + 1;
+        loss = taken + 1000 * m;
+        s    = loss - LOSS_CYCLES;
+        peak_at(s - 1);
+        peak_at(loss + 100);
+        command_at(op, head + 71 * m);
+        wait_tick(loss + 301);
+        check_peak_flag(s - 1, "that selects");
+        check_h6_run(s, loss, loss + 60, {what, " in the loss cycle"});
+
+        first_flag = -1;
+        for (t = loss + 1; t <= loss + 300 && first_flag < 0; t = t + 1)
+            if (h6_flag(t))
+                first_flag = t;
+        if (op == OP_ARM) begin
+            if (first_flag != loss + 131)
+                fail($sformatf("first H6 flag after the loss cycle %0d at tick %0d, an arm in that cycle masks up to %0d",
+                               loss, first_flag, loss + 130));
+        end else begin
+            if (first_flag >= 0)
+                fail($sformatf("H6 flag at tick %0d after a stop in the loss cycle %0d", first_flag, loss));
+            if (last_valid(loss + 6, loss + 300) >= 0)
+                fail($sformatf("output after a stop in the loss cycle %0d", loss));
+            expect_state(2'd0);
+        end
+        $display("%0s sent in ring cycle %0d acts in core cycle %0d, and in ring cycle %0d in the loss cycle %0d",
+                 what, head, taken, head + 71 * m, loss);
+    endtask
+
+    // ================================================================
     // Run: every threshold at zero
     // ================================================================
 
@@ -1505,6 +2075,7 @@
         reg_write(8'hFF, 16'hFFFF, status);
         read_all_config();
         expect_peak(16'h0000, "after writes to it");
+        expect_refused(1'b0, "after writes with status 2");
 
         // op codes 4 to 15 are bad requests and change nothing
         for (op = 4; op < 16; op = op + 1) begin
@@ -1513,6 +2084,7 @@
                 fail($sformatf("op %0d gave status %0d", op, status));
         end
         read_all_config();
+        expect_refused(1'b0, "after op codes 4 to 15");
 
         // idle cycles between header and data
         for (h = 1; h <= 7; h = h + 3) begin
@@ -1597,6 +2169,7 @@
     task automatic run_ring_reset();
         reg [15:0] value;
         reg [15:0] head;
+        reg [3:0]  status;
         integer    head_cycle;
 
         play_case_start("fullscale");
@@ -1683,15 +2256,85 @@
             ring_got_word[(ring_base + 2) % RING_LOG] !== 16'h0000)
             fail($sformatf("STATUS read in the first cycle after release answered %04h %04h",
                            ring_got_word[(ring_base + 1) % RING_LOG], ring_got_word[(ring_base + 2) % RING_LOG]));
+
+        // a write refused while the node reloads the core
+        ring_request(OP_WRITE, ADDR_QUAL, 16'h0005, 0, status, value);
+        if (status !== ST_REFUSED)
+            fail($sformatf("bench timing: write right after the ring reset gave status %0d", status));
+        expect_refused(1'b1, "after a write refused after the ring reset");
         wait_ready();
         wait_ring_cycles(16);
         expect_state(2'd0);
         read_all_config();
+
+        refused_ring_reset();
         core_idle = 1'b0;
 
         peak_ring_reset();
     endtask
 
+    // A ring reset in mid-traffic with the refused flag set. The write
+    // in the first cycle after a release is refused, since the node has
+    // not seen the core yet. A second reset cuts the packet after it,
+    // and a STATUS read in the first cycle after that release finds the
+    // flag cleared.
+    task automatic refused_ring_reset();
+        integer write_cycle;
+        integer read_cycle;
+
+        @(negedge ring_clk);
+        ring_reset_assert();
+        ring_in_valid = 1'b0;
+        ring_in_data  = idle_word();
+        repeat (3) ring_put(1'b0, 16'd0);
+        @(negedge ring_clk);
+        ring_reset_release();
+        ring_in_valid = 1'b0;
+        ring_in_data  = idle_word();
+        ring_put(1'b0, 16'd0);
+        ring_put(1'b1, header(1'b0, 3'd0, OP_WRITE, ADDR_QUAL));
+        write_cycle = ring_cycle;
+        if (write_cycle != ring_base)
+            fail("bench timing: write is not in the first cycle after release");
+        ring_put(1'b1, 16'h0005);
+        ring_put(1'b1, header(1'b0, 3'd0, OP_READ, ADDR_TRACK));
+        read_cycle = ring_cycle;
+        ring_put(1'b1, 16'h0000);
+        ring_put(1'b1, header(1'b0, 3'd0, OP_WRITE, ADDR_TRACK));
+        @(negedge ring_clk);
+        ring_reset_assert();
+        ring_in_valid = 1'b1;
+        ring_in_data  = 16'h0077;
+        ring_put(1'b1, header(1'b0, 3'd0, OP_STOP, 8'h00));
+        ring_put(1'b1, 16'h0000);
+        ring_put(1'b0, 16'd0);
+        @(negedge ring_clk);
+        ring_reset_release();
+        ring_in_valid = 1'b0;
+        ring_in_data  = idle_word();
+        ring_put(1'b0, 16'd0);
+        ring_put(1'b1, header(1'b0, 3'd0, OP_READ, ADDR_STATUS));
+        if (ring_cycle != ring_base)
+            fail("bench timing: STATUS read is not in the first cycle after the second release");
+        ring_put(1'b1, 16'h0000);
+        ring_put(1'b0, 16'd0);
+        ring_wait_logged(ring_base + 2);
+
+        if (ring_got_word[(write_cycle + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_REFUSED, ADDR_QUAL))
+            fail($sformatf("write in the first cycle after release answered %04h, expected a refusal",
+                           ring_got_word[(write_cycle + 1) % RING_LOG]));
+        if (ring_got_word[(read_cycle + 2) % RING_LOG] !== shadow[ADDR_TRACK])
+            fail($sformatf("TRACK read after release answered %04h", ring_got_word[(read_cycle + 2) % RING_LOG]));
+        if (ring_got_word[(ring_base + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_STATUS) ||
+            ring_got_word[(ring_base + 2) % RING_LOG] !== 16'h0000)
+            fail($sformatf("STATUS read in the first cycle after a ring reset that cut a refusal answered %04h %04h",
+                           ring_got_word[(ring_base + 1) % RING_LOG], ring_got_word[(ring_base + 2) % RING_LOG]));
+        wait_ready();
+        wait_ring_cycles(16);
+        expect_state(2'd0);
+        read_all_config();
+    endtask
+
     // PEAK over a third ring reset, cutting a PEAK read, after the
     // selection of H6 in a replay of the case. PEAK reads 0000 in the
     // first cycle after the release and until the first transfer, then
@@ -1917,6 +2560,206 @@
         peak_watch(meta_cycles + play_offset + 1, 1'b0);
         check_counts();
         peak_report("replay after the core reset");
+
+        watchdog_ns = watchdog_ns + 20000;
+        refused_core_reset();
+    endtask
+
+    // ================================================================
+    // Run: core reset, refused flag
+    // ================================================================
+
+    reg [15:0] burst_head     [0:3];
+    reg [15:0] burst_data     [0:3];
+    reg [15:0] burst_head_out [0:3];
+    reg [15:0] burst_data_out [0:3];
+
+    // Packets back to back, then their responses
+    task automatic burst(input integer count);
+        integer k;
+        integer head_cycle [0:3];
+        integer data_cycle [0:3];
+        for (k = 0; k < count; k = k + 1)
+            ring_send(burst_head[k], burst_data[k], 0, head_cycle[k], data_cycle[k]);
+        ring_put(1'b0, 16'd0);
+        for (k = 0; k < count; k = k + 1)
+            ring_response(head_cycle[k], data_cycle[k], burst_head_out[k], burst_data_out[k]);
+    endtask
+
+    task automatic burst_set(input integer k, input [3:0] op, input [7:0] addr, input [15:0] data);
+        burst_head[k] = header(1'b0, 3'd0, op, addr);
+        burst_data[k] = data;
+    endtask
+
+    // A write or command that the node must refuse
+    task automatic refused_request(input [3:0] op, input string what);
+        reg [3:0]  status;
+        reg [15:0] echo;
+        ring_request(op, (op == OP_WRITE) ? ADDR_QUAL : 8'h00, 16'h0005, 0, status, echo);
+        if (status !== ST_REFUSED)
+            fail($sformatf("bench timing: %0s gave status %0d with the core held in reset", what, status));
+    endtask
+
+    // STATUS reads and writes in turn, back to back, from the release of
+    // a core reset until a write is taken. Each read returns the refusal
+    // of the write before it. Returns the number of writes refused while
+    // the read before them showed the reload in flight.
+    task automatic refused_pairs(output integer reload_refusals);
+        integer    k;
+        integer    head_cycle [0:1];
+        integer    data_cycle [0:1];
+        integer    last_head [0:1];
+        integer    last_data [0:1];
+        reg [15:0] status_head;
+        reg [15:0] write_head;
+        reg [15:0] head_out;
+        reg [15:0] value;
+        reg [15:0] echo;
+        reg [15:0] shown;
+        bit        refused_before;
+        bit        taken;
+
+        status_head = header(1'b0, 3'd0, OP_READ, ADDR_STATUS);
+        write_head  = header(1'b0, 3'd0, OP_WRITE, ADDR_QUAL);
+        reload_refusals = 0;
+        refused_before  = 1'b0;
+        taken = 1'b0;
+        for (k = 0; k < 40 && !taken; k = k + 1) begin
+            ring_send(status_head, 16'h0000, 0, head_cycle[0], data_cycle[0]);
+            ring_send(write_head, shadow[ADDR_QUAL], 0, head_cycle[1], data_cycle[1]);
+
+            // responses of the pair before, logged by now
+            if (k > 0) begin
+                ring_response(last_head[0], last_data[0], head_out, shown);
+                ring_response(last_head[1], last_data[1], head_out, echo);
+                if (k > 1 && shown[9] !== refused_before)
+                    fail($sformatf("STATUS %04h after a write that was %0s", shown, refused_before ? "refused" : "taken"));
+                refused_before = (head_out[11:8] == ST_REFUSED);
+                if (refused_before && shown[8:7] == 2'b11)
+                    reload_refusals = reload_refusals + 1;
+                taken = (head_out[11:8] == ST_DONE);
+            end
+            last_head[0] = head_cycle[0];
+            last_data[0] = data_cycle[0];
+            last_head[1] = head_cycle[1];
+            last_data[1] = data_cycle[1];
+        end
+        if (!taken)
+            fail("writes still refused 40 pairs after the core reset");
+        ring_put(1'b0, 16'd0);
+        ring_response(last_head[0], last_data[0], head_out, shown);
+        if (shown[9] !== 1'b0)
+            fail($sformatf("STATUS %04h after a write that was taken", shown));
+        expect_refused(1'b0, "after the last write of the pairs was taken");
+    endtask
+
+    // STATUS[9] over core resets. Each request is checked against the
+    // flag by the ring monitor as well.
+    task automatic refused_core_reset();
+        reg [15:0] value;
+        reg [15:0] head;
+        reg [15:0] head_out;
+        reg [15:0] data_out;
+        reg [3:0]  status;
+        integer    tries;
+        integer    k;
+        integer    head_cycle;
+        integer    data_cycle;
+        integer    reload_refusals;
+
+        play_on  = 1'b0;
+        check_on = 1'b0;
+        reg_read(ADDR_STATUS, value);
+        expect_refused(1'b0, "with no refusal since the last read");
+
+        // core held in reset until the node sees it down
+        @(negedge core_clk);
+        core_reset_assert();
+        tries = 0;
+        value = READY_BIT;
+        while (value[7] !== 1'b0 && tries < 20) begin
+            reg_read(ADDR_STATUS, value);
+            tries = tries + 1;
+        end
+        if (value[7] !== 1'b0)
+            fail("STATUS[7] still high with the core held in reset");
+
+        // bad requests and requests for other nodes
+        reg_write(ADDR_ID, 16'h1234, status);
+        reg_write(8'h17, 16'h0001, status);
+        ring_request(4'd9, ADDR_QUAL, 16'h0001, 0, status, value);
+        if (status !== ST_BAD)
+            fail($sformatf("op 9 gave status %0d with the core in reset", status));
+        reg_read(8'h05, value);
+        ring_packet(header(1'b0, 3'd1, OP_WRITE, ADDR_QUAL), 16'h0006, 0, head_out, data_out);
+        ring_packet(header(1'b0, 3'd2, OP_ARM, 8'h00), 16'h0000, 0, head_out, data_out);
+        ring_packet(header(1'b1, 3'd0, ST_REFUSED, ADDR_QUAL), 16'h0000, 0, head_out, data_out);
+        expect_refused(1'b0, "after bad requests and requests for other nodes with the core in reset");
+
+        // a refused write, then reads of the other registers
+        refused_request(OP_WRITE, "write");
+        read_all_config();
+        reg_read(ADDR_PEAK, value);
+        reg_read(8'h05, value);
+        expect_refused(1'b1, "after a refused write and reads of other registers");
+        expect_refused(1'b0, "right after a STATUS read");
+
+        refused_request(OP_ARM, "arm");
+        expect_refused(1'b1, "after a refused arm");
+        refused_request(OP_STOP, "stop");
+        expect_refused(1'b1, "after a refused stop");
+
+        // refused write right before a STATUS read, and right after one
+        burst_set(0, OP_WRITE, ADDR_QUAL, 16'h0005);
+        burst_set(1, OP_READ, ADDR_STATUS, 16'h0000);
+        burst(2);
+        if (burst_head_out[0][11:8] !== ST_REFUSED || burst_data_out[1][9] !== 1'b1)
+            fail($sformatf("refused write answered %04h, STATUS read right after it %04h",
+                           burst_head_out[0], burst_data_out[1]));
+        burst_set(0, OP_READ, ADDR_STATUS, 16'h0000);
+        burst_set(1, OP_WRITE, ADDR_QUAL, 16'h0005);
+        burst_set(2, OP_READ, ADDR_STATUS, 16'h0000);
+        burst(3);
+        if (burst_data_out[0][9] !== 1'b0 || burst_head_out[1][11:8] !== ST_REFUSED || burst_data_out[2][9] !== 1'b1)
+            fail($sformatf("STATUS %04h, refused write %04h, STATUS %04h back to back",
+                           burst_data_out[0], burst_head_out[1], burst_data_out[2]));
+
+        // A refusal left in the flag while the core comes back and is
+        // reloaded, with reads of other registers only.
+        refused_request(OP_WRITE, "write");
+        @(negedge core_clk);
+        core_reset_release();
+        for (k = 0; k < 8; k = k + 1)
+            reg_read(ADDR_TRACK, value);
+
+        // A second core reset with no request, and a STATUS read with its
+        // header at the first ring edge after core edge R.
+        @(negedge core_clk);
+        core_reset_assert();
+        repeat (64) @(negedge core_clk);
+        head = header(1'b0, 3'd0, OP_READ, ADDR_STATUS);
+        ring_put(1'b1, head);
+        head_cycle = ring_cycle;
+        @(negedge core_clk);
+        core_reset_release();
+        ring_put(1'b1, 16'h0000);
+        data_cycle = ring_cycle;
+        ring_put(1'b0, 16'd0);
+        if (data_edge_ps(head_cycle) <= tick0_ps || data_edge_ps(head_cycle - 1) >= tick0_ps)
+            fail("bench timing: STATUS header not at the first ring edge after core edge R");
+        ring_response(head_cycle, data_cycle, head_out, value);
+        if (value[9] !== 1'b1)
+            fail($sformatf("STATUS %04h in the first ring cycle after a core reset, a refusal before the reset was not read",
+                           value));
+
+        // refusals after the release, some with the reload in flight
+        refused_pairs(reload_refusals);
+        if (reload_refusals == 0)
+            fail("bench timing: no write refused with the reload in flight");
+        $display("refused flag: %0d STATUS reads checked, %0d returned a refusal; %0d writes refused during the reload",
+                 refused_reads, refused_ones, reload_refusals);
+        wait_ring_cycles(16);
+        expect_state(2'd0);
     endtask
 
     // ================================================================
@@ -2382,8 +3225,13 @@
         #0.002;
         $display("test %0s", test_name);
         if (test_name == "workload" || test_name == "gaps" || test_name == "thresh_max" ||
-            test_name == "fullscale" || test_name == "lost" || test_name == "offsets")
+            test_name == "fullscale" || test_name == "lost" || test_name == "offsets") begin
             run_case(test_name);
+            if (test_name == "fullscale")
+                run_decision_at_loss();
+            if (test_name == "lost")
+                run_loss_rules();
+        end
         else if (test_name == "thresh_zero")
             run_thresh_zero();
         else if (test_name == "ring_access")
