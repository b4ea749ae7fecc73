// ====================================================================
// mode_arbiter.v
// Peak qualification, mode decision, frequency word, commit
// ====================================================================

module mode_arbiter #(
    parameter CHANNELS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [17:0]  tick,
    input  wire [6:0]   ev,
    input  wire [6:0]   ga_hit,
    input  wire [20:0]  ga_lane,
    input  wire [90:0]  ga_metric,
    input  wire [181:0] ga_value,
    input  wire [6:0]   gb_hit,
    input  wire [20:0]  gb_lane,
    input  wire [132:0] est_re,
    input  wire [132:0] est_im,
    input  wire [2:0]   qual,
    input  wire [15:0]  track,
    input  wire         cfg_loaded,
    input  wire         cmd_arm,
    input  wire         cmd_stop,
    output reg          commit_q,
    output reg          mask_q,
    output reg          run_q,
    output reg  [2:0]   winner,
    output wire [23:0]  freq,
    output reg  [1:0]   state,
    output reg  [1:0]   mode,
    output reg  [12:0]  peak,
    output reg          desc_valid,
    output reg  [1:0]   desc_mode,
    output reg  [2:0]   desc_hyp,
    output reg  [15:0]  desc_time,
    output reg  [23:0]  desc_freq
);

    localparam integer HYPS = 2 * CHANNELS - 1;

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] SEARCH   = 2'd1;
    localparam [1:0] SELECTED = 2'd2;
    localparam [1:0] TRACK    = 2'd3;

    // ----------------------------------------------------------------
    // Hypothesis map
    // ----------------------------------------------------------------

    // Class 0 is a single channel, 1 a bonded pair, 2 the bonded quad.
    // At CHANNELS = 2 the full-rate stream S is hypothesis 2, class 1.
    function automatic [1:0] hyp_class;
        input integer h;
        begin
            if (CHANNELS == 2) begin
                hyp_class = (h == 2) ? 2'd1 : 2'd0;
            end else begin
                hyp_class = (h == 6) ? 2'd2 : (h >= 4) ? 2'd1 : 2'd0;
            end
        end
    endfunction

    function automatic [3:0] class_log2n;
        input [1:0] class_index;
        begin
            class_log2n = 4'd7 + {2'b00, class_index};
        end
    endfunction

    // Cycles per word, as a power of two
    function automatic [1:0] class_word_shift;
        input [1:0] class_index;
        begin
            if (CHANNELS == 2) begin
                class_word_shift = (class_index == 2'd0) ? 2'd2 : 2'd1;
            end else begin
                class_word_shift = 2'd2 - class_index;
            end
        end
    endfunction

    // Arrival cycle of word 0 at the bank
    function automatic [17:0] class_arrival;
        input [1:0] class_index;
        begin
            if (CHANNELS == 2) begin
                class_arrival = (class_index == 2'd0) ? 18'd5 : 18'd0;
            end else begin
                class_arrival = (class_index == 2'd0) ? 18'd9 :
                                (class_index == 2'd1) ? 18'd4 : 18'd0;
            end
        end
    endfunction

    // Bank event register after the derotator input, 8 or 9 cycles
    // after arrival against 4
    function automatic [17:0] class_event_lag;
        input [1:0] class_index;
        begin
            class_event_lag = (class_log2n(class_index) == 4'd9) ? 18'd5 : 18'd4;
        end
    endfunction

    function automatic [15:0] class_length_less_one;
        input [1:0] class_index;
        begin
            class_length_less_one = (16'd1 << class_log2n(class_index)) - 16'd1;
        end
    endfunction

    // ----------------------------------------------------------------
    // Commands and state events
    // ----------------------------------------------------------------

    reg  [9:0]  loss_count_q;
    reg         loss_half_q;
    reg  [19:0] track_left_q;
    reg         track_on_q;
    reg         inverted_q;
    reg  [6:0]  mask_count_q;

    wire [6:0]  accept;
    wire [6:0]  periodic;
    wire [6:0]  early;
    wire [6:0]  late;
    wire [6:0]  qualified;

    reg  winner_accept;
    reg  winner_periodic;
    reg  winner_early;
    reg  winner_late;
    reg  winner_gb;
    wire value_turned;
    wire inverted;

    wire track_end  = (state == TRACK) && track_on_q && (track_left_q == 20'd1);
    wire stop       = cmd_stop;
    wire arm        = cfg_loaded && (cmd_arm || track_end) && !stop;
    wire block      = arm || stop;
    wire select     = (state == SEARCH) && (qualified != 7'd0) && !block;
    wire decision   = (state == SELECTED) && inverted && winner_gb && !block;
    // The loss counter is 11 bits: loss_half_q is its top bit, set when
    // the low ten bits pass 1,023 and cleared with them. In SELECTED the
    // count never passes 2,047, since in that cycle the winner is either
    // kept by a peak (the count clears) or left, so the bit needs no
    // carry out.
    wire loss       = (state == SELECTED) && loss_half_q && (loss_count_q == 10'd1023)
                      && !winner_accept && !block;
    wire abort      = block || loss;

    // ----------------------------------------------------------------
    // Peak trackers
    // ----------------------------------------------------------------

    // The trackers are read in SEARCH and SELECTED only. A stop or a
    // decision clears them one cycle later, from the IDLE or TRACK state,
    // to keep the inversion sum out of their clear.
    wire trackers_clear = arm || loss || (state == IDLE) || (state == TRACK);

    wire [90:0]  metric_all;
    wire [181:0] value_all;
    wire [2:0]   qual_least = (qual == 3'd0) ? 3'd1 : qual;

    genvar h;
    generate
        for (h = 0; h < 7; h = h + 1) begin : hyp
            if (h < HYPS) begin : used
                wire [2:0] run;

                peak_tracker #(
                    .LOG2N (class_log2n(hyp_class(h)))
                ) u_tracker (
                    .clk       (clk),
                    .rst       (rst),
                    .clear     (trackers_clear),
                    .ev        (ev[h]),
                    .ga_hit    (ga_hit[h]),
                    .ga_lane   (ga_lane[h*3 +: 3]),
                    .ga_metric (ga_metric[h*13 +: 13]),
                    .ga_value  (ga_value[h*26 +: 26]),
                    .accept    (accept[h]),
                    .periodic  (periodic[h]),
                    .early     (early[h]),
                    .late      (late[h]),
                    .run       (run),
                    .metric    (metric_all[h*13 +: 13]),
                    .value     (value_all[h*26 +: 26])
                );

                assign qualified[h] = (run >= qual_least);
            end else begin : unused
                assign accept[h]              = 1'b0;
                assign periodic[h]            = 1'b0;
                assign early[h]               = 1'b0;
                assign late[h]                = 1'b0;
                assign qualified[h]           = 1'b0;
                assign metric_all[h*13 +: 13] = 13'd0;
                assign value_all[h*26 +: 26]  = 26'd0;
            end
        end
    endgenerate

    // ----------------------------------------------------------------
    // Winner selection
    // ----------------------------------------------------------------

    // One tournament per class over {qualified, metric}, the left entry
    // winning ties so that the lowest index wins among equals. Class
    // membership is fixed, so each tree is only as deep as its class.
    reg [13:0] leaf_key  [0:7];
    reg [13:0] pair_key  [0:3];
    reg [2:0]  pair_hyp  [0:3];
    reg [13:0] half_key  [0:1];
    reg [2:0]  half_hyp  [0:1];
    reg [2:0]  class_best [0:2];
    reg [12:0] class_metric [0:2];
    reg [2:0]  class_any;
    reg [2:0]  best_hyp;
    reg [1:0]  best_class;
    reg [12:0] best_metric;
    integer    k;
    integer    c;

    always @(*) begin
        for (c = 0; c < 3; c = c + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                leaf_key[k] = 14'd0;
                if (k < HYPS && hyp_class(k) == c[1:0]) begin
                    leaf_key[k] = {qualified[k], metric_all[k*13 +: 13]};
                end
            end
            for (k = 0; k < 4; k = k + 1) begin
                if (leaf_key[2*k] >= leaf_key[2*k+1]) begin
                    pair_key[k] = leaf_key[2*k];
                    pair_hyp[k] = {k[1:0], 1'b0};
                end else begin
                    pair_key[k] = leaf_key[2*k+1];
                    pair_hyp[k] = {k[1:0], 1'b1};
                end
            end
            for (k = 0; k < 2; k = k + 1) begin
                if (pair_key[2*k] >= pair_key[2*k+1]) begin
                    half_key[k] = pair_key[2*k];
                    half_hyp[k] = pair_hyp[2*k];
                end else begin
                    half_key[k] = pair_key[2*k+1];
                    half_hyp[k] = pair_hyp[2*k+1];
                end
            end
            if (half_key[0] >= half_key[1]) begin
                class_best[c]   = half_hyp[0];
                class_metric[c] = half_key[0][12:0];
            end else begin
                class_best[c]   = half_hyp[1];
                class_metric[c] = half_key[1][12:0];
            end
            class_any[c] = half_key[0][13] | half_key[1][13];
        end

        if (class_any[2]) begin
            best_hyp    = class_best[2];
            best_class  = 2'd2;
            best_metric = class_metric[2];
        end else if (class_any[1]) begin
            best_hyp    = class_best[1];
            best_class  = 2'd1;
            best_metric = class_metric[1];
        end else begin
            best_hyp    = class_best[0];
            best_class  = 2'd0;
            best_metric = class_metric[0];
        end
    end

    // ----------------------------------------------------------------
    // Winner views
    // ----------------------------------------------------------------

    // A one-hot copy of the winner drives the event muxes, to keep the
    // decoder out of the paths into the sign inversion multipliers.
    reg [6:0] winner_hot_q;

    reg [2:0]  winner_gb_lane;
    reg [25:0] winner_new_value;
    reg [25:0] winner_old_value;

    always @(*) begin
        winner_gb_lane   = 3'd0;
        winner_gb        = 1'b0;
        winner_accept    = 1'b0;
        winner_periodic  = 1'b0;
        winner_early     = 1'b0;
        winner_late      = 1'b0;
        winner_new_value = 26'd0;
        winner_old_value = 26'd0;
        for (k = 0; k < HYPS; k = k + 1) begin
            if (winner_hot_q[k]) begin
                winner_gb_lane   = winner_gb_lane | gb_lane[k*3 +: 3];
                winner_gb        = winner_gb | (ev[k] & gb_hit[k]);
                winner_accept    = winner_accept | accept[k];
                winner_periodic  = winner_periodic | periodic[k];
                winner_early     = winner_early | early[k];
                winner_late      = winner_late | late[k];
                winner_new_value = winner_new_value | ga_value[k*26 +: 26];
                winner_old_value = winner_old_value | value_all[k*26 +: 26];
            end
        end
    end

    // ----------------------------------------------------------------
    // Sign inversion
    // ----------------------------------------------------------------

    // The bank turns sample n by (-j)^n, so a periodic peak that lands
    // at distance N + e, one sample off the period, is turned by (-j)^e
    // against the peak before it. The test is therefore made on
    // Re(v * conj(value) * j^e): Re of the product for e = 0, -Im for
    // e = +1 and Im for e = -1.
    //
    // Both parts of the product are split over two cycles. The new
    // value is cut into a signed upper part and two unsigned lower
    // parts, and the twelve short products of a periodic winner peak
    // are registered with e. Their sums are read combinationally in the
    // next cycle, so a Gb hit in the word right after the inversion is
    // still a decision.
    wire signed [12:0] old_re = winner_old_value[12:0];
    wire signed [12:0] old_im = winner_old_value[25:13];

    wire signed [3:0]  new_re_high = winner_new_value[12:9];
    wire signed [5:0]  new_re_mid  = {1'b0, winner_new_value[8:4]};
    wire signed [4:0]  new_re_low  = {1'b0, winner_new_value[3:0]};
    wire signed [3:0]  new_im_high = winner_new_value[25:22];
    wire signed [5:0]  new_im_mid  = {1'b0, winner_new_value[21:17]};
    wire signed [4:0]  new_im_low  = {1'b0, winner_new_value[16:13]};

    reg         turn_check_q;
    reg         peak_early_q;
    reg         peak_late_q;
    reg  [16:0] part_re_high_q;
    reg  [17:0] part_re_mid_q;
    reg  [16:0] part_re_low_q;
    reg  [16:0] part_im_high_q;
    reg  [17:0] part_im_mid_q;
    reg  [16:0] part_im_low_q;
    reg  [16:0] cross_re_high_q;
    reg  [17:0] cross_re_mid_q;
    reg  [16:0] cross_re_low_q;
    reg  [16:0] cross_im_high_q;
    reg  [17:0] cross_im_mid_q;
    reg  [16:0] cross_im_low_q;

    always @(posedge clk) begin
        if (rst) begin
            peak_early_q    <= 1'b0;
            peak_late_q     <= 1'b0;
            part_re_high_q  <= 17'd0;
            part_re_mid_q   <= 18'd0;
            part_re_low_q   <= 17'd0;
            part_im_high_q  <= 17'd0;
            part_im_mid_q   <= 18'd0;
            part_im_low_q   <= 17'd0;
            cross_re_high_q <= 17'd0;
            cross_re_mid_q  <= 18'd0;
            cross_re_low_q  <= 17'd0;
            cross_im_high_q <= 17'd0;
            cross_im_mid_q  <= 18'd0;
            cross_im_low_q  <= 17'd0;
        end else if (winner_periodic) begin
            peak_early_q    <= winner_early;
            peak_late_q     <= winner_late;
            part_re_high_q  <= new_re_high * old_re;
            part_re_mid_q   <= new_re_mid * old_re;
            part_re_low_q   <= new_re_low * old_re;
            part_im_high_q  <= new_im_high * old_im;
            part_im_mid_q   <= new_im_mid * old_im;
            part_im_low_q   <= new_im_low * old_im;
            cross_re_high_q <= new_re_high * old_im;
            cross_re_mid_q  <= new_re_mid * old_im;
            cross_re_low_q  <= new_re_low * old_im;
            cross_im_high_q <= new_im_high * old_re;
            cross_im_mid_q  <= new_im_mid * old_re;
            cross_im_low_q  <= new_im_low * old_re;
        end
    end

    // Re(v * conj(value)), Re(v) * Im(value) and Im(v) * Re(value)
    wire [26:0] value_dot = {{1{part_re_high_q[16]}}, part_re_high_q, 9'd0}
                          + {{1{part_im_high_q[16]}}, part_im_high_q, 9'd0}
                          + {{5{part_re_mid_q[17]}}, part_re_mid_q, 4'd0}
                          + {{5{part_im_mid_q[17]}}, part_im_mid_q, 4'd0}
                          + {{10{part_re_low_q[16]}}, part_re_low_q}
                          + {{10{part_im_low_q[16]}}, part_im_low_q};

    wire [26:0] cross_re = {{1{cross_re_high_q[16]}}, cross_re_high_q, 9'd0}
                         + {{5{cross_re_mid_q[17]}}, cross_re_mid_q, 4'd0}
                         + {{10{cross_re_low_q[16]}}, cross_re_low_q};

    wire [26:0] cross_im = {{1{cross_im_high_q[16]}}, cross_im_high_q, 9'd0}
                         + {{5{cross_im_mid_q[17]}}, cross_im_mid_q, 4'd0}
                         + {{10{cross_im_low_q[16]}}, cross_im_low_q};

    // Im(v * conj(value)) and its negation, each tested for < 0
    wire [26:0] value_cross         = cross_im - cross_re;
    wire [26:0] value_cross_negated = cross_re - cross_im;

    wire value_negative = peak_early_q ? value_cross[26] :
                          peak_late_q  ? value_cross_negated[26] :
                                         value_dot[26];

    assign value_turned = turn_check_q & value_negative;
    assign inverted     = inverted_q | value_turned;

    // ----------------------------------------------------------------
    // State, commit, mask and run
    // ----------------------------------------------------------------

    wire cordic_finish;

    always @(posedge clk) begin
        if (rst) begin
            state    <= IDLE;
            commit_q <= 1'b1;
            run_q    <= 1'b0;
        end else if (stop) begin
            state    <= IDLE;
            commit_q <= 1'b1;
            run_q    <= 1'b0;
        end else if (arm) begin
            state    <= SEARCH;
            commit_q <= 1'b0;
            run_q    <= 1'b0;
        end else if (decision) begin
            state    <= TRACK;
            commit_q <= 1'b1;
            run_q    <= run_q | cordic_finish;
        end else if (loss) begin
            state    <= SEARCH;
            run_q    <= 1'b0;
        end else begin
            if (select) begin
                state <= SELECTED;
            end
            if (cordic_finish) begin
                run_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            mask_q       <= 1'b0;
            mask_count_q <= 7'd0;
        end else if (arm) begin
            mask_q       <= 1'b1;
            mask_count_q <= 7'd0;
        end else if (mask_q) begin
            mask_q       <= (mask_count_q != 7'd127);
            mask_count_q <= mask_count_q + 7'd1;
        end
    end

    // Loss counter, cleared after a selection or a winner peak
    always @(posedge clk) begin
        if (rst || select || winner_accept) begin
            loss_count_q <= 10'd0;
        end else if (state == SELECTED) begin
            loss_count_q <= loss_count_q + 10'd1;
        end
    end

    // Top bit of the loss count: set as the low ten bits
    // pass 1,023, so that the loss comes when the count reads 2,047
    always @(posedge clk) begin
        if (rst || select || winner_accept) begin
            loss_half_q <= 1'b0;
        end else if ((state == SELECTED) && (loss_count_q == 10'd1023)) begin
            loss_half_q <= 1'b1;
        end
    end

    // Track length, latched at the decision, reaching 1 in the cycle
    // track * 16 after it
    always @(posedge clk) begin
        if (rst) begin
            track_left_q <= 20'd0;
            track_on_q   <= 1'b0;
        end else if (decision) begin
            track_left_q <= {track, 4'b0000};
            track_on_q   <= (track != 16'd0);
        end else if (state == TRACK && track_left_q != 20'd0) begin
            track_left_q <= track_left_q - 20'd1;
        end
    end

    always @(posedge clk) begin
        if (rst || abort || select || decision) begin
            turn_check_q <= 1'b0;
            inverted_q   <= 1'b0;
        end else begin
            turn_check_q <= (state == SELECTED) && winner_periodic;
            inverted_q   <= inverted;
        end
    end

    // ----------------------------------------------------------------
    // Winner registers and estimator sum
    // ----------------------------------------------------------------

    reg [132:0] est_re_q;
    reg [132:0] est_im_q;
    reg [59:0]  pair_re_q;
    reg [59:0]  pair_im_q;
    reg         sum_pending_q;
    reg         cordic_start_q;
    reg [21:0]  sum_re_q;
    reg [21:0]  sum_im_q;

    // Sums of consecutive single-channel or pair estimators, so that no
    // winner needs more than four terms in the next cycle
    reg [59:0] pair_re;
    reg [59:0] pair_im;

    always @(*) begin
        pair_re = 60'd0;
        pair_im = 60'd0;
        for (k = 0; 2 * k + 1 < HYPS; k = k + 1) begin
            pair_re[k*20 +: 20] = {est_re[(2*k)*19+18], est_re[(2*k)*19 +: 19]}
                                + {est_re[(2*k+1)*19+18], est_re[(2*k+1)*19 +: 19]};
            pair_im[k*20 +: 20] = {est_im[(2*k)*19+18], est_im[(2*k)*19 +: 19]}
                                + {est_im[(2*k+1)*19+18], est_im[(2*k+1)*19 +: 19]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            winner       <= 3'd0;
            winner_hot_q <= 7'd1;
            mode         <= 2'd0;
            peak         <= 13'd0;
            est_re_q     <= 133'd0;
            est_im_q     <= 133'd0;
            pair_re_q    <= 60'd0;
            pair_im_q    <= 60'd0;
        end else if (select) begin
            winner       <= best_hyp;
            winner_hot_q <= 7'd1 << best_hyp;
            mode         <= best_class;
            peak         <= best_metric;
            est_re_q     <= est_re;
            est_im_q     <= est_im;
            pair_re_q    <= pair_re;
            pair_im_q    <= pair_im;
        end
    end

    // Winner's own estimator, plus the pairs it covers: H4 and H2 at
    // two channels take pair 0, H5 pair 1, H6 all three.
    reg [21:0] own_re;
    reg [21:0] own_im;
    reg [21:0] cover_re;
    reg [21:0] cover_im;
    reg [21:0] quad_re;
    reg [21:0] quad_im;

    always @(*) begin
        own_re = 22'd0;
        own_im = 22'd0;
        for (k = 0; k < HYPS; k = k + 1) begin
            if (winner == k[2:0]) begin
                own_re = {{3{est_re_q[k*19+18]}}, est_re_q[k*19 +: 19]};
                own_im = {{3{est_im_q[k*19+18]}}, est_im_q[k*19 +: 19]};
            end
        end
        cover_re = 22'd0;
        cover_im = 22'd0;
        if (mode != 2'd0) begin
            if (CHANNELS == 4 && winner == 3'd5) begin
                cover_re = {{2{pair_re_q[39]}}, pair_re_q[39:20]};
                cover_im = {{2{pair_im_q[39]}}, pair_im_q[39:20]};
            end else begin
                cover_re = {{2{pair_re_q[19]}}, pair_re_q[19:0]};
                cover_im = {{2{pair_im_q[19]}}, pair_im_q[19:0]};
            end
        end
        quad_re = 22'd0;
        quad_im = 22'd0;
        if (mode == 2'd2) begin
            quad_re = {{2{pair_re_q[39]}}, pair_re_q[39:20]}
                    + {{2{pair_re_q[59]}}, pair_re_q[59:40]};
            quad_im = {{2{pair_im_q[39]}}, pair_im_q[39:20]}
                    + {{2{pair_im_q[59]}}, pair_im_q[59:40]};
        end
    end

    wire [21:0] sum_re = own_re + cover_re + quad_re;
    wire [21:0] sum_im = own_im + cover_im + quad_im;

    always @(posedge clk) begin
        if (rst || abort) begin
            sum_pending_q  <= 1'b0;
            cordic_start_q <= 1'b0;
        end else begin
            sum_pending_q  <= select;
            cordic_start_q <= sum_pending_q;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sum_re_q <= 22'd0;
            sum_im_q <= 22'd0;
        end else if (sum_pending_q) begin
            sum_re_q <= sum_re;
            sum_im_q <= sum_im;
        end
    end

    // ----------------------------------------------------------------
    // Angle and frequency word
    // ----------------------------------------------------------------

    wire [3:0] winner_log2n = class_log2n(mode);

    cordic_angle u_cordic (
        .clk     (clk),
        .rst     (rst),
        .start   (cordic_start_q),
        .abort   (abort),
        .log2n   (winner_log2n),
        .sum_re  (sum_re_q),
        .sum_im  (sum_im_q),
        .finish  (cordic_finish),
        .freq    (freq)
    );

    // ----------------------------------------------------------------
    // Output stream time
    // ----------------------------------------------------------------

    // Word timing of the winner's stream, from the arrival table and
    // the bank event delay
    wire [1:0]  word_shift      = class_word_shift(mode);
    wire [17:0] word_arrival    = class_arrival(mode);
    wire [17:0] event_lag       = class_event_lag(mode);
    wire [15:0] length_less_one = class_length_less_one(mode);

    // The first output word is the first winner word that reaches the
    // derotator, 4 cycles after its arrival, once run_q is set in the
    // cycle 22 after the selection. Its cycle is worked out in the
    // cycle after the selection, when the winner's class is registered.
    wire [17:0] run_tick   = tick + 18'd21;
    wire [17:0] run_phase  = word_arrival + 18'd4 - run_tick;
    reg  [17:0] first_wait;

    always @(*) begin
        case (word_shift)
            2'd0:    first_wait = 18'd0;
            2'd1:    first_wait = {17'd0, run_phase[0]};
            default: first_wait = {16'd0, run_phase[1:0]};
        endcase
    end

    reg [17:0] first_tick_q;
    reg [17:0] word_cycles_q;
    reg [15:0] word_delta;

    always @(posedge clk) begin
        if (rst) begin
            first_tick_q <= 18'd0;
        end else if (sum_pending_q) begin
            first_tick_q <= run_tick + first_wait;
        end
    end

    // Cycles between the first output word and the word of an event
    // in the next cycle
    always @(posedge clk) begin
        if (rst) begin
            word_cycles_q <= 18'd0;
        end else begin
            word_cycles_q <= tick + 18'd1 - first_tick_q - event_lag;
        end
    end

    always @(*) begin
        case (word_shift)
            2'd0:    word_delta = word_cycles_q[15:0];
            2'd1:    word_delta = word_cycles_q[16:1];
            default: word_delta = word_cycles_q[17:2];
        endcase
    end

    // ----------------------------------------------------------------
    // Descriptor
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            desc_valid <= 1'b0;
            desc_mode  <= 2'd0;
            desc_hyp   <= 3'd0;
            desc_time  <= 16'd0;
            desc_freq  <= 24'd0;
        end else begin
            desc_valid <= decision;
            if (decision) begin
                desc_mode <= mode;
                desc_hyp  <= winner;
                desc_time <= (word_delta << 2) + word_delta
                             + {13'd0, winner_gb_lane} - length_less_one;
                desc_freq <= freq;
            end
        end
    end

endmodule
