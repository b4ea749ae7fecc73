// ====================================================================
// golay_metric.v
// Peak metrics |Re| + |Im| of the five lanes
// ====================================================================

module golay_metric #(
    parameter WIDTH  = 10,
    parameter NEGATE = 0
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       commit,
    input  wire                       in_valid,
    input  wire [10 * WIDTH - 1 : 0]  a_in,
    input  wire [10 * WIDTH - 1 : 0]  b_in,
    output reg                        out_valid,
    output reg  [5 * WIDTH - 1 : 0]   ga_metric,
    output reg  [5 * WIDTH - 1 : 0]   gb_metric,
    output reg  [10 * WIDTH - 1 : 0]  ga_value
);

    // A correlator output stays below 4 N in magnitude, so a metric of
    // LOG2N + 3 bits holds the largest sum of two magnitudes.
    wire [5 * WIDTH - 1 : 0]  ga_sum;
    wire [5 * WIDTH - 1 : 0]  gb_sum;
    wire [10 * WIDTH - 1 : 0] value;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : metric
            wire signed [WIDTH - 1 : 0] a_re;
            wire signed [WIDTH - 1 : 0] a_im;
            wire signed [WIDTH - 1 : 0] b_re;
            wire signed [WIDTH - 1 : 0] b_im;
            wire        [WIDTH - 1 : 0] a_re_abs;
            wire        [WIDTH - 1 : 0] a_im_abs;
            wire        [WIDTH - 1 : 0] b_re_abs;
            wire        [WIDTH - 1 : 0] b_im_abs;

            assign a_re = a_in[2 * lane * WIDTH +: WIDTH];
            assign a_im = a_in[(2 * lane + 1) * WIDTH +: WIDTH];
            assign b_re = b_in[2 * lane * WIDTH +: WIDTH];
            assign b_im = b_in[(2 * lane + 1) * WIDTH +: WIDTH];

            assign a_re_abs = a_re[WIDTH - 1] ? -a_re : a_re;
            assign a_im_abs = a_im[WIDTH - 1] ? -a_im : a_im;
            assign b_re_abs = b_re[WIDTH - 1] ? -b_re : b_re;
            assign b_im_abs = b_im[WIDTH - 1] ? -b_im : b_im;

            assign ga_sum[lane * WIDTH +: WIDTH] = a_re_abs + a_im_abs;
            assign gb_sum[lane * WIDTH +: WIDTH] = b_re_abs + b_im_abs;

            // The correlator's a branch carries a sign, which is negative
            // at length 256.
            if (NEGATE) begin : negated
                assign value[2 * lane * WIDTH +: WIDTH]       = -a_re;
                assign value[(2 * lane + 1) * WIDTH +: WIDTH] = -a_im;
            end else begin : direct
                assign value[2 * lane * WIDTH +: WIDTH]       = a_re;
                assign value[(2 * lane + 1) * WIDTH +: WIDTH] = a_im;
            end
        end
    endgenerate

    // ----------------------------------------------------------------
    // Metric register
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || commit) begin
            out_valid <= 1'b0;
            ga_metric <= {5 * WIDTH{1'b0}};
            gb_metric <= {5 * WIDTH{1'b0}};
            ga_value  <= {10 * WIDTH{1'b0}};
        end else begin
            out_valid <= in_valid;
            ga_metric <= ga_sum;
            gb_metric <= gb_sum;
            ga_value  <= value;
        end
    end

endmodule
