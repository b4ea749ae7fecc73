// ====================================================================
// splitter.v
// Sub-band splitter, S to P0 and P1 to C0 to C3
// ====================================================================

module splitter #(
    parameter CHANNELS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [17:0]  tick,
    input  wire         s_valid,
    input  wire [79:0]  s_data,
    output wire [1:0]   p_valid,
    output wire [159:0] p_data,
    output wire [3:0]   c_valid,
    output wire [319:0] c_data
);

    generate
        if (CHANNELS == 4) begin : g_quad

            // --------------------------------------------------------
            // Stage 1: S to P0 and P1
            // --------------------------------------------------------

            wire        pair_valid;
            wire [79:0] pair_low;
            wire [79:0] pair_high;

            halfband_decimator #(
                .GATED (0)
            ) u_stage_1 (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .in_valid  (s_valid),
                .in_data   (s_data),
                .out_valid (pair_valid),
                .low_data  (pair_low),
                .high_data (pair_high)
            );

            assign p_valid = {pair_valid, pair_valid};
            assign p_data  = {pair_high, pair_low};

            // --------------------------------------------------------
            // Stage 2: P0 to C0 and C1, P1 to C2 and C3
            // --------------------------------------------------------

            // Stage 1 writes lanes 0 to 2 of a P word one cycle before
            // its valid, and stage 2 starts on them in that cycle.
            wire single_valid;

            halfband_dual_decimator u_stage_2 (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .pair_valid (pair_valid),
                .pair_data  (p_data),
                .out_valid  (single_valid),
                .out_data   (c_data)
            );

            assign c_valid = {4{single_valid}};

        end else begin : g_pair

            // --------------------------------------------------------
            // Stage 2 alone: S to C0 and C1
            // --------------------------------------------------------

            wire        single_valid;
            wire [79:0] single_0;
            wire [79:0] single_1;

            halfband_decimator #(
                .GATED (1)
            ) u_stage_2 (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .in_valid  (s_valid),
                .in_data   (s_data),
                .out_valid (single_valid),
                .low_data  (single_0),
                .high_data (single_1)
            );

            assign p_valid = 2'd0;
            assign p_data  = 160'd0;
            assign c_valid = {2'd0, single_valid, single_valid};
            assign c_data  = {160'd0, single_1, single_0};

        end
    endgenerate

endmodule
