// ====================================================================
// golay_quantizer.v
// Bank input chip rotation removal and saturation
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
    // Saturation to 3 bits
    // ----------------------------------------------------------------

    // clip(x >>> 4, -4, 3) of a 9-bit value, so that -x can be formed
    // exactly and -(-128) saturates as 128 would
    function automatic [2:0] clip;
        input [8:0] value;
        reg   [4:0] shifted;
        begin
            shifted = value[8:4];
            if (shifted[4] != shifted[3] || shifted[4] != shifted[2]) begin
                clip = shifted[4] ? 3'b100 : 3'b011;
            end else begin
                clip = shifted[2:0];
            end
        end
    endfunction

    // ----------------------------------------------------------------
    // Chip rotation removal
    // ----------------------------------------------------------------

    // Sample n of the stream is turned by (-j)^n ahead of its saturation,
    // with n counted from the reset, so lane l of a word takes the turn
    // (word_count_q + l) mod 4.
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
            wire [8:0] real_in;
            wire [8:0] imag_in;
            wire [2:0] real_plus;
            wire [2:0] imag_plus;
            wire [2:0] real_minus;
            wire [2:0] imag_minus;

            assign turn       = word_count_q + OFFSET[1:0];
            assign real_in    = {in_data[16 * lane + 7], in_data[16 * lane + 7 : 16 * lane]};
            assign imag_in    = {in_data[16 * lane + 15], in_data[16 * lane + 15 : 16 * lane + 8]};
            assign real_plus  = clip(real_in);
            assign imag_plus  = clip(imag_in);
            assign real_minus = clip(-real_in);
            assign imag_minus = clip(-imag_in);

            assign derotated[6 * lane + 2 : 6 * lane]     = (turn == 2'd0) ? real_plus
                                                          : (turn == 2'd1) ? imag_plus
                                                          : (turn == 2'd2) ? real_minus
                                                          : imag_minus;
            assign derotated[6 * lane + 5 : 6 * lane + 3] = (turn == 2'd0) ? imag_plus
                                                          : (turn == 2'd1) ? real_minus
                                                          : (turn == 2'd2) ? imag_minus
                                                          : real_plus;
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
