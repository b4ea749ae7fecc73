// ====================================================================
// halfband_unit.v
// Mixed half-band output pair, three-cycle pipeline
// ====================================================================

// One output sample of both bands per cycle. The mixer is folded into
// the filter: the side taps land on even input samples, where j^n and
// (-j)^n are both the same sign, so both bands share the antisymmetric
// side sum h = 3, 25, 150 and differ only in the sign of the centre
// tap. The taps are input samples 2m-10, 2m-8, 2m-6, 2m-5, 2m-4, 2m-2
// and 2m, oldest first, and neg is set for an odd output index m.
module halfband_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         neg,
    input  wire [111:0] taps,
    output wire [15:0]  low_sample,
    output wire [15:0]  high_sample
);

    // ----------------------------------------------------------------
    // Tap samples
    // ----------------------------------------------------------------

    wire [7:0]  i_0    = taps[7:0];
    wire [7:0]  q_0    = taps[15:8];
    wire [7:0]  i_2    = taps[23:16];
    wire [7:0]  q_2    = taps[31:24];
    wire [7:0]  i_4    = taps[39:32];
    wire [7:0]  q_4    = taps[47:40];
    wire [15:0] centre = taps[63:48];
    wire [7:0]  i_6    = taps[71:64];
    wire [7:0]  q_6    = taps[79:72];
    wire [7:0]  i_8    = taps[87:80];
    wire [7:0]  q_8    = taps[95:88];
    wire [7:0]  i_10   = taps[103:96];
    wire [7:0]  q_10   = taps[111:104];

    // ----------------------------------------------------------------
    // Cycle 1: signed pre-subtract
    // ----------------------------------------------------------------

    // A negated difference is formed by swapping the operand inversion,
    // so the output sign costs no adder: (a ^ n) + (~b ^ n) + 1.
    wire [8:0] flip = {9{neg}};

    wire [8:0] i_d1 = (({i_10[7], i_10}) ^ flip) + (~({i_0[7], i_0}) ^ flip) + 9'd1;
    wire [8:0] i_d2 = (({i_8[7],  i_8})  ^ flip) + (~({i_2[7], i_2}) ^ flip) + 9'd1;
    wire [8:0] i_d3 = (({i_6[7],  i_6})  ^ flip) + (~({i_4[7], i_4}) ^ flip) + 9'd1;
    wire [8:0] q_d1 = (({q_10[7], q_10}) ^ flip) + (~({q_0[7], q_0}) ^ flip) + 9'd1;
    wire [8:0] q_d2 = (({q_8[7],  q_8})  ^ flip) + (~({q_2[7], q_2}) ^ flip) + 9'd1;
    wire [8:0] q_d3 = (({q_6[7],  q_6})  ^ flip) + (~({q_4[7], q_4}) ^ flip) + 9'd1;

    reg [8:0]  i_d1_q;
    reg [8:0]  i_d2_q;
    reg [8:0]  i_d3_q;
    reg [8:0]  q_d1_q;
    reg [8:0]  q_d2_q;
    reg [8:0]  q_d3_q;
    reg [15:0] centre_1_q;
    reg        neg_1_q;

    always @(posedge clk) begin
        if (rst) begin
            i_d1_q     <= 9'd0;
            i_d2_q     <= 9'd0;
            i_d3_q     <= 9'd0;
            q_d1_q     <= 9'd0;
            q_d2_q     <= 9'd0;
            q_d3_q     <= 9'd0;
            centre_1_q <= 16'd0;
            neg_1_q    <= 1'b0;
        end else begin
            i_d1_q     <= i_d1;
            i_d2_q     <= i_d2;
            i_d3_q     <= i_d3;
            q_d1_q     <= q_d1;
            q_d2_q     <= q_d2;
            q_d3_q     <= q_d3;
            centre_1_q <= centre;
            neg_1_q    <= neg;
        end
    end

    // ----------------------------------------------------------------
    // Cycle 2: side sum
    // ----------------------------------------------------------------

    wire signed [16:0] i_d1_x = {{8{i_d1_q[8]}}, i_d1_q};
    wire signed [16:0] i_d2_x = {{8{i_d2_q[8]}}, i_d2_q};
    wire signed [16:0] i_d3_x = {{8{i_d3_q[8]}}, i_d3_q};
    wire signed [16:0] q_d1_x = {{8{q_d1_q[8]}}, q_d1_q};
    wire signed [16:0] q_d2_x = {{8{q_d2_q[8]}}, q_d2_q};
    wire signed [16:0] q_d3_x = {{8{q_d3_q[8]}}, q_d3_q};

    // 3 d1 + 25 d2 + 150 d3 in signed digits, with the rounding
    // constant 256, so that only bits 16:8 meet the centre tap
    wire signed [16:0] i_side = (i_d1_x <<< 1) + i_d1_x
                              + (i_d2_x <<< 5) - (i_d2_x <<< 3) + i_d2_x
                              + (i_d3_x <<< 7) + (i_d3_x <<< 5) - (i_d3_x <<< 3) - (i_d3_x <<< 1)
                              + 17'sd256;
    wire signed [16:0] q_side = (q_d1_x <<< 1) + q_d1_x
                              + (q_d2_x <<< 5) - (q_d2_x <<< 3) + q_d2_x
                              + (q_d3_x <<< 7) + (q_d3_x <<< 5) - (q_d3_x <<< 3) - (q_d3_x <<< 1)
                              + 17'sd256;

    reg [8:0]  i_high_q;
    reg [8:0]  q_high_q;
    reg [15:0] centre_2_q;
    reg        neg_2_q;

    always @(posedge clk) begin
        if (rst) begin
            i_high_q   <= 9'd0;
            q_high_q   <= 9'd0;
            centre_2_q <= 16'd0;
            neg_2_q    <= 1'b0;
        end else begin
            i_high_q   <= i_side[16:8];
            q_high_q   <= q_side[16:8];
            centre_2_q <= centre_1_q;
            neg_2_q    <= neg_1_q;
        end
    end

    // ----------------------------------------------------------------
    // Cycle 3: centre tap and rounding
    // ----------------------------------------------------------------

    wire [9:0] i_high = {i_high_q[8], i_high_q};
    wire [9:0] q_high = {q_high_q[8], q_high_q};

    // The centre sample is negated for an odd output index, again by
    // inversion and carry-in.
    wire [9:0] centre_i = {{2{centre_2_q[7]}},  centre_2_q[7:0]}  ^ {10{neg_2_q}};
    wire [9:0] centre_q = {{2{centre_2_q[15]}}, centre_2_q[15:8]} ^ {10{neg_2_q}};
    wire [9:0] pos_carry = {9'd0, neg_2_q};
    wire [9:0] neg_carry = {9'd0, ~neg_2_q};

    // Centre tap: -j c for the low band, +j c for the high band
    wire [9:0] low_i_sum  = i_high + centre_q  + pos_carry;
    wire [9:0] low_q_sum  = q_high + ~centre_i + neg_carry;
    wire [9:0] high_i_sum = i_high + ~centre_q + neg_carry;
    wire [9:0] high_q_sum = q_high + centre_i  + pos_carry;

    // ----------------------------------------------------------------
    // Saturation to 8 bits
    // ----------------------------------------------------------------

    assign low_sample  = {saturate(low_q_sum),  saturate(low_i_sum)};
    assign high_sample = {saturate(high_q_sum), saturate(high_i_sum)};

    function automatic [7:0] saturate;
        input [9:0] sum;
        begin
            if (sum[9] != sum[8]) begin
                saturate = sum[9] ? 8'h80 : 8'h7f;
            end else begin
                saturate = sum[8:1];
            end
        end
    endfunction

endmodule
