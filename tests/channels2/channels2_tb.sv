// ====================================================================
// channels2_tb.sv
// Two-channel block with the AFE on either phase
// ====================================================================

`timescale 1ns / 1ps

module channels2_tb;

    // ================================================================
    // Constants
    // ================================================================

    localparam integer LENGTH     = 256;
    localparam integer BLOCKS     = 16;
    localparam integer STF_BLOCKS = 7;
    localparam integer AMPLITUDE  = 90;

    localparam [7:0] ADDR_STATUS = 8'h01;
    localparam [7:0] ADDR_PEAK   = 8'h04;
    localparam [7:0] ADDR_THRESH = 8'h10;

    localparam [3:0] OP_READ  = 4'd0;
    localparam [3:0] OP_WRITE = 4'd1;
    localparam [3:0] OP_ARM   = 4'd2;

    localparam [3:0] ST_DONE    = 4'd0;
    localparam [3:0] ST_REFUSED = 4'd1;
    localparam [3:0] ST_BAD     = 4'd2;

    // ================================================================
    // Design under test
    // ================================================================

    reg         core_clk;
    reg         core_rst_n;
    reg         afe_valid;
    reg  [79:0] afe_data;
    wire        dm_valid;
    wire [79:0] dm_data;
    wire        dm_desc_valid;
    wire [1:0]  dm_desc_mode;
    wire [2:0]  dm_desc_hyp;
    wire [15:0] dm_desc_time;
    wire [23:0] dm_desc_freq;
    wire [2:0]  dm_det;
    reg         ring_clk;
    reg         ring_rst_n;
    reg         ring_in_valid;
    reg  [15:0] ring_in_data;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;
    wire [32:0] scan_out;

    golay_sync #(
        .CHANNELS (2)
    ) dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .afe_valid      (afe_valid),
        .afe_data       (afe_data),
        .dm_valid       (dm_valid),
        .dm_data        (dm_data),
        .dm_desc_valid  (dm_desc_valid),
        .dm_desc_mode   (dm_desc_mode),
        .dm_desc_hyp    (dm_desc_hyp),
        .dm_desc_time   (dm_desc_time),
        .dm_desc_freq   (dm_desc_freq),
        .dm_det         (dm_det),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (33'd0),
        .scan_out       (scan_out)
    );

    // ================================================================
    // Clocks and tick
    // ================================================================

    initial begin
        core_clk = 1'b0;
        forever begin
            #0.355 core_clk = 1'b1;
            #0.355 core_clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        forever begin
            #5 ring_clk = 1'b1;
            #5 ring_clk = 1'b0;
        end
    end

    // The synchronized reset is released at the second core edge after
    // core_rst_n rises, and tick 0 is the cycle after that edge.
    integer core_cycle = 0;
    integer tick_base  = 1 << 30;

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    function automatic integer tick();
        return core_cycle - tick_base;
    endfunction

    // ================================================================
    // Golay pair of length 256
    // ================================================================

    integer golay_a [0:LENGTH-1];
    integer golay_b [0:LENGTH-1];

    function automatic void build_golay();
        integer delays  [0:7];
        integer weights [0:7];
        integer a_next  [0:LENGTH-1];
        integer b_next  [0:LENGTH-1];
        integer k;
        integer n;
        integer b_delayed;

        delays  = '{1, 8, 2, 4, 16, 32, 64, 128};
        weights = '{-1, -1, -1, -1, 1, -1, -1, -1};

        for (n = 0; n < LENGTH; n = n + 1) begin
            golay_a[n] = (n == 0) ? 1 : 0;
            golay_b[n] = (n == 0) ? 1 : 0;
        end

        for (k = 0; k < 8; k = k + 1) begin
            for (n = 0; n < LENGTH; n = n + 1) begin
                b_delayed = (n >= delays[k]) ? golay_b[n - delays[k]] : 0;
                a_next[n] = weights[k] * golay_a[n] + b_delayed;
                b_next[n] = weights[k] * golay_a[n] - b_delayed;
            end
            for (n = 0; n < LENGTH; n = n + 1) begin
                golay_a[n] = a_next[n];
                golay_b[n] = b_next[n];
            end
        end
    endfunction

    // ================================================================
    // Packet
    // ================================================================

    // Training field of six Ga and one -Ga, then the channel estimation
    // field -Gb -Ga +Gb -Ga -Gb +Ga -Gb -Ga and a closing -Gb.
    integer block_sign [0:BLOCKS-1];
    integer block_is_b [0:BLOCKS-1];

    initial begin
        block_sign = '{1, 1, 1, 1, 1, 1, -1, -1, -1, 1, -1, -1, 1, -1, -1, -1};
        block_is_b = '{0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
        build_golay();
    end

    // The packet starts at lane 0 of S word first_word.
    integer phase;
    integer word_phase;
    integer first_word = 1 << 24;

    function automatic integer chip_value(input integer sample);
        integer offset;
        integer block;
        integer chip;
        offset = sample - 5 * first_word;
        if (offset < 0 || offset >= BLOCKS * LENGTH)
            return 0;
        block = offset / LENGTH;
        chip  = (block_is_b[block] != 0) ? golay_b[offset % LENGTH] : golay_a[offset % LENGTH];
        return AMPLITUDE * block_sign[block] * chip;
    endfunction

    // The AFE drives S word w in tick 2w - 2 (phase 0) or 2w - 1 (phases 1
    // and 2), and changing data with the valid low in between. Phase 2
    // also sends a valid decoy word in tick 2w - 2, which must be replaced.
    reg [31:0] noise = 32'h1234_5678;

    always @(negedge core_clk) begin : afe_driver
        integer t;
        integer word;
        integer lane;
        integer value;
        t = tick();
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        if (t >= 0 && (t % 2) == word_phase) begin
            word = (t + 2 - word_phase) / 2;
            afe_valid = 1'b1;
            for (lane = 0; lane < 5; lane = lane + 1) begin
                value = chip_value(5 * word + lane);
                afe_data[16*lane +: 16] = {8'd0, value[7:0]};
            end
        end else begin
            afe_valid = t >= 0 && phase == 2;
            afe_data  = {noise[15:0], noise, noise};
        end
    end

    // ================================================================
    // Ring requests
    // ================================================================

    reg [15:0] ring_words [$];

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1)
            ring_words.push_back(ring_out_data);
    end

    task automatic ring_request(input [3:0] op, input [7:0] addr, input [15:0] data,
                                output [3:0] status, output [15:0] value);
        integer wait_cycles;
        ring_words.delete();
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, 3'd0, op, addr};
        @(negedge ring_clk);
        ring_in_data  = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'd0;
        wait_cycles = 0;
        while (ring_words.size() < 2 && wait_cycles < 8) begin
            @(negedge ring_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (ring_words.size() < 2 || ring_words[0][15] !== 1'b1 || ring_words[0][7:0] !== addr) begin
            fail($sformatf("no response to request op %0d address %02h", op, addr));
            status = 4'hF;
            value  = 16'hxxxx;
        end else begin
            status = ring_words[0][11:8];
            value  = ring_words[1];
        end
    endtask

    // Writes and the arm are refused until the core's copy is loaded.
    task automatic ring_command(input [3:0] op, input [7:0] addr, input [15:0] data);
        reg [3:0]  status;
        reg [15:0] value;
        integer    tries;
        tries  = 0;
        status = ST_REFUSED;
        while (status == ST_REFUSED && tries < 50) begin
            ring_request(op, addr, data, status, value);
            tries = tries + 1;
        end
        if (status !== ST_DONE)
            fail($sformatf("request op %0d address %02h ended with status %0d", op, addr, status));
    endtask

    task automatic wait_core_ready();
        reg [3:0]  status;
        reg [15:0] value;
        integer    tries;
        tries = 0;
        value = 16'd0;
        while (!(value[7] === 1'b1 && value[8] === 1'b0) && tries < 50) begin
            ring_request(OP_READ, ADDR_STATUS, 16'd0, status, value);
            tries = tries + 1;
        end
        if (tries >= 50)
            fail("core never reported ready");
    endtask

    // PEAK and STATUS, settled, with the winner fields agreeing
    task automatic expect_peak(input [15:0] expected, input string when);
        reg [3:0]  status;
        reg [15:0] peak;
        reg [15:0] state;
        ring_request(OP_READ, ADDR_PEAK, 16'd0, status, peak);
        if (status !== ST_DONE || peak !== expected)
            fail($sformatf("PEAK read %0s gave status %0d value %04h, expected %04h", when, status, peak, expected));
        ring_request(OP_READ, ADDR_STATUS, 16'd0, status, state);
        if (state[4:2] !== peak[15:13] || state[6:5] !== ((peak[15:13] == 3'd2) ? 2'd1 : 2'd0))
            fail($sformatf("STATUS %04h with PEAK %04h %0s", state, peak, when));
    endtask

    // ================================================================
    // Checks
    // ================================================================

    integer failures = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 20)
            $display("ERROR tick %0d: %0s", tick(), message);
    endtask

    function automatic integer signed8(input [7:0] value);
        return {{24{value[7]}}, value};
    endfunction

    // Descriptor and detection records
    integer    desc_count = 0;
    integer    desc_tick  = -1;
    reg [1:0]  desc_mode;
    reg [2:0]  desc_hyp;
    reg [15:0] desc_time;
    reg [23:0] desc_freq;

    // Detection flags
    integer det_ticks [0:63];
    integer det_count = 0;

    always @(negedge core_clk) begin
        if (tick() >= 0) begin
            if (dm_det[1:0] !== 2'b00)
                fail($sformatf("dm_det %b on a bank whose threshold cannot be reached", dm_det));
            if (dm_det[2] === 1'b1) begin
                if (det_count < 64)
                    det_ticks[det_count] = tick();
                det_count = det_count + 1;
            end else if (dm_det[2] !== 1'b0) begin
                fail("dm_det[2] unknown");
            end
        end
    end

    // Output words: S word w reaches the bank at tick 2w and leaves at 2w + 9
    integer out_count      = 0;
    integer out_first_tick = -1;
    integer out_last_tick  = -1;
    integer out_gaps       = 0;
    integer out_errors     = 0;

    always @(negedge core_clk) begin : output_monitor
        integer t;
        integer word;
        integer lane;
        integer expect_i;
        integer got_i;
        integer got_q;
        t = tick();
        if (dm_valid === 1'b1) begin
            if (desc_count == 0) begin
                if (out_last_tick >= 0 && t - out_last_tick != 2)
                    out_gaps = out_gaps + 1;
            end
            if (out_first_tick < 0)
                out_first_tick = t;
            out_last_tick = t;
            out_count = out_count + 1;
            if ((t - 9) % 2 != 0) begin
                fail($sformatf("dm_valid at tick %0d, off the output phase", t));
            end else begin
                word = (t - 9) / 2;
                for (lane = 0; lane < 5; lane = lane + 1) begin
                    expect_i = chip_value(5 * word + lane);
                    got_i    = signed8(dm_data[16*lane +: 8]);
                    got_q    = signed8(dm_data[16*lane + 8 +: 8]);
                    if (got_i - expect_i > 2 || expect_i - got_i > 2 || got_q > 4 || got_q < -4) begin
                        out_errors = out_errors + 1;
                        if (out_errors <= 5)
                            fail($sformatf("output lane %0d of S word %0d is (%0d, %0d), expected about (%0d, 0)",
                                           lane, word, got_i, got_q, expect_i));
                    end
                end
            end
        end else if (dm_valid !== 1'b0 && tick() >= 0) begin
            fail("dm_valid unknown");
        end
    end

    // Descriptors
    always @(negedge core_clk) begin
        if (dm_desc_valid === 1'b1) begin
            if (desc_count == 0) begin
                desc_tick = tick();
                desc_mode = dm_desc_mode;
                desc_hyp  = dm_desc_hyp;
                desc_time = dm_desc_time;
                desc_freq = dm_desc_freq;
            end
            desc_count = desc_count + 1;
        end
    end

    // ================================================================
    // Sequence
    // ================================================================

    integer block;
    integer last_sample;
    integer expect_tick;
    integer latency;
    integer worst_latency;
    integer freq_signed;
    integer cef_sample;
    integer n;
    integer metric;
    reg [3:0]  status;
    reg [15:0] value;
    reg [15:0] expect_time;

    initial begin
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        afe_valid     = 1'b0;
        afe_data      = 80'd0;
        ring_in_valid = 1'b0;
        ring_in_data  = 16'd0;
        phase         = 0;
        void'($value$plusargs("phase=%d", phase));
        case (phase)
            0:       $display("AFE words on even ticks");
            1:       $display("AFE words on odd ticks");
            default: $display("AFE words on odd ticks, decoy words on even ticks");
        endcase
        word_phase = (phase == 0) ? 0 : 1;

        // Resets
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        tick_base  = core_cycle + 2;
        repeat (3) @(negedge ring_clk);

        // Configuration and arm
        wait_core_ready();
        expect_peak(16'h0000, "before any selection");
        ring_request(OP_WRITE, ADDR_PEAK, 16'hFFFF, status, value);
        if (status !== ST_BAD || value !== 16'hFFFF)
            fail($sformatf("write to PEAK gave status %0d, data word %04h", status, value));
        expect_peak(16'h0000, "after a write to it");
        ring_command(OP_WRITE, ADDR_THRESH + 8'd0, 16'h1FFF);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd1, 16'h1FFF);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd2, 16'h0200);
        ring_command(OP_ARM, 8'h00, 16'd0);

        // The packet starts well after the mask of the arm has ended.
        repeat (400) @(negedge core_clk);
        first_word = tick() / 2 + 4;
        $display("packet starts at S word %0d (tick %0d)", first_word, 2 * first_word);

        while (tick() < 2 * first_word + 2 * (BLOCKS * LENGTH / 5) + 600)
            @(negedge core_clk);

        // Peaks of the training field
        worst_latency = 0;
        if (det_count != STF_BLOCKS)
            fail($sformatf("%0d pulses on dm_det[2], expected %0d", det_count, STF_BLOCKS));
        for (block = 0; block < STF_BLOCKS && block < det_count; block = block + 1) begin
            last_sample = 5 * first_word + LENGTH * (block + 1) - 1;
            expect_tick = 2 * (last_sample / 5) + 9;
            latency     = det_ticks[block] - (2 * (last_sample / 5) - 2 + word_phase);
            if (latency > worst_latency)
                worst_latency = latency;
            $display("block %0d: dm_det[2] at tick %0d, expected %0d, latency %0d cycles",
                     block, det_ticks[block], expect_tick, latency);
            if (det_ticks[block] != expect_tick)
                fail($sformatf("block %0d detected at tick %0d, expected %0d", block, det_ticks[block], expect_tick));
            // One period is 51.2 S words, and S words arrive on even ticks
            if (block > 0 && det_ticks[block] - det_ticks[block-1] != 102 && det_ticks[block] - det_ticks[block-1] != 104)
                fail($sformatf("peaks %0d and %0d are %0d cycles apart", block - 1, block,
                               det_ticks[block] - det_ticks[block-1]));
        end
        if (worst_latency > 36)
            fail($sformatf("detection latency %0d cycles", worst_latency));

        // Descriptor
        if (desc_count != 1) begin
            fail($sformatf("%0d descriptors, expected 1", desc_count));
        end else begin
            cef_sample  = 5 * first_word + STF_BLOCKS * LENGTH;
            expect_time = 16'(cef_sample - 5 * ((out_first_tick - 9) / 2));
            freq_signed = {{8{desc_freq[23]}}, desc_freq};
            $display("descriptor at tick %0d: mode %0d hyp %0d time %0d freq %06h",
                     desc_tick, desc_mode, desc_hyp, desc_time, desc_freq);
            if (desc_mode !== 2'd1 || desc_hyp !== 3'd2)
                fail($sformatf("descriptor mode %0d hyp %0d, expected mode 1 hyp 2", desc_mode, desc_hyp));
            if (desc_time !== expect_time)
                fail($sformatf("descriptor time %0d, expected %0d", desc_time, expect_time));
            if (freq_signed > 16 || freq_signed < -16)
                fail($sformatf("frequency word %06h without a carrier offset", desc_freq));
        end

        // The third Ga block qualifies H2. With 3-bit samples of 3 for a
        // chip of +1 and -4 for -1, its metric is 3 or 4 for each chip.
        metric = 0;
        for (n = 0; n < LENGTH; n = n + 1)
            metric = metric + ((golay_a[n] > 0) ? 3 : 4);
        expect_peak({3'd2, metric[12:0]}, "after the selection of H2");

        // Output words
        $display("%0d output words from tick %0d to %0d", out_count, out_first_tick, out_last_tick);
        if (out_first_tick < 0 || desc_tick < 0 || (desc_tick - out_first_tick) / 2 < 2 * LENGTH / 5)
            fail("fewer output words than two Golay periods before the descriptor");
        if (out_gaps != 0)
            fail($sformatf("%0d gaps in the output words before the descriptor", out_gaps));

        if (failures == 0)
            $display("BENCH PASS phase %0d", phase);
        else
            $display("BENCH FAIL phase %0d: %0d errors", phase, failures);
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        $display("BENCH FAIL phase %0d: timeout", phase);
        $finish;
    end

endmodule
