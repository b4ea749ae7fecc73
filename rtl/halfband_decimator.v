// ====================================================================
// halfband_decimator.v
// Two-band mixer and half-band decimator by two
// ====================================================================

// Output word k takes lanes 0 to 2 from input word 2k and lanes 3 and
// 4 from input word 2k+1, each three cycles after that input word.
// Three units share the work: units 0 and 1 serve lanes 0 and 1 on an
// even input word and lanes 3 and 4 on an odd one, and unit 2 serves
// lane 2. GATED is cleared where a word arrives in every cycle, so
// that the taps need no clock gate.
module halfband_decimator #(
    parameter GATED = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [79:0] in_data,
    output wire        out_valid,
    output wire [79:0] low_data,
    output wire [79:0] high_data
);

    // ----------------------------------------------------------------
    // Input taps
    // ----------------------------------------------------------------

    reg [79:0] tap1_q;
    reg [79:0] tap2_q;

    generate
        if (GATED) begin : g_gated_taps

            wire tap_clk;

            // The reset keeps the gate open, so it reaches the taps.
            clock_gate u_tap_gate (
                .clk         (clk),
                .enable      (in_valid | rst),
                .test_enable (scan_en),
                .gclk        (tap_clk)
            );

            always @(posedge tap_clk) begin
                if (rst) begin
                    tap1_q <= 80'd0;
                    tap2_q <= 80'd0;
                end else begin
                    tap1_q <= in_data;
                    tap2_q <= tap1_q;
                end
            end

        end else begin : g_free_taps

            always @(posedge clk) begin
                if (rst) begin
                    tap1_q <= 80'd0;
                    tap2_q <= 80'd0;
                end else begin
                    tap1_q <= in_data;
                    tap2_q <= tap1_q;
                end
            end

        end
    endgenerate

    // Samples 0 to 14, oldest first
    wire [239:0] history = {in_data, tap1_q, tap2_q};

    // ----------------------------------------------------------------
    // Lane select and mixer sign
    // ----------------------------------------------------------------

    // Input word index mod 4, counted from the reset. Bit 0 selects the
    // lanes and bit 1 is the parity of the output word. The unit signs
    // are registered beside it, because each drives every pre-subtract
    // operand of its unit.
    reg [1:0] index_q;
    reg       neg_0_q;
    reg       neg_1_q;
    reg       neg_2_q;

    wire [1:0] index_next = in_valid ? index_q + 2'd1 : index_q;

    always @(posedge clk) begin
        if (rst) begin
            index_q <= 2'd0;
            neg_0_q <= 1'b0;
            neg_1_q <= 1'b1;
            neg_2_q <= 1'b0;
        end else begin
            index_q <= index_next;
            neg_0_q <= index_next[1] ^ index_next[0];
            neg_1_q <= ~(index_next[1] ^ index_next[0]);
            neg_2_q <= index_next[1];
        end
    end

    wire odd_word = index_q[0];

    wire [111:0] taps_0 = odd_word ? pick(history, 1) : pick(history, 0);
    wire [111:0] taps_1 = odd_word ? pick(history, 3) : pick(history, 2);
    wire [111:0] taps_2 = pick(history, 4);

    // ----------------------------------------------------------------
    // Units
    // ----------------------------------------------------------------

    wire [15:0] low_0;
    wire [15:0] low_1;
    wire [15:0] low_2;
    wire [15:0] high_0;
    wire [15:0] high_1;
    wire [15:0] high_2;

    halfband_unit u_unit_0 (
        .clk         (clk),
        .rst         (rst),
        .neg         (neg_0_q),
        .taps        (taps_0),
        .low_sample  (low_0),
        .high_sample (high_0)
    );

    halfband_unit u_unit_1 (
        .clk         (clk),
        .rst         (rst),
        .neg         (neg_1_q),
        .taps        (taps_1),
        .low_sample  (low_1),
        .high_sample (high_1)
    );

    halfband_unit u_unit_2 (
        .clk         (clk),
        .rst         (rst),
        .neg         (neg_2_q),
        .taps        (taps_2),
        .low_sample  (low_2),
        .high_sample (high_2)
    );

    // ----------------------------------------------------------------
    // Valid pipeline
    // ----------------------------------------------------------------

    reg [1:0] first_valid_q;
    reg [1:0] last_valid_q;
    reg       out_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            first_valid_q <= 2'd0;
            last_valid_q  <= 2'd0;
            out_valid_q   <= 1'b0;
        end else begin
            first_valid_q <= {first_valid_q[0], in_valid & ~odd_word};
            last_valid_q  <= {last_valid_q[0], in_valid & odd_word};
            out_valid_q   <= last_valid_q[1];
        end
    end

    // ----------------------------------------------------------------
    // Output word
    // ----------------------------------------------------------------

    // Lanes 0 to 2 are ready one or more cycles before the word is
    // presented, so they are held behind a clock gate.
    reg [47:0] low_first_q;
    reg [47:0] high_first_q;
    reg [31:0] low_last_q;
    reg [31:0] high_last_q;

    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (first_valid_q[1] | rst),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk) begin
        if (rst) begin
            low_first_q  <= 48'd0;
            high_first_q <= 48'd0;
        end else begin
            low_first_q  <= {low_2, low_1, low_0};
            high_first_q <= {high_2, high_1, high_0};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            low_last_q  <= 32'd0;
            high_last_q <= 32'd0;
        end else begin
            low_last_q  <= {low_1, low_0};
            high_last_q <= {high_1, high_0};
        end
    end

    // No word is presented while the reset is active.
    assign out_valid = out_valid_q & ~rst;
    assign low_data  = {low_last_q, low_first_q};
    assign high_data = {high_last_q, high_first_q};

    // Taps of the unit whose window starts at sample start
    function automatic [111:0] pick;
        input [239:0] samples;
        input integer start;
        begin
            pick = {samples[16*(start+10) +: 16],
                    samples[16*(start+8)  +: 16],
                    samples[16*(start+6)  +: 16],
                    samples[16*(start+5)  +: 16],
                    samples[16*(start+4)  +: 16],
                    samples[16*(start+2)  +: 16],
                    samples[16*start      +: 16]};
        end
    endfunction

endmodule
