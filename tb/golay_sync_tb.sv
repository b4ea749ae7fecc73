// ====================================================================
// golay_sync_tb.sv
// Self-checking top-level testbench of golay_sync
// ====================================================================

`timescale 1ns / 1ps

module golay_sync_tb;

    // ================================================================
    // Sizes and register map
    // ================================================================

    localparam integer MAX_TICKS  = 1 << 17;
    localparam integer MAX_WORDS  = 1 << 17;
    localparam integer MAX_DESC   = 256;
    localparam integer MAX_BLOCKS = 1024;
    localparam integer RING_LOG   = 1 << 12;
    localparam integer MAX_SEL    = 64;
    localparam integer NEVER      = 1 << 30;

    localparam [7:0] ADDR_ID     = 8'h00;
    localparam [7:0] ADDR_STATUS = 8'h01;
    localparam [7:0] ADDR_QUAL   = 8'h02;
    localparam [7:0] ADDR_TRACK  = 8'h03;
    localparam [7:0] ADDR_PEAK   = 8'h04;
    localparam [7:0] ADDR_THRESH = 8'h10;

    localparam [3:0] OP_READ  = 4'd0;
    localparam [3:0] OP_WRITE = 4'd1;
    localparam [3:0] OP_ARM   = 4'd2;
    localparam [3:0] OP_STOP  = 4'd3;

    localparam [3:0] ST_DONE    = 4'd0;
    localparam [3:0] ST_REFUSED = 4'd1;
    localparam [3:0] ST_BAD     = 4'd2;

    localparam [15:0] ID_VALUE  = 16'h60A5;
    localparam [15:0] READY_BIT = 16'h0080;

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
    wire [6:0]  dm_det;
    reg         ring_clk;
    reg         ring_rst_n;
    reg         ring_in_valid;
    reg  [15:0] ring_in_data;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;
    reg         scan_en;
    reg  [32:0] scan_in;
    wire [32:0] scan_out;

    golay_sync dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .afe_valid     (afe_valid),
        .afe_data      (afe_data),
        .dm_valid      (dm_valid),
        .dm_data       (dm_data),
        .dm_desc_valid (dm_desc_valid),
        .dm_desc_mode  (dm_desc_mode),
        .dm_desc_hyp   (dm_desc_hyp),
        .dm_desc_time  (dm_desc_time),
        .dm_desc_freq  (dm_desc_freq),
        .dm_det        (dm_det),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    initial begin
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        afe_valid     = 1'b0;
        afe_data      = 80'd0;
        ring_in_valid = 1'b0;
        ring_in_data  = 16'd0;
        scan_en       = 1'b0;
        scan_in       = 33'd0;
    end

    // ================================================================
    // Clocks
    // ================================================================

    string  test_name;
    real    period_ns;
    integer core_period_ps;
    integer core_low_ps;
    integer core_high_ps;

    // Both halves are whole picoseconds, so the period is exact and
    // the phase against ring_clk is known to the bench.
    initial begin
        period_ns = 0.71;
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("core_clk period %0.3f ns", period_ns);
        core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        core_low_ps    = core_period_ps / 2;
        core_high_ps   = core_period_ps - core_low_ps;
        core_clk = 1'b0;
        forever begin
            #(core_low_ps / 1000.0);
            core_clk = 1'b1;
            #(core_high_ps / 1000.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        forever begin
            #5 ring_clk = 1'b1;
            #5 ring_clk = 1'b0;
        end
    end

    integer core_cycle = 0;
    integer ring_cycle = 0;

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    always @(posedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    // Edge times from the cycle counts, which are exact where $realtime
    // may be rounded to the time unit. The falling edge in core cycle k
    // comes at k periods, and the one in ring cycle r at r * 10 ns.
    function automatic longint core_fall_ps();
        return longint'(core_cycle) * core_period_ps;
    endfunction

    function automatic longint ring_fall_ps();
        return longint'(ring_cycle) * 10000;
    endfunction

    // ================================================================
    // Resets
    // ================================================================

    // The synchronizers assert two edges after the pin falls and
    // release two edges after it rises. Registers take the reset at
    // every edge from the third after the fall to the second after
    // the rise, so the registered outputs are low from the cycle
    // after the third edge through tick 0.
    integer tick_base        = NEVER;
    integer core_quiet_from  = 3;
    integer core_quiet_to    = NEVER;
    integer ring_base        = NEVER;
    integer ring_quiet_from  = 3;
    integer ring_quiet_to    = NEVER;
    integer ring_drop_from   = 0;
    integer ring_drop_to     = NEVER;
    longint tick0_ps         = 0;

    function automatic integer tick();
        return core_cycle - tick_base;
    endfunction

    // Called at a core_clk falling edge. Ticks keep counting from the
    // old base until the release.
    task automatic core_reset_assert();
        core_rst_n      = 1'b0;
        core_quiet_from = core_cycle + 3;
        core_quiet_to   = NEVER;
    endtask

    // Called at a core_clk falling edge.
    task automatic core_reset_release();
        core_rst_n    = 1'b1;
        core_quiet_to = core_cycle + 2;
        tick_base     = core_cycle + 2;
        tick0_ps      = core_fall_ps() + longint'(core_low_ps) + longint'(core_period_ps);
    endtask

    // Called at a ring_clk falling edge.
    task automatic ring_reset_assert();
        ring_rst_n      = 1'b0;
        ring_quiet_from = ring_cycle + 3;
        ring_quiet_to   = NEVER;
        ring_drop_from  = ring_cycle + 2;
        ring_drop_to    = NEVER;
        ring_base       = NEVER;
    endtask

    // Called at a ring_clk falling edge.
    task automatic ring_reset_release();
        ring_rst_n    = 1'b1;
        ring_quiet_to = ring_cycle + 2;
        ring_drop_to  = ring_cycle + 1;
        ring_base     = ring_cycle + 2;
    endtask

    task automatic wait_tick(input integer target);
        while (tick() < target)
            @(negedge core_clk);
    endtask

    task automatic wait_ring_cycles(input integer count);
        repeat (count) @(negedge ring_clk);
    endtask

    // Both pins are low from time zero.
    task automatic start_up();
        repeat (4) @(negedge ring_clk);
        ring_reset_release();
        @(negedge ring_clk);
        @(negedge core_clk);
        core_reset_release();
    endtask

    // ================================================================
    // Failure reporting and watchdog
    // ================================================================

    integer fail_count   = 0;
    integer fail_limit   = 1;
    longint watchdog_ns  = 200000;
    longint watchdog_cap = 0;

    initial begin
        if ($value$plusargs("max_fail=%d", fail_limit))
            $display("stopping after %0d failures", fail_limit);
        if ($value$plusargs("watchdog_ns=%d", watchdog_cap))
            $display("watchdog at most %0d ns", watchdog_cap);
    end

    task automatic fail(input string message);
        $display("BENCH FAIL %0s: %0s (core cycle %0d, tick %0d, ring cycle %0d)",
                 test_name, message, core_cycle, core_cycle - tick_base, ring_cycle);
        fail_count = fail_count + 1;
        if (fail_count >= fail_limit)
            $fatal(1, "BENCH FAIL %0s", test_name);
    endtask

    initial begin : watchdog
        longint elapsed;
        elapsed = 0;
        while (elapsed < watchdog_ns && (watchdog_cap == 0 || elapsed < watchdog_cap)) begin
            #1000;
            elapsed = elapsed + 1000;
        end
        fail($sformatf("watchdog expired after %0d ns", elapsed));
        $fatal(1, "BENCH FAIL %0s: watchdog", test_name);
    end

    // ================================================================
    // Core port monitor
    // ================================================================

    bit core_idle = 1'b0;

    always @(negedge core_clk) begin : core_monitor
        integer t;
        t = tick();

        if (core_idle && (dm_valid !== 1'b0 || dm_desc_valid !== 1'b0 || dm_det !== 7'd0))
            fail($sformatf("dm_valid %b, dm_desc_valid %b, dm_det %b while the core should be idle",
                           dm_valid, dm_desc_valid, dm_det));

        if (core_cycle >= core_quiet_from && core_cycle <= core_quiet_to) begin
            if (dm_valid !== 1'b0 || dm_desc_valid !== 1'b0 || dm_det !== 7'd0)
                fail($sformatf("dm_valid %b, dm_desc_valid %b, dm_det %b during the core reset",
                               dm_valid, dm_desc_valid, dm_det));
            if (dm_data !== 80'd0 || {dm_desc_mode, dm_desc_hyp, dm_desc_time, dm_desc_freq} !== 45'd0)
                fail($sformatf("dm_data %020h, descriptor fields %0d %0d %0d %06h during the core reset",
                               dm_data, dm_desc_mode, dm_desc_hyp, dm_desc_time, dm_desc_freq));
        end

        // zeros through the derotator after the release
        if (t >= 0 && t <= 9 && dm_data !== 80'd0)
            fail($sformatf("dm_data %020h at tick %0d, zero up to tick 9 after the core reset", dm_data, t));

        if (core_cycle >= core_quiet_from) begin
            if ($isunknown({dm_valid, dm_desc_valid, dm_det}))
                fail("unknown core control output after reset");
            if (dm_valid === 1'b1 && $isunknown(dm_data))
                fail("unknown dm_data with dm_valid");
            if (dm_desc_valid === 1'b1 && $isunknown({dm_desc_mode, dm_desc_hyp, dm_desc_time, dm_desc_freq}))
                fail("unknown descriptor with dm_desc_valid");
        end

        // C streams reach dm_det at ticks 2 mod 4, P streams at odd ticks
        if (t >= 0) begin
            if (dm_det[3:0] !== 4'd0 && (t % 4) != 2)
                fail($sformatf("dm_det %b off the C word phase", dm_det));
            if (dm_det[5:4] !== 2'd0 && (t % 2) != 1)
                fail($sformatf("dm_det %b off the P word phase", dm_det));
        end
    end

    // ================================================================
    // Ring port monitor
    // ================================================================

    // Every word taken is forwarded in the next ring cycle, so the
    // output valid of cycle c is the input valid of cycle c - 1.
    reg        ring_sent_valid [0:RING_LOG-1];
    reg        ring_got_valid  [0:RING_LOG-1];
    reg [15:0] ring_got_word   [0:RING_LOG-1];

    always @(posedge ring_clk) begin : ring_monitor
        integer c;
        reg     expected;
        c = ring_cycle;
        ring_sent_valid[c % RING_LOG] = ring_in_valid;
        ring_got_valid[c % RING_LOG]  = ring_out_valid;
        ring_got_word[c % RING_LOG]   = ring_out_data;

        if (c >= 3) begin
            expected = ring_sent_valid[(c - 1) % RING_LOG];
            if (c - 1 >= ring_drop_from && c - 1 <= ring_drop_to)
                expected = 1'b0;
            if (c >= ring_quiet_from && c <= ring_quiet_to)
                expected = 1'b0;
            if (ring_out_valid !== expected)
                fail($sformatf("ring_out_valid %b in ring cycle %0d, expected %b", ring_out_valid, c, expected));
        end
    end

    // ================================================================
    // Refused flag
    // ================================================================

    // STATUS[9] is followed from the words on ring_in and this node's
    // responses on ring_out. A response with status 1 sets it, and the
    // data word of each STATUS read executed here must return it, then
    // clears it. A ring reset clears it with the framing.
    bit        refused_model   = 1'b0;
    bit        framing_data    = 1'b0;
    bit        word_pending    = 1'b0;
    bit        word_header     = 1'b0;
    reg [15:0] word_value      = 16'd0;
    reg [15:0] framed_header   = 16'd0;
    integer    refused_reads   = 0;
    integer    refused_ones    = 0;
    integer    refused_sets    = 0;

    function automatic bit executed_here(input [15:0] head);
        return head[15] == 1'b0 && head[14:12] == 3'd0;
    endfunction

    always @(posedge ring_clk) begin : refused_monitor
        integer c;
        c = ring_cycle;

        // response to the word of the previous cycle
        if (word_pending && ring_out_valid === 1'b1) begin
            if (word_header && executed_here(word_value) && ring_out_data[11:8] == ST_REFUSED) begin
                refused_model = 1'b1;
                refused_sets  = refused_sets + 1;
            end
            if (!word_header && executed_here(framed_header) && framed_header[11:8] == OP_READ &&
                framed_header[7:0] == ADDR_STATUS) begin
                if (ring_out_data[9] !== refused_model)
                    fail($sformatf("STATUS %04h with its data word in ring cycle %0d, refused flag expected %b",
                                   ring_out_data, c - 1, refused_model));
                refused_reads = refused_reads + 1;
                if (ring_out_data[9] === 1'b1)
                    refused_ones = refused_ones + 1;
                refused_model = 1'b0;
            end
        end

        // word sampled now
        word_pending = 1'b0;
        if (c >= ring_drop_from && c <= ring_drop_to) begin
            framing_data  = 1'b0;
            refused_model = 1'b0;
        end else if (ring_in_valid === 1'b1) begin
            word_pending = 1'b1;
            word_header  = !framing_data;
            word_value   = ring_in_data;
            if (word_header)
                framed_header = ring_in_data;
            framing_data = !framing_data;
        end
    end

    // ================================================================
    // Ring requests
    // ================================================================

    reg [15:0] shadow [0:255];

    function automatic bit reg_known(input [7:0] addr);
        return addr <= ADDR_PEAK || (addr >= ADDR_THRESH && addr <= ADDR_THRESH + 6);
    endfunction

    function automatic bit reg_writable(input [7:0] addr);
        return addr == ADDR_QUAL || addr == ADDR_TRACK || (addr >= ADDR_THRESH && addr <= ADDR_THRESH + 6);
    endfunction

    function automatic [15:0] reg_mask(input [7:0] addr);
        if (addr == ADDR_QUAL)
            return 16'h0007;
        if (addr == ADDR_TRACK)
            return 16'hFFFF;
        return 16'h1FFF;
    endfunction

    function automatic [7:0] thresh_addr(input integer h);
        return ADDR_THRESH + h[7:0];
    endfunction

    task automatic shadow_defaults();
        integer h;
        for (h = 0; h < 256; h = h + 1)
            shadow[h] = 16'd0;
        shadow[ADDR_ID]    = ID_VALUE;
        shadow[ADDR_QUAL]  = 16'd3;
        shadow[ADDR_TRACK] = 16'h0100;
        for (h = 0; h < 7; h = h + 1)
            shadow[thresh_addr(h)] = 16'h0200;
    endtask

    initial shadow_defaults();

    function automatic [15:0] header(input bit resp, input [2:0] hop, input [3:0] op, input [7:0] addr);
        return {resp, hop, op, addr};
    endfunction

    // Idle cycles carry changing data with the valid low.
    function automatic [15:0] idle_word();
        return {ring_cycle[7:0] ^ 8'hA5, ~ring_cycle[7:0]};
    endfunction

    // Drives one word in the next ring cycle.
    task automatic ring_put(input bit valid, input [15:0] word);
        @(negedge ring_clk);
        ring_in_valid = valid;
        ring_in_data  = valid ? word : idle_word();
    endtask

    task automatic ring_send(input [15:0] head, input [15:0] data, input integer gap,
                             output integer head_cycle, output integer data_cycle);
        ring_put(1'b1, head);
        head_cycle = ring_cycle;
        repeat (gap) ring_put(1'b0, 16'd0);
        ring_put(1'b1, data);
        data_cycle = ring_cycle;
    endtask

    task automatic ring_wait_logged(input integer cycle);
        while (ring_cycle < cycle + 1)
            @(negedge ring_clk);
    endtask

    // Output words of a packet sent in head_cycle and data_cycle.
    task automatic ring_response(input integer head_cycle, input integer data_cycle,
                                 output [15:0] head_out, output [15:0] data_out);
        ring_wait_logged(data_cycle + 1);
        if (ring_got_valid[(head_cycle + 1) % RING_LOG] !== 1'b1 || ring_got_valid[(data_cycle + 1) % RING_LOG] !== 1'b1)
            fail("ring packet not forwarded");
        head_out = ring_got_word[(head_cycle + 1) % RING_LOG];
        data_out = ring_got_word[(data_cycle + 1) % RING_LOG];
    endtask

    task automatic ring_packet(input [15:0] head, input [15:0] data, input integer gap,
                               output [15:0] head_out, output [15:0] data_out);
        integer head_cycle;
        integer data_cycle;
        ring_send(head, data, gap, head_cycle, data_cycle);
        ring_put(1'b0, 16'd0);
        ring_response(head_cycle, data_cycle, head_out, data_out);
    endtask

    // Checks the response frame of a request executed by this node.
    task automatic check_response(input [15:0] head, input [15:0] data,
                                  input [15:0] head_out, input [15:0] data_out,
                                  output [3:0] status);
        if (head_out[15] !== 1'b1 || head_out[14:12] !== head[14:12] || head_out[7:0] !== head[7:0])
            fail($sformatf("response header %04h to request %04h", head_out, head));
        status = head_out[11:8];
        if (head[11:8] != OP_READ && data_out !== data)
            fail($sformatf("data word %04h of request %04h came back as %04h", data, head, data_out));
    endtask

    task automatic ring_request(input [3:0] op, input [7:0] addr, input [15:0] data, input integer gap,
                                output [3:0] status, output [15:0] value);
        reg [15:0] head;
        reg [15:0] head_out;
        head = header(1'b0, 3'd0, op, addr);
        ring_packet(head, data, gap, head_out, value);
        check_response(head, data, head_out, value, status);
    endtask

    task automatic reg_read(input [7:0] addr, output [15:0] value);
        reg [3:0] status;
        ring_request(OP_READ, addr, 16'hD00D ^ {8'd0, addr}, 0, status, value);
        if (!reg_known(addr)) begin
            if (status !== ST_BAD || value !== 16'd0)
                fail($sformatf("read of unknown address %02h gave status %0d value %04h", addr, status, value));
        end else begin
            if (status !== ST_DONE)
                fail($sformatf("read of %02h gave status %0d", addr, status));
            if (addr != ADDR_STATUS && addr != ADDR_PEAK && value !== shadow[addr])
                fail($sformatf("register %02h reads %04h, expected %04h", addr, value, shadow[addr]));
        end
    endtask

    // Resolves the status of a write against the register model.
    task automatic write_result(input [7:0] addr, input [15:0] value, input [3:0] status);
        if (!reg_writable(addr)) begin
            if (status !== ST_BAD)
                fail($sformatf("write to %02h gave status %0d, expected 2", addr, status));
        end else if (status === ST_DONE) begin
            shadow[addr] = value & reg_mask(addr);
        end else if (status !== ST_REFUSED) begin
            fail($sformatf("write to %02h gave status %0d", addr, status));
        end
    endtask

    task automatic reg_write(input [7:0] addr, input [15:0] value, output [3:0] status);
        reg [15:0] echo;
        ring_request(OP_WRITE, addr, value, 0, status, echo);
        write_result(addr, value, status);
    endtask

    task automatic reg_write_ok(input [7:0] addr, input [15:0] value);
        reg [3:0] status;
        reg_write(addr, value, status);
        if (status !== ST_DONE && reg_writable(addr))
            fail($sformatf("write to %02h refused with status %0d", addr, status));
    endtask

    task automatic command(input [3:0] op, output [3:0] status);
        reg [15:0] echo;
        ring_request(op, 8'h00, 16'h0F0F, 0, status, echo);
        if (status !== ST_DONE && status !== ST_REFUSED)
            fail($sformatf("command %0d gave status %0d", op, status));
    endtask

    task automatic command_ok(input [3:0] op);
        reg [3:0] status;
        command(op, status);
        if (status !== ST_DONE)
            fail($sformatf("command %0d refused with status %0d", op, status));
    endtask

    task automatic wait_ready();
        reg [15:0] value;
        integer    tries;
        tries = 0;
        value = 16'd0;
        while (!(value[7] === 1'b1 && value[8] === 1'b0)) begin
            reg_read(ADDR_STATUS, value);
            tries = tries + 1;
            if (tries > 100) begin
                fail("core never became ready");
                break;
            end
        end
    endtask

    task automatic read_all_config();
        reg [15:0] value;
        integer    h;
        reg_read(ADDR_ID, value);
        reg_read(ADDR_QUAL, value);
        reg_read(ADDR_TRACK, value);
        for (h = 0; h < 7; h = h + 1)
            reg_read(thresh_addr(h), value);
    endtask

    // STATUS once the core has settled: ready, no reload, given state.
    task automatic expect_state(input [1:0] state);
        reg [15:0] value;
        reg_read(ADDR_STATUS, value);
        if (value[7] !== 1'b1 || value[8] !== 1'b0 || value[1:0] !== state || value[15:9] !== 7'd0)
            fail($sformatf("STATUS %04h, expected state %0d with the core ready", value, state));
    endtask

    task automatic expect_refused(input bit expected, input string when);
        reg [15:0] value;
        reg_read(ADDR_STATUS, value);
        if (value[9] !== expected)
            fail($sformatf("STATUS %04h %0s, refused flag expected %b", value, when, expected));
    endtask

    // PEAK once settled, and the winner and mode of STATUS with it
    task automatic expect_peak(input [15:0] expected, input string when);
        reg [15:0] value;
        reg [15:0] state;
        reg_read(ADDR_PEAK, value);
        if (value !== expected)
            fail($sformatf("PEAK %04h %0s, expected %04h", value, when, expected));
        reg_read(ADDR_STATUS, state);
        if (state[4:2] !== value[15:13] || state[6:5] !== winner_mode(value[15:13]))
            fail($sformatf("STATUS %04h with PEAK %04h %0s", state, value, when));
    endtask

    // ================================================================
    // Case files
    // ================================================================

    localparam string CASE_ROOT = "tests/cases/";

    reg [83:0] afe_mem  [0:MAX_TICKS-1];
    reg [79:0] dm_mem   [0:MAX_WORDS-1];
    reg [6:0]  det_exp  [0:MAX_TICKS-1];
    reg [6:0]  det_seen [0:MAX_TICKS-1];
    reg [1:0]  desc_mode [0:MAX_DESC-1];
    reg [2:0]  desc_hyp  [0:MAX_DESC-1];
    reg [15:0] desc_time [0:MAX_DESC-1];
    reg [23:0] desc_freq [0:MAX_DESC-1];
    integer    desc_tick [0:MAX_DESC-1];
    integer    block_hyp  [0:MAX_BLOCKS-1];
    integer    block_last [0:MAX_BLOCKS-1];
    integer    commit_case_tick [0:MAX_DESC-1];
    integer    sel_tick   [0:MAX_SEL-1];
    reg [2:0]  sel_winner [0:MAX_SEL-1];
    reg [12:0] sel_metric [0:MAX_SEL-1];

    string  case_name;
    integer afe_lines;
    integer dm_lines;
    integer desc_lines;
    integer det_lines;
    integer sel_count;
    integer block_count;
    integer packet_count;
    integer commit_count;
    integer meta_cycles;
    integer meta_latency;
    integer window_start;
    integer window_end;
    integer cfg_qual;
    integer cfg_track;
    integer cfg_thresh [0:6];
    integer cfg_arm_tick;
    integer cfg_first_tick;

    // Every case file starts with one comment line.
    function automatic integer open_case_file(input string name);
        integer fd;
        string  line;
        fd = $fopen({CASE_ROOT, case_name, "/", name}, "r");
        if (fd == 0)
            $fatal(1, "BENCH FAIL %0s: cannot open %0s%0s/%0s", test_name, CASE_ROOT, case_name, name);
        if ($fgets(line, fd) == 0 || line.substr(0, 0) != "#")
            $fatal(1, "BENCH FAIL %0s: %0s%0s/%0s has no header line", test_name, CASE_ROOT, case_name, name);
        return fd;
    endfunction

    task automatic load_case(input string name);
        integer           fd;
        integer           code;
        integer           value;
        integer           first;
        integer           second;
        integer           h;
        reg [83:0]        word84;
        reg [79:0]        word80;
        reg [8*40-1:0]    key;
        reg [8*40-1:0]    figure;

        case_name = name;

        fd = open_case_file("afe.hex");
        afe_lines = 0;
        code = $fscanf(fd, "%h", word84);
        while (code == 1) begin
            if (afe_lines >= MAX_TICKS)
                $fatal(1, "BENCH FAIL afe.hex longer than the bench holds");
            afe_mem[afe_lines] = word84;
            afe_lines = afe_lines + 1;
            code = $fscanf(fd, "%h", word84);
        end
        $fclose(fd);

        fd = open_case_file("dm.hex");
        dm_lines = 0;
        code = $fscanf(fd, "%h", word80);
        while (code == 1) begin
            if (dm_lines >= MAX_WORDS)
                $fatal(1, "BENCH FAIL dm.hex longer than the bench holds");
            dm_mem[dm_lines] = word80;
            dm_lines = dm_lines + 1;
            code = $fscanf(fd, "%h", word80);
        end
        $fclose(fd);

        fd = open_case_file("desc.txt");
        desc_lines = 0;
        code = $fscanf(fd, "%d %d %d %h", first, second, value, word80);
        while (code == 4) begin
            desc_mode[desc_lines] = first[1:0];
            desc_hyp[desc_lines]  = second[2:0];
            desc_time[desc_lines] = value[15:0];
            desc_freq[desc_lines] = word80[23:0];
            desc_lines = desc_lines + 1;
            code = $fscanf(fd, "%d %d %d %h", first, second, value, word80);
        end
        $fclose(fd);

        for (h = 0; h < MAX_TICKS; h = h + 1)
            det_exp[h] = 7'd0;
        fd = open_case_file("det.txt");
        det_lines = 0;
        code = $fscanf(fd, "%d %h", first, value);
        while (code == 2) begin
            if (first < 0 || first >= MAX_TICKS)
                $fatal(1, "BENCH FAIL det.txt tick %0d out of range", first);
            det_exp[first] = value[6:0];
            det_lines = det_lines + 1;
            code = $fscanf(fd, "%d %h", first, value);
        end
        $fclose(fd);

        fd = open_case_file("peak.txt");
        sel_count = 0;
        code = $fscanf(fd, "%s %d", key, h);
        if (code != 2 || key != "selections" || h < 0 || h > MAX_SEL)
            $fatal(1, "BENCH FAIL peak.txt of %0s does not start with its selection count", name);
        code = $fscanf(fd, "%d %d %d", first, second, value);
        while (code == 3) begin
            sel_tick[sel_count]   = first;
            sel_winner[sel_count] = second[2:0];
            sel_metric[sel_count] = value[12:0];
            sel_count = sel_count + 1;
            code = (sel_count < h) ? $fscanf(fd, "%d %d %d", first, second, value) : 0;
        end
        $fclose(fd);
        if (sel_count != h)
            $fatal(1, "BENCH FAIL peak.txt of %0s lists %0d of its %0d selections", name, sel_count, h);

        cfg_qual       = -1;
        cfg_track      = -1;
        cfg_arm_tick   = -1;
        cfg_first_tick = -1;
        for (h = 0; h < 7; h = h + 1)
            cfg_thresh[h] = -1;
        fd = open_case_file("config.txt");
        code = $fscanf(fd, "%s %d", key, value);
        while (code == 2) begin
            if (key == "qual")
                cfg_qual = value;
            else if (key == "track")
                cfg_track = value;
            else if (key == "arm_tick")
                cfg_arm_tick = value;
            else if (key == "first_tick")
                cfg_first_tick = value;
            else if (key == "thresh0") cfg_thresh[0] = value;
            else if (key == "thresh1") cfg_thresh[1] = value;
            else if (key == "thresh2") cfg_thresh[2] = value;
            else if (key == "thresh3") cfg_thresh[3] = value;
            else if (key == "thresh4") cfg_thresh[4] = value;
            else if (key == "thresh5") cfg_thresh[5] = value;
            else if (key == "thresh6") cfg_thresh[6] = value;
            else
                $fatal(1, "BENCH FAIL unknown key %0s in config.txt", key);
            code = $fscanf(fd, "%s %d", key, value);
        end
        $fclose(fd);
        if (cfg_qual < 0 || cfg_track < 0 || cfg_arm_tick < 0 || cfg_first_tick < 0)
            $fatal(1, "BENCH FAIL config.txt of %0s is incomplete", name);
        for (h = 0; h < 7; h = h + 1)
            if (cfg_thresh[h] < 0)
                $fatal(1, "BENCH FAIL config.txt of %0s has no thresh%0d", name, h);

        meta_cycles  = -1;
        meta_latency = -1;
        window_start = -1;
        window_end   = -1;
        block_count  = 0;
        packet_count = 0;
        commit_count = 0;
        fd = open_case_file("meta.txt");
        code = $fscanf(fd, "%s", key);
        while (code == 1) begin
            if (key == "cycles") begin
                code = $fscanf(fd, "%d", meta_cycles);
            end else if (key == "packet") begin
                code = $fscanf(fd, "%d %d %d", h, first, second);
                packet_count = packet_count + 1;
            end else if (key == "block") begin
                code = $fscanf(fd, "%d %d", h, first);
                if (block_count >= MAX_BLOCKS)
                    $fatal(1, "BENCH FAIL meta.txt lists too many blocks");
                block_hyp[block_count]  = h;
                block_last[block_count] = first;
                block_count = block_count + 1;
            end else if (key == "figure") begin
                code = $fscanf(fd, "%s %d", figure, value);
                if (figure == "detect_latency_cycles")
                    meta_latency = value;
            end else if (key == "window") begin
                code = $fscanf(fd, "%d %d", window_start, window_end);
            end else if (key == "commit") begin
                code = $fscanf(fd, "%d", first);
                if (commit_count >= MAX_DESC)
                    $fatal(1, "BENCH FAIL meta.txt lists too many commits");
                commit_case_tick[commit_count] = first;
                commit_count = commit_count + 1;
            end else begin
                $fatal(1, "BENCH FAIL unknown key %0s in meta.txt", key);
            end
            code = $fscanf(fd, "%s", key);
        end
        $fclose(fd);
        if (meta_cycles < 0 || meta_cycles >= MAX_TICKS)
            $fatal(1, "BENCH FAIL meta.txt of %0s gives no usable cycle count", name);

        $display("case %0s: %0d input words, %0d output words, %0d descriptors, %0d flag cycles, %0d selections, %0d packets, %0d blocks, %0d cycles",
                 name, afe_lines, dm_lines, desc_lines, det_lines, sel_count, packet_count, block_count, meta_cycles);
    endtask

    // ================================================================
    // Single samples
    // ================================================================

    // One sample of 3 on lane 0 of a word of zeros, driven in the cycle
    // with a listed tick. Its lane is the first to hold it, so H6 hits at
    // lane 0 on each of the 103 words that its 512 samples reach.
    localparam [79:0] PULSE_WORD = 80'h30;
    localparam integer MAX_PULSES = 16;

    // Two full-scale samples on lanes 0 and 1, which H4 hits on
    localparam [79:0] PAIR_PULSE_WORD = 80'h007F_007F;

    integer    pulse_tick [0:MAX_PULSES-1];
    reg [79:0] pulse_data [0:MAX_PULSES-1];
    integer    pulse_count = 0;

    function automatic bit pulse_due(input integer t);
        integer k;
        for (k = 0; k < pulse_count; k = k + 1)
            if (pulse_tick[k] == t)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic [79:0] pulse_word(input integer t);
        integer k;
        for (k = 0; k < pulse_count; k = k + 1)
            if (pulse_tick[k] == t)
                return pulse_data[k];
        return 80'd0;
    endfunction

    task automatic pulse_add_word(input integer t, input [79:0] word);
        if (pulse_count >= MAX_PULSES)
            $fatal(1, "BENCH FAIL too many single samples listed");
        if (t <= tick())
            fail($sformatf("bench timing: single sample for tick %0d listed at tick %0d", t, tick()));
        pulse_tick[pulse_count] = t;
        pulse_data[pulse_count] = word;
        pulse_count = pulse_count + 1;
    endtask

    task automatic pulse_add(input integer t);
        pulse_add_word(t, PULSE_WORD);
    endtask

    // ================================================================
    // Golay pairs in the order sent
    // ================================================================

    // IEEE 802.11ad-2012, section 21.11, builds A7 and B7 by the
    // recursion of D and W below and sends them read backwards,
    // Ga128(n) = A7(127 - n). Its table of Ga128 starts with these chips.
    // The pairs of length 256 and 512 take one and two more stages of
    // the same vectors and are read backwards in the same way.
    localparam integer TABLE_CHIPS = 10;

    integer ga128_table [0:TABLE_CHIPS-1];
    integer golay_ga [0:2][0:511];
    integer golay_gb [0:2][0:511];

    // pair s has length 128 << s
    task automatic build_golay(input integer s);
        integer delays  [0:8];
        integer weights [0:8];
        integer a       [0:511];
        integer b       [0:511];
        integer a_next  [0:511];
        integer b_next  [0:511];
        integer length;
        integer k;
        integer n;
        integer late;

        delays  = '{1, 8, 2, 4, 16, 32, 64, 128, 256};
        weights = '{-1, -1, -1, -1, 1, -1, -1, -1, -1};
        length  = 128 << s;
        for (n = 0; n < 512; n = n + 1) begin
            a[n] = (n == 0) ? 1 : 0;
            b[n] = a[n];
        end
        for (k = 0; k < 7 + s; k = k + 1) begin
            for (n = 0; n < length; n = n + 1) begin
                late      = (n >= delays[k]) ? b[n - delays[k]] : 0;
                a_next[n] = weights[k] * a[n] + late;
                b_next[n] = weights[k] * a[n] - late;
            end
            for (n = 0; n < length; n = n + 1) begin
                a[n] = a_next[n];
                b[n] = b_next[n];
            end
        end
        for (n = 0; n < length; n = n + 1) begin
            golay_ga[s][n] = a[length - 1 - n];
            golay_gb[s][n] = b[length - 1 - n];
        end
    endtask

    initial begin
        ga128_table = '{1, 1, -1, -1, -1, -1, -1, -1, -1, 1};
        build_golay(0);
        build_golay(1);
        build_golay(2);
    end

    // ================================================================
    // Preamble in the order sent
    // ================================================================

    // Six Ga blocks and one -Ga, then the channel estimation field
    // -Gb -Ga +Gb -Ga -Gb +Ga -Gb -Ga and a closing -Gb. A block spans
    // 512 S samples at every length, each chip held for 4 S samples on
    // a C band, 2 on a P band and 1 on S. The band of hypothesis h is
    // reached by the turn e^(j pi band_step n / 4) of S sample n, and
    // chip k of the preamble is turned by j^k, as IEEE 802.11ad-2012
    // sends it.
    localparam integer PREAMBLE_BLOCKS = 16;
    localparam integer BLOCK_SAMPLES   = 512;

    integer preamble_sign [0:PREAMBLE_BLOCKS-1];
    bit     preamble_gb   [0:PREAMBLE_BLOCKS-1];
    integer turn_i        [0:7];
    integer turn_q        [0:7];
    integer band_i        [0:7];
    integer band_q        [0:7];
    integer band_steps    [0:6];
    bit     preamble_on     = 1'b0;
    integer preamble_first  = 0;
    integer preamble_blocks = PREAMBLE_BLOCKS;
    integer preamble_pair   = 0;
    integer preamble_hold   = 4;

    initial begin
        preamble_sign = '{1, 1, 1, 1, 1, 1, -1, -1, -1, 1, -1, -1, 1, -1, -1, -1};
        preamble_gb   = '{0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
        turn_i        = '{90, 64, 0, -64, -90, -64, 0, 64};
        turn_q        = '{0, 64, 90, 64, 0, -64, -90, -64};
        band_steps    = '{-3, -1, 1, 3, -2, 2, 0};
        preamble_setup(0, PREAMBLE_BLOCKS);
    end

    // S samples of 40 + 40j stay clear of the quantizer's steps, where a
    // turn by a quarter does not commute with the saturation.
    task automatic preamble_setup(input integer h, input integer blocks);
        integer n;
        integer step;
        preamble_pair   = (h < 4) ? 0 : (h < 6) ? 1 : 2;
        preamble_hold   = 4 >> preamble_pair;
        preamble_blocks = blocks;
        step = band_steps[h];
        for (n = 0; n < 8; n = n + 1) begin
            band_i[n] = (h == 6) ? 40 : turn_i[(step * n + 64) % 8];
            band_q[n] = (h == 6) ? 40 : turn_q[(step * n + 64) % 8];
        end
    endtask

    // (re + j im) j^turns
    function automatic integer turned_real(input integer re, input integer im, input integer turns);
        case (((turns % 4) + 4) % 4)
            0:       return re;
            1:       return -im;
            2:       return -re;
            default: return im;
        endcase
    endfunction

    function automatic integer turned_imag(input integer re, input integer im, input integer turns);
        case (((turns % 4) + 4) % 4)
            0:       return im;
            1:       return re;
            2:       return -im;
            default: return -re;
        endcase
    endfunction

    // chip of S sample n, 0 outside the preamble
    function automatic integer preamble_chip(input integer n);
        integer offset;
        integer block;
        integer chip;
        offset = n - preamble_first;
        if (offset < 0 || offset >= preamble_blocks * BLOCK_SAMPLES)
            return 0;
        block = offset / BLOCK_SAMPLES;
        chip  = (offset % BLOCK_SAMPLES) / preamble_hold;
        return preamble_sign[block] * (preamble_gb[block] ? golay_gb[preamble_pair][chip] : golay_ga[preamble_pair][chip]);
    endfunction

    // S sample n as sent, chip k of the preamble turned by j^k
    function automatic integer preamble_real(input integer n);
        integer chip;
        chip = preamble_chip(n);
        return turned_real(chip * band_i[n % 8], chip * band_q[n % 8], (n - preamble_first) / preamble_hold);
    endfunction

    function automatic integer preamble_imag(input integer n);
        integer chip;
        chip = preamble_chip(n);
        return turned_imag(chip * band_i[n % 8], chip * band_q[n % 8], (n - preamble_first) / preamble_hold);
    endfunction

    // Word driven in tick t, which becomes S word t + 1
    function automatic [79:0] preamble_word(input integer t);
        integer    lane;
        integer    n;
        reg [7:0]  i;
        reg [7:0]  q;
        reg [79:0] word;
        word = 80'd0;
        for (lane = 0; lane < 5; lane = lane + 1) begin
            n = 5 * (t + 1) + lane;
            i = 8'(preamble_real(n));
            q = 8'(preamble_imag(n));
            word[16*lane +: 16] = {q, i};
        end
        return word;
    endfunction

    // tick in which afe_data carries the last sample of block b
    function automatic integer preamble_block_end(input integer b);
        return (preamble_first + (b + 1) * BLOCK_SAMPLES - 1) / 5 - 1;
    endfunction

    // ================================================================
    // Bank stream of the preamble and its metric without rotation
    // ================================================================

    // The splitter's arithmetic on the S samples driven, from S sample
    // stream_base on, which is a multiple of 8 so that the quarter-turn
    // mixers of S, P and C keep their phase. Sample j of the bank's
    // stream is its sample stream_base / 1, 2 or 4 + j.
    localparam integer STREAM_SAMPLES = 2048;

    integer halfband_taps [0:10];
    integer s_real    [0:STREAM_SAMPLES-1];
    integer s_imag    [0:STREAM_SAMPLES-1];
    integer mix_real  [0:STREAM_SAMPLES-1];
    integer mix_imag  [0:STREAM_SAMPLES-1];
    integer p_real    [0:STREAM_SAMPLES-1];
    integer p_imag    [0:STREAM_SAMPLES-1];
    integer bank_real [0:STREAM_SAMPLES-1];
    integer bank_imag [0:STREAM_SAMPLES-1];
    integer stream_base = 0;

    initial halfband_taps = '{3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3};

    function automatic integer saturate8(input integer value);
        return (value > 127) ? 127 : (value < -128) ? -128 : value;
    endfunction

    function automatic integer clip3(input integer value);
        integer shifted;
        shifted = value >>> 4;
        return (shifted > 3) ? 3 : (shifted < -4) ? -4 : shifted;
    endfunction

    // mix_* times j^(direction n), half-band filter and every second sample
    task automatic halfband_mix(input integer direction, input integer length, input bit to_bank);
        integer m;
        integer t;
        integer x;
        integer sum_real;
        integer sum_imag;
        integer mixed_real [0:STREAM_SAMPLES-1];
        integer mixed_imag [0:STREAM_SAMPLES-1];
        for (x = 0; x < length; x = x + 1) begin
            mixed_real[x] = turned_real(mix_real[x], mix_imag[x], direction * x);
            mixed_imag[x] = turned_imag(mix_real[x], mix_imag[x], direction * x);
        end
        for (m = 0; m < length / 2; m = m + 1) begin
            sum_real = 0;
            sum_imag = 0;
            for (t = 0; t <= 10; t = t + 1)
                if (2 * m - t >= 0) begin
                    sum_real = sum_real + halfband_taps[t] * mixed_real[2 * m - t];
                    sum_imag = sum_imag + halfband_taps[t] * mixed_imag[2 * m - t];
                end
            if (to_bank) begin
                bank_real[m] = saturate8((sum_real + 256) >>> 9);
                bank_imag[m] = saturate8((sum_imag + 256) >>> 9);
            end else begin
                p_real[m] = saturate8((sum_real + 256) >>> 9);
                p_imag[m] = saturate8((sum_imag + 256) >>> 9);
            end
        end
    endtask

    // P0 and C0, C1 take S turned by j^n, P1 and C2, C3 by (-j)^n.
    task automatic bank_stream(input integer h);
        integer x;
        stream_base = 8 * ((preamble_first - 64) / 8);
        for (x = 0; x < STREAM_SAMPLES; x = x + 1) begin
            s_real[x] = preamble_real(stream_base + x);
            s_imag[x] = preamble_imag(stream_base + x);
        end
        if (h == 6) begin
            for (x = 0; x < STREAM_SAMPLES; x = x + 1) begin
                bank_real[x] = s_real[x];
                bank_imag[x] = s_imag[x];
            end
        end else begin
            for (x = 0; x < STREAM_SAMPLES; x = x + 1) begin
                mix_real[x] = s_real[x];
                mix_imag[x] = s_imag[x];
            end
            halfband_mix((h == 0 || h == 1 || h == 4) ? 1 : -1, STREAM_SAMPLES, h >= 4);
            if (h < 4) begin
                for (x = 0; x < STREAM_SAMPLES / 2; x = x + 1) begin
                    mix_real[x] = p_real[x];
                    mix_imag[x] = p_imag[x];
                end
                halfband_mix((h % 2 == 0) ? 1 : -1, STREAM_SAMPLES / 2, 1'b1);
            end
        end
    endtask

    // Bank sample of the last chip of block b: a C sample k stands at S
    // sample 4k - 15 and a P sample k at 2k - 5.
    function automatic integer bank_block_end(input integer h, input integer b);
        integer last;
        last = preamble_first + (b + 1) * BLOCK_SAMPLES - 1;
        if (h == 6)
            return last - stream_base;
        if (h >= 4)
            return (last + 5) / 2 - stream_base / 2;
        return (last + 15) / 4 - stream_base / 4;
    endfunction

    // Metric of block b at its last sample in release 2.0 terms, on the
    // block without rotation: bank sample j of chip k turned back by
    // (-j)^k at full precision, then saturated and correlated. The bank
    // instead turns sample n by (-j)^n, which differs by a constant
    // quarter m. Away from the quantizer's steps (multiples of 16 within
    // +-48) a quarter turn commutes with the saturation, so the bank's
    // 3-bit values stand for the reference's levels v + (1 + j) / 2
    // turned by j^m, and its correlation differs from the reference only
    // by (j^m - 1)(1 + j) / 2 times the sum of the block's chips. That
    // moves |Re| + |Im| by at most twice |sum Ga|: 0 for Ga128, 32 for
    // Ga256 and 64 for Ga512, so at most 4% of the peaks below. Each
    // component on a step may move one more.
    task automatic unrotated_metric(input integer h, input integer b, output integer metric,
                                    output integer tolerance, output integer removed);
        integer pair;
        integer length;
        integer last;
        integer c;
        integer j;
        integer chip_sum;
        integer steps;
        integer re;
        integer im;
        integer sum_real;
        integer sum_imag;
        integer bank_sum_real;
        integer bank_sum_imag;
        pair   = (h < 4) ? 0 : (h < 6) ? 1 : 2;
        length = 128 << pair;
        bank_stream(h);
        last = bank_block_end(h, b);
        sum_real = 0;
        sum_imag = 0;
        bank_sum_real = 0;
        bank_sum_imag = 0;
        chip_sum = 0;
        steps = 0;
        for (c = 0; c < length; c = c + 1) begin
            j  = last - (length - 1) + c;
            re = bank_real[j];
            im = bank_imag[j];
            chip_sum = chip_sum + golay_ga[pair][c];
            if (re % 16 == 0 && re >= -48 && re <= 48)
                steps = steps + 1;
            if (im % 16 == 0 && im >= -48 && im <= 48)
                steps = steps + 1;
            sum_real = sum_real + golay_ga[pair][c] * clip3(turned_real(re, im, -(b * length + c)));
            sum_imag = sum_imag + golay_ga[pair][c] * clip3(turned_imag(re, im, -(b * length + c)));
            bank_sum_real = bank_sum_real + golay_ga[pair][c] * clip3(turned_real(re, im, -(bank_index(h) + j)));
            bank_sum_imag = bank_sum_imag + golay_ga[pair][c] * clip3(turned_imag(re, im, -(bank_index(h) + j)));
        end
        metric    = ((sum_real < 0) ? -sum_real : sum_real) + ((sum_imag < 0) ? -sum_imag : sum_imag);
        removed   = ((bank_sum_real < 0) ? -bank_sum_real : bank_sum_real) +
                    ((bank_sum_imag < 0) ? -bank_sum_imag : bank_sum_imag);
        tolerance = 2 * ((chip_sum < 0) ? -chip_sum : chip_sum) + steps;
    endtask

    // bank stream index of local sample 0
    function automatic integer bank_index(input integer h);
        return (h == 6) ? stream_base : (h >= 4) ? stream_base / 2 : stream_base / 4;
    endfunction

    // ================================================================
    // Preamble with band-limited chips
    // ================================================================

    // Each chip of the burst is an impulse at its own instant, and the
    // S samples carry it through a windowed sinc. The pulse stands for
    // the transmitter's band-limiting filter, whose sinc is zero at
    // every other chip instant and is cut to PULSE_SPAN chips each side
    // by a raised-cosine window of weight PULSE_WINDOW (0.5 is Hann).
    localparam integer PULSE_SPAN   = 6;
    localparam real    PULSE_WINDOW = 0.5;
    localparam real    PI           = 3.141592653589793;

    // Eight Ga blocks and one -Ga, then -Gb -Ga +Gb -Ga of the channel
    // estimation field, chip k turned by j^k. The carrier offset is in
    // turns per S sample.
    localparam integer SHAPED_BLOCKS    = 13;
    localparam integer SHAPED_SAMPLES   = 8192;
    localparam real    SHAPED_AMPLITUDE = 62.0;
    localparam real    SHAPED_OFFSET    = 4.0e-5;
    localparam [31:0]  NOISE_SEED       = 32'h2545_F491;

    integer    shaped_sign [0:SHAPED_BLOCKS-1];
    bit        shaped_gb   [0:SHAPED_BLOCKS-1];
    integer    shaped_real [0:SHAPED_SAMPLES-1];
    integer    shaped_imag [0:SHAPED_SAMPLES-1];
    bit        shaped_on    = 1'b0;
    integer    shaped_first = 0;
    integer    shaped_count = 0;
    reg [31:0] noise_state  = NOISE_SEED;

    initial begin
        shaped_sign = '{1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, 1, -1};
        shaped_gb   = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0};
    end

    // u in chips from the chip's instant
    function automatic real chip_pulse(input real u);
        real x;
        if (u == 0.0)
            return 1.0;
        x = PI * u;
        return $sin(x) / x * (PULSE_WINDOW + (1.0 - PULSE_WINDOW) * $cos(PI * u / PULSE_SPAN));
    endfunction

    // Uniform in [-1, 1). Three draws add up to 1 LSB rms.
    function automatic real noise_draw();
        noise_state = noise_state * 32'd1664525 + 32'd1013904223;
        return real'(noise_state[31:8]) / 8388608.0 - 1.0;
    endfunction

    // S samples of the burst on hypothesis h, with chip 0 at S position
    // chip_x2 / 2 and the carrier's phase there in turns
    task automatic shaped_burst(input integer h, input integer chip_x2, input real carrier);
        integer pair;
        integer hold;
        integer length;
        integer chips;
        integer last;
        integer n;
        integer k;
        integer centre;
        integer block;
        integer chip;
        integer i;
        integer q;
        real    u;
        real    w;
        real    re;
        real    im;
        real    turns;
        real    rotate_cos;
        real    rotate_sin;
        real    noise_real;
        real    noise_imag;
        pair   = (h < 4) ? 0 : (h < 6) ? 1 : 2;
        hold   = 4 >> pair;
        length = 128 << pair;
        chips  = SHAPED_BLOCKS * length;
        shaped_first = (chip_x2 - 2 * PULSE_SPAN * hold) / 2;
        last         = (chip_x2 + 2 * (chips - 1) * hold + 2 * PULSE_SPAN * hold + 1) / 2;
        shaped_count = last - shaped_first + 1;
        noise_state  = NOISE_SEED;
        for (n = shaped_first; n <= last; n = n + 1) begin
            re = 0.0;
            im = 0.0;
            centre = (2 * n - chip_x2) / (2 * hold);
            for (k = centre - PULSE_SPAN - 1; k <= centre + PULSE_SPAN + 1; k = k + 1) begin
                u = real'(2 * n - chip_x2 - 2 * k * hold) / (2.0 * hold);
                if (k >= 0 && k < chips && u > -PULSE_SPAN && u < PULSE_SPAN) begin
                    w     = chip_pulse(u);
                    block = k / length;
                    chip  = shaped_sign[block] * (shaped_gb[block] ? golay_gb[pair][k % length] : golay_ga[pair][k % length]);
                    case (k % 4)
                        0:       re = re + chip * w;
                        1:       im = im + chip * w;
                        2:       re = re - chip * w;
                        default: im = im - chip * w;
                    endcase
                end
            end

            // band of h, carrier offset and noise
            turns      = real'(((band_steps[h] * n) % 8 + 8) % 8) / 8.0 + carrier + SHAPED_OFFSET * (n - chip_x2 / 2);
            rotate_cos = $cos(2.0 * PI * turns);
            rotate_sin = $sin(2.0 * PI * turns);
            noise_real = noise_draw();
            noise_real = noise_real + noise_draw();
            noise_real = noise_real + noise_draw();
            noise_imag = noise_draw();
            noise_imag = noise_imag + noise_draw();
            noise_imag = noise_imag + noise_draw();
            i = $rtoi($floor(SHAPED_AMPLITUDE * (re * rotate_cos - im * rotate_sin) + noise_real + 0.5));
            q = $rtoi($floor(SHAPED_AMPLITUDE * (re * rotate_sin + im * rotate_cos) + noise_imag + 0.5));
            shaped_real[n - shaped_first] = saturate8(i);
            shaped_imag[n - shaped_first] = saturate8(q);
        end
    endtask

    // Word driven in tick t, which becomes S word t + 1
    function automatic [79:0] shaped_word(input integer t);
        integer    lane;
        integer    x;
        reg [7:0]  i;
        reg [7:0]  q;
        reg [79:0] word;
        word = 80'd0;
        for (lane = 0; lane < 5; lane = lane + 1) begin
            x = 5 * (t + 1) + lane - shaped_first;
            if (x >= 0 && x < shaped_count) begin
                i = 8'(shaped_real[x]);
                q = 8'(shaped_imag[x]);
                word[16*lane +: 16] = {q, i};
            end
        end
        return word;
    endfunction

    // ================================================================
    // Case player and checker
    // ================================================================

    // The player drives line t - play_offset of afe.hex in the cycle
    // with tick t, and zeros from case tick play_cut on. With
    // junk_in_reset it drives changing valid words while core_rst_n is
    // low and through tick 0, which must change no output. The checker
    // compares dm_det up to det_to, and output words and descriptors
    // in order up to out_to (both ticks of the design). The model lists
    // flags and words of the case's own ticks alone, so both stop at the
    // case's last tick.
    bit     play_on        = 1'b0;
    integer play_offset    = 0;
    integer play_cut       = NEVER;
    integer splice_from    = NEVER;
    integer splice_to      = -1;
    integer splice_shift   = 0;
    bit     junk_in_reset  = 1'b0;
    bit     check_on       = 1'b0;
    integer det_to         = -1;
    integer out_to         = -1;
    integer dm_count       = 0;
    integer desc_count     = 0;
    integer window_count   = 0;
    integer last_out_tick  = -1;
    integer first_det_tick = -1;

    task automatic checker_clear();
        integer h;
        dm_count       = 0;
        desc_count     = 0;
        window_count   = 0;
        last_out_tick  = -1;
        first_det_tick = -1;
        for (h = 0; h < MAX_TICKS; h = h + 1)
            det_seen[h] = 7'd0;
    endtask

    function automatic [79:0] junk_word(input integer seed);
        reg [31:0] x;
        x = seed * 32'h9E3779B1 + 32'h7F4A7C15;
        return {x, ~x, x[15:0]};
    endfunction

    always @(negedge core_clk) begin : player
        integer t;
        integer ct;
        t  = tick();
        ct = t - play_offset;

        if (play_on && t >= 0 && ct >= 0 && ct < afe_lines && ct < play_cut) begin
            afe_valid = afe_mem[ct][80];
            afe_data  = afe_mem[ct][79:0];
        end else if (play_on && t >= 0 && ct - splice_shift >= splice_from && ct - splice_shift <= splice_to) begin
            afe_valid = afe_mem[ct - splice_shift][80];
            afe_data  = afe_mem[ct - splice_shift][79:0];
        end else if (shaped_on && t >= 0) begin
            afe_valid = 1'b1;
            afe_data  = shaped_word(t);
        end else if (preamble_on && t >= 0) begin
            afe_valid = 1'b1;
            afe_data  = preamble_word(t);
        end else if (pulse_due(t)) begin
            afe_valid = 1'b1;
            afe_data  = pulse_word(t);
        end else if (junk_in_reset && (core_rst_n === 1'b0 || t <= 0)) begin
            afe_valid = 1'b1;
            afe_data  = junk_word(core_cycle);
        end else begin
            afe_valid = 1'b0;
            afe_data  = 80'd0;
        end

        if (check_on && t >= 0) begin
            if (t < MAX_TICKS)
                det_seen[t] = dm_det;
            if (dm_det !== 7'd0 && first_det_tick < 0)
                first_det_tick = t;

            if (t <= det_to) begin
                if (dm_det !== ((ct >= 0 && ct < MAX_TICKS) ? det_exp[ct] : 7'd0))
                    fail($sformatf("dm_det %b at tick %0d of case %0s, expected %b", dm_det, ct, case_name,
                                   (ct >= 0 && ct < MAX_TICKS) ? det_exp[ct] : 7'd0));
            end

            if (t <= out_to && dm_valid === 1'b1) begin
                if (dm_count >= dm_lines)
                    fail($sformatf("output word %0d at tick %0d of case %0s beyond the %0d expected",
                                   dm_count, ct, case_name, dm_lines));
                else if (dm_data !== dm_mem[dm_count])
                    fail($sformatf("output word %0d at tick %0d of case %0s is %020h, expected %020h",
                                   dm_count, ct, case_name, dm_data, dm_mem[dm_count]));
                dm_count = dm_count + 1;
                last_out_tick = t;
                if (ct >= window_start && ct <= window_end)
                    window_count = window_count + 1;
            end

            if (t <= out_to && dm_desc_valid === 1'b1) begin
                if (desc_count >= desc_lines)
                    fail($sformatf("descriptor %0d at tick %0d of case %0s beyond the %0d expected",
                                   desc_count, ct, case_name, desc_lines));
                else if (dm_desc_mode !== desc_mode[desc_count] || dm_desc_hyp !== desc_hyp[desc_count] ||
                         dm_desc_time !== desc_time[desc_count] || dm_desc_freq !== desc_freq[desc_count])
                    fail($sformatf("descriptor %0d at tick %0d of case %0s is mode %0d hyp %0d time %0d freq %06h, expected %0d %0d %0d %06h",
                                   desc_count, ct, case_name, dm_desc_mode, dm_desc_hyp, dm_desc_time, dm_desc_freq,
                                   desc_mode[desc_count], desc_hyp[desc_count], desc_time[desc_count], desc_freq[desc_count]));
                if (desc_count < MAX_DESC)
                    desc_tick[desc_count] = t;
                desc_count = desc_count + 1;
            end
        end
    end

    // Writes the case's configuration, then arms in time for arm_tick.
    task automatic configure_case();
        integer h;
        reg_write_ok(ADDR_QUAL, cfg_qual[15:0]);
        reg_write_ok(ADDR_TRACK, cfg_track[15:0]);
        for (h = 0; h < 7; h = h + 1)
            reg_write_ok(thresh_addr(h), cfg_thresh[h][15:0]);
    endtask

    // The node has executed the arm when its response leaves, and the
    // core takes it within one more ring cycle and a few core cycles.
    task automatic arm_case();
        integer margin;
        command_ok(OP_ARM);
        margin = 10000 / core_period_ps + 8;
        if (tick() + margin > cfg_arm_tick + play_offset)
            fail($sformatf("arm reached the core after case tick %0d, too late for arm_tick %0d",
                           tick() - play_offset, cfg_arm_tick));
    endtask

    task automatic check_counts();
        if (dm_count != dm_lines)
            fail($sformatf("%0d output words in case %0s, expected %0d", dm_count, case_name, dm_lines));
        if (desc_count != desc_lines)
            fail($sformatf("%0d descriptors in case %0s, expected %0d", desc_count, case_name, desc_lines));
    endtask

    // Largest distance from a block's last input sample to its flag.
    task automatic detect_latency(output integer worst);
        integer b;
        integer t;
        integer found;
        worst = -1;
        for (b = 0; b < block_count; b = b + 1) begin
            found = -1;
            for (t = block_last[b] + play_offset + 1; t <= block_last[b] + play_offset + 200 && t < MAX_TICKS && found < 0; t = t + 1)
                if (det_seen[t][block_hyp[b]] === 1'b1)
                    found = t - play_offset;
            if (found < 0)
                fail($sformatf("no dm_det[%0d] within 200 cycles of the block ending at case tick %0d",
                               block_hyp[b], block_last[b]));
            else if (found - block_last[b] > worst)
                worst = found - block_last[b];
        end
    endtask

    task automatic play_case_start(input string name);
        load_case(name);
        checker_clear();
        play_offset = 0;
        play_cut    = NEVER;
        det_to      = meta_cycles - 1;
        out_to      = meta_cycles - 1;
        play_on     = 1'b1;
        check_on    = 1'b1;
    endtask

    // ================================================================
    // PEAK and STATUS against the core's selections
    // ================================================================

    // The node shows the core's winner, mode and metric as they were at
    // most 13 ring cycles before a read's data word arrived, and loads
    // STATUS and PEAK at one edge. The core's values are kept as a
    // timeline, entry j holding from entry_from[j] on, and the entry
    // shown by the reads never goes back. Half of the selections are
    // straddled by a pair of reads, and the others met by pairs every
    // six ring cycles, which show when their transfer lands.
    localparam integer MAX_ENTRIES = 64;
    localparam longint STALE_PS    = 130000;

    reg [15:0] entry_value [0:MAX_ENTRIES-1];
    longint    entry_from  [0:MAX_ENTRIES-1];
    longint    entry_slack [0:MAX_ENTRIES-1];
    integer    entry_state [0:MAX_ENTRIES-1];
    longint    entry_read  [0:MAX_ENTRIES-1];
    bit        entry_straddled [0:MAX_ENTRIES-1];
    integer    entries        = 0;
    integer    entry_shown    = 0;
    integer    ready_entry    = -1;
    integer    peak_pairs     = 0;
    integer    peak_level     = 0;
    integer    peak_straddles = 0;
    integer    peak_splits    = 0;
    integer    peak_quiet_from = NEVER;
    integer    peak_quiet_to   = -1;
    bit        peak_trace      = 1'b0;
    longint    capture_floor   = 0;
    string     shown_where     = "";

    initial peak_trace = $test$plusargs("peak_trace");

    function automatic [15:0] peak_word(input [2:0] winner, input [12:0] metric);
        return {winner, metric};
    endfunction

    function automatic [1:0] winner_mode(input [2:0] winner);
        if (winner == 3'd6)
            return 2'd2;
        if (winner >= 3'd4)
            return 2'd1;
        return 2'd0;
    endfunction

    // STATUS[6:2] that goes with a PEAK value
    function automatic [4:0] status_fields(input [15:0] peak);
        return {winner_mode(peak[15:13]), peak[15:13]};
    endfunction

    function automatic longint data_edge_ps(input integer data_cycle);
        return longint'(data_cycle) * 10000 + 5000;
    endfunction

    // ring cycle of the last data edge before at_ps, or the first at or after it
    function automatic integer cycle_before(input longint at_ps);
        return int'((at_ps - 5001) / 10000);
    endfunction

    function automatic integer cycle_from(input longint at_ps);
        return int'((at_ps + 4999) / 10000);
    endfunction

    function automatic longint core_edge_ps(input integer t);
        return tick0_ps + longint'(t) * longint'(core_period_ps);
    endfunction

    task automatic timeline_start(input [15:0] value);
        entries        = 1;
        entry_value[0] = value;
        entry_from[0]  = 0;
        entry_slack[0] = 0;
        entry_state[0] = -1;
        entry_read[0]  = -1;
        entry_straddled[0] = 1'b0;
        entry_shown    = 0;
        ready_entry    = -1;
        peak_pairs     = 0;
        peak_level     = 0;
        peak_straddles = 0;
        peak_splits    = 0;
    endtask

    task automatic timeline_add(input [15:0] value, input longint from_ps, input bit straddled);
        if (entries >= MAX_ENTRIES)
            $fatal(1, "BENCH FAIL too many PEAK timeline entries");
        entry_value[entries]     = value;
        entry_from[entries]      = from_ps;
        entry_slack[entries]     = 0;
        entry_state[entries]     = -1;
        entry_read[entries]      = -1;
        entry_straddled[entries] = straddled;
        entries = entries + 1;
    endtask

    // A selection in cycle c is held from edge c + 1.
    task automatic timeline_add_case();
        integer k;
        for (k = 0; k < sel_count; k = k + 1)
            timeline_add(peak_word(sel_winner[k], sel_metric[k]),
                         core_edge_ps(sel_tick[k] + play_offset + 1), k % 2 == 0);
    endtask

    function automatic integer entry_at(input longint at_ps);
        integer j;
        j = 0;
        while (j + 1 < entries && entry_from[j + 1] <= at_ps)
            j = j + 1;
        return j;
    endfunction

    // Entry that has surely begun by at_ps. An entry whose start is
    // known only to a window begins at entry_from and surely holds from
    // entry_from + entry_slack.
    function automatic integer entry_sure(input longint at_ps);
        integer j;
        integer found;
        found = 0;
        for (j = 1; j < entries; j = j + 1)
            if (entry_from[j] + entry_slack[j] <= at_ps)
                found = j;
        return found;
    endfunction

    // After a ring reset no capture older than the release is shown.
    function automatic integer oldest_allowed(input integer data_cycle);
        longint oldest;
        oldest = data_edge_ps(data_cycle) - STALE_PS - longint'(core_period_ps);
        if (oldest < capture_floor)
            oldest = capture_floor;
        return entry_sure(oldest);
    endfunction

    // Finds the entry that a read shows, at or after the last one shown.
    task automatic check_shown(input bit is_peak, input [15:0] value, input integer data_cycle,
                               output integer shown);
        integer low;
        integer high;
        integer j;
        string  allowed;
        low   = oldest_allowed(data_cycle);
        high  = entry_at(data_edge_ps(data_cycle));
        shown = -1;
        for (j = (low > entry_shown) ? low : entry_shown; j <= high && shown < 0; j = j + 1)
            if (is_peak ? (value === entry_value[j]) :
                (value[6:2] === status_fields(entry_value[j]) && (entry_state[j] < 0 || value[1:0] === entry_state[j][1:0])))
                shown = j;
        if (shown >= 0) begin
            entry_shown = shown;
            if (is_peak && entry_read[shown] < 0)
                entry_read[shown] = data_edge_ps(data_cycle);
        end else begin
            allowed = "";
            for (j = low; j <= high; j = j + 1)
                allowed = {allowed, $sformatf(" %04h", is_peak ? entry_value[j] :
                                              {9'd0, status_fields(entry_value[j]), (entry_state[j] < 0) ? 2'd0 : entry_state[j][1:0]})};
            if (entry_shown > low)
                allowed = {allowed, $sformatf(", and no older than %04h already read", entry_value[entry_shown])};
            if (is_peak)
                fail($sformatf("PEAK %04h with its data word in ring cycle %0d%0s, the selections allow%0s",
                               value, data_cycle, shown_where, allowed));
            else
                fail($sformatf("STATUS %04h (winner %0d, mode %0d) with its data word in ring cycle %0d%0s, the selections allow PEAK%0s",
                               value, value[4:2], value[6:5], data_cycle, shown_where, allowed));
        end
    endtask

    // STATUS read, then PEAK read with gap idle cycles before its data word
    task automatic read_pair(input integer gap, output [15:0] status_value, output [15:0] peak_value,
                             output integer status_data, output integer peak_data);
        reg [15:0] status_head;
        reg [15:0] peak_head;
        reg [15:0] head_out;
        reg [3:0]  status;
        integer    status_head_cycle;
        integer    peak_head_cycle;
        status_head = header(1'b0, 3'd0, OP_READ, ADDR_STATUS);
        peak_head   = header(1'b0, 3'd0, OP_READ, ADDR_PEAK);
        ring_send(status_head, 16'h0000, 0, status_head_cycle, status_data);
        ring_send(peak_head, 16'h0000, gap, peak_head_cycle, peak_data);
        ring_put(1'b0, 16'd0);
        ring_response(status_head_cycle, status_data, head_out, status_value);
        check_response(status_head, 16'h0000, head_out, status_value, status);
        if (status !== ST_DONE)
            fail($sformatf("STATUS read gave status %0d", status));
        ring_response(peak_head_cycle, peak_data, head_out, peak_value);
        check_response(peak_head, 16'h0000, head_out, peak_value, status);
        if (status !== ST_DONE)
            fail($sformatf("PEAK read gave status %0d", status));
    endtask

    // After a ring reset the entry of the core's value holds, for the
    // node, from the first read that shows STATUS[7] high.
    task automatic check_pair(input [15:0] status_value, input [15:0] peak_value,
                              input integer status_data, input integer peak_data,
                              output integer shown_status, output integer shown_peak);
        if (ready_entry >= 0 && status_value[7] === 1'b1) begin
            if (entry_from[ready_entry] < data_edge_ps(status_data))
                entry_from[ready_entry] = data_edge_ps(status_data);
            ready_entry = -1;
        end
        if (peak_trace)
            $display("pair: STATUS %04h in ring cycle %0d, PEAK %04h in %0d, entries %0d to %0d allowed",
                     status_value, status_data, peak_value, peak_data,
                     oldest_allowed(status_data), entry_at(data_edge_ps(peak_data)));
        check_shown(1'b0, status_value, status_data, shown_status);
        check_shown(1'b1, peak_value, peak_data, shown_peak);
        peak_pairs = peak_pairs + 1;
        if (oldest_allowed(status_data) == entry_at(data_edge_ps(peak_data))) begin
            peak_level = peak_level + 1;
            if (peak_value[15:13] !== status_value[4:2] || status_value[6:5] !== winner_mode(peak_value[15:13]))
                fail($sformatf("PEAK %04h and STATUS %04h disagree with no selection near the two reads",
                               peak_value, status_value));
        end else if (peak_value[15:13] !== status_value[4:2]) begin
            peak_splits = peak_splits + 1;
        end
    endtask

    // Reads STATUS and PEAK in pairs up to end_tick. In a straddling
    // pair the STATUS data word arrives before the selection and the
    // PEAK data word 13 ring cycles after it, so that the pair must
    // split when the winner changes. With write_peak each straddle is
    // followed by a write to PEAK.
    task automatic peak_watch(input integer end_tick, input bit write_peak);
        integer    next;
        integer    status_data;
        integer    peak_data;
        integer    straddle_data;
        integer    last_data;
        integer    shown_status;
        integer    shown_peak;
        integer    ct;
        reg [15:0] status_value;
        reg [15:0] peak_value;
        reg [3:0]  status;

        @(negedge ring_clk);
        next = 1;
        while (tick() < end_tick) begin
            while (next < entries && (!entry_straddled[next] || cycle_before(entry_from[next]) - 1 <= ring_cycle))
                next = next + 1;
            straddle_data = (next < entries) ? cycle_before(entry_from[next]) : NEVER;
            ct = tick() - play_offset;

            if (straddle_data - 1 <= ring_cycle + 6) begin
                while (ring_cycle < straddle_data - 2)
                    @(negedge ring_clk);
                last_data = cycle_from(entry_from[next] + STALE_PS + longint'(core_period_ps));
                read_pair(last_data - straddle_data - 2, status_value, peak_value, status_data, peak_data);
                if (status_data != straddle_data || peak_data != last_data)
                    fail("bench timing: straddling pair not sent in its ring cycles");
                check_pair(status_value, peak_value, status_data, peak_data, shown_status, shown_peak);
                if (!(shown_status < next && shown_peak == next))
                    fail($sformatf("selection of PEAK %04h between the STATUS read (ring cycle %0d) and the PEAK read (%0d) shows STATUS %04h, PEAK %04h",
                                   entry_value[next], status_data, peak_data, status_value, peak_value));
                peak_straddles = peak_straddles + 1;
                if (write_peak && !(ct >= peak_quiet_from && ct <= peak_quiet_to))
                    reg_write(ADDR_PEAK, ~peak_value, status);
                next = next + 1;
            end else if (ct >= peak_quiet_from && ct <= peak_quiet_to) begin
                @(negedge ring_clk);
            end else begin
                read_pair(0, status_value, peak_value, status_data, peak_data);
                check_pair(status_value, peak_value, status_data, peak_data, shown_status, shown_peak);
            end
        end
    endtask

    // Every entry after the first must have been read.
    task automatic peak_report(input string what);
        integer j;
        string  delays;
        string  kind;
        delays = "";
        for (j = 1; j < entries; j = j + 1) begin
            kind = entry_straddled[j] ? "straddled, after" : "after";
            if (entry_read[j] < 0)
                fail($sformatf("PEAK %04h (%0s entry %0d) never read", entry_value[j], what, j));
            else
                delays = {delays, $sformatf(" %04h %0s %0.1f", entry_value[j], kind,
                                            (entry_read[j] - entry_from[j]) / 10000.0)};
        end
        $display("PEAK %0s: %0d pairs, %0d with one value allowed, %0d straddled selections, %0d split pairs; first read in ring cycles:%0s",
                 what, peak_pairs, peak_level, peak_straddles, peak_splits, delays);
    endtask

    // Plays the loaded case again, configured and armed in time. The
    // replay moves by whole 128-cycle estimator blocks, which keeps
    // every strobe, block and lag memory phase.
    task automatic replay_case();
        integer arm_ready;
        configure_case();
        checker_clear();
        arm_ready   = tick() + 8 * (10000 / core_period_ps + 1);
        play_offset = 0;
        if (arm_ready > cfg_arm_tick)
            play_offset = ((arm_ready - cfg_arm_tick) / 128 + 1) * 128;
        play_cut      = NEVER;
        det_to        = meta_cycles - 1 + play_offset;
        out_to        = meta_cycles - 1 + play_offset;
        play_on       = 1'b1;
        check_on      = 1'b1;
        junk_in_reset = 1'b0;
        arm_case();
    endtask

    // Reads PEAK and STATUS until the first selection of the replay has
    // reached the node, and returns its PEAK value. PEAK holds the
    // value from before, settled, from the start.
    task automatic replay_first_selection(input string what, input [15:0] earlier, output [15:0] selected);
        if (sel_count == 0)
            fail($sformatf("case %0s gives no selection", case_name));
        selected = peak_word(sel_winner[0], sel_metric[0]);
        timeline_start(earlier);
        timeline_add(selected, core_edge_ps(sel_tick[0] + play_offset + 1), 1'b1);
        peak_watch(sel_tick[0] + play_offset + 250, 1'b0);
        peak_report(what);
    endtask

    // ================================================================
    // Run: a case folder, compared bit-exactly
    // ================================================================

    task automatic run_case(input string name);
        integer latency;
        real    gsps;
        real    power_from_ns;
        real    power_to_ns;

        play_case_start(name);
        watchdog_ns = longint'(meta_cycles) * core_period_ps / 1000 * 2 + 20000;
        start_up();
        wait_ready();
        configure_case();
        arm_case();

        // STATUS and PEAK through the case, ring kept quiet in the power window
        timeline_start(16'h0000);
        timeline_add_case();
        if (name == "workload") begin
            peak_quiet_from = window_start;
            peak_quiet_to   = window_end;
        end
        peak_watch(meta_cycles + 1, 1'b1);
        check_counts();
        peak_report(name);
        read_all_config();

        // a case without flags gives no latency
        if (block_count > 0 && det_lines > 0) begin
            detect_latency(latency);
            $display("detection latency %0d cycles, the model gives %0d", latency, meta_latency);
            if (name == "workload")
                $display("FIGURE detect_latency_cycles %0d", latency);
            if (meta_latency >= 0 && latency != meta_latency)
                fail($sformatf("detection latency %0d cycles, the model gives %0d", latency, meta_latency));
            if (name != "workload" && latency > 36)
                fail($sformatf("detection latency %0d cycles exceeds 36", latency));
        end

        // the model's quad-mode window, with the design's output words
        if (window_start >= 0) begin
            gsps = 5.0 * window_count / ((window_end - window_start + 1) * period_ns);
            $display("quad-mode window %0d to %0d: %0d output words", window_start, window_end, window_count);
            $display("FIGURE out_gsps %0.4f", gsps);

            // The quad-mode window is the workload's power window.
            if (name == "workload") begin
                power_from_ns = tick0_ps / 1000.0 + window_start * period_ns;
                power_to_ns   = tick0_ps / 1000.0 + (window_end + 1) * period_ns;
                $display("FIGURE power_from_ns %0.3f", power_from_ns);
                $display("FIGURE power_to_ns %0.3f", power_to_ns);
            end
            if (valid_at(window_start) !== 1'b1 || valid_at(window_end) !== 1'b1 ||
                valid_at(window_end + 1) !== 1'b0)
                fail($sformatf("quad-mode run of the design from tick %0d to %0d, the model's from %0d to %0d",
                               valid_run_start(window_start), valid_run_end(window_end), window_start, window_end));
        end
    endtask

    // ================================================================
    // Output valid history for the window ends
    // ================================================================

    reg       valid_seen [0:MAX_TICKS-1];
    reg [6:0] det_history  [0:MAX_TICKS-1];
    reg       desc_history [0:MAX_TICKS-1];

    always @(negedge core_clk) begin : valid_history
        integer t;
        t = tick();
        if (t >= 0 && t < MAX_TICKS) begin
            valid_seen[t]   = dm_valid;
            det_history[t]  = dm_det;
            desc_history[t] = dm_desc_valid;
        end
    end

    // ends of the output run nearest to a tick
    function automatic integer valid_run_start(input integer t);
        integer u;
        u = t - 64;
        while (u < t + 64 && valid_at(u) !== 1'b1)
            u = u + 1;
        while (u > 0 && valid_at(u - 1) === 1'b1)
            u = u - 1;
        return u;
    endfunction

    function automatic integer valid_run_end(input integer t);
        integer u;
        u = t + 64;
        while (u > t - 64 && valid_at(u) !== 1'b1)
            u = u - 1;
        while (valid_at(u + 1) === 1'b1)
            u = u + 1;
        return u;
    endfunction

    function automatic logic valid_at(input integer t);
        if (t + play_offset < 0 || t + play_offset >= MAX_TICKS)
            return 1'b0;
        return valid_seen[t + play_offset];
    endfunction

    // ================================================================
    // Run: thresh_max, then preambles in the standard's order
    // ================================================================

    // After the case, which finds nothing at the largest thresholds,
    // each hypothesis in turn gets a working threshold and the bench
    // drives its rotated preamble with no carrier offset. Over the word
    // phases the H0 to H3 peaks lie between 560 and 710, their sidelobes
    // and Gb metrics stay below 330, and a correlator matched to the
    // sequences read the other way round stays below 250. H4 and H5
    // peak at about 900 against 410 and 320 for these, and H6 at about
    // 2550 against 480 and 610. The larger P band sidelobe lies one
    // sample ahead of the peak, where the half-band stage leaves a part
    // of the last chip turned by a quarter against the chip before. The
    // hypothesis qualifies on its third Ga block, finds the inversion on
    // the -Ga block and decides on the first -Gb block. A C sample k
    // stands at S sample 4k - 15 and a P sample k at 2k - 5 after the
    // group delay of the half-band stages. The 4-bit products leave a
    // frequency word of a few tens of LSB.
    localparam integer PREAMBLE_THRESHOLD = 400;
    localparam integer BONDED_THRESHOLD   = 600;
    localparam integer FULL_THRESHOLD     = 1200;

    integer    preamble_desc_tick = -1;
    reg [1:0]  preamble_desc_mode;
    reg [2:0]  preamble_desc_hyp;
    reg [15:0] preamble_desc_time;
    reg [23:0] preamble_desc_freq;

    always @(negedge core_clk) begin : preamble_descriptor
        if (preamble_on && dm_desc_valid === 1'b1 && preamble_desc_tick < 0) begin
            preamble_desc_tick = tick();
            preamble_desc_mode = dm_desc_mode;
            preamble_desc_hyp  = dm_desc_hyp;
            preamble_desc_time = dm_desc_time;
            preamble_desc_freq = dm_desc_freq;
        end
    end

    // Output sample index of the first channel estimation field sample,
    // in eighths, for the first output word in tick first_out
    function automatic integer preamble_time_x8(input integer h, input integer first_out);
        integer cef;
        cef = preamble_first + 7 * BLOCK_SAMPLES;
        if (h == 6)
            return 8 * cef - 40 * (first_out - 9);
        if (h >= 4)
            return 4 * cef + 22 - 20 * (first_out - 13);
        return 2 * cef + 33 - 40 * ((first_out - 18) / 4);
    endfunction

    task automatic standard_preamble(input integer hyp, input integer threshold);
        integer    h;
        integer    k;
        integer    b;
        integer    t;
        integer    arm_tick;
        integer    found;
        integer    flags;
        integer    worst;
        integer    first_out;
        integer    time_x8;
        integer    error_x8;
        integer    freq;
        integer    length;
        integer    reference;
        integer    tolerance;
        integer    removed;
        integer    deviation;
        reg [15:0] peak;
        reg [15:0] state;
        reg [2:0]  winner;
        reg [1:0]  mode;

        winner = hyp[2:0];
        mode   = winner_mode(winner);
        length = 128 << ((hyp < 4) ? 0 : (hyp < 6) ? 1 : 2);
        for (k = 0; k < TABLE_CHIPS; k = k + 1)
            if (golay_ga[0][k] != ga128_table[k])
                fail($sformatf("Ga128 chip %0d is %0d, IEEE 802.11ad-2012 section 21.11 gives %0d",
                               k, golay_ga[0][k], ga128_table[k]));

        play_on     = 1'b0;
        check_on    = 1'b0;
        pulse_count = 0;
        reg_write_ok(ADDR_QUAL, 16'd3);
        reg_write_ok(ADDR_TRACK, 16'd0);
        for (h = 0; h < 7; h = h + 1)
            reg_write_ok(thresh_addr(h), (h == hyp) ? threshold[15:0] : 16'h1FFF);
        command_ok(OP_ARM);
        arm_tick = tick();

        // the block driven for H0 starts as the table
        preamble_setup(hyp, PREAMBLE_BLOCKS);
        preamble_first = 5 * (tick() + 200);
        if (hyp == 0)
            for (k = 0; k < TABLE_CHIPS; k = k + 1)
                if (preamble_chip(preamble_first + preamble_hold * k) != ga128_table[k])
                    fail($sformatf("chip %0d of the first Ga128 block driven is %0d, the standard gives %0d",
                                   k, preamble_chip(preamble_first + preamble_hold * k), ga128_table[k]));
        preamble_desc_tick = -1;
        preamble_on = 1'b1;
        wait_tick(preamble_block_end(PREAMBLE_BLOCKS - 1) + 60);
        reg_read(ADDR_PEAK, peak);
        reg_read(ADDR_STATUS, state);
        preamble_on = 1'b0;

        // selection and descriptor
        if (preamble_desc_tick < 0 || peak[15:13] !== winner || integer'(peak[12:0]) < threshold ||
            state[6:0] !== {mode, winner, 2'd3})
            fail($sformatf("H%0d preamble of length %0d with the standard's chip rotation not selected: PEAK %04h, STATUS %04h, %0s descriptor",
                           hyp, length, peak, state, (preamble_desc_tick < 0) ? "no" : "a"));

        // PEAK holds the third Ga block, which brought the run to QUAL
        unrotated_metric(hyp, 2, reference, tolerance, removed);
        deviation = integer'(peak[12:0]) - reference;
        if (peak[15:13] === winner && (deviation > tolerance || deviation < -tolerance))
            fail($sformatf("H%0d PEAK metric %0d on the rotated preamble, the block without rotation gives %0d in release 2.0 terms, allowed +-%0d",
                           hyp, peak[12:0], reference, tolerance));
        first_out = arm_tick;
        while (first_out < preamble_desc_tick && valid_seen[first_out] !== 1'b1)
            first_out = first_out + 1;
        time_x8 = preamble_time_x8(hyp, first_out);
        error_x8 = 8 * integer'(preamble_desc_time) - time_x8;
        freq = {{8{preamble_desc_freq[23]}}, preamble_desc_freq};
        if (preamble_desc_mode !== mode || preamble_desc_hyp !== winner || error_x8 > 8 || error_x8 < -8 ||
            freq > 64 || freq < -64)
            fail($sformatf("H%0d descriptor of the rotated preamble: mode %0d hyp %0d time %0d freq %06h, expected mode %0d hyp %0d time %0.2f, freq within 64 of 0",
                           hyp, preamble_desc_mode, preamble_desc_hyp, preamble_desc_time, preamble_desc_freq,
                           mode, hyp, time_x8 / 8.0));

        // one flag for each training block, and no other bank
        worst = 0;
        for (b = 0; b < 7; b = b + 1) begin
            found = -1;
            for (t = preamble_block_end(b) + 1; t <= preamble_block_end(b) + 36 && found < 0; t = t + 1)
                if (det_history[t][hyp] === 1'b1)
                    found = t;
            if (found < 0)
                fail($sformatf("no dm_det[%0d] within 36 cycles of the Ga%0d block ending in tick %0d",
                               hyp, length, preamble_block_end(b)));
            else if (found - preamble_block_end(b) > worst)
                worst = found - preamble_block_end(b);
        end
        // A peak between two C words can flag both.
        flags = 0;
        for (t = arm_tick; t <= preamble_desc_tick; t = t + 1) begin
            if (det_history[t][hyp] === 1'b1) begin
                flags = flags + 1;
                found = 0;
                for (b = 0; b < 7; b = b + 1)
                    if (t > preamble_block_end(b) && t <= preamble_block_end(b) + 36)
                        found = 1;
                if (!found)
                    fail($sformatf("dm_det[%0d] in tick %0d, away from the training blocks", hyp, t));
            end
            if ((det_history[t] & ~(7'd1 << hyp)) !== 7'd0)
                fail($sformatf("dm_det %b in tick %0d, only H%0d can reach its threshold", det_history[t], t, hyp));
        end
        $display("H%0d preamble of length %0d in the standard's order: PEAK %04h, descriptor in tick %0d mode %0d hyp %0d time %0d (%0.3f expected) freq %06h, %0d flags, latency at most %0d cycles",
                 hyp, length, peak, preamble_desc_tick, preamble_desc_mode, preamble_desc_hyp, preamble_desc_time,
                 time_x8 / 8.0, preamble_desc_freq, flags, worst);
        $display("H%0d PEAK metric %0d, %0d for the block without rotation (allowed +-%0d), %0d by the turn ahead of the saturation",
                 hyp, peak[12:0], reference, tolerance, removed);
        if (worst > 36)
            fail($sformatf("detection latency %0d cycles exceeds 36", worst));
        command_ok(OP_STOP);
    endtask

    // ================================================================
    // Run: thresh_max, preambles with the chips between the samples
    // ================================================================

    // Carrier phases in 1/256 turn. At each of them the -Ga block peaks
    // one sample off the period of the Ga block before, early or late,
    // so its inversion shows only with the turn of the bank's stream
    // taken out.
    integer shaped_phases [0:6][0:1];

    initial shaped_phases = '{'{23, 150}, '{86, 151}, '{23, 150}, '{25, 87}, '{216, 226}, '{220, 224}, '{160, 166}};

    // Both H0 phases above peak early. At this one the -Ga block of H0
    // peaks late, so H0 also takes the test of a late peak.
    localparam integer SHAPED_LATE_H0 = 55;

    integer    shaped_desc_count = 0;
    integer    shaped_desc_tick  = -1;
    reg [1:0]  shaped_desc_mode;
    reg [2:0]  shaped_desc_hyp;
    reg [15:0] shaped_desc_time;
    reg [23:0] shaped_desc_freq;

    always @(negedge core_clk) begin : shaped_descriptor
        if (shaped_on && dm_desc_valid === 1'b1) begin
            if (shaped_desc_count == 0) begin
                shaped_desc_tick = tick();
                shaped_desc_mode = dm_desc_mode;
                shaped_desc_hyp  = dm_desc_hyp;
                shaped_desc_time = dm_desc_time;
                shaped_desc_freq = dm_desc_freq;
            end
            shaped_desc_count = shaped_desc_count + 1;
        end
    end

    // Output sample index of the first chip instant of the channel
    // estimation field, in eighths, for the first output word in tick
    // first_out. A C sample k stands at S position 4k - 15, a P sample k
    // at 2k - 5 and an S sample k at k, so S position x is stream sample
    // (x + 15) / 4, (x + 5) / 2 or x. The output index counts from lane
    // 0 of the first output word.
    function automatic integer shaped_time_x8(input integer h, input integer cef_x2, input integer first_out);
        if (h == 6)
            return 4 * cef_x2 - 40 * (first_out - 9);
        if (h >= 4)
            return 2 * cef_x2 + 20 - 40 * ((first_out - 13) / 2);
        return cef_x2 + 30 - 40 * ((first_out - 18) / 4);
    endfunction

    // The burst starts on a tick that is a multiple of 128, so the word
    // phase, the mixers' quarter turns and the estimator's blocks are
    // the same for every preamble. Chip 0 stands half a chip after a
    // sample of the bank's stream, at S position 5 t + 1 + hold / 2 on a
    // C or P band and 5 t + 0.5 on S, so every chip instant, the first
    // one of the channel estimation field included, falls midway
    // between two stream samples. The descriptor may take either, so it
    // must lie within one sample of the instant.
    task automatic shaped_preamble(input integer hyp, input integer phase_256);
        integer    h;
        integer    hold;
        integer    length;
        integer    arm_tick;
        integer    start;
        integer    chip_x2;
        integer    cef_x2;
        integer    first_out;
        integer    time_x8;
        integer    error_x8;
        reg [15:0] peak;
        reg [15:0] state;
        reg [2:0]  winner;
        reg [1:0]  mode;
        string     what;

        winner = hyp[2:0];
        mode   = winner_mode(winner);
        hold   = 4 >> ((hyp < 4) ? 0 : (hyp < 6) ? 1 : 2);
        length = 128 << ((hyp < 4) ? 0 : (hyp < 6) ? 1 : 2);
        what   = $sformatf("H%0d preamble with the chips half a chip off the samples, carrier phase %0d/256", hyp, phase_256);

        play_on     = 1'b0;
        check_on    = 1'b0;
        pulse_count = 0;
        reg_write_ok(ADDR_QUAL, 16'd3);
        reg_write_ok(ADDR_TRACK, 16'd0);
        for (h = 0; h < 7; h = h + 1)
            reg_write_ok(thresh_addr(h), (h < 4) ? 16'd200 : (h < 6) ? 16'd400 : 16'd800);
        command_ok(OP_ARM);
        arm_tick = tick();

        start   = 128 * ((arm_tick + 200) / 128 + 1);
        chip_x2 = 10 * start + ((hyp == 6) ? 1 : 2 + hold);
        cef_x2  = chip_x2 + 2 * 9 * length * hold;
        shaped_burst(hyp, chip_x2, phase_256 / 256.0);
        shaped_desc_count = 0;
        shaped_desc_tick  = -1;
        shaped_on = 1'b1;
        wait_tick((shaped_first + shaped_count) / 5 + 60);
        reg_read(ADDR_PEAK, peak);
        reg_read(ADDR_STATUS, state);
        shaped_on = 1'b0;

        if (peak[15:13] !== winner || state[6:2] !== {mode, winner} || state[1] !== 1'b1)
            fail($sformatf("%0s, not selected: PEAK %04h, STATUS %04h", what, peak, state));
        else if (shaped_desc_count == 0)
            fail($sformatf("%0s: no decision after the selection, no descriptor and STATUS %04h", what, state));
        else if (shaped_desc_count > 1)
            fail($sformatf("%0s: %0d descriptors, expected one", what, shaped_desc_count));

        if (shaped_desc_count > 0) begin
            first_out = arm_tick;
            while (first_out < shaped_desc_tick && valid_seen[first_out] !== 1'b1)
                first_out = first_out + 1;
            time_x8  = shaped_time_x8(hyp, cef_x2, first_out);
            error_x8 = 8 * integer'(shaped_desc_time) - time_x8;
            if (shaped_desc_mode !== mode || shaped_desc_hyp !== winner || error_x8 > 8 || error_x8 < -8)
                fail($sformatf("%0s: descriptor mode %0d hyp %0d time %0d, expected mode %0d hyp %0d time within 1 of %0.3f",
                               what, shaped_desc_mode, shaped_desc_hyp, shaped_desc_time, mode, hyp, time_x8 / 8.0));
            $display("%0s: descriptor in tick %0d mode %0d hyp %0d time %0d (%0.3f expected, error %0.3f) freq %06h",
                     what, shaped_desc_tick, shaped_desc_mode, shaped_desc_hyp, shaped_desc_time, time_x8 / 8.0,
                     error_x8 / 8.0, shaped_desc_freq);
        end
        command_ok(OP_STOP);
    endtask

    // ================================================================
    // Run: lost, the loss count
    // ================================================================

    localparam integer LOSS_CYCLES = 2048;

    function automatic integer output_step(input [2:0] winner);
        return (winner == 3'd6) ? 1 : (winner >= 3'd4) ? 2 : 4;
    endfunction

    // tick of dm_valid on the winner's word phase
    function automatic integer output_phase(input [2:0] winner);
        return (winner == 3'd6) ? 0 : (winner >= 3'd4) ? 1 : 2;
    endfunction

    // Each selection of the case that sends no descriptor ends in a
    // loss. The count restarts after the selection and after each
    // flagged peak of the winner, whose accepted peak is in the cycle
    // before its flag, and the loss comes in the cycle in which it
    // reads 2,047. The last word of the winner leaves 5 cycles later,
    // or on the last word phase before that.
    task automatic check_case_losses();
        integer k;
        integer s;
        integer w;
        integer limit;
        integer t;
        integer loss;
        integer expected;
        integer last;
        integer decided;
        integer losses;

        losses = 0;
        for (k = 0; k < sel_count; k = k + 1) begin
            s = sel_tick[k] + play_offset;
            w = sel_winner[k];
            limit = (k + 1 < sel_count) ? sel_tick[k + 1] + play_offset : meta_cycles + play_offset;
            decided = 0;
            for (t = s + 1; t < limit; t = t + 1)
                if (desc_history[t] === 1'b1)
                    decided = 1;
            if (decided == 0) begin
                loss = s + LOSS_CYCLES;
                for (t = s + 1; t < limit && t - 1 <= loss; t = t + 1)
                    if (det_history[t][w] === 1'b1)
                        loss = t - 1 + LOSS_CYCLES;
                expected = loss + 5;
                while ((expected - output_phase(w[2:0])) % output_step(w[2:0]) != 0)
                    expected = expected - 1;
                last = -1;
                for (t = s; t < limit; t = t + 1)
                    if (valid_seen[t] === 1'b1)
                        last = t;
                if (last != expected)
                    fail($sformatf("H%0d selected at case tick %0d sent its last word at %0d, a loss at %0d gives %0d",
                                   w, s - play_offset, last - play_offset, loss - play_offset, expected - play_offset));
                $display("loss of H%0d selected at case tick %0d: loss cycle %0d, last word at %0d",
                         w, s - play_offset, loss - play_offset, last - play_offset);
                losses = losses + 1;
            end
        end
        if (losses == 0)
            fail("the case gives no loss");
    endtask

    // An accepted H6 peak in a given cycle, from a single sample driven
    // 10 cycles before it. Its flag follows one cycle after the peak.
    task automatic peak_at(input integer accept_cycle);
        pulse_add(accept_cycle - 10);
    endtask

    function automatic bit h6_flag(input integer t);
        return det_history[t][6] === 1'b1;
    endfunction

    // First flag of a single sample, one cycle after its accepted peak
    task automatic check_peak_flag(input integer accept_cycle, input string what);
        wait_tick(accept_cycle + 2);
        if (!h6_flag(accept_cycle + 1) || h6_flag(accept_cycle))
            fail($sformatf("H6 flags %b %b at ticks %0d and %0d, the peak %0s must be accepted in the first",
                           det_history[accept_cycle][6], det_history[accept_cycle + 1][6],
                           accept_cycle, accept_cycle + 1, what));
    endtask

    // H6 output of a selection: a word in every cycle from 27 cycles
    // after the selection through 5 cycles after the cycle that ends
    // it, and none from then up to quiet_to. A selection within 5 cycles
    // of a loss is checked from its first word.
    task automatic check_h6_run(input integer selection, input integer end_cycle, input integer quiet_to,
                                input string what);
        integer t;
        integer first;
        integer last;
        bit     expected;
        wait_tick(quiet_to + 1);
        first = selection + 27;
        last  = end_cycle + 5;
        for (t = (valid_seen[selection] === 1'b1) ? first : selection; t <= quiet_to; t = t + 1) begin
            expected = (t >= first && t <= last);
            if (valid_seen[t] !== expected) begin
                fail($sformatf("dm_valid %b at tick %0d, %0s: selection at %0d, output expected from %0d to %0d",
                               valid_seen[t], t, what, selection, first, last));
                break;
            end
        end
    endtask

    function automatic integer last_valid(input integer from_tick, input integer to_tick);
        integer t;
        last_valid = -1;
        for (t = from_tick; t <= to_tick; t = t + 1)
            if (valid_seen[t] === 1'b1)
                last_valid = t;
    endfunction

    // Sends an arm or stop with its header in a given ring cycle.
    task automatic command_at(input [3:0] op, input integer head_cycle);
        reg [15:0] head_out;
        reg [15:0] data_out;
        if (ring_cycle >= head_cycle)
            fail($sformatf("bench timing: command for ring cycle %0d at ring cycle %0d", head_cycle, ring_cycle));
        while (ring_cycle < head_cycle - 1)
            @(negedge ring_clk);
        ring_packet(header(1'b0, 3'd0, op, 8'h00), 16'h0000, 0, head_out, data_out);
        if (head_out !== header(1'b1, 3'd0, ST_DONE, 8'h00))
            fail($sformatf("command %0d answered %04h", op, head_out));
    endtask

    // Core cycle of a command sent in ring cycle head_cycle while H6
    // runs after the selection in cycle selection. Its output stops
    // with the word that reached the derotator in that cycle.
    task automatic command_cycle(input [3:0] op, input integer selection, input integer head_cycle,
                                 output integer core_cycle_taken);
        integer last;
        command_at(op, head_cycle);
        wait_tick(tick() + 61);
        last = last_valid(selection + 27, tick() - 1);
        core_cycle_taken = last - 5;
        if (last < 0 || core_cycle_taken - selection > LOSS_CYCLES - 100)
            fail($sformatf("command %0d did not stop the output of the selection at tick %0d", op, selection));
    endtask

    task automatic run_loss_rules();
        check_case_losses();
        watchdog_ns = watchdog_ns + 60000;
        loss_rules();
    endtask

    task automatic loss_rules();
        integer h;
        integer s;
        integer a1;
        integer a2;
        integer a3;
        integer loss;
        integer head;
        integer taken;
        integer taken_later;
        integer m;
        integer t;
        integer first_flag;
        reg [3:0] status;

        // H6 is the only bank that can hit, and one peak selects it.
        play_on  = 1'b0;
        check_on = 1'b0;
        pulse_count = 0;
        reg_write_ok(ADDR_QUAL, 16'd0);
        for (h = 0; h < 6; h = h + 1)
            reg_write_ok(thresh_addr(h), 16'h1FFF);
        reg_write_ok(thresh_addr(6), 16'd2);
        command_ok(OP_ARM);
        wait_tick(tick() + 200);

        // silence after the selection
        s = tick() + 40;
        peak_at(s - 1);
        wait_tick(s + LOSS_CYCLES + 60);
        check_peak_flag(s - 1, "that selects");
        check_h6_run(s, s + LOSS_CYCLES, s + LOSS_CYCLES + 60, "no peak after the selection");

        // peaks 1,024 and 2,047 cycles after the last, and one in the loss cycle
        s  = tick() + 40;
        a1 = s + 1024;
        a2 = a1 + LOSS_CYCLES - 1;
        a3 = a2 + LOSS_CYCLES;
        peak_at(s - 1);
        peak_at(a1);
        peak_at(a2);
        peak_at(a3);
        wait_tick(a3 + LOSS_CYCLES + 60);
        check_peak_flag(a1, "1,024 cycles after the selection");
        check_peak_flag(a2, "2,047 cycles after the last");
        check_peak_flag(a3, "in the loss cycle");
        check_h6_run(s, a3 + LOSS_CYCLES, a3 + LOSS_CYCLES + 60, "peaks 1,024, 2,047 and 2,048 cycles apart");

        // A peak one cycle after the loss cycle comes in SEARCH and
        // selects H6 again.
        s  = tick() + 40;
        a1 = s + LOSS_CYCLES + 1;
        peak_at(s - 1);
        peak_at(a1);
        wait_tick(a1 + 1 + LOSS_CYCLES + 60);
        check_peak_flag(a1, "after the loss cycle");
        check_h6_run(s, s + LOSS_CYCLES, a1 + 1 + 26, "peak in the cycle after the loss cycle");
        check_h6_run(a1 + 1, a1 + 1 + LOSS_CYCLES, a1 + 1 + LOSS_CYCLES + 60, "selection after the loss");

        // arm in the loss cycle
        loss_command(OP_ARM);

        // stop in the loss cycle
        loss_command(OP_STOP);
        command_ok(OP_ARM);
        wait_tick(tick() + 200);

        // Core reset with the count past 1,023, long enough for the node
        // to see it, then arms until the first is taken after the reload.
        // The next selection is lost 2,048 cycles after it.
        s = tick() + 40;
        peak_at(s - 1);
        wait_tick(s + 1500);
        @(negedge core_clk);
        core_reset_assert();
        repeat (64) @(negedge core_clk);
        core_reset_release();
        pulse_count = 0;
        status = ST_REFUSED;
        for (h = 0; h < 100 && status !== ST_DONE; h = h + 1)
            command(OP_ARM, status);
        if (status !== ST_DONE)
            fail("no arm taken after the core reset");
        $display("loss count over a core reset: arm taken after %0d refusals, at tick %0d", h - 1, tick());
        wait_tick(tick() + 200);
        s = tick() + 40;
        peak_at(s - 1);
        wait_tick(s + LOSS_CYCLES + 60);
        check_peak_flag(s - 1, "after the core reset");
        check_h6_run(s, s + LOSS_CYCLES, s + LOSS_CYCLES + 60, "first selection after a core reset");

        // selection after another winner
        selection_after_other_winner();
    endtask

    // H4 is selected by a pair pulse and stopped once its count is past
    // 1,023, then a single sample selects H6. The winner is still H4 in
    // the selection cycle and has no peak there, so only the selection
    // clears the count, and H6 is lost 2,048 cycles after it.
    task automatic selection_after_other_winner();
        integer    s;
        integer    t;
        integer    stop_tick;
        integer    last_flag;
        reg [15:0] value;

        // H4 selected and stopped
        reg_write_ok(thresh_addr(6), 16'h1FFF);
        reg_write_ok(thresh_addr(4), 16'd2);
        command_ok(OP_ARM);
        wait_tick(tick() + 200);
        s = tick() + 40;
        pulse_add_word(s - 10, PAIR_PULSE_WORD);
        wait_tick(s + 1800);
        reg_read(ADDR_STATUS, value);
        if (value[6:0] !== {winner_mode(3'd4), 3'd4, 2'd2})
            fail($sformatf("STATUS %04h 1,800 cycles after the pair pulse, H4 must still be selected", value));
        stop_tick = tick();
        last_flag = -1;
        for (t = s - 10; t < stop_tick; t = t + 1)
            if (det_history[t][4] === 1'b1)
                last_flag = t;
        if (last_flag < 0 || stop_tick - last_flag < 1024)
            fail($sformatf("last H4 flag at tick %0d, the count must be past 1,023 at the stop after tick %0d",
                           last_flag, stop_tick));
        command_ok(OP_STOP);

        // H6 selected with no peak of H4
        reg_write_ok(thresh_addr(4), 16'h1FFF);
        reg_write_ok(thresh_addr(6), 16'd2);
        command_ok(OP_ARM);
        wait_tick(tick() + 200);
        s = tick() + 40;
        peak_at(s - 1);
        wait_tick(s + LOSS_CYCLES + 60);
        check_peak_flag(s - 1, "that selects H6 after H4");
        check_h6_run(s, s + LOSS_CYCLES, s + LOSS_CYCLES + 60, "H6 selected after H4 whose count passed 1,023");
        $display("H6 selected at tick %0d after H4, whose count was %0d or more at the stop: last word at %0d",
                 s, stop_tick - last_flag, last_valid(s, s + LOSS_CYCLES + 60));
    endtask

    // ================================================================
    // Run: fullscale, a decision in the loss cycle
    // ================================================================

    // H6 decides on the Gb peak of the block after its inverted Ga
    // block, whose peak is the last accepted. The replay plays the case
    // up to the end of the inverted block, then zeros, and the Gb block
    // alone, moved so that its decision falls in the cycle in which the
    // count reads 2,047, or one cycle later. The decision keeps the
    // winner and sends a descriptor, and one cycle later the winner is
    // lost and no descriptor follows.
    integer first_desc_tick;

    task automatic decision_at_loss(input integer late);
        integer b;
        integer inverted_last;
        integer peak;
        integer decision;
        integer arm_ready;
        integer t;
        integer expected;
        integer seen;

        inverted_last = -1;
        for (b = 0; b < block_count; b = b + 1)
            if (block_hyp[b] == 6 && block_last[b] < first_desc_tick)
                inverted_last = block_last[b];
        peak = -1;
        for (t = 0; t < first_desc_tick; t = t + 1)
            if (det_exp[t][6] === 1'b1)
                peak = t - 1;
        decision = first_desc_tick - 1;
        if (inverted_last < 0 || peak < 0)
            fail("the case gives no inverted H6 block before its descriptor");

        configure_case();
        checker_clear();
        arm_ready   = tick() + 8 * (10000 / core_period_ps + 1);
        play_offset = 0;
        if (arm_ready > cfg_arm_tick)
            play_offset = ((arm_ready - cfg_arm_tick) / 128 + 1) * 128;
        play_cut     = inverted_last + 1;
        splice_from  = inverted_last;
        splice_to    = decision - 5;
        splice_shift = peak + LOSS_CYCLES + late - decision;
        check_on     = 1'b0;
        play_on      = 1'b1;
        arm_case();

        expected = peak + LOSS_CYCLES + late + 1 + play_offset;
        wait_tick(expected + 200);
        play_on      = 1'b0;
        splice_from  = NEVER;
        splice_to    = -1;

        if (!h6_flag(peak + 1 + play_offset))
            fail($sformatf("no H6 flag of the inverted block at case tick %0d", peak + 1));
        for (t = peak + 2 + play_offset; t < expected; t = t + 1)
            if (h6_flag(t))
                fail($sformatf("H6 flag at case tick %0d between the inverted block and the moved Gb block",
                               t - play_offset));
        seen = -1;
        for (t = peak + 2 + play_offset; t < expected + 200; t = t + 1)
            if (desc_history[t] === 1'b1)
                seen = t;
        if (late == 0) begin
            if (seen < 0)
                fail($sformatf("no descriptor, a decision in the loss cycle %0d sends it at case tick %0d",
                               expected - 1 - play_offset, expected - play_offset));
            else if (seen != expected)
                fail($sformatf("descriptor at case tick %0d, a decision in the loss cycle %0d sends it at %0d",
                               seen - play_offset, expected - 1 - play_offset, expected - play_offset));
            if (last_valid(expected, expected + 199) != expected + 199)
                fail("output stopped after a decision in the loss cycle");
        end else begin
            if (seen >= 0)
                fail($sformatf("descriptor at case tick %0d, after the loss in cycle %0d",
                               seen - play_offset, expected - 2 - play_offset));
            if (last_valid(expected - 60, expected + 199) != expected - 2 + 5)
                fail($sformatf("last output word at case tick %0d, the loss in cycle %0d gives %0d",
                               last_valid(expected - 60, expected + 199) - play_offset,
                               expected - 2 - play_offset, expected - 2 + 5 - play_offset));
        end
        $display("Gb block moved by %0d cycles: decision %0s the loss cycle, descriptor %0s",
                 splice_shift, (late == 0) ? "in" : "one cycle after", (seen >= 0) ? "sent" : "not sent");
    endtask

    task automatic run_decision_at_loss();
        if (desc_count == 0 || desc_hyp[0] != 3'd6)
            fail("the case must decide on H6 first");
        first_desc_tick = desc_tick[0];
        watchdog_ns = watchdog_ns + 30000;
        decision_at_loss(0);
        decision_at_loss(1);
    endtask

    // An arm or stop in the cycle in which the count reads 2,047. A
    // ring cycle is not a whole number of core cycles, but 71 ring
    // cycles are exactly 1,000, so a command sent 71 m ring cycles after
    // another acts 1,000 m core cycles after it. One command while H6
    // runs gives its cycle, and the next selection is placed so that its
    // loss meets the second. A single sample 100 cycles after the loss
    // cycle shows the mask of an arm, which starts in the cycle of the
    // arm, and is not seen at all after a stop.
    task automatic loss_command(input [3:0] op);
        integer s;
        integer head;
        integer taken;
        integer m;
        integer loss;
        integer first_flag;
        integer t;
        string  what;

        what = (op == OP_ARM) ? "arm" : "stop";
        s = tick() + 40;
        peak_at(s - 1);
        wait_tick(s + 300);
        head = ring_cycle + 2;
        command_cycle(op, s, head, taken);
        if (op == OP_STOP)
            command_ok(OP_ARM);
        wait_tick(tick() + 200);

        m    = (tick() + 60 + LOSS_CYCLES - taken) / 1000 + 1;
        loss = taken + 1000 * m;
        s    = loss - LOSS_CYCLES;
        peak_at(s - 1);
        peak_at(loss + 100);
        command_at(op, head + 71 * m);
        wait_tick(loss + 301);
        check_peak_flag(s - 1, "that selects");
        check_h6_run(s, loss, loss + 60, {what, " in the loss cycle"});

        first_flag = -1;
        for (t = loss + 1; t <= loss + 300 && first_flag < 0; t = t + 1)
            if (h6_flag(t))
                first_flag = t;
        if (op == OP_ARM) begin
            if (first_flag != loss + 131)
                fail($sformatf("first H6 flag after the loss cycle %0d at tick %0d, an arm in that cycle masks up to %0d",
                               loss, first_flag, loss + 130));
        end else begin
            if (first_flag >= 0)
                fail($sformatf("H6 flag at tick %0d after a stop in the loss cycle %0d", first_flag, loss));
            if (last_valid(loss + 6, loss + 300) >= 0)
                fail($sformatf("output after a stop in the loss cycle %0d", loss));
            expect_state(2'd0);
        end
        $display("%0s sent in ring cycle %0d acts in core cycle %0d, and in ring cycle %0d in the loss cycle %0d",
                 what, head, taken, head + 71 * m, loss);
    endtask

    // ================================================================
    // Run: every threshold at zero
    // ================================================================

    // Every word hits, so once the mask ends each bank flags every word
    // of its stream. With a zero input every lane ties at lane 0, so a
    // distance is a multiple of 5 and only the length-256 banks see one
    // within N +- 1 (every 51 P words). H4 wins. A QUAL of 0 acts as 1,
    // and then H6 wins on its first peak.
    bit     zero_on = 1'b0;
    integer zero_arm_limit;
    integer zero_arm_tick;
    integer zero_first_h6;
    integer zero_first_out;
    integer zero_last_out;
    integer zero_out_step;
    integer zero_out_bank;
    integer zero_out_min;
    integer zero_out_max;

    always @(negedge core_clk) begin : zero_monitor
        integer t;
        integer bank_first;
        reg [6:0] expected;
        t = tick();
        if (zero_on && t >= 0) begin
            if (zero_first_h6 < 0 && dm_det !== 7'd0) begin
                if (dm_det[6] !== 1'b1)
                    fail($sformatf("first flags %b after the mask do not include H6", dm_det));
                zero_first_h6 = t;
                if (t - zero_arm_tick < 128 || t - zero_arm_tick > 128 + zero_arm_limit)
                    fail($sformatf("first flag %0d cycles after the arm was sent", t - zero_arm_tick));
            end
            if (zero_first_h6 >= 0) begin
                expected = {1'b1, (t % 2 == 1) ? 2'b11 : 2'b00, (t % 4 == 2) ? 4'hF : 4'h0};
                if (dm_det !== expected)
                    fail($sformatf("dm_det %b with every word hitting, expected %b", dm_det, expected));
            end
            if (dm_desc_valid !== 1'b0)
                fail("descriptor without a sign inversion");
            if (dm_valid === 1'b1) begin
                if (dm_data !== 80'd0)
                    fail($sformatf("output word %020h from a zero input", dm_data));
                if (zero_first_out < 0) begin
                    zero_first_out = t;
                    // first flag of the winner's bank, on its word phase
                    bank_first = zero_first_h6;
                    if (zero_out_bank == 4)
                        bank_first = zero_first_h6 + ((zero_first_h6 % 2 == 1) ? 0 : 1);
                    if (zero_first_h6 < 0 || t < bank_first + zero_out_min || t > bank_first + zero_out_max)
                        fail($sformatf("output started at tick %0d, first winner flag at %0d, allowed %0d to %0d later",
                                       t, bank_first, zero_out_min, zero_out_max));
                end else if (t - zero_last_out != zero_out_step) begin
                    fail($sformatf("output words %0d cycles apart, expected %0d", t - zero_last_out, zero_out_step));
                end
                zero_last_out = t;
            end
        end
    end

    bit quiet_on = 1'b0;

    always @(negedge core_clk) begin : quiet_monitor
        if (quiet_on && (dm_det !== 7'd0 || dm_valid !== 1'b0 || dm_desc_valid !== 1'b0))
            fail($sformatf("dm_det %b, dm_valid %b, dm_desc_valid %b from a zero input at threshold 1",
                           dm_det, dm_valid, dm_desc_valid));
    end

    task automatic zero_phase(input integer step, input integer bank, input integer out_min, input integer out_max,
                              input integer cycles);
        zero_first_h6  = -1;
        zero_first_out = -1;
        zero_last_out  = -1;
        zero_out_step  = step;
        zero_out_bank  = bank;
        zero_out_min   = out_min;
        zero_out_max   = out_max;
        zero_arm_tick  = tick();
        command_ok(OP_ARM);
        zero_on = 1'b1;
        wait_tick(zero_arm_tick + cycles);
        if (zero_first_out < 0)
            fail("no selection and no output with every word hitting");
        else if (tick() - zero_last_out > step + 1)
            fail("output stopped while selected");
        zero_on = 1'b0;
    endtask

    task automatic run_thresh_zero();
        integer    h;
        reg [15:0] value;
        watchdog_ns = 40000;

        // An arm that follows a write waits for that write's transfer:
        // two four-phase handshakes of four crossings, each at most three
        // cycles of the receiving clock, after its own header and data.
        zero_arm_limit = (2 * 2 * 3 + 3) * (10000 / core_period_ps + 1) + 2 * 2 * 3;
        zero_on = 1'b0;
        start_up();
        wait_ready();
        for (h = 0; h < 7; h = h + 1)
            reg_write_ok(thresh_addr(h), 16'd0);

        // QUAL 3: H4 qualifies on its third peak, 204 cycles after its
        // first, and run_q rises 22 cycles after the qualifying flag.
        zero_phase(2, 4, 2 * 102 + 22, 2 * 102 + 22 + 16, 700);
        expect_state(2'd2);
        reg_read(ADDR_STATUS, value);
        if (value[6:2] !== {2'd1, 3'd4})
            fail($sformatf("STATUS %04h, expected winner 4 in mode 1", value));

        // With a zero input every metric is 0, so PEAK holds the winner alone.
        expect_peak(peak_word(3'd4, 13'd0), "after the selection of H4");

        command_ok(OP_STOP);
        wait_ring_cycles(12);
        expect_state(2'd0);
        expect_peak(peak_word(3'd4, 13'd0), "after a stop");

        // QUAL 0: H6 qualifies on its first peak
        reg_write_ok(ADDR_QUAL, 16'd0);
        zero_phase(1, 6, 22, 22 + 16, 400);
        expect_state(2'd2);
        reg_read(ADDR_STATUS, value);
        if (value[6:2] !== {2'd2, 3'd6})
            fail($sformatf("STATUS %04h, expected winner 6 in mode 2", value));
        expect_peak(peak_word(3'd6, 13'd0), "after the selection of H6");

        // Threshold 1: the delay lines hold zeros by now, so every
        // metric is 0 and no bank may flag. A metric bit that is not
        // zero for a zero input shows here.
        command_ok(OP_STOP);
        for (h = 0; h < 7; h = h + 1)
            reg_write_ok(thresh_addr(h), 16'd1);
        command_ok(OP_ARM);
        quiet_on = 1'b1;
        wait_tick(tick() + 600);
        quiet_on = 1'b0;
        expect_state(2'd1);
        expect_peak(peak_word(3'd6, 13'd0), "after an arm without a selection");

        commit_flags();
        inversion_small_peaks("inversion_h1", 1);
        inversion_small_peaks("inversion_h4", 4);
    endtask

    // ================================================================
    // Run: thresh_zero, detection flags after a decision
    // ================================================================

    // In the commit case every word of H6 passes its threshold, so after
    // a decision in cycle c the H6 event register holds a Ga hit in
    // c + 1, which dm_det[6] shows in c + 2. The clear holds every flag
    // low from c + 3, and the arm at the end of the track masks them up
    // to 130 cycles after it. The other banks are compared with the
    // model's flags by the player.
    bit     commit_watch     = 1'b0;
    integer commit_quiet     = 0;
    integer commit_decided   = -1;
    integer commit_seen      = 0;
    integer commit_others    = 0;
    integer commit_tick [0:MAX_DESC-1];

    always @(negedge core_clk) begin : commit_monitor
        integer t;
        t = tick();
        if (commit_watch && t >= 0) begin
            if (commit_decided >= 0 && t == commit_decided + 2) begin
                if (dm_det[6] !== 1'b1)
                    fail($sformatf("dm_det %b in cycle c + 2 after the decision in case tick %0d, the H6 event register holds a hit in c + 1",
                                   dm_det, commit_decided - play_offset));
                if (dm_det[5:0] !== 6'd0)
                    commit_others = commit_others + 1;
            end else if (commit_decided >= 0 && t >= commit_decided + 3 && t <= commit_decided + commit_quiet &&
                         dm_det !== 7'd0) begin
                fail($sformatf("dm_det %b in cycle c + %0d after the decision in case tick %0d, low from c + 3 to c + %0d",
                               dm_det, t - commit_decided, commit_decided - play_offset, commit_quiet));
            end
            if (dm_desc_valid === 1'b1) begin
                commit_decided = t - 1;
                if (commit_seen < MAX_DESC)
                    commit_tick[commit_seen] = commit_decided - play_offset;
                commit_seen = commit_seen + 1;
            end
        end
    end

    task automatic commit_flags();
        integer k;
        load_case("commit_det");
        watchdog_ns = watchdog_ns + longint'(meta_cycles) * core_period_ps / 1000 * 2 + 20000;
        commit_quiet   = 16 * cfg_track + 130;
        commit_decided = -1;
        commit_seen    = 0;
        commit_others  = 0;
        replay_case();
        commit_watch = 1'b1;
        wait_tick(meta_cycles + play_offset + 1);
        commit_watch = 1'b0;
        check_counts();
        if (commit_seen != commit_count)
            fail($sformatf("%0d decisions, the case lists %0d", commit_seen, commit_count));
        for (k = 0; k < commit_seen && k < commit_count; k = k + 1)
            if (commit_tick[k] != commit_case_tick[k])
                fail($sformatf("decision %0d in case tick %0d, the case gives %0d", k, commit_tick[k], commit_case_tick[k]));
        $display("dm_det after %0d decisions: H6 in c + 2 after each, other banks with it after %0d, all low from c + 3 to c + %0d",
                 commit_seen, commit_others, commit_quiet);
        if (commit_others == 0)
            fail("no decision with a flag of another bank in c + 2");
        play_on  = 1'b0;
        check_on = 1'b0;
    endtask

    // ================================================================
    // Run: thresh_zero, sign inversion on small peaks
    // ================================================================

    // Only the case's hypothesis passes its threshold in an inversion
    // case, and its Ga values stay within a few tens with both signs.
    // One wrong high value bit, such as weight 32 at H1 or 512 at H4,
    // can then turn the sign of an inversion test.
    // A turned sign moves or adds a decision, which the player sees in
    // the flags, the descriptors and the output words. The decision
    // cycles are also compared with the case.
    task automatic inversion_small_peaks(input string name, input integer hyp);
        integer k;
        integer decided;
        integer moved;
        load_case(name);
        watchdog_ns = watchdog_ns + longint'(meta_cycles) * core_period_ps / 1000 * 2 + 20000;

        // The case before can end with a selection. The commit case
        // leaves H6 at threshold 1, which then selects on the tail of its
        // delay lines and sends words. A stop ends either before the
        // replay.
        command_ok(OP_STOP);
        wait_ring_cycles(12);
        expect_state(2'd0);
        replay_case();
        wait_tick(meta_cycles + play_offset + 1);
        check_counts();
        moved = 0;
        for (k = 0; k < desc_count && k < commit_count && k < MAX_DESC; k = k + 1) begin
            decided = desc_tick[k] - 1 - play_offset;
            if (decided != commit_case_tick[k]) begin
                fail($sformatf("H%0d decision %0d on small peaks in case tick %0d, the case gives %0d",
                               hyp, k, decided, commit_case_tick[k]));
                moved = moved + 1;
            end
        end
        // The last selection can come a few cycles before the end of the
        // case, and PEAK shows the core's value of up to 13 ring cycles
        // before a read, so the read waits for it to settle.
        wait_ring_cycles(13);
        if (sel_count == 0)
            fail($sformatf("case %0s gives no selection", case_name));
        else if (sel_winner[sel_count - 1] != hyp[2:0])
            fail($sformatf("case %0s selects H%0d, expected H%0d", case_name, sel_winner[sel_count - 1], hyp));
        else
            expect_peak(peak_word(sel_winner[sel_count - 1], sel_metric[sel_count - 1]), "after the inversion case");
        $display("inversion case %0s: %0d decisions of H%0d on small peaks, %0d of them away from the case's cycle",
                 case_name, desc_count, hyp, moved);
        play_on  = 1'b0;
        check_on = 1'b0;
    endtask

    // ================================================================
    // Run: ring register access
    // ================================================================

    task automatic run_ring_access();
        reg [15:0] value;
        reg [15:0] head_out;
        reg [15:0] data_out;
        reg [3:0]  status;
        integer    h;
        integer    op;
        integer    hop;
        integer    head_cycle [0:3];
        integer    data_cycle [0:3];
        reg [15:0] head_sent [0:3];
        reg [15:0] data_sent [0:3];

        watchdog_ns = 60000;
        start_up();
        wait_ready();

        // reset values
        reg_read(ADDR_STATUS, value);
        if (value !== READY_BIT)
            fail($sformatf("STATUS %04h after reset, expected %04h", value, READY_BIT));
        expect_peak(16'h0000, "before any selection");
        read_all_config();

        // unknown addresses read as zero with status 2
        reg_read(8'h05, value);
        reg_read(8'h07, value);
        reg_read(8'h08, value);
        reg_read(8'h0C, value);
        reg_read(8'h0F, value);
        reg_read(8'h17, value);
        reg_read(8'h20, value);
        reg_read(8'h80, value);
        reg_read(8'h84, value);
        reg_read(8'hFF, value);

        // write and read back, with the unused bits dropped
        reg_write_ok(ADDR_QUAL, 16'd5);
        reg_read(ADDR_QUAL, value);
        reg_write_ok(ADDR_QUAL, 16'hFFFA);
        reg_read(ADDR_QUAL, value);
        reg_write_ok(ADDR_TRACK, 16'hA5C3);
        reg_read(ADDR_TRACK, value);
        reg_write_ok(ADDR_TRACK, 16'h0000);
        reg_read(ADDR_TRACK, value);
        for (h = 0; h < 7; h = h + 1)
            reg_write_ok(thresh_addr(h), 16'hE000 | (16'h0111 * h[15:0] + 16'h0111));
        for (h = 0; h < 7; h = h + 1)
            reg_read(thresh_addr(h), value);
        reg_write_ok(ADDR_THRESH + 3, 16'hFFFF);
        reg_read(ADDR_THRESH + 3, value);
        read_all_config();

        // read-only and unknown addresses refuse writes with status 2
        reg_write(ADDR_ID, 16'h1234, status);
        reg_write(ADDR_STATUS, 16'hFFFF, status);
        reg_write(ADDR_PEAK, 16'h5555, status);
        reg_write(ADDR_PEAK, 16'hFFFF, status);
        reg_write(8'h17, 16'h0001, status);
        reg_write(8'hFF, 16'hFFFF, status);
        read_all_config();
        expect_peak(16'h0000, "after writes to it");
        expect_refused(1'b0, "after writes with status 2");

        // op codes 4 to 15 are bad requests and change nothing
        for (op = 4; op < 16; op = op + 1) begin
            ring_request(op[3:0], ADDR_QUAL, 16'h0001, 0, status, value);
            if (status !== ST_BAD)
                fail($sformatf("op %0d gave status %0d", op, status));
        end
        read_all_config();
        expect_refused(1'b0, "after op codes 4 to 15");

        // idle cycles between header and data
        for (h = 1; h <= 7; h = h + 3) begin
            ring_request(OP_WRITE, thresh_addr(h - 1), 16'h0A00 + h[15:0], h, status, value);
            write_result(thresh_addr(h - 1), 16'h0A00 + h[15:0], status);
            if (status !== ST_DONE)
                fail("write with idle cycles refused");
            ring_request(OP_READ, thresh_addr(h - 1), 16'h0000, h + 1, status, value);
            if (status !== ST_DONE || value !== shadow[thresh_addr(h - 1)])
                fail($sformatf("read with %0d idle cycles gave status %0d value %04h", h + 1, status, value));
        end

        // packets back to back
        head_sent[0] = header(1'b0, 3'd0, OP_WRITE, ADDR_TRACK);
        data_sent[0] = 16'h1357;
        head_sent[1] = header(1'b0, 3'd0, OP_READ, ADDR_TRACK);
        data_sent[1] = 16'h0000;
        head_sent[2] = header(1'b0, 3'd0, OP_WRITE, ADDR_QUAL);
        data_sent[2] = 16'h0002;
        head_sent[3] = header(1'b0, 3'd0, OP_READ, ADDR_ID);
        data_sent[3] = 16'hFFFF;
        for (h = 0; h < 4; h = h + 1)
            ring_send(head_sent[h], data_sent[h], 0, head_cycle[h], data_cycle[h]);
        ring_put(1'b0, 16'd0);
        for (h = 0; h < 4; h = h + 1) begin
            ring_response(head_cycle[h], data_cycle[h], head_out, data_out);
            check_response(head_sent[h], data_sent[h], head_out, data_out, status);
            if (status !== ST_DONE)
                fail($sformatf("back-to-back packet %0d gave status %0d", h, status));
        end
        shadow[ADDR_TRACK] = 16'h1357;
        shadow[ADDR_QUAL]  = 16'h0002;
        ring_response(head_cycle[1], data_cycle[1], head_out, data_out);
        if (data_out !== 16'h1357)
            fail($sformatf("read right after a write gave %04h", data_out));
        ring_response(head_cycle[3], data_cycle[3], head_out, data_out);
        if (data_out !== ID_VALUE)
            fail($sformatf("ID read back to back gave %04h", data_out));
        read_all_config();

        // requests for nodes further on pass with the hop count lowered
        for (hop = 1; hop < 8; hop = hop + 1) begin
            for (op = 0; op < 6; op = op + 1) begin
                ring_packet(header(1'b0, hop[2:0], op[3:0], ADDR_QUAL), 16'h0006 ^ hop[15:0], op % 3,
                            head_out, data_out);
                if (head_out !== header(1'b0, hop[2:0] - 3'd1, op[3:0], ADDR_QUAL) || data_out !== (16'h0006 ^ hop[15:0]))
                    fail($sformatf("request with hop %0d op %0d forwarded as %04h %04h", hop, op, head_out, data_out));
            end
        end

        // responses pass unchanged, whatever their hop count
        for (hop = 0; hop < 8; hop = hop + 3) begin
            ring_packet(header(1'b1, hop[2:0], ST_DONE, ADDR_QUAL), 16'h0007, hop % 2, head_out, data_out);
            if (head_out !== header(1'b1, hop[2:0], ST_DONE, ADDR_QUAL) || data_out !== 16'h0007)
                fail($sformatf("response with hop %0d forwarded as %04h %04h", hop, head_out, data_out));
        end
        read_all_config();
        wait_ring_cycles(8);
        expect_state(2'd0);

        // arm and stop, from this node and past it
        ring_packet(header(1'b0, 3'd2, OP_ARM, 8'h00), 16'h0000, 0, head_out, data_out);
        wait_ring_cycles(12);
        expect_state(2'd0);
        command_ok(OP_ARM);
        wait_ring_cycles(12);
        expect_state(2'd1);
        ring_packet(header(1'b0, 3'd1, OP_STOP, 8'h00), 16'h0000, 0, head_out, data_out);
        wait_ring_cycles(12);
        expect_state(2'd1);
        command_ok(OP_STOP);
        wait_ring_cycles(12);
        expect_state(2'd0);
        read_all_config();
        expect_peak(16'h0000, "after arm and stop without a selection");
    endtask

    // ================================================================
    // Run: ring reset alone in the middle of a packet
    // ================================================================

    task automatic run_ring_reset();
        reg [15:0] value;
        reg [15:0] head;
        reg [3:0]  status;
        integer    head_cycle;

        play_case_start("fullscale");
        watchdog_ns = 100000;
        start_up();
        wait_ready();
        configure_case();
        arm_case();
        while (first_det_tick < 0 && tick() < meta_cycles)
            @(negedge core_clk);
        if (first_det_tick < 0)
            fail("the case raised no flag");
        wait_tick(first_det_tick + 40);
        reg_read(ADDR_STATUS, value);
        if (value[1:0] === 2'd0)
            fail($sformatf("STATUS %04h shows the core idle during a packet", value));

        // header of a write, then the reset before its data word
        head = header(1'b0, 3'd0, OP_WRITE, ADDR_QUAL);
        ring_put(1'b1, head);
        head_cycle = ring_cycle;
        @(negedge ring_clk);
        ring_reset_assert();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        det_to = tick();
        out_to = tick();
        ring_put(1'b0, 16'd0);
        ring_put(1'b1, 16'h0006);
        ring_put(1'b1, header(1'b0, 3'd0, OP_WRITE, ADDR_TRACK));
        ring_put(1'b1, 16'h0033);
        ring_put(1'b1, header(1'b0, 3'd0, OP_READ, ADDR_ID));
        @(negedge ring_clk);
        ring_reset_release();
        ring_in_valid = 1'b1;
        ring_in_data  = 16'h0044;
        ring_put(1'b1, 16'h0055);
        ring_put(1'b1, header(1'b0, 3'd0, OP_READ, ADDR_QUAL));
        if (ring_cycle != ring_base)
            fail("bench timing: first packet is not in the first cycle after release");
        ring_put(1'b1, 16'hBEEF);
        ring_put(1'b0, 16'd0);
        shadow_defaults();
        ring_wait_logged(ring_base + 2);

        if (ring_got_valid[(head_cycle + 1) % RING_LOG] !== 1'b1 ||
            ring_got_word[(head_cycle + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_QUAL))
            fail($sformatf("header before the reset answered %04h", ring_got_word[(head_cycle + 1) % RING_LOG]));
        if (ring_got_word[(ring_base + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_QUAL) ||
            ring_got_word[(ring_base + 2) % RING_LOG] !== 16'h0003)
            fail($sformatf("read in the first cycle after release answered %04h %04h",
                           ring_got_word[(ring_base + 1) % RING_LOG], ring_got_word[(ring_base + 2) % RING_LOG]));

        // defaults, reloaded into the core with a stop
        wait_ready();
        wait_tick(tick() + 40);
        core_idle = 1'b1;
        read_all_config();
        wait_ring_cycles(16);
        expect_state(2'd0);
        wait_tick(tick() + 300);

        // A second ring reset with the core idle, and a STATUS read in
        // the first cycle after the release. The node cannot have seen
        // core_up through its synchronizer yet, so no reload is in
        // flight and STATUS still reads its reset value.
        @(negedge ring_clk);
        ring_reset_assert();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        repeat (3) ring_put(1'b0, 16'd0);
        @(negedge ring_clk);
        ring_reset_release();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        ring_put(1'b0, 16'd0);
        ring_put(1'b1, header(1'b0, 3'd0, OP_READ, ADDR_STATUS));
        if (ring_cycle != ring_base)
            fail("bench timing: STATUS read is not in the first cycle after release");
        ring_put(1'b1, 16'h0000);
        ring_put(1'b0, 16'd0);
        ring_wait_logged(ring_base + 2);
        if (ring_got_word[(ring_base + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_STATUS) ||
            ring_got_word[(ring_base + 2) % RING_LOG] !== 16'h0000)
            fail($sformatf("STATUS read in the first cycle after release answered %04h %04h",
                           ring_got_word[(ring_base + 1) % RING_LOG], ring_got_word[(ring_base + 2) % RING_LOG]));

        // a write refused while the node reloads the core
        ring_request(OP_WRITE, ADDR_QUAL, 16'h0005, 0, status, value);
        if (status !== ST_REFUSED)
            fail($sformatf("bench timing: write right after the ring reset gave status %0d", status));
        expect_refused(1'b1, "after a write refused after the ring reset");
        wait_ready();
        wait_ring_cycles(16);
        expect_state(2'd0);
        read_all_config();

        refused_ring_reset();
        core_idle = 1'b0;

        peak_ring_reset();
        ring_reset_sweep();
    endtask

    // A ring reset in mid-traffic with the refused flag set. The write
    // in the first cycle after a release is refused, since the node has
    // not seen the core yet. A second reset cuts the packet after it,
    // and a STATUS read in the first cycle after that release finds the
    // flag cleared.
    task automatic refused_ring_reset();
        integer write_cycle;
        integer read_cycle;

        @(negedge ring_clk);
        ring_reset_assert();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        repeat (3) ring_put(1'b0, 16'd0);
        @(negedge ring_clk);
        ring_reset_release();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        ring_put(1'b0, 16'd0);
        ring_put(1'b1, header(1'b0, 3'd0, OP_WRITE, ADDR_QUAL));
        write_cycle = ring_cycle;
        if (write_cycle != ring_base)
            fail("bench timing: write is not in the first cycle after release");
        ring_put(1'b1, 16'h0005);
        ring_put(1'b1, header(1'b0, 3'd0, OP_READ, ADDR_TRACK));
        read_cycle = ring_cycle;
        ring_put(1'b1, 16'h0000);
        ring_put(1'b1, header(1'b0, 3'd0, OP_WRITE, ADDR_TRACK));
        @(negedge ring_clk);
        ring_reset_assert();
        ring_in_valid = 1'b1;
        ring_in_data  = 16'h0077;
        ring_put(1'b1, header(1'b0, 3'd0, OP_STOP, 8'h00));
        ring_put(1'b1, 16'h0000);
        ring_put(1'b0, 16'd0);
        @(negedge ring_clk);
        ring_reset_release();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        ring_put(1'b0, 16'd0);
        ring_put(1'b1, header(1'b0, 3'd0, OP_READ, ADDR_STATUS));
        if (ring_cycle != ring_base)
            fail("bench timing: STATUS read is not in the first cycle after the second release");
        ring_put(1'b1, 16'h0000);
        ring_put(1'b0, 16'd0);
        ring_wait_logged(ring_base + 2);

        if (ring_got_word[(write_cycle + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_REFUSED, ADDR_QUAL))
            fail($sformatf("write in the first cycle after release answered %04h, expected a refusal",
                           ring_got_word[(write_cycle + 1) % RING_LOG]));
        if (ring_got_word[(read_cycle + 2) % RING_LOG] !== shadow[ADDR_TRACK])
            fail($sformatf("TRACK read after release answered %04h", ring_got_word[(read_cycle + 2) % RING_LOG]));
        if (ring_got_word[(ring_base + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_STATUS) ||
            ring_got_word[(ring_base + 2) % RING_LOG] !== 16'h0000)
            fail($sformatf("STATUS read in the first cycle after a ring reset that cut a refusal answered %04h %04h",
                           ring_got_word[(ring_base + 1) % RING_LOG], ring_got_word[(ring_base + 2) % RING_LOG]));
        wait_ready();
        wait_ring_cycles(16);
        expect_state(2'd0);
        read_all_config();
    endtask

    // PEAK over a third ring reset, cutting a PEAK read, after the
    // selection of H6 in a replay of the case. PEAK reads 0000 in the
    // first cycle after the release and until the first transfer, then
    // the core's value, which the stop of the reload leaves as it is.
    task automatic peak_ring_reset();
        reg [15:0] selected;
        reg [15:0] earlier;
        reg [15:0] head;
        integer    head_cycle;

        // The first play may have selected H6 before the reload stopped it.
        reg_read(ADDR_PEAK, earlier);
        if (earlier !== 16'h0000 && earlier !== peak_word(sel_winner[0], sel_metric[0]))
            fail($sformatf("PEAK %04h after the first play, expected 0000 or %04h",
                           earlier, peak_word(sel_winner[0], sel_metric[0])));
        replay_case();
        replay_first_selection("before the ring reset", earlier, selected);

        head = header(1'b0, 3'd0, OP_READ, ADDR_PEAK);
        ring_put(1'b1, head);
        head_cycle = ring_cycle;
        @(negedge ring_clk);
        ring_reset_assert();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        det_to = tick();
        out_to = tick();
        ring_put(1'b1, head);
        ring_put(1'b1, 16'h0000);
        ring_put(1'b0, 16'd0);
        @(negedge ring_clk);
        ring_reset_release();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        ring_put(1'b0, 16'd0);
        ring_put(1'b1, head);
        if (ring_cycle != ring_base)
            fail("bench timing: PEAK read is not in the first cycle after release");
        ring_put(1'b1, 16'h0000);
        ring_put(1'b0, 16'd0);
        shadow_defaults();
        ring_wait_logged(ring_base + 2);

        if (ring_got_valid[(head_cycle + 1) % RING_LOG] !== 1'b1 ||
            ring_got_word[(head_cycle + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_PEAK))
            fail($sformatf("PEAK header before the reset answered %04h", ring_got_word[(head_cycle + 1) % RING_LOG]));
        if (ring_got_word[(ring_base + 1) % RING_LOG] !== header(1'b1, 3'd0, ST_DONE, ADDR_PEAK) ||
            ring_got_word[(ring_base + 2) % RING_LOG] !== 16'h0000)
            fail($sformatf("PEAK read in the first cycle after the ring reset answered %04h %04h, expected the reset value 0000",
                           ring_got_word[(ring_base + 1) % RING_LOG], ring_got_word[(ring_base + 2) % RING_LOG]));

        timeline_start(16'h0000);
        timeline_add(selected, data_edge_ps(ring_base), 1'b0);
        ready_entry = 1;
        peak_watch(tick() + 700, 1'b0);
        peak_report("over the ring reset");
        if (ready_entry >= 0)
            fail("STATUS never showed the core ready after the ring reset");

        wait_ready();
        wait_ring_cycles(16);
        expect_state(2'd0);
        expect_peak(selected, "after the stop of the reload");
        read_all_config();
    endtask

    // ================================================================
    // Run: ring_reset, status captures around ring resets
    // ================================================================

    // Each ring reset reloads a stop, so every round configures one
    // hypothesis alone at threshold 0 with QUAL 1 and arms it. With the
    // input at zero each word of that bank hits once the mask has ended,
    // and its first flag selects it with a metric of 0. The ring reset
    // pin falls a set number of ring cycles from the expected selection
    // and is held 4 to 30 cycles. From cycle R or R + 1 on, STATUS and
    // PEAK are read in turn, one data word every second cycle. The
    // core's values form a timeline in which the arm acts within 2 ring
    // cycles of its header, the selection is the tick of the flag, and
    // the reload's stop acts within 5 ring cycles of R.
    localparam integer SWEEP_ROUNDS = 20;
    localparam integer SWEEP_READS  = 16;
    localparam integer SWEEP_TRIALS = 3;
    localparam integer MAX_RESETS   = SWEEP_ROUNDS + SWEEP_TRIALS;

    // After a ring reset the node acknowledges the transfer in flight,
    // sees its request fall and drops the acknowledge, then sees the
    // next request and loads it, each step taking two cycles to
    // synchronize and one to act. A read whose data word arrives before
    // cycle R + 9 shows the reset value, and from R + 9 on a current one
    // (interface description, section 7.6).
    localparam integer STATUS_RELOAD_CYCLES = 9;

    integer sweep_bank    = 0;
    integer sweep_flags   = 0;
    integer sweep_flag    [0:1];
    bit     sweep_watch   = 1'b0;
    integer sweep_resets  = 0;
    integer sweep_current [0:MAX_RESETS-1];
    integer sweep_zero    [0:MAX_RESETS-1];
    integer read_head     [0:SWEEP_READS-1];
    integer read_data     [0:SWEEP_READS-1];

    always @(negedge core_clk) begin : sweep_monitor
        if (sweep_watch && sweep_flags < 2 && dm_det[sweep_bank] === 1'b1) begin
            sweep_flag[sweep_flags] = tick();
            sweep_flags = sweep_flags + 1;
        end
    end

    task automatic sweep_watch_bank(input integer h);
        sweep_bank  = h;
        sweep_flags = 0;
        sweep_watch = 1'b1;
    endtask

    task automatic timeline_window(input [15:0] value, input integer state, input longint from_ps, input longint slack_ps);
        timeline_add(value, from_ps, 1'b0);
        entry_slack[entries - 1] = slack_ps;
        entry_state[entries - 1] = state;
    endtask

    // Pin low from the ring falling edge at or after at_ps, for hold cycles
    task automatic sweep_reset_pin(input longint at_ps, input integer hold);
        while (ring_fall_ps() < at_ps)
            @(negedge ring_clk);
        ring_reset_assert();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        repeat (hold - 1) ring_put(1'b0, 16'd0);
        @(negedge ring_clk);
        ring_reset_release();
        ring_in_valid = 1'b0;
        ring_in_data  = idle_word();
        shadow_defaults();
        capture_floor = data_edge_ps(ring_base) - 10000;
    endtask

    // STATUS and PEAK reads in turn, the first header in cycle R + phase
    task automatic sweep_reads(input integer phase);
        integer k;
        while (ring_cycle + 1 < ring_base + phase)
            ring_put(1'b0, 16'd0);
        for (k = 0; k < SWEEP_READS; k = k + 1) begin
            ring_put(1'b1, header(1'b0, 3'd0, OP_READ, (k % 2 == 0) ? ADDR_STATUS : ADDR_PEAK));
            read_head[k] = ring_cycle;
            ring_put(1'b1, 16'h0000);
            read_data[k] = ring_cycle;
        end
        ring_put(1'b0, 16'd0);
        ring_wait_logged(read_data[SWEEP_READS - 1] + 1);
    endtask

    // Checks the logged reads against the timeline. The first value
    // other than the reset value is recorded for the report.
    task automatic sweep_check(input string what);
        integer    k;
        integer    shown;
        integer    offset;
        bit        reset_value;
        reg [15:0] head_out;
        reg [15:0] value;
        reg [7:0]  addr;
        sweep_current[sweep_resets] = -1;
        sweep_zero[sweep_resets]    = -1;
        for (k = 0; k < SWEEP_READS; k = k + 1) begin
            addr     = (k % 2 == 0) ? ADDR_STATUS : ADDR_PEAK;
            head_out = ring_got_word[(read_head[k] + 1) % RING_LOG];
            value    = ring_got_word[(read_data[k] + 1) % RING_LOG];
            offset   = read_data[k] - ring_base;
            if (ring_got_valid[(read_head[k] + 1) % RING_LOG] !== 1'b1 || ring_got_valid[(read_data[k] + 1) % RING_LOG] !== 1'b1 ||
                head_out !== header(1'b1, 3'd0, ST_DONE, addr))
                fail($sformatf("read of %02h after %0s answered %04h %04h", addr, what, head_out, value));

            reset_value = (addr == ADDR_PEAK) ? value === 16'h0000 : value[6:0] === 7'd0;
            if (reset_value && sweep_current[sweep_resets] < 0)
                sweep_zero[sweep_resets] = offset;
            else if (sweep_current[sweep_resets] < 0)
                sweep_current[sweep_resets] = offset;

            if (offset < STATUS_RELOAD_CYCLES) begin
                if (!reset_value)
                    fail($sformatf("%0s %04h with its data word in R + %0d after %0s, the reset value holds up to R + %0d",
                                   (addr == ADDR_PEAK) ? "PEAK" : "STATUS", value, offset, what, STATUS_RELOAD_CYCLES - 1));
            end else begin
                shown_where = $sformatf(" (R + %0d after %0s)", offset, what);
                check_shown(addr == ADDR_PEAK, value, read_data[k], shown);
                shown_where = "";
            end
        end
        sweep_resets = sweep_resets + 1;
    endtask

    // Settled after the reload: idle, with the winner of the round
    task automatic sweep_settle(input [15:0] expected, input string what);
        wait_ready();
        wait_ring_cycles(16);
        expect_state(2'd0);
        expect_peak(expected, what);
    endtask

    // Selects h from the idle core, and returns the delay from the arm
    // to the edge that holds the selection.
    task automatic sweep_select(input integer h, output longint delay_ps);
        longint arm_ps;
        reg_write_ok(ADDR_QUAL, 16'd1);
        reg_write_ok(thresh_addr(h), 16'd0);
        wait_ring_cycles(10);
        sweep_watch_bank(h);
        arm_ps = ring_fall_ps();
        command_ok(OP_ARM);
        while (sweep_flags == 0 && ring_fall_ps() < arm_ps + 400000)
            @(negedge ring_clk);
        sweep_watch = 1'b0;
        if (sweep_flags == 0)
            fail($sformatf("no flag of H%0d after an arm at threshold 0", h));
        delay_ps = core_edge_ps(sweep_flag[0] + 1) - arm_ps;
        wait_ring_cycles(4);
    endtask

    task automatic sweep_round(input integer h, input integer offset, input integer hold,
                               input integer phase, input longint delay_ps, inout [15:0] previous);
        longint    arm_ps;
        longint    fall_ps;
        longint    select_ps;
        longint    release_ps;
        reg [15:0] after;
        string     what;

        reg_write_ok(ADDR_QUAL, 16'd1);
        reg_write_ok(thresh_addr(h), 16'd0);
        wait_ring_cycles(10);
        sweep_watch_bank(h);
        arm_ps = ring_fall_ps();
        command_ok(OP_ARM);
        sweep_reset_pin(arm_ps + delay_ps + longint'(offset) * 10000, hold);
        fall_ps = (longint'(ring_drop_from) - 2) * 10000;
        release_ps = data_edge_ps(ring_base) - 10000;
        sweep_reads(phase);
        sweep_watch = 1'b0;

        // timeline of the round
        timeline_start(previous);
        entry_state[0] = 0;
        timeline_window(previous, 1, arm_ps, 40000);
        after = previous;
        if (sweep_flags > 0) begin
            after     = peak_word(h[2:0], 13'd0);
            select_ps = core_edge_ps(sweep_flag[0] + 1);
            timeline_window(after, 2, select_ps - 3 * core_period_ps, 6 * core_period_ps);
            if (release_ps < select_ps)
                release_ps = select_ps;
        end
        timeline_window(after, 0, release_ps, 50000 + 10 * core_period_ps);
        if (sweep_flags > 0)
            what = $sformatf("ring reset %0d, held %0d cycles, pin %0.1f ring cycles from the selection of H%0d",
                             sweep_resets, hold, (fall_ps - select_ps) / 10000.0, h);
        else
            what = $sformatf("ring reset %0d, held %0d cycles, before a selection of H%0d", sweep_resets, hold, h);
        sweep_check(what);
        if (peak_trace)
            $display("%0s: zero up to R + %0d, current from R + %0d", what,
                     sweep_zero[sweep_resets - 1], sweep_current[sweep_resets - 1]);
        capture_floor = 0;
        sweep_settle(after, what);
        previous = after;
    endtask

    // The failing case of release 1.3: QUAL 2, H3 selected before, then
    // an arm and three Ga256 blocks for H5, the pin falling around the
    // selection of H5 and held 5 cycles. The node drops its status
    // acknowledge at R + 6 after a ring reset and every 6 cycles after
    // that, and the core captures its next status about 2 ns later.
    // After the first trial has measured the flag latency of H5, the
    // preamble is placed so that the selection comes 3 to 8 ns after such
    // an edge and the pin falls 5 ns before it. The reset then cuts the
    // transfer that carries the status from before the selection.
    integer bonded_latency = -1;

    task automatic sweep_bonded(input integer trial, inout [15:0] previous);
        integer    h;
        integer    k;
        integer    period;
        longint    delay_ps;
        longint    drop_ps;
        longint    offset_ps;
        longint    pin_ps;
        longint    arm_ps;
        longint    select_ps;
        longint    fall_ps;
        longint    release_ps;
        reg [15:0] peak;
        reg [15:0] state;
        reg [15:0] selected;
        string     what;

        sweep_select(3, delay_ps);
        reg_write_ok(ADDR_QUAL, 16'd2);
        for (h = 0; h < 7; h = h + 1)
            reg_write_ok(thresh_addr(h), (h == 5) ? BONDED_THRESHOLD[15:0] : 16'h1FFF);
        wait_ring_cycles(10);
        sweep_watch_bank(5);
        arm_ps = ring_fall_ps();
        command_ok(OP_ARM);
        preamble_setup(5, 3);
        preamble_first = 10 * ((tick() + 200) / 2);
        pin_ps = -1;
        if (bonded_latency >= 0) begin
            drop_ps = data_edge_ps(ring_base) - 10000;
            for (k = 0; k < 60 && pin_ps < 0; k = k + 1) begin
                select_ps = core_edge_ps(preamble_block_end(1) + bonded_latency + 1);
                offset_ps = (select_ps - drop_ps) % 60000;
                if (offset_ps >= 3000 && offset_ps <= 8000)
                    pin_ps = select_ps - offset_ps - 5000;
                else
                    preamble_first = preamble_first + 10;
            end
        end
        preamble_on = 1'b1;
        while (sweep_flags == 0 && tick() < preamble_block_end(1))
            @(negedge ring_clk);
        if (sweep_flags == 0)
            fail($sformatf("no flag of H5 on the first Ga256 block (ring reset %0d)", sweep_resets));
        period = preamble_block_end(1) - preamble_block_end(0);
        period = period + (period % 2);
        select_ps = core_edge_ps(sweep_flag[0] + period + 1);
        if (pin_ps < 0)
            pin_ps = select_ps + (longint'(trial) - 1) * 10000;
        sweep_reset_pin(pin_ps, 5);
        fall_ps = (longint'(ring_drop_from) - 2) * 10000;
        release_ps = data_edge_ps(ring_base) - 10000;
        sweep_reads(1);
        sweep_watch = 1'b0;
        preamble_on = 1'b0;
        if (sweep_flags < 2) begin
            fail($sformatf("no flag of H5 on the second Ga256 block (ring reset %0d)", sweep_resets));
        end else begin
            select_ps = core_edge_ps(sweep_flag[1] + 1);
            if (bonded_latency < 0)
                bonded_latency = sweep_flag[1] - preamble_block_end(1);
        end

        // The metric of the selection is read once settled.
        wait_ready();
        wait_ring_cycles(16);
        reg_read(ADDR_PEAK, peak);
        reg_read(ADDR_STATUS, state);
        selected = peak;
        if (peak[15:13] !== 3'd5 || integer'(peak[12:0]) < BONDED_THRESHOLD || state[6:0] !== {2'd1, 3'd5, 2'd0})
            fail($sformatf("H5 not selected on the three-block preamble: PEAK %04h, STATUS %04h", peak, state));

        timeline_start(peak_word(3'd3, 13'd0));
        entry_state[0] = 2;
        timeline_window(peak_word(3'd3, 13'd0), 1, arm_ps, 40000);
        timeline_window(selected, 2, select_ps - 3 * core_period_ps, 6 * core_period_ps);
        if (release_ps < select_ps)
            release_ps = select_ps;
        timeline_window(selected, 0, release_ps, 50000 + 10 * core_period_ps);
        what = $sformatf("ring reset %0d, held 5 cycles, pin %0.1f ns after the selection of H5 on a Ga256 preamble",
                         sweep_resets, (fall_ps - select_ps) / 1000.0);
        sweep_check(what);
        if (peak_trace)
            $display("%0s: zero up to R + %0d, current from R + %0d", what,
                     sweep_zero[sweep_resets - 1], sweep_current[sweep_resets - 1]);
        capture_floor = 0;
        sweep_settle(selected, what);
        previous = selected;
    endtask

    task automatic ring_reset_sweep();
        integer    round;
        integer    h;
        integer    hold;
        integer    offset;
        integer    k;
        integer    worst;
        integer    best;
        integer    zero_worst;
        longint    delay_ps;
        reg [15:0] previous;
        string     list;

        play_on       = 1'b0;
        check_on      = 1'b0;
        preamble_on   = 1'b0;
        pulse_count   = 0;
        sweep_resets  = 0;
        watchdog_ns   = watchdog_ns + 60000;

        // calibration without a reset
        sweep_select(6, delay_ps);
        command_ok(OP_STOP);
        reg_write_ok(thresh_addr(6), 16'h0200);
        wait_ring_cycles(12);
        previous = peak_word(3'd6, 13'd0);
        expect_peak(previous, "after the calibration selection");
        $display("ring reset sweep: selection %0.1f ns after the arm is sent", delay_ps / 1000.0);

        for (round = 0; round < SWEEP_ROUNDS; round = round + 1) begin
            h      = 1 + round % 6;
            offset = -5 + (round * 4) % 15;
            hold   = (round == 1) ? 30 : 4 + (round * 11) % 27;
            sweep_round(h, offset, hold, round % 2, delay_ps, previous);
        end
        for (k = 0; k < SWEEP_TRIALS; k = k + 1)
            sweep_bonded(k, previous);

        worst      = -1;
        best       = NEVER;
        zero_worst = -1;
        list       = "";
        for (k = 0; k < sweep_resets; k = k + 1) begin
            if (sweep_current[k] > worst)
                worst = sweep_current[k];
            if (sweep_current[k] >= 0 && sweep_current[k] < best)
                best = sweep_current[k];
            if (sweep_zero[k] > zero_worst)
                zero_worst = sweep_zero[k];
            list = {list, $sformatf(" %0d/%0d", sweep_zero[k], sweep_current[k])};
        end
        $display("ring reset sweep: %0d resets, last reset value / first current value with the data word in R +%0s",
                 sweep_resets, list);
        $display("ring reset sweep: first current value in R + %0d to R + %0d, reset value up to R + %0d",
                 best, worst, zero_worst);
    endtask

    // ================================================================
    // Run: core reset alone during a packet
    // ================================================================

    integer traffic_phase;
    integer traffic_packets;
    event   traffic_header;

    // Writes, reads and stops around the core reset, which starts with
    // the first header. Writes before the reset keep the case's values.
    // Writes and commands must be accepted, then refused, then accepted
    // again, each result consistent with the register model.
    task automatic core_reset_traffic();
        reg [15:0] head;
        reg [15:0] data;
        reg [15:0] head_out;
        reg [15:0] data_out;
        reg [3:0]  status;
        integer    head_cycle;
        integer    data_cycle;
        integer    accepted_after;
        integer    resumed_cycle;
        integer    p;
        string     outcomes;

        traffic_phase  = 0;
        outcomes       = "";
        accepted_after = 0;
        resumed_cycle  = -1;
        p = 0;
        while (!(traffic_phase == 2 && accepted_after >= 6)) begin
            data = 16'h0000;
            case (p % 8)
                0, 4: begin
                    head = header(1'b0, 3'd0, OP_WRITE, thresh_addr((p / 4) % 7));
                    data = cfg_thresh[(p / 4) % 7][15:0];
                end
                1, 5: begin
                    head = header(1'b0, 3'd0, OP_WRITE, ADDR_TRACK);
                    data = 16'h5A00 + p[15:0];
                end
                2, 6:
                    head = header(1'b0, 3'd0, OP_READ, ADDR_TRACK);
                3:
                    head = header(1'b0, 3'd0, OP_STOP, 8'h00);
                default:
                    head = header(1'b0, 3'd0, OP_READ, ADDR_STATUS);
            endcase
            ring_put(1'b1, head);
            head_cycle = ring_cycle;
            -> traffic_header;
            ring_put(1'b1, data);
            data_cycle = ring_cycle;
            ring_put(1'b0, 16'd0);
            ring_response(head_cycle, data_cycle, head_out, data_out);
            check_response(head, data, head_out, data_out, status);

            if (head[11:8] == OP_READ) begin
                if (status !== ST_DONE)
                    fail($sformatf("read %04h gave status %0d", head, status));
                if (head[7:0] == ADDR_TRACK && data_out !== shadow[ADDR_TRACK])
                    fail($sformatf("TRACK reads %04h, the accepted writes give %04h", data_out, shadow[ADDR_TRACK]));
                // STATUS takes a few ring cycles to follow the core
                if (head[7:0] == ADDR_STATUS && traffic_phase == 2) begin
                    if (data_out[7] !== 1'b1 || data_out[8] !== 1'b0)
                        fail($sformatf("STATUS %04h after requests were accepted again", data_out));
                    if (ring_cycle - resumed_cycle > 12 && data_out[1:0] !== 2'd0)
                        fail($sformatf("STATUS %04h, the core should be idle after its reset", data_out));
                end
            end else begin
                if (status !== ST_DONE && status !== ST_REFUSED)
                    fail($sformatf("request %04h gave status %0d", head, status));
                if (head[11:8] == OP_WRITE)
                    write_result(head[7:0], data, status);
                outcomes = {outcomes, (status === ST_DONE) ? "A" : "R"};
                if (status === ST_REFUSED) begin
                    if (traffic_phase == 2)
                        fail("a request was refused after requests were accepted again");
                    traffic_phase = 1;
                end else if (traffic_phase == 1) begin
                    traffic_phase = 2;
                    resumed_cycle = ring_cycle;
                end
                if (traffic_phase == 2)
                    accepted_after = accepted_after + 1;
            end
            p = p + 1;
            if (p > 80)
                fail($sformatf("requests still %0s after 80 packets", (traffic_phase == 0) ? "accepted, none refused" : "refused"));
        end
        traffic_packets = p;
        $display("writes and commands around the core reset, A accepted, R refused: %0s", outcomes);
    endtask

    task automatic run_core_reset();
        integer arm_ready;

        play_case_start("fullscale");
        watchdog_ns = longint'(meta_cycles) * core_period_ps / 1000 * 3 + 40000;
        start_up();
        wait_ready();
        configure_case();
        arm_case();
        while (dm_count < 8 && tick() < meta_cycles)
            @(negedge core_clk);
        if (dm_count < 8)
            fail("the case gave no output to interrupt");

        // The reset is timed so that the synchronized core reset ends
        // within the ring cycle of a header, which the node then takes
        // in its first cycle after the release.
        fork
            core_reset_traffic();
            begin
                @(traffic_header);
                @(negedge core_clk);
                det_to = tick() + 2;
                out_to = tick() + 2;
                junk_in_reset = 1'b1;
                play_on = 1'b0;
                core_reset_assert();
                repeat (3) @(negedge core_clk);
                check_on = 1'b0;
                core_reset_release();
                repeat (3) @(negedge core_clk);
                core_idle = 1'b1;
            end
        join
        $display("%0d requests around the core reset", traffic_packets);

        // Replay from the new tick 0, armed again in time. Should the arm
        // come too late, the replay moves by whole 128-cycle estimator
        // blocks, which keeps every strobe, block and lag memory phase.
        reg_write_ok(ADDR_TRACK, cfg_track[15:0]);
        core_idle = 1'b0;
        checker_clear();
        play_offset = 0;
        arm_ready = tick() + 4 * (10000 / core_period_ps + 1);
        if (arm_ready > cfg_arm_tick)
            play_offset = ((arm_ready - cfg_arm_tick) / 128 + 1) * 128;
        if (play_offset != 0)
            $display("replay moved by %0d cycles to arm in time", play_offset);
        det_to   = meta_cycles - 1 + play_offset;
        out_to   = meta_cycles - 1 + play_offset;
        play_on  = 1'b1;
        check_on = 1'b1;
        junk_in_reset = 1'b0;
        arm_case();
        read_all_config();

        // The hold after the reset is long over, so PEAK reads 0000 until
        // the replay selects.
        if (ring_fall_ps() - STALE_PS - longint'(core_period_ps) < core_edge_ps(48) + 30000)
            fail("bench timing: replay reads start within the status hold");
        timeline_start(16'h0000);
        timeline_add_case();
        peak_watch(meta_cycles + play_offset + 1, 1'b0);
        check_counts();
        peak_report("replay after the core reset");

        watchdog_ns = watchdog_ns + 20000;
        refused_core_reset();
    endtask

    // ================================================================
    // Run: core reset, refused flag
    // ================================================================

    reg [15:0] burst_head     [0:3];
    reg [15:0] burst_data     [0:3];
    reg [15:0] burst_head_out [0:3];
    reg [15:0] burst_data_out [0:3];

    // Packets back to back, then their responses
    task automatic burst(input integer count);
        integer k;
        integer head_cycle [0:3];
        integer data_cycle [0:3];
        for (k = 0; k < count; k = k + 1)
            ring_send(burst_head[k], burst_data[k], 0, head_cycle[k], data_cycle[k]);
        ring_put(1'b0, 16'd0);
        for (k = 0; k < count; k = k + 1)
            ring_response(head_cycle[k], data_cycle[k], burst_head_out[k], burst_data_out[k]);
    endtask

    task automatic burst_set(input integer k, input [3:0] op, input [7:0] addr, input [15:0] data);
        burst_head[k] = header(1'b0, 3'd0, op, addr);
        burst_data[k] = data;
    endtask

    // A write or command that the node must refuse
    task automatic refused_request(input [3:0] op, input string what);
        reg [3:0]  status;
        reg [15:0] echo;
        ring_request(op, (op == OP_WRITE) ? ADDR_QUAL : 8'h00, 16'h0005, 0, status, echo);
        if (status !== ST_REFUSED)
            fail($sformatf("bench timing: %0s gave status %0d with the core held in reset", what, status));
    endtask

    // STATUS reads and writes in turn, back to back, from the release of
    // a core reset until a write is taken. Each read returns the refusal
    // of the write before it. Returns the number of writes refused while
    // the read before them showed the reload in flight.
    task automatic refused_pairs(output integer reload_refusals);
        integer    k;
        integer    head_cycle [0:1];
        integer    data_cycle [0:1];
        integer    last_head [0:1];
        integer    last_data [0:1];
        reg [15:0] status_head;
        reg [15:0] write_head;
        reg [15:0] head_out;
        reg [15:0] value;
        reg [15:0] echo;
        reg [15:0] shown;
        bit        refused_before;
        bit        taken;

        status_head = header(1'b0, 3'd0, OP_READ, ADDR_STATUS);
        write_head  = header(1'b0, 3'd0, OP_WRITE, ADDR_QUAL);
        reload_refusals = 0;
        refused_before  = 1'b0;
        taken = 1'b0;
        for (k = 0; k < 40 && !taken; k = k + 1) begin
            ring_send(status_head, 16'h0000, 0, head_cycle[0], data_cycle[0]);
            ring_send(write_head, shadow[ADDR_QUAL], 0, head_cycle[1], data_cycle[1]);

            // responses of the pair before, logged by now
            if (k > 0) begin
                ring_response(last_head[0], last_data[0], head_out, shown);
                ring_response(last_head[1], last_data[1], head_out, echo);
                if (k > 1 && shown[9] !== refused_before)
                    fail($sformatf("STATUS %04h after a write that was %0s", shown, refused_before ? "refused" : "taken"));
                refused_before = (head_out[11:8] == ST_REFUSED);
                if (refused_before && shown[8:7] == 2'b11)
                    reload_refusals = reload_refusals + 1;
                taken = (head_out[11:8] == ST_DONE);
            end
            last_head[0] = head_cycle[0];
            last_data[0] = data_cycle[0];
            last_head[1] = head_cycle[1];
            last_data[1] = data_cycle[1];
        end
        if (!taken)
            fail("writes still refused 40 pairs after the core reset");
        ring_put(1'b0, 16'd0);
        ring_response(last_head[0], last_data[0], head_out, shown);
        if (shown[9] !== 1'b0)
            fail($sformatf("STATUS %04h after a write that was taken", shown));
        expect_refused(1'b0, "after the last write of the pairs was taken");
    endtask

    // STATUS[9] over core resets. Each request is checked against the
    // flag by the ring monitor as well.
    task automatic refused_core_reset();
        reg [15:0] value;
        reg [15:0] head;
        reg [15:0] head_out;
        reg [15:0] data_out;
        reg [3:0]  status;
        integer    tries;
        integer    k;
        integer    head_cycle;
        integer    data_cycle;
        integer    reload_refusals;

        play_on  = 1'b0;
        check_on = 1'b0;
        reg_read(ADDR_STATUS, value);
        expect_refused(1'b0, "with no refusal since the last read");

        // core held in reset until the node sees it down
        @(negedge core_clk);
        core_reset_assert();
        tries = 0;
        value = READY_BIT;
        while (value[7] !== 1'b0 && tries < 20) begin
            reg_read(ADDR_STATUS, value);
            tries = tries + 1;
        end
        if (value[7] !== 1'b0)
            fail("STATUS[7] still high with the core held in reset");

        // bad requests and requests for other nodes
        reg_write(ADDR_ID, 16'h1234, status);
        reg_write(8'h17, 16'h0001, status);
        ring_request(4'd9, ADDR_QUAL, 16'h0001, 0, status, value);
        if (status !== ST_BAD)
            fail($sformatf("op 9 gave status %0d with the core in reset", status));
        reg_read(8'h05, value);
        ring_packet(header(1'b0, 3'd1, OP_WRITE, ADDR_QUAL), 16'h0006, 0, head_out, data_out);
        ring_packet(header(1'b0, 3'd2, OP_ARM, 8'h00), 16'h0000, 0, head_out, data_out);
        ring_packet(header(1'b1, 3'd0, ST_REFUSED, ADDR_QUAL), 16'h0000, 0, head_out, data_out);
        expect_refused(1'b0, "after bad requests and requests for other nodes with the core in reset");

        // a refused write, then reads of the other registers
        refused_request(OP_WRITE, "write");
        read_all_config();
        reg_read(ADDR_PEAK, value);
        reg_read(8'h05, value);
        expect_refused(1'b1, "after a refused write and reads of other registers");
        expect_refused(1'b0, "right after a STATUS read");

        refused_request(OP_ARM, "arm");
        expect_refused(1'b1, "after a refused arm");
        refused_request(OP_STOP, "stop");
        expect_refused(1'b1, "after a refused stop");

        // refused write right before a STATUS read, and right after one
        burst_set(0, OP_WRITE, ADDR_QUAL, 16'h0005);
        burst_set(1, OP_READ, ADDR_STATUS, 16'h0000);
        burst(2);
        if (burst_head_out[0][11:8] !== ST_REFUSED || burst_data_out[1][9] !== 1'b1)
            fail($sformatf("refused write answered %04h, STATUS read right after it %04h",
                           burst_head_out[0], burst_data_out[1]));
        burst_set(0, OP_READ, ADDR_STATUS, 16'h0000);
        burst_set(1, OP_WRITE, ADDR_QUAL, 16'h0005);
        burst_set(2, OP_READ, ADDR_STATUS, 16'h0000);
        burst(3);
        if (burst_data_out[0][9] !== 1'b0 || burst_head_out[1][11:8] !== ST_REFUSED || burst_data_out[2][9] !== 1'b1)
            fail($sformatf("STATUS %04h, refused write %04h, STATUS %04h back to back",
                           burst_data_out[0], burst_head_out[1], burst_data_out[2]));

        // A refusal left in the flag while the core comes back and is
        // reloaded, with reads of other registers only.
        refused_request(OP_WRITE, "write");
        @(negedge core_clk);
        core_reset_release();
        for (k = 0; k < 8; k = k + 1)
            reg_read(ADDR_TRACK, value);

        // A second core reset with no request, and a STATUS read with its
        // header at the first ring edge after core edge R.
        @(negedge core_clk);
        core_reset_assert();
        repeat (64) @(negedge core_clk);
        head = header(1'b0, 3'd0, OP_READ, ADDR_STATUS);
        ring_put(1'b1, head);
        head_cycle = ring_cycle;
        @(negedge core_clk);
        core_reset_release();
        ring_put(1'b1, 16'h0000);
        data_cycle = ring_cycle;
        ring_put(1'b0, 16'd0);
        if (data_edge_ps(head_cycle) <= tick0_ps || data_edge_ps(head_cycle - 1) >= tick0_ps)
            fail("bench timing: STATUS header not at the first ring edge after core edge R");
        ring_response(head_cycle, data_cycle, head_out, value);
        if (value[9] !== 1'b1)
            fail($sformatf("STATUS %04h in the first ring cycle after a core reset, a refusal before the reset was not read",
                           value));

        // refusals after the release, some with the reload in flight
        refused_pairs(reload_refusals);
        if (reload_refusals == 0)
            fail("bench timing: no write refused with the reload in flight");
        $display("refused flag: %0d STATUS reads checked, %0d returned a refusal; %0d writes refused during the reload",
                 refused_reads, refused_ones, reload_refusals);
        wait_ring_cycles(16);
        expect_state(2'd0);
    endtask

    // ================================================================
    // Run: STATUS held over a core reset
    // ================================================================

    // With every threshold at 0 the core selects within a few hundred
    // cycles of the arm, so STATUS carries a winner and mode besides the
    // state. The core reset is long enough for the status handshake to
    // come to rest, so the hold alone keeps the old value in the node.
    task automatic run_status_hold();
        reg [15:0] value;
        reg [15:0] settled;
        reg [15:0] head;
        reg [15:0] head_out;
        reg [15:0] data_out;
        reg [3:0]  status;
        integer    h;
        integer    tries;
        integer    head_cycle;
        integer    data_cycle;
        longint    limit_ps;
        longint    data_ps;

        watchdog_ns = 60000;
        start_up();
        wait_ready();
        for (h = 0; h < 7; h = h + 1)
            reg_write_ok(thresh_addr(h), 16'd0);
        reg_write_ok(ADDR_QUAL, 16'd0);
        command_ok(OP_ARM);

        // selection, then a settled STATUS
        tries = 0;
        value = 16'd0;
        while (value[1:0] !== 2'd2 && tries < 40) begin
            reg_read(ADDR_STATUS, value);
            tries = tries + 1;
        end
        wait_ring_cycles(16);
        expect_state(2'd2);
        reg_read(ADDR_STATUS, settled);
        if (settled[6:2] === 5'd0)
            fail($sformatf("STATUS %04h after the selection shows no winner or mode", settled));
        expect_peak(peak_word(settled[4:2], 13'd0), "after a selection with a zero input");

        // core reset of 64 cycles
        @(negedge core_clk);
        core_reset_assert();
        repeat (64) @(negedge core_clk);
        core_reset_release();

        // STATUS read with its data word at the last ring edge no later
        // than 3 ring cycles after core edge R + 48
        limit_ps = tick0_ps + 48 * longint'(core_period_ps) + 30000;
        data_ps  = ((limit_ps - 5000) / 10000) * 10000;
        @(negedge ring_clk);
        while (ring_fall_ps() < data_ps - 20000)
            @(negedge ring_clk);
        if (ring_fall_ps() != data_ps - 20000)
            fail("bench timing: STATUS read cannot reach the last edge of the hold");
        head = header(1'b0, 3'd0, OP_READ, ADDR_STATUS);
        ring_send(head, 16'h0000, 0, head_cycle, data_cycle);
        ring_put(1'b0, 16'd0);
        ring_response(head_cycle, data_cycle, head_out, data_out);
        check_response(head, 16'h0000, head_out, data_out, status);
        $display("status hold: data word %0d ps after core edge R + 48, STATUS %04h, before the reset %04h",
                 data_ps + 5000 - tick0_ps - 48 * longint'(core_period_ps), data_out, settled);
        if (status !== ST_DONE)
            fail($sformatf("STATUS read after the core reset gave status %0d", status));
        if (data_out[6:0] !== settled[6:0])
            fail($sformatf("STATUS %04h within 3 ring cycles of core edge R + 48, the core before its reset gave %04h",
                           data_out, settled));

        // idle after the reset
        wait_ready();
        wait_ring_cycles(16);
        expect_state(2'd0);
        reg_read(ADDR_STATUS, value);
        if (value[6:0] !== 7'd0)
            fail($sformatf("STATUS %04h after the core reset, expected no winner or mode", value));
        expect_peak(16'h0000, "after the core reset");

        status_hold_phases();
        peak_hold();
    endtask

    // Core resets at twelve phases of the status handshake. The core
    // starts a status transfer at core edge R + 48 after a core reset
    // and then one every 6 ring cycles, locked to the ring edges that
    // synchronize its request, as in the ring reset sweep. The node
    // samples a request at the first ring edge after it rises and
    // loads the transfer two edges later (interface description,
    // section 7.6). Trial k selects, lets STATUS settle and pins the
    // core reset low k * 5 ns after the first sampling edge of the
    // previous reset's transfers, moved on by whole 6-cycle periods, so
    // the twelve trials cover one period and some of them fall between
    // the start of a transfer and its load. The transfer carries the
    // values captured at its start (section 7.7), so a transfer that
    // lands during the reset brings the core from before it, and the
    // STATUS and PEAK reads up to 3 ring cycles after core edge R + 48
    // must show the selection from before the reset.
    localparam integer HOLD_PHASES = 12;

    task automatic status_hold_phases();
        reg [15:0] value;
        reg [15:0] settled;
        reg [15:0] selected;
        reg [15:0] status_value;
        reg [15:0] peak_value;
        integer    k;
        integer    tries;
        integer    status_data;
        integer    peak_data;
        integer    last;
        longint    anchor_ps;
        longint    reset_ps;
        longint    limit_ps;
        string     list;

        watchdog_ns = watchdog_ns + HOLD_PHASES * 4000;
        list = "";
        for (k = 0; k < HOLD_PHASES; k = k + 1) begin
            wait_ready();
            command_ok(OP_ARM);
            tries = 0;
            value = 16'd0;
            while (value[1:0] !== 2'd2 && tries < 40) begin
                reg_read(ADDR_STATUS, value);
                tries = tries + 1;
            end
            wait_ring_cycles(16);
            expect_state(2'd2);
            reg_read(ADDR_STATUS, settled);
            reg_read(ADDR_PEAK, selected);
            if (settled[1:0] !== 2'd2 || settled[6:2] !== status_fields(selected))
                fail($sformatf("STATUS %04h and PEAK %04h after the selection of phase trial %0d", settled, selected, k));

            // first ring edge that samples the request started at core
            // edge R + 48 of the previous reset
            anchor_ps = ((core_edge_ps(48) + 5000) / 10000) * 10000 + 5000;
            reset_ps  = anchor_ps + longint'(k) * 5000;
            while (reset_ps < ring_fall_ps() + 10000)
                reset_ps = reset_ps + 60000;
            @(negedge core_clk);
            while (core_fall_ps() < reset_ps)
                @(negedge core_clk);
            core_reset_assert();
            repeat (64) @(negedge core_clk);
            core_reset_release();

            limit_ps = core_edge_ps(48) + 30000;
            last = cycle_before(limit_ps + 1);
            if (ring_cycle > last - 4)
                fail("bench timing: STATUS and PEAK reads cannot reach the last edge of the hold");
            while (ring_cycle < last - 4)
                @(negedge ring_clk);
            read_pair(0, status_value, peak_value, status_data, peak_data);
            if (peak_data != last)
                fail("bench timing: PEAK data word not at the last edge of the hold");
            if (status_value[6:0] !== settled[6:0] || peak_value !== selected)
                fail($sformatf("STATUS %04h and PEAK %04h within 3 ring cycles of core edge R + 48, core reset pinned %0d ps after a ring edge that samples a status request, before the reset STATUS %04h and PEAK %04h",
                               status_value, peak_value, (reset_ps - anchor_ps) % 60000, settled, selected));
            list = {list, $sformatf(" %0d", (reset_ps - anchor_ps) % 60000)};
        end
        $display("status hold at %0d core reset phases, ps after a sampling ring edge:%0s", HOLD_PHASES, list);

        wait_ready();
        wait_ring_cycles(16);
        expect_state(2'd0);
        expect_peak(16'h0000, "after the core resets of the phase trials");
    endtask

    // PEAK over a second core reset, after the selection of H6 in the
    // full-scale case: read during the reset, with the header at the
    // first ring edge after core edge R, and with the data word at the
    // last edge of the hold, all showing the value from before the
    // reset, then 0000.
    task automatic peak_hold();
        reg [15:0] selected;
        reg [15:0] head;
        reg [15:0] head_out;
        reg [15:0] value;
        reg [15:0] status_value;
        reg [15:0] peak_value;
        reg [3:0]  status;
        integer    head_cycle [0:1];
        integer    data_cycle [0:1];
        integer    status_data;
        integer    peak_data;
        integer    last;
        integer    k;
        longint    reset_ps;
        longint    limit_ps;
        string     when;

        load_case("fullscale");
        replay_case();
        replay_first_selection("before the core reset", 16'h0000, selected);

        check_on = 1'b0;
        play_on  = 1'b0;
        head = header(1'b0, 3'd0, OP_READ, ADDR_PEAK);
        @(negedge core_clk);
        core_reset_assert();
        reset_ps = core_fall_ps();
        ring_send(head, 16'h0000, 0, head_cycle[0], data_cycle[0]);
        ring_put(1'b0, 16'd0);
        while (core_fall_ps() < reset_ps + 64 * longint'(core_period_ps))
            @(negedge core_clk);
        ring_put(1'b1, head);
        head_cycle[1] = ring_cycle;
        @(negedge core_clk);
        core_reset_release();
        ring_put(1'b1, 16'h0000);
        data_cycle[1] = ring_cycle;
        ring_put(1'b0, 16'd0);
        if (data_edge_ps(data_cycle[0]) <= reset_ps + 4 * core_period_ps || data_edge_ps(data_cycle[0]) >= tick0_ps)
            fail("bench timing: PEAK data word not within the core reset");
        if (data_edge_ps(head_cycle[1]) <= tick0_ps || data_edge_ps(head_cycle[1] - 1) >= tick0_ps)
            fail("bench timing: PEAK header not at the first ring edge after core edge R");

        limit_ps = core_edge_ps(48) + 30000;
        last = cycle_before(limit_ps + 1);
        if (ring_cycle > last - 4)
            fail("bench timing: STATUS and PEAK reads cannot reach the last edge of the hold");
        while (ring_cycle < last - 4)
            @(negedge ring_clk);
        read_pair(0, status_value, peak_value, status_data, peak_data);
        if (peak_data != last)
            fail("bench timing: PEAK data word not at the last edge of the hold");
        core_idle = 1'b1;

        for (k = 0; k < 2; k = k + 1) begin
            ring_response(head_cycle[k], data_cycle[k], head_out, value);
            check_response(head, 16'h0000, head_out, value, status);
            when = "in the first ring cycle after core edge R";
            if (k == 0)
                when = "during the core reset";
            if (status !== ST_DONE || value !== selected)
                fail($sformatf("PEAK read %0s gave status %0d value %04h, before the reset %04h",
                               when, status, value, selected));
        end
        if (peak_value !== selected || status_value[6:2] !== status_fields(selected))
            fail($sformatf("STATUS %04h and PEAK %04h within 3 ring cycles of core edge R + 48, before the reset PEAK %04h",
                           status_value, peak_value, selected));
        $display("PEAK hold: %04h during the reset, after edge R and at the last edge of the hold, %0d ps after core edge R + 48",
                 peak_value, data_edge_ps(peak_data) - tick0_ps - 48 * longint'(core_period_ps));

        // then 0000 from the first transfer after the hold
        timeline_start(selected);
        timeline_add(16'h0000, limit_ps, 1'b0);
        peak_watch(tick() + 400, 1'b0);
        peak_report("over the core reset");
        wait_ready();
        wait_ring_cycles(16);
        expect_state(2'd0);
        expect_peak(16'h0000, "after the core reset");
        core_idle = 1'b0;
    endtask

    // ================================================================
    // Run: arm in the cycle of a decision
    // ================================================================

    // The arm reaches the core over the ring, so its core cycle is set
    // by the send time against tick 0. Each trial resets the core,
    // chooses the release so that the arm leaves at a chosen offset,
    // and replays the case up to its decision.
    // The descriptor is valid in the cycle after the decision. The
    // output runs from 22 cycles after the qualifying flag and stops
    // after the word that reaches the derotator in the arm's cycle, so
    // with the H6 stream, a word every cycle, the calibration run gives
    // the derotator delay and each trial's end of output its arm cycle.
    integer race_desc_tick;
    integer race_delay;
    integer race_trials;
    real    race_x    [0:63];
    bit     race_desc [0:63];

    task automatic race_trial(input real x_target, input bit send_arm, output real x_sent, output bit got_desc);
        longint fall_ps;
        longint ring_ps;
        longint send_ps;
        integer ring_at_fall;
        integer m;
        integer m_first;
        integer m_try;
        integer hold;
        integer hold_try;
        real    error;
        real    best_error;
        integer arm_tick;
        integer end_tick;
        integer last_out;
        integer arm_cycle;
        reg [15:0] head_out;
        reg [15:0] data_out;
        reg [15:0] value;

        // release time for the wanted offset
        @(negedge ring_clk);
        ring_ps = ring_fall_ps();
        ring_at_fall = ring_cycle;
        #0.001;
        @(negedge core_clk);
        fall_ps = core_fall_ps();
        // A ring cycle is not a whole number of core cycles, so trading
        // ring cycles against reset cycles sets the send time finely.
        m_first = $rtoi((x_target * 1000.0 + (fall_ps - ring_ps) + 4 * core_period_ps + core_low_ps) / 10000.0) + 1;
        best_error = 1.0e9;
        for (m_try = m_first; m_try < m_first + 16; m_try = m_try + 1) begin
            hold_try = $rtoi(((10000.0 * m_try - (fall_ps - ring_ps) - core_low_ps - core_period_ps - x_target * 1000.0)
                              / core_period_ps) + 0.5);
            error = 10000.0 * m_try - (fall_ps - ring_ps) - core_low_ps - core_period_ps - hold_try * core_period_ps
                    - x_target * 1000.0;
            if (error < 0.0)
                error = -error;
            if (hold_try >= 3 && error < best_error) begin
                best_error = error;
                m = m_try;
                hold = hold_try;
            end
        end
        if (!send_arm)
            hold = 3;
        send_ps = ring_ps + 10000 * m;

        play_on  = 1'b0;
        check_on = 1'b0;
        core_reset_assert();
        repeat (hold) @(negedge core_clk);
        core_reset_release();
        x_sent = (send_ps - tick0_ps) / 1000.0;

        // The cut input reaches the output words 8 cycles later at the
        // earliest, and nothing changes before the arm is sent.
        checker_clear();
        play_offset = 0;
        play_cut    = send_arm ? race_desc_tick : NEVER;
        det_to      = NEVER;
        out_to      = NEVER;
        if (send_arm) begin
            arm_tick = $rtoi(x_sent / period_ns);
            det_to   = (arm_tick < race_desc_tick + 5) ? arm_tick : race_desc_tick + 5;
            out_to   = race_desc_tick + 5;
        end
        play_on     = 1'b1;
        check_on    = 1'b1;
        wait_ready();
        arm_case();

        if (send_arm) begin
            if (ring_cycle >= ring_at_fall + m)
                fail("bench timing: arm send time already passed");
            while (ring_cycle < ring_at_fall + m - 1)
                @(negedge ring_clk);
            ring_packet(header(1'b0, 3'd0, OP_ARM, 8'h00), 16'h0000, 0, head_out, data_out);
            if (head_out !== header(1'b1, 3'd0, ST_DONE, 8'h00))
                fail($sformatf("arm answered %04h", head_out));
            // nothing else is in flight, so the arm acts within a few ring cycles
            end_tick = ((arm_tick > race_desc_tick) ? arm_tick : race_desc_tick) + 160;
            while (tick() < end_tick) begin
                @(negedge core_clk);
                if (tick() > arm_tick + 100 && dm_valid !== 1'b0)
                    fail("output still running 100 cycles after the arm");
                if (tick() > race_desc_tick + 5 && dm_desc_valid === 1'b1)
                    fail("descriptor after the decision cycle");
            end
            expect_state(2'd1);
        end else begin
            while (desc_count == 0 && tick() < meta_cycles)
                @(negedge core_clk);
            if (desc_count == 0)
                fail("the case gives no descriptor to race");
            race_desc_tick = desc_tick[0];
            wait_tick(race_desc_tick + 20);
        end

        got_desc = (desc_count != 0);
        if (desc_count > 1)
            fail($sformatf("%0d descriptors in one trial", desc_count));
        if (got_desc && desc_tick[0] != race_desc_tick)
            fail($sformatf("descriptor at tick %0d, the undisturbed decision gives %0d", desc_tick[0], race_desc_tick));

        if (!send_arm) begin
            race_calibrate();
        end else begin
            last_out = end_tick;
            while (last_out > 0 && valid_at(last_out) !== 1'b1)
                last_out = last_out - 1;
            arm_cycle = last_out - race_delay;
            if (got_desc != (arm_cycle > race_desc_tick - 1))
                fail($sformatf("arm in cycle %0d, decision in cycle %0d, descriptor %0s",
                               arm_cycle, race_desc_tick - 1, got_desc ? "sent" : "not sent"));
            $display("arm race: arm sent %0.3f ns after tick 0 acts in decision cycle %0s%0d, descriptor %0s",
                     x_sent, (arm_cycle >= race_desc_tick - 1) ? "+" : "", arm_cycle - race_desc_tick + 1,
                     got_desc ? "sent" : "not sent");
        end
    endtask

    task automatic race_calibrate();
        integer qual;
        integer t;
        integer seen;
        integer last_flag;
        integer first_out;
        if (desc_hyp[0] != 3'd6)
            fail("the raced case must decide on H6, whose output words come every cycle");
        qual = (cfg_qual == 0) ? 1 : cfg_qual;
        seen = 0;
        last_flag = -1;
        for (t = 0; t < race_desc_tick && seen < qual; t = t + 1)
            if (det_seen[t][6] === 1'b1) begin
                if (seen > 0 && (t - last_flag < 102 || t - last_flag > 103))
                    fail($sformatf("H6 flags %0d cycles apart before the selection", t - last_flag));
                seen = seen + 1;
                last_flag = t;
            end
        first_out = 0;
        while (first_out < race_desc_tick && valid_at(first_out) !== 1'b1)
            first_out = first_out + 1;
        race_delay = first_out - last_flag - 22;
        if (seen < qual || race_delay < 0)
            fail($sformatf("qualifying flag at tick %0d, first output at %0d", last_flag, first_out));
        $display("arm race: qualifying flag at tick %0d, first output word at %0d, derotator delay %0d, descriptor at %0d",
                 last_flag, first_out, race_delay, race_desc_tick);
    endtask

    task automatic race_record(input real x, input bit got_desc);
        race_x[race_trials]    = x;
        race_desc[race_trials] = got_desc;
        race_trials = race_trials + 1;
    endtask

    task automatic run_arm_race();
        real    x_decision;
        real    x_low;
        real    x_high;
        real    x_mid;
        real    x_sent;
        real    latency_ns;
        bit     got_desc;
        integer i;
        integer j;
        integer tries;
        integer flips;
        real    x_swap;
        bit     d_swap;

        play_case_start("fullscale");
        watchdog_ns = longint'(meta_cycles) * core_period_ps / 1000 * 24 + 40000;
        race_trials = 0;
        start_up();
        wait_ready();
        configure_case();

        // undisturbed decision
        race_trial(0.0, 1'b0, x_sent, got_desc);

        // The arm takes about two ring cycles and a few core cycles
        // from its header to the arbiter.
        latency_ns = 22.0;
        x_decision = race_desc_tick * period_ns - latency_ns;
        x_low  = x_decision - 40.0;
        x_high = x_decision + 40.0;

        tries = 0;
        race_trial(x_low, 1'b1, x_sent, got_desc);
        race_record(x_sent, got_desc);
        while (got_desc && tries < 3) begin
            x_low = x_low - 60.0;
            race_trial(x_low, 1'b1, x_sent, got_desc);
            race_record(x_sent, got_desc);
            tries = tries + 1;
        end
        x_low = x_sent;
        if (got_desc)
            fail("no arm early enough to stop the descriptor");
        race_trial(x_high, 1'b1, x_sent, got_desc);
        race_record(x_sent, got_desc);
        while (!got_desc && tries < 6) begin
            x_high = x_high + 60.0;
            race_trial(x_high, 1'b1, x_sent, got_desc);
            race_record(x_sent, got_desc);
            tries = tries + 1;
        end
        x_high = x_sent;
        if (!got_desc)
            fail("no arm late enough to let the descriptor out");

        // bisection down to one core cycle
        while (x_high - x_low > period_ns) begin
            x_mid = (x_low + x_high) / 2.0;
            race_trial(x_mid, 1'b1, x_sent, got_desc);
            race_record(x_sent, got_desc);
            if (x_sent <= x_low || x_sent >= x_high)
                break;
            if (got_desc)
                x_high = x_sent;
            else
                x_low = x_sent;
        end

        // Scan around the switch in half cycles. The realised send
        // times are exact, and sends less than a cycle apart reach the
        // core at most one cycle apart, so no arm cycle is skipped where
        // neighbouring sends are that close.
        x_mid = (x_low + x_high) / 2.0;
        for (i = -8; i <= 8; i = i + 1) begin
            race_trial(x_mid + i * period_ns / 2.0, 1'b1, x_sent, got_desc);
            race_record(x_sent, got_desc);
        end

        for (i = 0; i < race_trials; i = i + 1)
            for (j = i + 1; j < race_trials; j = j + 1)
                if (race_x[j] < race_x[i]) begin
                    x_swap = race_x[i]; race_x[i] = race_x[j]; race_x[j] = x_swap;
                    d_swap = race_desc[i]; race_desc[i] = race_desc[j]; race_desc[j] = d_swap;
                end

        for (i = 1; i < race_trials; i = i + 1)
            if (race_x[i] > x_mid - 3.0 * period_ns && race_x[i - 1] < x_mid + 3.0 * period_ns &&
                race_x[i] - race_x[i - 1] >= period_ns)
                fail($sformatf("bench timing: no arm sent between %0.3f and %0.3f ns", race_x[i - 1], race_x[i]));

        // Sorted by send time, the trials show one switch, from no
        // descriptor to the descriptor of the undisturbed case.
        flips = 0;
        for (i = 1; i < race_trials; i = i + 1)
            if (race_desc[i] != race_desc[i - 1]) begin
                flips = flips + 1;
                if (!race_desc[i])
                    fail($sformatf("arm sent at %0.3f ns lets the descriptor out, a later one at %0.3f ns does not",
                                   race_x[i - 1], race_x[i]));
            end
        if (flips != 1)
            fail($sformatf("%0d switches between the two outcomes", flips));
        $display("arm race: %0d trials, switch between arms sent %0.3f and %0.3f ns after tick 0",
                 race_trials, x_low, x_high);
    endtask

    // ================================================================
    // Test selection
    // ================================================================

    initial begin : main
        integer h;
        integer k;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        #0.002;
        $display("test %0s", test_name);
        if (test_name == "workload" || test_name == "gaps" || test_name == "thresh_max" ||
            test_name == "fullscale" || test_name == "lost" || test_name == "offsets") begin
            run_case(test_name);
            if (test_name == "fullscale")
                run_decision_at_loss();
            if (test_name == "thresh_max") begin
                watchdog_ns = watchdog_ns + 140000;
                for (h = 0; h < 7; h = h + 1)
                    standard_preamble(h, (h < 4) ? PREAMBLE_THRESHOLD : (h < 6) ? BONDED_THRESHOLD : FULL_THRESHOLD);
                watchdog_ns = watchdog_ns + 30000;
                for (h = 0; h < 7; h = h + 1)
                    for (k = 0; k < 2; k = k + 1)
                        shaped_preamble(h, shaped_phases[h][k]);
                shaped_preamble(0, SHAPED_LATE_H0);
            end
            if (test_name == "lost")
                run_loss_rules();
        end
        else if (test_name == "thresh_zero")
            run_thresh_zero();
        else if (test_name == "ring_access")
            run_ring_access();
        else if (test_name == "core_reset")
            run_core_reset();
        else if (test_name == "ring_reset")
            run_ring_reset();
        else if (test_name == "arm_race")
            run_arm_race();
        else if (test_name == "status_hold")
            run_status_hold();
        else
            fail($sformatf("unknown test %0s", test_name));

        repeat (4) @(negedge ring_clk);
        if (fail_count != 0)
            $fatal(1, "BENCH FAIL %0s: %0d failures", test_name, fail_count);
        $display("BENCH PASS");
        $finish;
    end

endmodule
