// ====================================================================
// golay_threshold.v
// Threshold compare and lane ranking
// ====================================================================

module golay_threshold #(
    parameter WIDTH = 10
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       commit,
    input  wire [12:0]                thresh,
    input  wire                       in_valid,
    input  wire [5 * WIDTH - 1 : 0]   ga_metric_in,
    input  wire [5 * WIDTH - 1 : 0]   gb_metric_in,
    input  wire [10 * WIDTH - 1 : 0]  ga_value_in,
    output reg                        out_valid,
    output reg  [4:0]                 ga_hits,
    output reg  [4:0]                 gb_hits,
    output reg  [9:0]                 ranking,
    output reg  [5 * WIDTH - 1 : 0]   ga_metric,
    output reg  [10 * WIDTH - 1 : 0]  ga_value
);

    // ----------------------------------------------------------------
    // Lane hits
    // ----------------------------------------------------------------

    // Slots without a word still carry sums of the delay lines, so hits
    // are qualified by the valid bit.
    wire [4:0] ga_over;
    wire [4:0] gb_over;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : compare
            wire [12:0] ga_wide;
            wire [12:0] gb_wide;

            assign ga_wide = {{13 - WIDTH{1'b0}}, ga_metric_in[lane * WIDTH +: WIDTH]};
            assign gb_wide = {{13 - WIDTH{1'b0}}, gb_metric_in[lane * WIDTH +: WIDTH]};

            assign ga_over[lane] = ga_wide >= thresh;
            assign gb_over[lane] = gb_wide >= thresh;
        end
    endgenerate

    // ----------------------------------------------------------------
    // Pairwise ranking of the Ga metrics
    // ----------------------------------------------------------------

    // Bit p is set when the lower lane of pair p has the larger or equal
    // metric. Pairs run (0,1), (0,2), (0,3), (0,4), (1,2) .. (3,4).
    wire [9:0] lower_wins;

    genvar lower;
    genvar upper;
    generate
        for (lower = 0; lower < 4; lower = lower + 1) begin : rank_lower
            for (upper = lower + 1; upper < 5; upper = upper + 1) begin : rank_upper
                localparam PAIR = lower * (9 - lower) / 2 + upper - lower - 1;

                assign lower_wins[PAIR] = ga_metric_in[lower * WIDTH +: WIDTH] >= ga_metric_in[upper * WIDTH +: WIDTH];
            end
        end
    endgenerate

    // ----------------------------------------------------------------
    // Compare register
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || commit) begin
            out_valid <= 1'b0;
            ga_hits   <= 5'd0;
            gb_hits   <= 5'd0;
            ranking   <= 10'd0;
            ga_metric <= {5 * WIDTH{1'b0}};
            ga_value  <= {10 * WIDTH{1'b0}};
        end else begin
            out_valid <= in_valid;
            ga_hits   <= ga_over & {5{in_valid}};
            gb_hits   <= gb_over & {5{in_valid}};
            ranking   <= lower_wins;
            ga_metric <= ga_metric_in;
            ga_value  <= ga_value_in;
        end
    end

endmodule
