// ====================================================================
// golay_sync.v
// Golay preamble synchronizer top level
// ====================================================================

module golay_sync #(
    parameter CHANNELS = 4
) (
    input  wire                       core_clk,
    input  wire                       core_rst_n,

    input  wire                       afe_valid,
    input  wire [79:0]                afe_data,

    output wire                       dm_valid,
    output wire [79:0]                dm_data,
    output wire                       dm_desc_valid,
    output wire [1:0]                 dm_desc_mode,
    output wire [2:0]                 dm_desc_hyp,
    output wire [15:0]                dm_desc_time,
    output wire [23:0]                dm_desc_freq,
    output wire [2*CHANNELS-2:0]      dm_det,

    input  wire                       ring_clk,
    input  wire                       ring_rst_n,
    input  wire                       ring_in_valid,
    input  wire [15:0]                ring_in_data,
    output wire                       ring_out_valid,
    output wire [15:0]                ring_out_data,

    input  wire                       scan_en,
    input  wire [32:0]                scan_in,
    output wire [32:0]                scan_out
);

    localparam HYPOTHESES = 2 * CHANNELS - 1;

    // ----------------------------------------------------------------
    // Size check
    // ----------------------------------------------------------------

    // The half-band tree and the bonded pairs need a power of two, so
    // any other value stops elaboration on a missing module.
    generate
        if (CHANNELS != 2 && CHANNELS != 4) begin : g_bad_channels
            golay_sync_channels_must_be_2_or_4 u_stop ();
        end
    endgenerate

    // ----------------------------------------------------------------
    // Resets and time base
    // ----------------------------------------------------------------

    wire core_rst;
    wire ring_rst;
    wire [17:0] tick;

    sync_reset u_core_reset (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .rst   (core_rst)
    );

    sync_reset u_ring_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .rst   (ring_rst)
    );

    time_base u_time_base (
        .clk  (core_clk),
        .rst  (core_rst),
        .tick (tick)
    );

    // ----------------------------------------------------------------
    // Sample input and splitter
    // ----------------------------------------------------------------

    wire         s_valid;
    wire [79:0]  s_data;
    wire [1:0]   p_valid;
    wire [159:0] p_data;
    wire [3:0]   c_valid;
    wire [319:0] c_data;

    sample_in #(
        .CHANNELS (CHANNELS)
    ) u_sample_in (
        .clk       (core_clk),
        .rst       (core_rst),
        .tick      (tick),
        .afe_valid (afe_valid),
        .afe_data  (afe_data),
        .s_valid   (s_valid),
        .s_data    (s_data)
    );

    splitter #(
        .CHANNELS (CHANNELS)
    ) u_splitter (
        .clk     (core_clk),
        .rst     (core_rst),
        .scan_en (scan_en),
        .tick    (tick),
        .s_valid (s_valid),
        .s_data  (s_data),
        .p_valid (p_valid),
        .p_data  (p_data),
        .c_valid (c_valid),
        .c_data  (c_data)
    );

    // ----------------------------------------------------------------
    // Hypothesis streams
    // ----------------------------------------------------------------

    wire [6:0]   stream_valid;
    wire [559:0] stream_data;

    generate
        if (CHANNELS == 4) begin : g_streams_quad
            assign stream_valid = {s_valid, p_valid, c_valid};
            assign stream_data  = {s_data, p_data, c_data};
        end else begin : g_streams_pair
            assign stream_valid = {4'b0000, s_valid, c_valid[1:0]};
            assign stream_data  = {320'd0, s_data, c_data[159:0]};
        end
    endgenerate

    // ----------------------------------------------------------------
    // Banks, lag memories and estimators
    // ----------------------------------------------------------------

    wire         commit_q;
    wire         mask_q;
    wire         estimator_clear = commit_q | mask_q;
    wire [90:0]  thresh;

    wire [6:0]   bank_ev;
    wire [6:0]   bank_ga_hit;
    wire [20:0]  bank_ga_lane;
    wire [90:0]  bank_ga_metric;
    wire [181:0] bank_ga_value;
    wire [6:0]   bank_gb_hit;
    wire [20:0]  bank_gb_lane;
    wire [6:0]   bank_det;
    wire [132:0] est_re;
    wire [132:0] est_im;

    genvar h;
    generate
        for (h = 0; h < 7; h = h + 1) begin : g_hyp
            if (h < HYPOTHESES) begin : g_used
                localparam LOG2N = (CHANNELS == 4) ? ((h < 4) ? 7 : (h < 6) ? 8 : 9)
                                                   : ((h < 2) ? 7 : 8);

                wire        pair_valid;
                wire [79:0] cur_data;
                wire [79:0] lag_data;

                golay_bank #(
                    .LOG2N (LOG2N)
                ) u_bank (
                    .clk       (core_clk),
                    .rst       (core_rst),
                    .scan_en   (scan_en),
                    .commit    (commit_q),
                    .mask      (mask_q),
                    .thresh    (thresh[h*13 +: 13]),
                    .in_valid  (stream_valid[h]),
                    .in_data   (stream_data[h*80 +: 80]),
                    .ev        (bank_ev[h]),
                    .ga_hit    (bank_ga_hit[h]),
                    .ga_lane   (bank_ga_lane[h*3 +: 3]),
                    .ga_metric (bank_ga_metric[h*13 +: 13]),
                    .ga_value  (bank_ga_value[h*26 +: 26]),
                    .gb_hit    (bank_gb_hit[h]),
                    .gb_lane   (bank_gb_lane[h*3 +: 3]),
                    .det       (bank_det[h])
                );

                lag_memory #(
                    .LOG2N    (LOG2N),
                    .CHANNELS (CHANNELS)
                ) u_lag (
                    .clk        (core_clk),
                    .rst        (core_rst),
                    .commit     (commit_q),
                    .tick       (tick),
                    .in_valid   (stream_valid[h]),
                    .in_data    (stream_data[h*80 +: 80]),
                    .pair_valid (pair_valid),
                    .cur_data   (cur_data),
                    .lag_data   (lag_data)
                );

                freq_estimator u_estimator (
                    .clk        (core_clk),
                    .rst        (core_rst),
                    .clear      (estimator_clear),
                    .tick       (tick),
                    .pair_valid (pair_valid),
                    .cur_data   (cur_data),
                    .lag_data   (lag_data),
                    .est_re     (est_re[h*19 +: 19]),
                    .est_im     (est_im[h*19 +: 19])
                );
            end else begin : g_unused
                assign bank_ev[h]                 = 1'b0;
                assign bank_ga_hit[h]             = 1'b0;
                assign bank_ga_lane[h*3 +: 3]     = 3'd0;
                assign bank_ga_metric[h*13 +: 13] = 13'd0;
                assign bank_ga_value[h*26 +: 26]  = 26'd0;
                assign bank_gb_hit[h]             = 1'b0;
                assign bank_gb_lane[h*3 +: 3]     = 3'd0;
                assign bank_det[h]                = 1'b0;
                assign est_re[h*19 +: 19]         = 19'd0;
                assign est_im[h*19 +: 19]         = 19'd0;
            end
        end
    endgenerate

    assign dm_det = bank_det[HYPOTHESES-1:0];

    // ----------------------------------------------------------------
    // Arbiter and derotator
    // ----------------------------------------------------------------

    wire [2:0]  qual;
    wire [15:0] track;
    wire        cfg_loaded;
    wire        cmd_arm;
    wire        cmd_stop;
    wire        run_q;
    wire [2:0]  winner;
    wire [23:0] freq;
    wire [1:0]  state;
    wire [1:0]  mode;
    wire [12:0] peak;

    mode_arbiter #(
        .CHANNELS (CHANNELS)
    ) u_arbiter (
        .clk         (core_clk),
        .rst         (core_rst),
        .tick        (tick),
        .ev          (bank_ev),
        .ga_hit      (bank_ga_hit),
        .ga_lane     (bank_ga_lane),
        .ga_metric   (bank_ga_metric),
        .ga_value    (bank_ga_value),
        .gb_hit      (bank_gb_hit),
        .gb_lane     (bank_gb_lane),
        .est_re      (est_re),
        .est_im      (est_im),
        .qual        (qual),
        .track       (track),
        .cfg_loaded  (cfg_loaded),
        .cmd_arm     (cmd_arm),
        .cmd_stop    (cmd_stop),
        .commit_q    (commit_q),
        .mask_q      (mask_q),
        .run_q       (run_q),
        .winner      (winner),
        .freq        (freq),
        .state       (state),
        .mode        (mode),
        .peak        (peak),
        .desc_valid  (dm_desc_valid),
        .desc_mode   (dm_desc_mode),
        .desc_hyp    (dm_desc_hyp),
        .desc_time   (dm_desc_time),
        .desc_freq   (dm_desc_freq)
    );

    derotator #(
        .CHANNELS (CHANNELS)
    ) u_derotator (
        .clk          (core_clk),
        .rst          (core_rst),
        .run          (run_q),
        .winner       (winner),
        .freq         (freq),
        .stream_valid (stream_valid),
        .stream_data  (stream_data),
        .out_valid    (dm_valid),
        .out_data     (dm_data)
    );

    // ----------------------------------------------------------------
    // Configuration ring and crossings
    // ----------------------------------------------------------------

    wire         cfg_req;
    wire [111:0] cfg_data;
    wire         cfg_ack;
    wire         stat_req;
    wire [20:0]  stat_data;
    wire         stat_ack;
    wire         core_up;
    wire         seen_down;

    core_config u_core_config (
        .clk             (core_clk),
        .rst             (core_rst),
        .cfg_req_async   (cfg_req),
        .cfg_data        (cfg_data),
        .cfg_ack         (cfg_ack),
        .stat_req        (stat_req),
        .stat_data       (stat_data),
        .stat_ack_async  (stat_ack),
        .core_up         (core_up),
        .seen_down_async (seen_down),
        .state           (state),
        .winner          (winner),
        .mode            (mode),
        .peak            (peak),
        .qual            (qual),
        .track           (track),
        .thresh          (thresh),
        .cmd_arm         (cmd_arm),
        .cmd_stop        (cmd_stop),
        .cfg_loaded      (cfg_loaded)
    );

    ring_node u_ring_node (
        .clk            (ring_clk),
        .rst            (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cfg_req        (cfg_req),
        .cfg_data       (cfg_data),
        .cfg_ack_async  (cfg_ack),
        .stat_req_async (stat_req),
        .stat_data      (stat_data),
        .stat_ack       (stat_ack),
        .core_up_async  (core_up),
        .seen_down      (seen_down)
    );

    // ----------------------------------------------------------------
    // Scan
    // ----------------------------------------------------------------

    // Chains are stitched after placement; the RTL only reserves the ports.
    assign scan_out = 33'd0;

endmodule
