// ====================================================================
// derotator_lane.v
// One-sample NCO rotation with rounding and saturation
// ====================================================================

module derotator_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire [9:0]  index,
    input  wire [15:0] sample,
    output reg  [15:0] result
);

    // ----------------------------------------------------------------
    // Table lookup
    // ----------------------------------------------------------------

    wire [9:0] cosine;
    wire [9:0] sine;

    nco_table u_table (
        .index  (index),
        .cosine (cosine),
        .sine   (sine)
    );

    reg [9:0]  cosine_q;
    reg [9:0]  sine_q;
    reg [15:0] sample_q;

    always @(posedge clk) begin
        if (rst) begin
            cosine_q <= 10'd0;
            sine_q   <= 10'd0;
            sample_q <= 16'd0;
        end else begin
            cosine_q <= cosine;
            sine_q   <= sine;
            sample_q <= sample;
        end
    end

    // ----------------------------------------------------------------
    // Complex multiply with rounding offset
    // ----------------------------------------------------------------

    wire signed [7:0]  in_re  = sample_q[7:0];
    wire signed [7:0]  in_im  = sample_q[15:8];
    wire signed [9:0]  cos_s  = cosine_q;
    wire signed [9:0]  sin_s  = sine_q;
    wire signed [18:0] half   = 19'sd256;

    wire signed [18:0] rot_re = in_re * cos_s - in_im * sin_s + half;
    wire signed [18:0] rot_im = in_re * sin_s + in_im * cos_s + half;

    // Only the bits above the rounding point are kept
    reg  [9:0] scaled_re_q;
    reg  [9:0] scaled_im_q;

    always @(posedge clk) begin
        if (rst) begin
            scaled_re_q <= 10'd0;
            scaled_im_q <= 10'd0;
        end else begin
            scaled_re_q <= rot_re[18:9];
            scaled_im_q <= rot_im[18:9];
        end
    end

    // ----------------------------------------------------------------
    // Shift and saturate to 8 bits
    // ----------------------------------------------------------------

    function automatic [7:0] saturate;
        input [9:0] scaled;
        begin
            if (!scaled[9] && scaled[8:7] != 2'b00) begin
                saturate = 8'h7F;
            end else if (scaled[9] && scaled[8:7] != 2'b11) begin
                saturate = 8'h80;
            end else begin
                saturate = scaled[7:0];
            end
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            result <= 16'd0;
        end else begin
            result <= {saturate(scaled_im_q), saturate(scaled_re_q)};
        end
    end

endmodule
