// ====================================================================
// freq_estimator.v
// Lag-one-period autocorrelation over two blocks
// ====================================================================

module freq_estimator (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [17:0] tick,
    input  wire        pair_valid,
    input  wire [79:0] cur_data,
    input  wire [79:0] lag_data,
    output wire [18:0] est_re,
    output wire [18:0] est_im
);

    // ----------------------------------------------------------------
    // Lane products
    // ----------------------------------------------------------------

    // Each lane forms r'(n) * conj(r'(n - N)) from I and Q rounded to
    // four bits. Both parts lie within -128 to 128.
    wire [89:0] products;
    reg  [89:0] products_q;

    // clip((x + 8) >>> 4, -8, 7)
    function automatic [3:0] round_to_four;
        input [7:0] sample;
        reg   [8:0] biased;
        begin
            biased        = {sample[7], sample} + 9'd8;
            round_to_four = (biased[8:7] == 2'b01) ? 4'd7 : biased[7:4];
        end
    endfunction

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane

            wire [3:0] cur_i_round = round_to_four(cur_data[16 * lane +: 8]);
            wire [3:0] cur_q_round = round_to_four(cur_data[16 * lane + 8 +: 8]);
            wire [3:0] lag_i_round = round_to_four(lag_data[16 * lane +: 8]);
            wire [3:0] lag_q_round = round_to_four(lag_data[16 * lane + 8 +: 8]);

            wire signed [8:0] cur_i = {{5{cur_i_round[3]}}, cur_i_round};
            wire signed [8:0] cur_q = {{5{cur_q_round[3]}}, cur_q_round};
            wire signed [8:0] lag_i = {{5{lag_i_round[3]}}, lag_i_round};
            wire signed [8:0] lag_q = {{5{lag_q_round[3]}}, lag_q_round};

            wire signed [8:0] product_re = cur_i * lag_i + cur_q * lag_q;
            wire signed [8:0] product_im = cur_q * lag_i - cur_i * lag_q;

            assign products[18 * lane +: 18] = {product_im, product_re};

        end
    endgenerate

    always @(posedge clk) begin
        if (rst || !pair_valid)
            products_q <= 90'd0;
        else
            products_q <= products;
    end

    // ----------------------------------------------------------------
    // Word sums
    // ----------------------------------------------------------------

    wire signed [11:0] re0 = {{3{products_q[8]}},  products_q[8:0]};
    wire signed [11:0] im0 = {{3{products_q[17]}}, products_q[17:9]};
    wire signed [11:0] re1 = {{3{products_q[26]}}, products_q[26:18]};
    wire signed [11:0] im1 = {{3{products_q[35]}}, products_q[35:27]};
    wire signed [11:0] re2 = {{3{products_q[44]}}, products_q[44:36]};
    wire signed [11:0] im2 = {{3{products_q[53]}}, products_q[53:45]};
    wire signed [11:0] re3 = {{3{products_q[62]}}, products_q[62:54]};
    wire signed [11:0] im3 = {{3{products_q[71]}}, products_q[71:63]};
    wire signed [11:0] re4 = {{3{products_q[80]}}, products_q[80:72]};
    wire signed [11:0] im4 = {{3{products_q[89]}}, products_q[89:81]};

    wire signed [11:0] word_re = re0 + re1 + re2 + re3 + re4;
    wire signed [11:0] word_im = im0 + im1 + im2 + im3 + im4;

    // ----------------------------------------------------------------
    // Block end
    // ----------------------------------------------------------------

    // Decoded one cycle early, so block_end_q is high in the cycle with
    // tick mod 128 = 127.
    reg block_end_q;

    always @(posedge clk) begin
        if (rst)
            block_end_q <= 1'b0;
        else
            block_end_q <= (tick[6:0] == 7'd126);
    end

    // ----------------------------------------------------------------
    // Accumulators
    // ----------------------------------------------------------------

    // A block of 128 cycles sums to at most 5 x 128 x 128 = 81,920, so acc
    // and the block sums need 18 bits and their sum 19. The register
    // acc_b1 runs as acc plus the last block sum b1, so the estimate
    // b1 + b2 at a block end comes from one adder, like acc.
    reg signed [17:0] acc_re;
    reg signed [17:0] acc_im;
    reg signed [18:0] acc_b1_re;
    reg signed [18:0] acc_b1_im;
    reg signed [18:0] est_re_q;
    reg signed [18:0] est_im_q;

    wire signed [17:0] word_wide_re = {{6{word_re[11]}}, word_re};
    wire signed [17:0] word_wide_im = {{6{word_im[11]}}, word_im};

    wire signed [17:0] acc_next_re    = acc_re + word_wide_re;
    wire signed [17:0] acc_next_im    = acc_im + word_wide_im;
    wire signed [18:0] acc_b1_next_re = acc_b1_re + {word_wide_re[17], word_wide_re};
    wire signed [18:0] acc_b1_next_im = acc_b1_im + {word_wide_im[17], word_wide_im};

    always @(posedge clk) begin
        if (rst || clear) begin
            acc_re    <= 18'd0;
            acc_im    <= 18'd0;
            acc_b1_re <= 19'd0;
            acc_b1_im <= 19'd0;
            est_re_q  <= 19'd0;
            est_im_q  <= 19'd0;
        end else if (block_end_q) begin
            acc_re    <= 18'd0;
            acc_im    <= 18'd0;
            acc_b1_re <= {acc_next_re[17], acc_next_re};
            acc_b1_im <= {acc_next_im[17], acc_next_im};
            est_re_q  <= acc_b1_next_re;
            est_im_q  <= acc_b1_next_im;
        end else begin
            acc_re    <= acc_next_re;
            acc_im    <= acc_next_im;
            acc_b1_re <= acc_b1_next_re;
            acc_b1_im <= acc_b1_next_im;
        end
    end

    assign est_re = est_re_q;
    assign est_im = est_im_q;

endmodule
