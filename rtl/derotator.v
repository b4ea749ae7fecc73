// ====================================================================
// derotator.v
// Winning-stream transport, NCO and derotation
// ====================================================================

module derotator #(
    parameter CHANNELS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         run,
    input  wire [2:0]   winner,
    input  wire [23:0]  freq,
    input  wire [6:0]   stream_valid,
    input  wire [559:0] stream_data,
    output reg          out_valid,
    output wire [79:0]  out_data
);

    localparam integer HYPS = 2 * CHANNELS - 1;

    // ----------------------------------------------------------------
    // Winner select and transport
    // ----------------------------------------------------------------

    reg        pick_valid;
    reg [79:0] pick_data;
    integer    h;

    always @(*) begin
        pick_valid = 1'b0;
        pick_data  = 80'd0;
        for (h = 0; h < HYPS; h = h + 1) begin
            if (winner == h[2:0]) begin
                pick_valid = stream_valid[h];
                pick_data  = stream_data[h*80 +: 80];
            end
        end
    end

    // Four stages from the bank inputs to the rotator, the first one
    // right after the select
    reg [3:0]  transport_valid;
    reg [79:0] transport_data [0:3];
    integer    stage;

    always @(posedge clk) begin
        if (rst) begin
            transport_valid <= 4'd0;
            for (stage = 0; stage < 4; stage = stage + 1) begin
                transport_data[stage] <= 80'd0;
            end
        end else begin
            transport_valid   <= {transport_valid[2:0], pick_valid};
            transport_data[0] <= pick_data;
            for (stage = 1; stage < 4; stage = stage + 1) begin
                transport_data[stage] <= transport_data[stage-1];
            end
        end
    end

    wire send = run & transport_valid[3];

    // ----------------------------------------------------------------
    // NCO phase
    // ----------------------------------------------------------------

    // Lane offsets and word step are registered copies of the frequency
    // word. The first word after run rises has phase 0 and needs none
    // of them, so the frequency word only has to be valid from that
    // cycle on.
    reg [23:0] freq_q;
    reg [23:0] freq_three_q;
    reg [23:0] freq_five_q;

    always @(posedge clk) begin
        if (rst) begin
            freq_q       <= 24'd0;
            freq_three_q <= 24'd0;
            freq_five_q  <= 24'd0;
        end else begin
            freq_q       <= freq;
            freq_three_q <= freq + {freq[22:0], 1'b0};
            freq_five_q  <= freq + {freq[21:0], 2'b00};
        end
    end

    reg        started_q;
    reg [23:0] phase_q;
    reg        word_valid_q;
    reg [79:0] word_data_q;

    always @(posedge clk) begin
        if (rst) begin
            started_q    <= 1'b0;
            phase_q      <= 24'd0;
            word_valid_q <= 1'b0;
            word_data_q  <= 80'd0;
        end else begin
            word_valid_q <= send;
            word_data_q  <= transport_data[3];
            if (!run) begin
                started_q <= 1'b0;
            end else if (send) begin
                started_q <= 1'b1;
                phase_q   <= started_q ? phase_q + freq_five_q : 24'd0;
            end
        end
    end

    // Table index of each lane, phase + lane * freq
    wire [23:0] lane_phase [0:4];

    assign lane_phase[0] = phase_q;
    assign lane_phase[1] = phase_q + freq_q;
    assign lane_phase[2] = phase_q + {freq_q[22:0], 1'b0};
    assign lane_phase[3] = phase_q + freq_three_q;
    assign lane_phase[4] = phase_q + {freq_q[21:0], 2'b00};

    reg [49:0] index_q;
    reg [79:0] index_data_q;
    reg        index_valid_q;
    integer    lane;

    always @(posedge clk) begin
        if (rst) begin
            index_q       <= 50'd0;
            index_data_q  <= 80'd0;
            index_valid_q <= 1'b0;
        end else begin
            for (lane = 0; lane < 5; lane = lane + 1) begin
                index_q[lane*10 +: 10] <= lane_phase[lane][23:14];
            end
            index_data_q  <= word_data_q;
            index_valid_q <= word_valid_q;
        end
    end

    // ----------------------------------------------------------------
    // Rotation, three stages
    // ----------------------------------------------------------------

    genvar l;
    generate
        for (l = 0; l < 5; l = l + 1) begin : rotate
            derotator_lane u_lane (
                .clk    (clk),
                .rst    (rst),
                .index  (index_q[l*10 +: 10]),
                .sample (index_data_q[l*16 +: 16]),
                .result (out_data[l*16 +: 16])
            );
        end
    endgenerate

    reg [1:0] rotate_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            rotate_valid_q <= 2'd0;
            out_valid      <= 1'b0;
        end else begin
            rotate_valid_q <= {rotate_valid_q[0], index_valid_q};
            out_valid      <= rotate_valid_q[1];
        end
    end

endmodule
