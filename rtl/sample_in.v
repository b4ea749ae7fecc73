// ====================================================================
// sample_in.v
// AFE input register and S word strobe
// ====================================================================

module sample_in #(
    parameter CHANNELS = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [17:0] tick,
    input  wire        afe_valid,
    input  wire [79:0] afe_data,
    output wire        s_valid,
    output wire [79:0] s_data
);

    reg [79:0] afe_q;

    generate
        if (CHANNELS == 4) begin : g_full_rate

            always @(posedge clk) begin
                if (rst) begin
                    afe_q <= 80'd0;
                end else if (afe_valid) begin
                    afe_q <= afe_data;
                end else begin
                    afe_q <= 80'd0;
                end
            end

            assign s_valid = ~rst;

        end else begin : g_half_rate

            // S strobes fall on even ticks. A word that arrives in either
            // phase is held until the next strobe, and a strobe with no new
            // word since the previous one presents zeros.
            wire strobe;

            assign strobe = ~tick[0];

            always @(posedge clk) begin
                if (rst) begin
                    afe_q <= 80'd0;
                end else if (afe_valid) begin
                    afe_q <= afe_data;
                end else if (strobe) begin
                    afe_q <= 80'd0;
                end
            end

            assign s_valid = ~rst & strobe;

        end
    endgenerate

    assign s_data = afe_q;

endmodule
