// ====================================================================
// golay_quantizer.v
// Bank input saturation and chip rotation removal
// ====================================================================

module golay_quantizer (
    input  wire        clk,
    input  wire        rst,
    input  wire        commit,
    input  wire        in_valid,
    input  wire [79:0] in_data,
    output reg         out_valid,
    output reg  [29:0] out_word
);

    // ----------------------------------------------------------------
    // clip(x >>> 4, -4, 3) on every I and Q
    // ----------------------------------------------------------------

    wire [29:0] quantized;

    genvar part;
    generate
        for (part = 0; part < 10; part = part + 1) begin : component
            wire [3:0] shifted;
            wire       overflow;

            assign shifted  = in_data[8 * part + 7 : 8 * part + 4];
            assign overflow = shifted[3] ^ shifted[2];

            assign quantized[3 * part + 2 : 3 * part] = overflow ? {shifted[3], ~shifted[3], ~shifted[3]} : shifted[2:0];
        end
    endgenerate

    // ----------------------------------------------------------------
    // Chip rotation removal
    // ----------------------------------------------------------------

    // Sample n of the stream is turned by (-j)^n, with n counted from the
    // reset, so lane l of a word takes the turn (word_count_q + l) mod 4.
    // A negated value is the one's complement, which is the exact negative
    // of the level v + 1/2 that a 3-bit value stands for.
    reg  [1:0]  word_count_q;
    wire [29:0] derotated;

    always @(posedge clk) begin
        if (rst) begin
            word_count_q <= 2'd0;
        end else if (in_valid) begin
            word_count_q <= word_count_q + 2'd1;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : lane_turn
            localparam integer OFFSET = lane % 4;

            wire [1:0] turn;
            wire [2:0] real_in;
            wire [2:0] imag_in;

            assign turn    = word_count_q + OFFSET[1:0];
            assign real_in = quantized[6 * lane + 2 : 6 * lane];
            assign imag_in = quantized[6 * lane + 5 : 6 * lane + 3];

            assign derotated[6 * lane + 2 : 6 * lane]     = (turn[0] ? imag_in : real_in) ^ {3{turn[1]}};
            assign derotated[6 * lane + 5 : 6 * lane + 3] = (turn[0] ? real_in : imag_in) ^ {3{turn[1] ^ turn[0]}};
        end
    endgenerate

    // ----------------------------------------------------------------
    // Output register
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || commit) begin
            out_valid <= 1'b0;
            out_word  <= 30'd0;
        end else begin
            out_valid <= in_valid;
            out_word  <= derotated;
        end
    end

endmodule
