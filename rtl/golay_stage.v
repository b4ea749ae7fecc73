// ====================================================================
// golay_stage.v
// One delay-and-butterfly stage of the Golay correlator
// ====================================================================

module golay_stage #(
    parameter WIDTH      = 3,
    parameter DELAY      = 1,
    parameter WEIGHT     = -1,
    parameter REGISTERED = 0
) (
    input  wire                          clk,
    input  wire                          rst,
    input  wire                          commit,
    input  wire                          gated_clk,
    input  wire                          in_valid,
    input  wire [10 * WIDTH - 1 : 0]     a_in,
    input  wire [10 * WIDTH - 1 : 0]     b_in,
    output wire                          out_valid,
    output wire [10 * WIDTH + 9 : 0]     a_out,
    output wire [10 * WIDTH + 9 : 0]     b_out
);

    localparam SAMPLE     = 2 * WIDTH;
    localparam OUT_WIDTH  = WIDTH + 1;
    localparam OUT_SAMPLE = 2 * OUT_WIDTH;

    // ----------------------------------------------------------------
    // History of b_in
    // ----------------------------------------------------------------

    wire [(DELAY + 5) * SAMPLE - 1 : 0] window;

    golay_delay_line #(
        .WIDTH (WIDTH),
        .DELAY (DELAY)
    ) u_delay_line (
        .gated_clk (gated_clk),
        .word_in   (b_in),
        .window    (window)
    );

    // ----------------------------------------------------------------
    // Butterfly per lane and component
    // ----------------------------------------------------------------

    // Each output is a plain sum or difference of the delayed b sample
    // and the current a sample. The bank folds the signs that this leaves
    // on both branches into WEIGHT, so the outputs carry a known sign,
    // which the metric stage takes out.

    wire [10 * OUT_WIDTH - 1 : 0] a_sum;
    wire [10 * OUT_WIDTH - 1 : 0] b_sum;

    genvar part;
    generate
        for (part = 0; part < 10; part = part + 1) begin : component
            localparam LANE = part / 2;
            localparam SIDE = part % 2;

            wire signed [WIDTH - 1 : 0]     delayed;
            wire signed [WIDTH - 1 : 0]     current;
            wire signed [OUT_WIDTH - 1 : 0] sum;
            wire signed [OUT_WIDTH - 1 : 0] difference;

            assign delayed    = window[LANE * SAMPLE + SIDE * WIDTH +: WIDTH];
            assign current    = a_in[part * WIDTH +: WIDTH];
            assign sum        = delayed + current;
            assign difference = delayed - current;

            if (WEIGHT < 0) begin : negative
                assign a_sum[LANE * OUT_SAMPLE + SIDE * OUT_WIDTH +: OUT_WIDTH] = difference;
                assign b_sum[LANE * OUT_SAMPLE + SIDE * OUT_WIDTH +: OUT_WIDTH] = sum;
            end else begin : positive
                assign a_sum[LANE * OUT_SAMPLE + SIDE * OUT_WIDTH +: OUT_WIDTH] = sum;
                assign b_sum[LANE * OUT_SAMPLE + SIDE * OUT_WIDTH +: OUT_WIDTH] = difference;
            end
        end
    endgenerate

    // ----------------------------------------------------------------
    // Optional pipeline register
    // ----------------------------------------------------------------

    generate
        if (REGISTERED) begin : pipeline
            reg                           valid_q;
            reg [10 * OUT_WIDTH - 1 : 0]  a_q;
            reg [10 * OUT_WIDTH - 1 : 0]  b_q;

            always @(posedge clk) begin
                if (rst || commit) begin
                    valid_q <= 1'b0;
                    a_q     <= {10 * OUT_WIDTH{1'b0}};
                    b_q     <= {10 * OUT_WIDTH{1'b0}};
                end else begin
                    valid_q <= in_valid;
                    a_q     <= a_sum;
                    b_q     <= b_sum;
                end
            end

            assign out_valid = valid_q;
            assign a_out     = a_q;
            assign b_out     = b_q;
        end else begin : bypass
            assign out_valid = in_valid;
            assign a_out     = a_sum;
            assign b_out     = b_sum;
        end
    endgenerate

endmodule
