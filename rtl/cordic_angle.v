// ====================================================================
// cordic_angle.v
// Vectoring CORDIC angle and NCO frequency word
// ====================================================================

module cordic_angle (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        abort,
    input  wire [3:0]  log2n,
    input  wire [21:0] sum_re,
    input  wire [21:0] sum_im,
    output wire        finish,
    output reg  [23:0] freq
);

    // ----------------------------------------------------------------
    // Arctangent table, 2^-24 turn units
    // ----------------------------------------------------------------

    function automatic [23:0] arctan;
        input integer step;
        begin
            case (step)
                0:       arctan = 24'd2097152;
                1:       arctan = 24'd1238021;
                2:       arctan = 24'd654136;
                3:       arctan = 24'd332050;
                4:       arctan = 24'd166669;
                5:       arctan = 24'd83416;
                6:       arctan = 24'd41718;
                7:       arctan = 24'd20860;
                8:       arctan = 24'd10430;
                9:       arctan = 24'd5215;
                10:      arctan = 24'd2608;
                11:      arctan = 24'd1304;
                12:      arctan = 24'd652;
                13:      arctan = 24'd326;
                14:      arctan = 24'd163;
                15:      arctan = 24'd81;
                16:      arctan = 24'd41;
                17:      arctan = 24'd20;
                18:      arctan = 24'd10;
                default: arctan = 24'd5;
            endcase
        end
    endfunction

    // Iteration i is pending while bit i is set. The one-hot form drives
    // the shifters and the table without a decoder in the loop.
    reg [19:1] step_q;
    reg [3:0]  log2n_q;
    reg [25:0] x_q;
    reg [25:0] y_q;
    reg [23:0] z_q;

    // ----------------------------------------------------------------
    // Half-turn fold and iteration 0
    // ----------------------------------------------------------------

    // The half-turn fold (x = -X, y = -Y, z = 2^23 for X < 0) is merged
    // into iteration 0, so both negations ride on the carry inputs of
    // one adder per coordinate instead of a chain of two.
    // The sums enter scaled by 8, which gives the shifted terms three
    // fractional bits and still fits 26 bits after the CORDIC gain.
    wire [25:0] wide_re = {sum_re[21], sum_re, 3'b000};
    wire [25:0] wide_im = {sum_im[21], sum_im, 3'b000};

    wire flip     = sum_re[21];
    wire im_zero  = (sum_im == 22'd0);
    wire y0_plus  = flip ? (sum_im[21] | im_zero) : ~sum_im[21];
    wire y_negate = ~(flip ^ y0_plus);

    wire [25:0] x1 = (flip ? ~wide_re : wide_re)
                   + (y_negate ? ~wide_im : wide_im)
                   + {25'd0, flip}
                   + {25'd0, y_negate};

    wire [25:0] y1 = (flip ? ~wide_im : wide_im)
                   + (y_negate ? wide_re : ~wide_re)
                   + {25'd0, flip}
                   + {25'd0, ~y_negate};

    wire [23:0] z1 = (flip ? 24'h800000 : 24'h000000)
                   + (y0_plus ? arctan(0) : -arctan(0));

    // ----------------------------------------------------------------
    // Iterations 1 to 19
    // ----------------------------------------------------------------

    reg [25:0] x_shift;
    reg [25:0] y_shift;
    reg [25:0] x_term;
    reg [25:0] y_term;
    reg [23:0] angle;
    integer    i;

    always @(*) begin
        x_shift = 26'd0;
        y_shift = 26'd0;
        angle   = 24'd0;
        for (i = 1; i < 20; i = i + 1) begin
            x_term = $signed(x_q) >>> i;
            y_term = $signed(y_q) >>> i;
            if (step_q[i]) begin
                x_shift = x_shift | x_term;
                y_shift = y_shift | y_term;
                angle   = angle | arctan(i);
            end
        end
    end

    wire        y_plus = ~y_q[25];
    wire [25:0] x_next = y_plus ? x_q + y_shift : x_q - y_shift;
    wire [25:0] y_next = y_plus ? y_q - x_shift : y_q + x_shift;
    wire [23:0] z_next = y_plus ? z_q + angle : z_q - angle;

    // ----------------------------------------------------------------
    // Frequency word
    // ----------------------------------------------------------------

    // The last iteration has its own constant adder, to keep the table
    // mux out of the path into the frequency word.
    wire [23:0] z_last = y_plus ? z_q + arctan(19) : z_q - arctan(19);
    reg  [23:0] theta_scaled;

    always @(*) begin
        case (log2n_q)
            4'd7:    theta_scaled = {{7{z_last[23]}}, z_last[23:7]};
            4'd8:    theta_scaled = {{8{z_last[23]}}, z_last[23:8]};
            default: theta_scaled = {{9{z_last[23]}}, z_last[23:9]};
        endcase
    end

    assign finish = step_q[19] && !abort;

    // ----------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || abort) begin
            step_q <= 19'd0;
        end else begin
            step_q <= {step_q[18:1], start};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            log2n_q <= 4'd7;
            x_q     <= 26'd0;
            y_q     <= 26'd0;
            z_q     <= 24'd0;
        end else if (start) begin
            log2n_q <= log2n;
            x_q     <= x1;
            y_q     <= y1;
            z_q     <= z1;
        end else if (step_q != 19'd0) begin
            x_q <= x_next;
            y_q <= y_next;
            z_q <= z_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            freq <= 24'd0;
        end else if (finish) begin
            freq <= -theta_scaled;
        end
    end

endmodule
