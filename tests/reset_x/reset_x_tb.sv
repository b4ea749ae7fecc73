// ====================================================================
// reset_x_tb.sv
// Known control outputs after reset, four-state
// ====================================================================

`timescale 1ns / 1ps

module reset_x_tb;

    // ================================================================
    // Constants
    // ================================================================

    localparam integer LENGTH    = 512;
    localparam integer BLOCKS    = 9;
    localparam integer AMPLITUDE = 90;

    localparam [7:0] ADDR_STATUS = 8'h01;
    localparam [7:0] ADDR_TRACK  = 8'h03;
    localparam [7:0] ADDR_THRESH = 8'h10;

    localparam [3:0] OP_READ  = 4'd0;
    localparam [3:0] OP_WRITE = 4'd1;
    localparam [3:0] OP_ARM   = 4'd2;

    localparam [3:0] ST_DONE    = 4'd0;
    localparam [3:0] ST_REFUSED = 4'd1;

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
    wire [32:0] scan_out;

    // The routed netlist is flat and has no parameters.
`ifdef GATE_LEVEL
    golay_sync dut (
`else
    golay_sync #(
        .CHANNELS (4)
    ) dut (
`endif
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
    // Clocks
    // ================================================================

    // On the netlist the core clock starts only after the ring registers
    // hold their reset values. Before that the ring's handshake requests
    // are unknown, and the gates carry them into the core, where the
    // RTL's if statements take them as low.
    initial begin
        core_clk = 1'b0;
`ifdef GATE_LEVEL
        repeat (3) @(posedge ring_clk);
`endif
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

    // Both resets are low from time 0, so each synchronized reset has
    // acted on the outputs from the third edge of its clock.
    integer core_edges = 0;
    integer ring_edges = 0;

    always @(posedge core_clk)
        core_edges <= core_edges + 1;

    always @(posedge ring_clk)
        ring_edges <= ring_edges + 1;

    // ================================================================
    // Golay pair of length 512
    // ================================================================

    integer golay_a [0:LENGTH-1];
    integer golay_b [0:LENGTH-1];

    function automatic void build_golay();
        integer delays  [0:8];
        integer weights [0:8];
        integer a_next  [0:LENGTH-1];
        integer b_next  [0:LENGTH-1];
        integer k;
        integer n;
        integer b_delayed;
        integer held;

        delays  = '{1, 8, 2, 4, 16, 32, 64, 128, 256};
        weights = '{-1, -1, -1, -1, 1, -1, -1, -1, -1};

        for (n = 0; n < LENGTH; n = n + 1) begin
            golay_a[n] = (n == 0) ? 1 : 0;
            golay_b[n] = (n == 0) ? 1 : 0;
        end

        for (k = 0; k < 9; k = k + 1) begin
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

        // Sent in the time reverse of the recursion's output
        for (n = 0; n < LENGTH / 2; n = n + 1) begin
            held                    = golay_a[n];
            golay_a[n]              = golay_a[LENGTH - 1 - n];
            golay_a[LENGTH - 1 - n] = held;
            held                    = golay_b[n];
            golay_b[n]              = golay_b[LENGTH - 1 - n];
            golay_b[LENGTH - 1 - n] = held;
        end
    endfunction

    // ================================================================
    // AFE input
    // ================================================================

    // Six Ga, -Ga, -Gb and -Ga on the full-rate stream, between
    // stretches of random words with random gaps. Chip n is turned by
    // j^n, as the standard sends it.
    integer block_sign [0:BLOCKS-1];
    integer block_is_b [0:BLOCKS-1];

    initial begin
        block_sign = '{1, 1, 1, 1, 1, 1, -1, -1, -1};
        block_is_b = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
        build_golay();
    end

    reg        packet_on   = 1'b0;
    integer    packet_word = 0;
    reg [31:0] noise       = 32'hC0FF_EE01;

    function automatic [31:0] next_noise(input [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    always @(negedge core_clk) begin : afe_driver
        integer lane;
        integer offset;
        integer chip;
        noise = next_noise(noise);
        if (packet_on) begin
            afe_valid = 1'b1;
            for (lane = 0; lane < 5; lane = lane + 1) begin
                offset = 5 * packet_word + lane;
                if (offset < BLOCKS * LENGTH) begin
                    chip = AMPLITUDE * block_sign[offset / LENGTH]
                         * ((block_is_b[offset / LENGTH] != 0) ? golay_b[offset % LENGTH] : golay_a[offset % LENGTH]);
                    case (offset % 4)
                        0:       afe_data[16*lane +: 16] = {8'd0, chip[7:0]};
                        1:       afe_data[16*lane +: 16] = {chip[7:0], 8'd0};
                        2:       afe_data[16*lane +: 16] = {8'd0, 8'(-chip)};
                        default: afe_data[16*lane +: 16] = {8'(-chip), 8'd0};
                    endcase
                end else begin
                    afe_data[16*lane +: 16] = 16'd0;
                end
            end
            packet_word = packet_word + 1;
        end else begin
            afe_valid = noise[3:0] != 4'd0;
            for (lane = 0; lane < 5; lane = lane + 1) begin
                noise = next_noise(noise);
                afe_data[16*lane +: 16] = noise[15:0];
            end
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
            value  = 16'd0;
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

    // ================================================================
    // Checks
    // ================================================================

    integer failures = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 20)
            $display("ERROR at %0.3f ns (core edge %0d, ring edge %0d): %0s",
                     $realtime, core_edges, ring_edges, message);
    endtask

    integer core_checks = 0;
    integer ring_checks = 0;
    integer words       = 0;
    integer descriptors = 0;

    always @(negedge core_clk) begin
        if (core_edges >= 3) begin
            core_checks = core_checks + 1;
            if ($isunknown({dm_valid, dm_desc_valid, dm_det}))
                fail($sformatf("dm_valid %b dm_desc_valid %b dm_det %b", dm_valid, dm_desc_valid, dm_det));
            if (dm_valid === 1'b1) begin
                words = words + 1;
                if ($isunknown(dm_data))
                    fail($sformatf("dm_data %h", dm_data));
            end
            if (dm_desc_valid === 1'b1) begin
                descriptors = descriptors + 1;
                $display("descriptor mode %0d hyp %0d time %0d freq %06h",
                         dm_desc_mode, dm_desc_hyp, dm_desc_time, dm_desc_freq);
                if ($isunknown({dm_desc_mode, dm_desc_hyp, dm_desc_time, dm_desc_freq}))
                    fail($sformatf("descriptor mode %b hyp %b time %h freq %h",
                                   dm_desc_mode, dm_desc_hyp, dm_desc_time, dm_desc_freq));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges >= 3) begin
            ring_checks = ring_checks + 1;
            if ($isunknown(ring_out_valid))
                fail($sformatf("ring_out_valid %b", ring_out_valid));
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
                fail($sformatf("ring_out_data %h", ring_out_data));
        end
    end

`ifdef GATE_LEVEL
    // Spare flops, listed by the run script from the netlist
    spare_flops spares ();

    task automatic check_spares();
        integer count;
        integer unknown;
        spares.check(count, unknown);
        $display("%0d spare flops checked after reset, %0d unknown", count, unknown);
        if (unknown != 0)
            fail($sformatf("%0d spare flops unknown after reset", unknown));
    endtask
`else
    // Internal registers that no port shows, from the run script
    known_registers registers ();

    task automatic check_registers();
        integer count;
        integer unknown;
        registers.check(count, unknown);
        $display("%0d internal registers checked after reset, %0d unknown", count, unknown);
        if (unknown != 0)
            fail($sformatf("%0d internal registers unknown after reset", unknown));
    endtask
`endif

    // ================================================================
    // Sequence
    // ================================================================

    integer h;

    initial begin
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        afe_valid     = 1'b0;
        afe_data      = 80'd0;
        ring_in_valid = 1'b0;
        ring_in_data  = 16'd0;

        // The core reset lasts the shortest time allowed, three edges
        // of core_clk, so that nothing has time to flush through.
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
`ifdef GATE_LEVEL
        check_spares();
`else
        check_registers();
`endif

        // Only H6 can qualify, and the track ends within the run.
        wait_core_ready();
        for (h = 0; h < 6; h = h + 1)
            ring_command(OP_WRITE, ADDR_THRESH + h[7:0], 16'h1FFF);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd6, 16'h0500);
        ring_command(OP_WRITE, ADDR_TRACK, 16'h0020);
        ring_command(OP_ARM, 8'h00, 16'd0);

        repeat (300) @(negedge core_clk);
        packet_on = 1'b1;
        while (packet_word < BLOCKS * LENGTH / 5 + 1)
            @(negedge core_clk);
        packet_on = 1'b0;
        repeat (1500) @(negedge core_clk);

        $display("%0d core cycles and %0d ring cycles checked, %0d output words, %0d descriptors",
                 core_checks, ring_checks, words, descriptors);
        if (words < 100)
            fail("too few output words to check dm_data");
        if (descriptors < 1)
            fail("no descriptor to check its fields");

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", failures);
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        $display("BENCH FAIL: timeout");
        $finish;
    end

endmodule
