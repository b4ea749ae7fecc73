// ====================================================================
// golay_bank.v
// Golay Ga and Gb correlator bank with peak detection
// ====================================================================

module golay_bank #(
    parameter LOG2N = 7
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        commit,
    input  wire        mask,
    input  wire [12:0] thresh,
    input  wire        in_valid,
    input  wire [79:0] in_data,
    output wire        ev,
    output wire        ga_hit,
    output wire [2:0]  ga_lane,
    output wire [12:0] ga_metric,
    output wire [25:0] ga_value,
    output wire        gb_hit,
    output wire [2:0]  gb_lane,
    output wire        det
);

    // ----------------------------------------------------------------
    // Stage delays and weights
    // ----------------------------------------------------------------

    function automatic integer stage_delay;
        input integer stage;
        begin
            case (stage)
                1:       stage_delay = 1;
                2:       stage_delay = 8;
                3:       stage_delay = 2;
                4:       stage_delay = 4;
                default: stage_delay = 1 << (stage - 1);
            endcase
        end
    endfunction

    function automatic integer stage_weight;
        input integer stage;
        begin
            stage_weight = (stage == 5) ? 1 : -1;
        end
    endfunction

    // The stages compute only sums and differences, so each branch
    // carries a sign. With both branches positive at the input, the
    // weight of stage 1 acts as given and that of every later stage
    // negated, and the a branch ends with the sign (-1)^(LOG2N - 1).
    function automatic integer stage_sign;
        input integer stage;
        begin
            stage_sign = (stage == 1) ? stage_weight(stage) : -stage_weight(stage);
        end
    endfunction

    localparam WIDTH = LOG2N + 3;

    // ----------------------------------------------------------------
    // Saturation
    // ----------------------------------------------------------------

    wire        quantized_valid;
    wire [29:0] quantized_word;

    golay_quantizer u_quantizer (
        .clk       (clk),
        .rst       (rst),
        .commit    (commit),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .out_valid (quantized_valid),
        .out_word  (quantized_word)
    );

    // ----------------------------------------------------------------
    // Correlator, two stages per register
    // ----------------------------------------------------------------

    // Both stages of a register share one clock gate, because their delay
    // lines advance with the same word.
    genvar k;
    generate
        for (k = 1; k <= LOG2N; k = k + 1) begin : stage
            wire                   source_valid;
            wire [10 * k + 19 : 0] source_a;
            wire [10 * k + 19 : 0] source_b;
            wire                   gated_clk;
            wire                   valid;
            wire [10 * k + 29 : 0] a;
            wire [10 * k + 29 : 0] b;

            if (k == 1) begin : from_quantizer
                assign source_valid = quantized_valid;
                assign source_a     = quantized_word;
                assign source_b     = quantized_word;
            end else begin : from_stage
                assign source_valid = stage[k - 1].valid;
                assign source_a     = stage[k - 1].a;
                assign source_b     = stage[k - 1].b;
            end

            if (k % 2 == 1) begin : gate
                clock_gate u_clock_gate (
                    .clk         (clk),
                    .enable      (source_valid & ~commit),
                    .test_enable (scan_en),
                    .gclk        (gated_clk)
                );
            end else begin : shared_gate
                assign gated_clk = stage[k - 1].gated_clk;
            end

            golay_stage #(
                .WIDTH      (k + 2),
                .DELAY      (stage_delay(k)),
                .WEIGHT     (stage_sign(k)),
                .REGISTERED ((k % 2 == 0) || (k == LOG2N))
            ) u_stage (
                .clk       (clk),
                .rst       (rst),
                .commit    (commit),
                .gated_clk (gated_clk),
                .in_valid  (source_valid),
                .a_in      (source_a),
                .b_in      (source_b),
                .out_valid (valid),
                .a_out     (a),
                .b_out     (b)
            );
        end
    endgenerate

    // ----------------------------------------------------------------
    // Metrics, threshold and lane selection
    // ----------------------------------------------------------------

    wire                      metric_valid;
    wire [5 * WIDTH - 1 : 0]  metric_ga;
    wire [5 * WIDTH - 1 : 0]  metric_gb;
    wire [10 * WIDTH - 1 : 0] metric_value;

    golay_metric #(
        .WIDTH  (WIDTH),
        .NEGATE (LOG2N % 2 == 0)
    ) u_metric (
        .clk       (clk),
        .rst       (rst),
        .commit    (commit),
        .in_valid  (stage[LOG2N].valid),
        .a_in      (stage[LOG2N].a),
        .b_in      (stage[LOG2N].b),
        .out_valid (metric_valid),
        .ga_metric (metric_ga),
        .gb_metric (metric_gb),
        .ga_value  (metric_value)
    );

    wire                      compare_valid;
    wire [4:0]                compare_ga_hits;
    wire [4:0]                compare_gb_hits;
    wire [9:0]                compare_ranking;
    wire [5 * WIDTH - 1 : 0]  compare_metric;
    wire [10 * WIDTH - 1 : 0] compare_value;

    golay_threshold #(
        .WIDTH (WIDTH)
    ) u_threshold (
        .clk          (clk),
        .rst          (rst),
        .commit       (commit),
        .thresh       (thresh),
        .in_valid     (metric_valid),
        .ga_metric_in (metric_ga),
        .gb_metric_in (metric_gb),
        .ga_value_in  (metric_value),
        .out_valid    (compare_valid),
        .ga_hits      (compare_ga_hits),
        .gb_hits      (compare_gb_hits),
        .ranking      (compare_ranking),
        .ga_metric    (compare_metric),
        .ga_value     (compare_value)
    );

    golay_lane_select #(
        .WIDTH (WIDTH)
    ) u_lane_select (
        .clk          (clk),
        .rst          (rst),
        .commit       (commit),
        .mask         (mask),
        .in_valid     (compare_valid),
        .ga_hits      (compare_ga_hits),
        .gb_hits      (compare_gb_hits),
        .ranking      (compare_ranking),
        .ga_metric_in (compare_metric),
        .ga_value_in  (compare_value),
        .ev           (ev),
        .ga_hit       (ga_hit),
        .ga_lane      (ga_lane),
        .ga_metric    (ga_metric),
        .ga_value     (ga_value),
        .gb_hit       (gb_hit),
        .gb_lane      (gb_lane),
        .det          (det)
    );

endmodule
