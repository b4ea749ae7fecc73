// ====================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the placed netlist
// ====================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // Chain lengths, generated from the stitch report
    `include "scan_chains.svh"

    localparam real SHIFT_PERIOD = 5.0;
    localparam int  MARKER_START = 8;
    localparam int  WINDOW       = 80;
    localparam int  CYCLES       = MAX_LENGTH + WINDOW;

    // ----------------------------------------------------------------
    // Block
    // ----------------------------------------------------------------

    reg                 core_clk = 1'b0;
    reg                 ring_clk = 1'b0;
    reg  [CHAINS-1:0]   scan_in  = '0;
    wire [CHAINS-1:0]   scan_out;
    wire                dm_valid;
    wire [79:0]         dm_data;
    wire                dm_desc_valid;
    wire [1:0]          dm_desc_mode;
    wire [2:0]          dm_desc_hyp;
    wire [15:0]         dm_desc_time;
    wire [23:0]         dm_desc_freq;
    wire [6:0]          dm_det;
    wire                ring_out_valid;
    wire [15:0]         ring_out_data;

    golay_sync dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .afe_valid      (1'b0),
        .afe_data       (80'd0),
        .dm_valid       (dm_valid),
        .dm_data        (dm_data),
        .dm_desc_valid  (dm_desc_valid),
        .dm_desc_mode   (dm_desc_mode),
        .dm_desc_hyp    (dm_desc_hyp),
        .dm_desc_time   (dm_desc_time),
        .dm_desc_freq   (dm_desc_freq),
        .dm_det         (dm_det),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Both clocks at the shift period, in phase
    always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
    always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

    // ----------------------------------------------------------------
    // Pattern
    // ----------------------------------------------------------------

    // 0011 repeated, with an 8-bit marker that starts one cycle later on
    // each chain, so a wrong latency or two swapped chains both show.
    localparam logic [7:0] MARKER = 8'b1110_1000;

    function automatic logic pattern(int chain, int cycle);
        int offset;
        offset = cycle - (MARKER_START + chain);
        if (offset >= 0 && offset < 8)
            return MARKER[7 - offset];
        return (cycle % 4) >= 2;
    endfunction

    // ----------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------

    logic seen [CHAINS][CYCLES];

    // Bit k is driven and the output strobed at the falling edge before
    // rising edge k. The strobe before edge m sees the bit that entered
    // L edges earlier, inverted if L is odd.
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern(chain, cycle);
            end
        end
        check();
        $finish;
    end

    // ----------------------------------------------------------------
    // Check
    // ----------------------------------------------------------------

    function automatic bit seen_after(int chain, int latency, bit invert);
        for (int index = 0; index < WINDOW; index++) begin
            if (seen[chain][latency + index] !== (pattern(chain, index) ^ invert))
                return 0;
        end
        return 1;
    endfunction

    task automatic check();
        int passed;
        int failed;
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int    length;
            bit    invert;
            string polarity;
            length   = LENGTHS[chain];
            invert   = length % 2;
            polarity = invert ? "inverted" : "true";
            if (seen_after(chain, length, invert)) begin
                $display("PASS chain %0d: %0d flops, pattern at scan_out after %0d shifts, %s",
                         chain, length, length, polarity);
                passed++;
            end else begin
                int found;
                found = -1;
                for (int latency = 1; latency + WINDOW <= CYCLES && found < 0; latency++) begin
                    if (seen_after(chain, latency, 0) || seen_after(chain, latency, 1))
                        found = latency;
                end
                if (found < 0)
                    $display("FAIL chain %0d: %0d flops, pattern not seen at scan_out", chain, length);
                else if (seen_after(chain, found, invert))
                    $display("FAIL chain %0d: %0d flops, pattern seen after %0d shifts", chain, length, found);
                else
                    $display("FAIL chain %0d: %0d flops, pattern seen after %0d shifts, not %s",
                             chain, length, found, polarity);
                failed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
    endtask

endmodule
