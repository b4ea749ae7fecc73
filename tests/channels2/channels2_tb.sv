// ====================================================================
// channels2_tb.sv
// Testbench of the two-channel block
// ====================================================================

`timescale 1ns / 1ps

module channels2_tb;

    // ================================================================
    // Constants
    // ================================================================

    localparam integer LENGTH     = 256;
    localparam integer BLOCKS     = 16;
    localparam integer STF_BLOCKS = 7;
    localparam integer AMPLITUDE  = 90;

    localparam [7:0] ADDR_STATUS = 8'h01;
    localparam [7:0] ADDR_QUAL   = 8'h02;
    localparam [7:0] ADDR_TRACK  = 8'h03;
    localparam [7:0] ADDR_PEAK   = 8'h04;
    localparam [7:0] ADDR_THRESH = 8'h10;

    localparam [3:0] OP_READ  = 4'd0;
    localparam [3:0] OP_WRITE = 4'd1;
    localparam [3:0] OP_ARM   = 4'd2;
    localparam [3:0] OP_STOP  = 4'd3;

    localparam [3:0] ST_DONE    = 4'd0;
    localparam [3:0] ST_REFUSED = 4'd1;
    localparam [3:0] ST_BAD     = 4'd2;

    // ================================================================
    // Design under test
    // ================================================================

    reg         core_clk;
    reg         core_rst_n;
    reg         afe_valid;
    reg  [79:0] afe_data;
    wire        dm_valid;
    wire [79:0] dm_data;
    wire        dm_desc_valid;
    wire [1:0]  dm_desc_mode;
    wire [2:0]  dm_desc_hyp;
    wire [15:0] dm_desc_time;
    wire [23:0] dm_desc_freq;
    wire [2:0]  dm_det;
    reg         ring_clk;
    reg         ring_rst_n;
    reg         ring_in_valid;
    reg  [15:0] ring_in_data;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;
    wire [32:0] scan_out;

    golay_sync #(
        .CHANNELS (2)
    ) dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .afe_valid      (afe_valid),
        .afe_data       (afe_data),
        .dm_valid       (dm_valid),
        .dm_data        (dm_data),
        .dm_desc_valid  (dm_desc_valid),
        .dm_desc_mode   (dm_desc_mode),
        .dm_desc_hyp    (dm_desc_hyp),
        .dm_desc_time   (dm_desc_time),
        .dm_desc_freq   (dm_desc_freq),
        .dm_det         (dm_det),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (33'd0),
        .scan_out       (scan_out)
    );

    // ================================================================
    // Clocks and tick
    // ================================================================

    initial begin
        core_clk = 1'b0;
        forever begin
            #0.355 core_clk = 1'b1;
            #0.355 core_clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        forever begin
            #5 ring_clk = 1'b1;
            #5 ring_clk = 1'b0;
        end
    end

    // The synchronized reset is released at the second core edge after
    // core_rst_n rises, and tick 0 is the cycle after that edge.
    integer core_cycle = 0;
    integer tick_base  = 1 << 30;

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    function automatic integer tick();
        return core_cycle - tick_base;
    endfunction

    // ================================================================
    // Golay pairs in the order sent
    // ================================================================

    // IEEE 802.11ad-2012, section 21.11, sends the recursion's A and B
    // read backwards, Ga(n) = A(N - 1 - n), and its table of Ga128
    // starts +1 +1 -1 -1 -1 -1 -1 -1 -1 +1. Length 256 adds one stage.
    integer golay_a [0:LENGTH-1];
    integer golay_b [0:LENGTH-1];
    integer short_a [0:127];
    integer short_b [0:127];
    integer ga128_table [0:9];

    function automatic void build_golay(input integer stages);
        integer delays  [0:7];
        integer weights [0:7];
        integer a       [0:LENGTH-1];
        integer b       [0:LENGTH-1];
        integer a_next  [0:LENGTH-1];
        integer b_next  [0:LENGTH-1];
        integer length;
        integer k;
        integer n;
        integer b_delayed;

        delays  = '{1, 8, 2, 4, 16, 32, 64, 128};
        weights = '{-1, -1, -1, -1, 1, -1, -1, -1};
        length  = 1 << stages;

        for (n = 0; n < LENGTH; n = n + 1) begin
            a[n] = (n == 0) ? 1 : 0;
            b[n] = (n == 0) ? 1 : 0;
        end

        for (k = 0; k < stages; k = k + 1) begin
            for (n = 0; n < length; n = n + 1) begin
                b_delayed = (n >= delays[k]) ? b[n - delays[k]] : 0;
                a_next[n] = weights[k] * a[n] + b_delayed;
                b_next[n] = weights[k] * a[n] - b_delayed;
            end
            for (n = 0; n < length; n = n + 1) begin
                a[n] = a_next[n];
                b[n] = b_next[n];
            end
        end

        for (n = 0; n < length; n = n + 1) begin
            if (stages == 8) begin
                golay_a[n] = a[length - 1 - n];
                golay_b[n] = b[length - 1 - n];
            end else begin
                short_a[n] = a[length - 1 - n];
                short_b[n] = b[length - 1 - n];
            end
        end
    endfunction

    // ================================================================
    // Packet
    // ================================================================

    // Training field of six Ga and one -Ga, then the channel estimation
    // field -Gb -Ga +Gb -Ga -Gb +Ga -Gb -Ga and a closing -Gb.
    integer block_sign [0:BLOCKS-1];
    integer block_is_b [0:BLOCKS-1];

    initial begin
        block_sign = '{1, 1, 1, 1, 1, 1, -1, -1, -1, 1, -1, -1, 1, -1, -1, -1};
        block_is_b = '{0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
        build_golay(8);
        build_golay(7);
        ga128_table = '{1, 1, -1, -1, -1, -1, -1, -1, -1, 1};
    end

    // The packet starts at lane 0 of S word first_word.
    integer phase;
    integer word_phase;
    integer first_word = 1 << 24;

    // H2 takes the packet on S, one chip a sample. For H0 and H1 each
    // chip of length 128 is held for two S samples and turned to the C0
    // band at -fs/4 by (-j)^n, or to the C1 band at +fs/4 by j^n, for S
    // sample n. Chip k of the packet is turned by j^k, as IEEE
    // 802.11ad-2012 sends it.
    integer packet_hyp    = 2;
    integer packet_blocks = BLOCKS;

    function automatic integer chip_value(input integer sample);
        integer offset;
        integer block;
        integer chip;
        offset = sample - 5 * first_word;
        if (offset < 0 || offset >= packet_blocks * LENGTH)
            return 0;
        block = offset / LENGTH;
        if (packet_hyp < 2)
            chip = (block_is_b[block] != 0) ? short_b[(offset % LENGTH) / 2] : short_a[(offset % LENGTH) / 2];
        else
            chip = (block_is_b[block] != 0) ? golay_b[offset % LENGTH] : golay_a[offset % LENGTH];
        return AMPLITUDE * block_sign[block] * chip;
    endfunction

    // (re + j im) j^turns
    function automatic integer turned_real(input integer re, input integer im, input integer turns);
        case (((turns % 4) + 4) % 4)
            0:       return re;
            1:       return -im;
            2:       return -re;
            default: return im;
        endcase
    endfunction

    function automatic integer turned_imag(input integer re, input integer im, input integer turns);
        case (((turns % 4) + 4) % 4)
            0:       return im;
            1:       return re;
            2:       return -im;
            default: return -re;
        endcase
    endfunction

    // quarter turns of the chip that S sample n carries
    function automatic integer chip_turn(input integer sample);
        return (sample - 5 * first_word) / ((packet_hyp < 2) ? 2 : 1);
    endfunction

    // S sample as sent, before the turn to its band. H2 takes its chips
    // as 40 + 40j, clear of the quantizer's steps, where a turn by a
    // quarter does not commute with the saturation.
    function automatic integer chip_real(input integer sample);
        integer value;
        value = chip_value(sample);
        if (packet_hyp == 2)
            return turned_real(value * 4 / 9, value * 4 / 9, chip_turn(sample));
        return turned_real(value, 0, chip_turn(sample));
    endfunction

    function automatic integer chip_imag(input integer sample);
        integer value;
        value = chip_value(sample);
        if (packet_hyp == 2)
            return turned_imag(value * 4 / 9, value * 4 / 9, chip_turn(sample));
        return turned_imag(value, 0, chip_turn(sample));
    endfunction

    function automatic integer sample_real(input integer sample);
        return turned_real(chip_real(sample), chip_imag(sample), (packet_hyp == 0) ? -sample : (packet_hyp == 1) ? sample : 0);
    endfunction

    function automatic integer sample_imag(input integer sample);
        return turned_imag(chip_real(sample), chip_imag(sample), (packet_hyp == 0) ? -sample : (packet_hyp == 1) ? sample : 0);
    endfunction

    function automatic [15:0] sample_word(input integer sample);
        integer i;
        integer q;
        i = sample_real(sample);
        q = sample_imag(sample);
        return {q[7:0], i[7:0]};
    endfunction

    // ================================================================
    // Metric without rotation
    // ================================================================

    // The third Ga block brings the run to QUAL and its metric to PEAK.
    // The reference is its metric in release 2.0 terms on the block
    // without rotation: bank sample j of chip k turned back by (-j)^k at
    // full precision, then saturated and correlated at the block's last
    // sample. The bank turns sample n by (-j)^n instead, a constant
    // quarter m away. Away from the quantizer's steps (multiples of 16
    // within +-48) a quarter turn commutes with the saturation, so the
    // bank's correlation differs only by (j^m - 1)(1 + j) / 2 times the
    // sum of the block's chips, which moves |Re| + |Im| by at most twice
    // |sum Ga|: 0 for Ga128 and 32 for Ga256. Each component on a step
    // may move one more. H0 and H1 take S through one half-band stage,
    // and a C sample k stands at S sample 2k - 5.
    localparam integer STREAM_SAMPLES = 1024;

    integer halfband_taps [0:10];
    integer bank_real [0:STREAM_SAMPLES-1];
    integer bank_imag [0:STREAM_SAMPLES-1];

    initial halfband_taps = '{3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3};

    function automatic integer clip3(input integer value);
        integer shifted;
        shifted = value >>> 4;
        return (shifted > 3) ? 3 : (shifted < -4) ? -4 : shifted;
    endfunction

    function automatic integer saturate8(input integer value);
        return (value > 127) ? 127 : (value < -128) ? -128 : value;
    endfunction

    // Bank samples from stream index base on, base a multiple of 4
    task automatic bank_stream(input integer h, input integer base);
        integer m;
        integer t;
        integer n;
        integer sum_real;
        integer sum_imag;
        for (m = 0; m < STREAM_SAMPLES; m = m + 1) begin
            if (h == 2) begin
                bank_real[m] = sample_real(base + m);
                bank_imag[m] = sample_imag(base + m);
            end else begin
                sum_real = 0;
                sum_imag = 0;
                for (t = 0; t <= 10; t = t + 1) begin
                    n = 2 * (base + m) - t;
                    sum_real = sum_real + halfband_taps[t] *
                               turned_real(sample_real(n), sample_imag(n), (h == 0) ? n : -n);
                    sum_imag = sum_imag + halfband_taps[t] *
                               turned_imag(sample_real(n), sample_imag(n), (h == 0) ? n : -n);
                end
                bank_real[m] = saturate8((sum_real + 256) >>> 9);
                bank_imag[m] = saturate8((sum_imag + 256) >>> 9);
            end
        end
    endtask

    task automatic unrotated_metric(input integer h, input integer block, output integer metric,
                                    output integer tolerance, output integer removed);
        integer length;
        integer last;
        integer base;
        integer c;
        integer j;
        integer re;
        integer im;
        integer chip_sum;
        integer steps;
        integer sum_real;
        integer sum_imag;
        integer bank_sum_real;
        integer bank_sum_imag;
        integer chip;
        length = (h == 2) ? 256 : 128;
        last = 5 * first_word + LENGTH * (block + 1) - 1;
        if (h < 2)
            last = (last + 5) / 2;
        base = 4 * ((last - length - 16) / 4);
        bank_stream(h, base);
        sum_real = 0;
        sum_imag = 0;
        bank_sum_real = 0;
        bank_sum_imag = 0;
        chip_sum = 0;
        steps = 0;
        for (c = 0; c < length; c = c + 1) begin
            j    = last - (length - 1) + c;
            re   = bank_real[j - base];
            im   = bank_imag[j - base];
            chip = (h == 2) ? golay_a[c] : short_a[c];
            chip_sum = chip_sum + chip;
            if (re % 16 == 0 && re >= -48 && re <= 48)
                steps = steps + 1;
            if (im % 16 == 0 && im >= -48 && im <= 48)
                steps = steps + 1;
            sum_real = sum_real + chip * clip3(turned_real(re, im, -(block * length + c)));
            sum_imag = sum_imag + chip * clip3(turned_imag(re, im, -(block * length + c)));
            bank_sum_real = bank_sum_real + chip * clip3(turned_real(re, im, -j));
            bank_sum_imag = bank_sum_imag + chip * clip3(turned_imag(re, im, -j));
        end
        metric    = ((sum_real < 0) ? -sum_real : sum_real) + ((sum_imag < 0) ? -sum_imag : sum_imag);
        removed   = ((bank_sum_real < 0) ? -bank_sum_real : bank_sum_real) +
                    ((bank_sum_imag < 0) ? -bank_sum_imag : bank_sum_imag);
        tolerance = 2 * ((chip_sum < 0) ? -chip_sum : chip_sum) + steps;
    endtask

    // PEAK of the winner against the reference
    task automatic check_unrotated(input integer h, input [15:0] peak);
        integer reference;
        integer tolerance;
        integer removed;
        integer deviation;
        unrotated_metric(h, 2, reference, tolerance, removed);
        deviation = integer'(peak[12:0]) - reference;
        $display("H%0d PEAK metric %0d, %0d for the block without rotation (allowed +-%0d), %0d by the turn ahead of the saturation",
                 h, peak[12:0], reference, tolerance, removed);
        if (peak[15:13] === h[2:0] && (deviation > tolerance || deviation < -tolerance))
            fail($sformatf("H%0d PEAK metric %0d on the rotated preamble, the block without rotation gives %0d in release 2.0 terms, allowed +-%0d",
                           h, peak[12:0], reference, tolerance));
    endtask

    // ================================================================
    // Preamble with band-limited chips
    // ================================================================

    // Each chip of the burst is an impulse at its own instant, and the
    // S samples carry it through a windowed sinc. The pulse stands for
    // the transmitter's band-limiting filter, whose sinc is zero at
    // every other chip instant and is cut to PULSE_SPAN chips each side
    // by a raised-cosine window of weight PULSE_WINDOW (0.5 is Hann).
    localparam integer PULSE_SPAN   = 6;
    localparam real    PULSE_WINDOW = 0.5;
    localparam real    PI           = 3.141592653589793;

    // Eight Ga blocks and one -Ga, then -Gb -Ga +Gb -Ga of the channel
    // estimation field, chip k turned by j^k. The carrier offset is in
    // turns per S sample.
    localparam integer SHAPED_BLOCKS    = 13;
    localparam integer SHAPED_SAMPLES   = 4096;
    localparam real    SHAPED_AMPLITUDE = 62.0;
    localparam real    SHAPED_OFFSET    = 4.0e-5;
    localparam [31:0]  NOISE_SEED       = 32'h2545_F491;

    integer    shaped_sign [0:SHAPED_BLOCKS-1];
    bit        shaped_gb   [0:SHAPED_BLOCKS-1];
    integer    shaped_real [0:SHAPED_SAMPLES-1];
    integer    shaped_imag [0:SHAPED_SAMPLES-1];
    bit        shaped_on    = 1'b0;
    integer    shaped_first = 0;
    integer    shaped_count = 0;
    reg [31:0] noise_state  = NOISE_SEED;

    initial begin
        shaped_sign = '{1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, 1, -1};
        shaped_gb   = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0};
    end

    // u in chips from the chip's instant
    function automatic real chip_pulse(input real u);
        real x;
        if (u == 0.0)
            return 1.0;
        x = PI * u;
        return $sin(x) / x * (PULSE_WINDOW + (1.0 - PULSE_WINDOW) * $cos(PI * u / PULSE_SPAN));
    endfunction

    // Uniform in [-1, 1). Three draws add up to 1 LSB rms.
    function automatic real noise_draw();
        noise_state = noise_state * 32'd1664525 + 32'd1013904223;
        return real'(noise_state[31:8]) / 8388608.0 - 1.0;
    endfunction

    // S samples of the burst on hypothesis h, with chip 0 at S position
    // chip_x2 / 2 and the carrier's phase there in turns. H0 and H1
    // send a chip of length 128 every two S samples, in the C0 band at
    // -fs/4 or the C1 band at +fs/4, and H2 a chip of length 256 every
    // sample. The band is reached by the turn e^(j pi band_step n / 4)
    // of S sample n.
    task automatic shaped_burst(input integer h, input integer chip_x2, input real carrier);
        integer hold;
        integer length;
        integer band_step;
        integer chips;
        integer last;
        integer n;
        integer k;
        integer centre;
        integer block;
        integer chip;
        integer i;
        integer q;
        real    u;
        real    w;
        real    re;
        real    im;
        real    turns;
        real    rotate_cos;
        real    rotate_sin;
        real    noise_real;
        real    noise_imag;
        hold      = (h < 2) ? 2 : 1;
        length    = (h < 2) ? 128 : 256;
        band_step = (h == 0) ? -2 : (h == 1) ? 2 : 0;
        chips     = SHAPED_BLOCKS * length;
        shaped_first = (chip_x2 - 2 * PULSE_SPAN * hold) / 2;
        last         = (chip_x2 + 2 * (chips - 1) * hold + 2 * PULSE_SPAN * hold + 1) / 2;
        shaped_count = last - shaped_first + 1;
        noise_state  = NOISE_SEED;
        for (n = shaped_first; n <= last; n = n + 1) begin
            re = 0.0;
            im = 0.0;
            centre = (2 * n - chip_x2) / (2 * hold);
            for (k = centre - PULSE_SPAN - 1; k <= centre + PULSE_SPAN + 1; k = k + 1) begin
                u = real'(2 * n - chip_x2 - 2 * k * hold) / (2.0 * hold);
                if (k >= 0 && k < chips && u > -PULSE_SPAN && u < PULSE_SPAN) begin
                    w     = chip_pulse(u);
                    block = k / length;
                    if (h < 2)
                        chip = shaped_sign[block] * (shaped_gb[block] ? short_b[k % length] : short_a[k % length]);
                    else
                        chip = shaped_sign[block] * (shaped_gb[block] ? golay_b[k % length] : golay_a[k % length]);
                    case (k % 4)
                        0:       re = re + chip * w;
                        1:       im = im + chip * w;
                        2:       re = re - chip * w;
                        default: im = im - chip * w;
                    endcase
                end
            end

            // band of h, carrier offset and noise
            turns      = real'(((band_step * n) % 8 + 8) % 8) / 8.0 + carrier + SHAPED_OFFSET * (n - chip_x2 / 2);
            rotate_cos = $cos(2.0 * PI * turns);
            rotate_sin = $sin(2.0 * PI * turns);
            noise_real = noise_draw();
            noise_real = noise_real + noise_draw();
            noise_real = noise_real + noise_draw();
            noise_imag = noise_draw();
            noise_imag = noise_imag + noise_draw();
            noise_imag = noise_imag + noise_draw();
            i = $rtoi($floor(SHAPED_AMPLITUDE * (re * rotate_cos - im * rotate_sin) + noise_real + 0.5));
            q = $rtoi($floor(SHAPED_AMPLITUDE * (re * rotate_sin + im * rotate_cos) + noise_imag + 0.5));
            shaped_real[n - shaped_first] = saturate8(i);
            shaped_imag[n - shaped_first] = saturate8(q);
        end
    endtask

    function automatic [15:0] shaped_sample(input integer sample);
        integer    x;
        reg [7:0]  i;
        reg [7:0]  q;
        x = sample - shaped_first;
        if (x < 0 || x >= shaped_count)
            return 16'd0;
        i = 8'(shaped_real[x]);
        q = 8'(shaped_imag[x]);
        return {q, i};
    endfunction

    // Random samples of 20 to 40 on every lane, for the commit phase
    bit        random_on = 1'b0;
    reg [31:0] random_state = 32'hC0FF_EE11;

    function automatic [15:0] random_sample();
        integer i;
        integer q;
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        i = 20 + integer'(random_state[20:16]) % 21;
        q = 20 + integer'(random_state[28:24]) % 21;
        if (random_state[30])
            i = -i;
        if (random_state[31])
            q = -q;
        return {q[7:0], i[7:0]};
    endfunction

    // The AFE drives S word w in tick 2w - 2 (phase 0) or 2w - 1 (phases 1
    // and 2), and changing data with the valid low in between. Phase 2
    // also sends a valid decoy word in tick 2w - 2, which must be replaced.
    reg [31:0] noise = 32'h1234_5678;

    always @(negedge core_clk) begin : afe_driver
        integer t;
        integer word;
        integer lane;
        t = tick();
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        if (t >= 0 && (t % 2) == word_phase) begin
            word = (t + 2 - word_phase) / 2;
            afe_valid = 1'b1;
            for (lane = 0; lane < 5; lane = lane + 1)
                afe_data[16*lane +: 16] = random_on ? random_sample() :
                                          shaped_on ? shaped_sample(5 * word + lane) : sample_word(5 * word + lane);
        end else begin
            afe_valid = t >= 0 && phase == 2;
            afe_data  = {noise[15:0], noise, noise};
        end
    end

    // ================================================================
    // Ring requests
    // ================================================================

    reg [15:0] ring_words [$];

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1)
            ring_words.push_back(ring_out_data);
    end

    task automatic ring_request(input [3:0] op, input [7:0] addr, input [15:0] data,
                                output [3:0] status, output [15:0] value);
        integer wait_cycles;
        ring_words.delete();
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, 3'd0, op, addr};
        @(negedge ring_clk);
        ring_in_data  = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'd0;
        wait_cycles = 0;
        while (ring_words.size() < 2 && wait_cycles < 8) begin
            @(negedge ring_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (ring_words.size() < 2 || ring_words[0][15] !== 1'b1 || ring_words[0][7:0] !== addr) begin
            fail($sformatf("no response to request op %0d address %02h", op, addr));
            status = 4'hF;
            value  = 16'hxxxx;
        end else begin
            status = ring_words[0][11:8];
            value  = ring_words[1];
        end
    endtask

    // Writes and the arm are refused until the core's copy is loaded.
    task automatic ring_command(input [3:0] op, input [7:0] addr, input [15:0] data);
        reg [3:0]  status;
        reg [15:0] value;
        integer    tries;
        tries  = 0;
        status = ST_REFUSED;
        while (status == ST_REFUSED && tries < 50) begin
            ring_request(op, addr, data, status, value);
            tries = tries + 1;
        end
        if (status !== ST_DONE)
            fail($sformatf("request op %0d address %02h ended with status %0d", op, addr, status));
    endtask

    task automatic wait_core_ready();
        reg [3:0]  status;
        reg [15:0] value;
        integer    tries;
        tries = 0;
        value = 16'd0;
        while (!(value[7] === 1'b1 && value[8] === 1'b0) && tries < 50) begin
            ring_request(OP_READ, ADDR_STATUS, 16'd0, status, value);
            tries = tries + 1;
        end
        if (tries >= 50)
            fail("core never reported ready");
    endtask

    // PEAK and STATUS, settled, with the winner fields agreeing
    task automatic expect_peak(input [15:0] expected, input string when);
        reg [3:0]  status;
        reg [15:0] peak;
        reg [15:0] state;
        ring_request(OP_READ, ADDR_PEAK, 16'd0, status, peak);
        if (status !== ST_DONE || peak !== expected)
            fail($sformatf("PEAK read %0s gave status %0d value %04h, expected %04h", when, status, peak, expected));
        ring_request(OP_READ, ADDR_STATUS, 16'd0, status, state);
        if (state[4:2] !== peak[15:13] || state[6:5] !== ((peak[15:13] == 3'd2) ? 2'd1 : 2'd0))
            fail($sformatf("STATUS %04h with PEAK %04h %0s", state, peak, when));
    endtask

    // ================================================================
    // Checks
    // ================================================================

    integer failures = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 100)
            $display("ERROR tick %0d: %0s", tick(), message);
    endtask

    function automatic integer signed8(input [7:0] value);
        return {{24{value[7]}}, value};
    endfunction

    // Descriptor and detection records
    integer    desc_count = 0;
    integer    desc_tick  = -1;
    reg [1:0]  desc_mode;
    reg [2:0]  desc_hyp;
    reg [15:0] desc_time;
    reg [23:0] desc_freq;

    // Detection flags
    integer det_ticks [0:63];
    integer det_count = 0;

    bit     monitor_on = 1'b1;
    integer flag_bank  = 2;

    always @(negedge core_clk) begin
        if (tick() >= 0 && monitor_on) begin
            if ((dm_det & ~(3'd1 << flag_bank)) !== 3'b000)
                fail($sformatf("dm_det %b on a bank whose threshold cannot be reached", dm_det));
            if (dm_det[flag_bank] === 1'b1) begin
                if (det_count < 64)
                    det_ticks[det_count] = tick();
                det_count = det_count + 1;
            end else if (dm_det[flag_bank] !== 1'b0) begin
                fail($sformatf("dm_det[%0d] unknown", flag_bank));
            end
        end
    end

    // Output words: S word w reaches the bank at tick 2w and leaves at 2w + 9
    integer out_count      = 0;
    integer out_first_tick = -1;
    integer out_last_tick  = -1;
    integer out_gaps       = 0;
    integer out_errors     = 0;

    always @(negedge core_clk) begin : output_monitor
        integer t;
        integer word;
        integer lane;
        integer expect_i;
        integer expect_q;
        integer got_i;
        integer got_q;
        t = tick();
        if (!monitor_on || packet_hyp != 2 || shaped_on) begin
        end else if (dm_valid === 1'b1) begin
            if (desc_count == 0) begin
                if (out_last_tick >= 0 && t - out_last_tick != 2)
                    out_gaps = out_gaps + 1;
            end
            if (out_first_tick < 0)
                out_first_tick = t;
            out_last_tick = t;
            out_count = out_count + 1;
            if ((t - 9) % 2 != 0) begin
                fail($sformatf("dm_valid at tick %0d, off the output phase", t));
            end else begin
                word = (t - 9) / 2;
                for (lane = 0; lane < 5; lane = lane + 1) begin
                    expect_i = chip_real(5 * word + lane);
                    expect_q = chip_imag(5 * word + lane);
                    got_i    = signed8(dm_data[16*lane +: 8]);
                    got_q    = signed8(dm_data[16*lane + 8 +: 8]);
                    if (got_i - expect_i > 4 || expect_i - got_i > 4 || got_q - expect_q > 4 || expect_q - got_q > 4) begin
                        out_errors = out_errors + 1;
                        if (out_errors <= 5)
                            fail($sformatf("output lane %0d of S word %0d is (%0d, %0d), expected about (%0d, %0d)",
                                           lane, word, got_i, got_q, expect_i, expect_q));
                    end
                end
            end
        end else if (dm_valid !== 1'b0 && tick() >= 0) begin
            fail("dm_valid unknown");
        end
    end

    // Descriptors
    always @(negedge core_clk) begin
        if (dm_desc_valid === 1'b1) begin
            if (desc_count == 0) begin
                desc_tick = tick();
                desc_mode = dm_desc_mode;
                desc_hyp  = dm_desc_hyp;
                desc_time = dm_desc_time;
                desc_freq = dm_desc_freq;
            end
            desc_count = desc_count + 1;
        end
    end

    // ================================================================
    // Phase 3: H0 and H1 preambles in the standard's order
    // ================================================================

    // One half-band stage leaves H0 and H1 peaks of about 450 against
    // sidelobes below 200, Gb metrics below 130, and 210 for a
    // correlator matched to the sequences read the other way round. A C
    // sample k stands at S sample 2k - 5, and C word v leaves at tick
    // 4v + 14.
    localparam integer SHORT_THRESHOLD = 250;

    task automatic c_preamble(input integer h);
        integer    k;
        integer    first_out;
        integer    time_x8;
        integer    error_x8;
        integer    worst;
        integer    flags;
        integer    found;
        integer    t;
        reg [15:0] peak;
        reg [15:0] state;
        reg [3:0]  status;

        for (k = 0; k < 10; k = k + 1)
            if (short_a[k] != ga128_table[k])
                fail($sformatf("Ga128 chip %0d is %0d, IEEE 802.11ad-2012 section 21.11 gives %0d",
                               k, short_a[k], ga128_table[k]));
        if (h != 0)
            ring_command(OP_STOP, 8'h00, 16'd0);
        packet_hyp = h;
        flag_bank  = h;
        first_word = 1 << 24;
        desc_count = 0;
        desc_tick  = -1;
        det_count  = 0;
        ring_command(OP_WRITE, ADDR_THRESH + 8'd0, (h == 0) ? SHORT_THRESHOLD[15:0] : 16'h1FFF);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd1, (h == 1) ? SHORT_THRESHOLD[15:0] : 16'h1FFF);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd2, 16'h1FFF);
        ring_command(OP_WRITE, ADDR_TRACK, 16'h0000);
        ring_command(OP_ARM, 8'h00, 16'd0);
        repeat (400) @(negedge core_clk);
        first_word = tick() / 2 + 4;
        while (tick() < 2 * first_word + 2 * (BLOCKS * LENGTH / 5) + 600)
            @(negedge core_clk);

        // one flag for each training block, within 36 cycles of its end
        worst = 0;
        flags = 0;
        for (k = 0; k < det_count && k < 64; k = k + 1) begin
            if (desc_tick >= 0 && det_ticks[k] > desc_tick)
                break;
            flags = flags + 1;
            found = 0;
            for (t = 0; t < STF_BLOCKS; t = t + 1)
                if (det_ticks[k] - (2 * ((5 * first_word + LENGTH * (t + 1) - 1) / 5) - 2 + word_phase) > 0 &&
                    det_ticks[k] - (2 * ((5 * first_word + LENGTH * (t + 1) - 1) / 5) - 2 + word_phase) <= 36) begin
                    found = 1;
                    if (det_ticks[k] - (2 * ((5 * first_word + LENGTH * (t + 1) - 1) / 5) - 2 + word_phase) > worst)
                        worst = det_ticks[k] - (2 * ((5 * first_word + LENGTH * (t + 1) - 1) / 5) - 2 + word_phase);
                end
            if (found == 0)
                fail($sformatf("dm_det[%0d] in tick %0d, away from the training blocks", h, det_ticks[k]));
        end
        if (flags < STF_BLOCKS)
            fail($sformatf("%0d flags of H%0d on its rotated preamble, expected %0d", flags, h, STF_BLOCKS));

        ring_request(OP_READ, ADDR_PEAK, 16'd0, status, peak);
        ring_request(OP_READ, ADDR_STATUS, 16'd0, status, state);
        if (desc_count != 1 || peak[15:13] !== h[2:0] || integer'(peak[12:0]) < SHORT_THRESHOLD || state[6:0] !== {2'b00, h[2:0], 2'b11})
            fail($sformatf("H%0d preamble with the standard's chip rotation not selected: PEAK %04h, STATUS %04h, %0d descriptors",
                           h, peak, state, desc_count));
        check_unrotated(h, peak);
        if (desc_count > 0) begin
            first_out = desc_tick;
            for (t = desc_tick; t > 2 * first_word - 400; t = t - 1)
                if (valid_seen[t % 4096] === 1'b1)
                    first_out = t;
            time_x8  = 4 * (5 * first_word + STF_BLOCKS * LENGTH) + 22 - 40 * ((first_out - 14) / 4);
            error_x8 = 8 * integer'(desc_time) - time_x8;
            freq_signed = {{8{desc_freq[23]}}, desc_freq};
            if (desc_mode !== 2'd0 || desc_hyp !== h[2:0] || error_x8 > 8 || error_x8 < -8 || freq_signed > 64 || freq_signed < -64)
                fail($sformatf("H%0d descriptor of the rotated preamble: mode %0d hyp %0d time %0d freq %06h, expected mode 0 hyp %0d time %0.2f",
                               h, desc_mode, desc_hyp, desc_time, desc_freq, h, time_x8 / 8.0));
            $display("H%0d descriptor time %0d against %0.3f for the first channel estimation sample", h, desc_time, time_x8 / 8.0);
        end
        $display("H%0d preamble in the standard's order: PEAK %04h, descriptor at tick %0d mode %0d hyp %0d time %0d freq %06h, %0d flags, latency at most %0d cycles",
                 h, peak, desc_tick, desc_mode, desc_hyp, desc_time, desc_freq, flags, worst);
    endtask

    // Output valid for the descriptor time, kept for 4,096 ticks
    reg valid_seen [0:4095];

    always @(negedge core_clk)
        if (tick() >= 0)
            valid_seen[tick() % 4096] = dm_valid;

    // ================================================================
    // Phase 6: preambles with the chips between the samples
    // ================================================================

    // The burst starts on an S word that is a multiple of 8, so the
    // word phase and the mixers' quarter turns are the same for every
    // preamble. Chip 0 stands half a chip after a sample of the bank's
    // stream, at S position 5 w + 2 for H0 and H1 (a C sample k stands
    // at S sample 2k - 5) and 5 w + 0.5 for H2, so every chip instant,
    // the first one of the channel estimation field included, falls
    // midway between two stream samples. The descriptor may take
    // either, so it must lie within one sample of the instant. At each
    // carrier phase (in 1/256 turn) the -Ga block peaks one sample off
    // the period of the Ga block before.
    integer shaped_phases [0:2][0:2];

    initial shaped_phases = '{'{20, 86, 231}, '{33, 44, 231}, '{50, 52, 251}};

    task automatic shaped_preamble(input integer h, input integer phase_256);
        integer    k;
        integer    arm_tick;
        integer    hold;
        integer    length;
        integer    chip_x2;
        integer    cef_x2;
        integer    first_out;
        integer    time_x8;
        integer    error_x8;
        reg [15:0] peak;
        reg [15:0] state;
        reg [3:0]  status;
        reg [1:0]  mode;
        string     what;

        hold   = (h < 2) ? 2 : 1;
        length = (h < 2) ? 128 : 256;
        mode   = (h == 2) ? 2'd1 : 2'd0;
        what   = $sformatf("H%0d preamble with the chips half a chip off the samples, carrier phase %0d/256", h, phase_256);

        flag_bank  = h;
        desc_count = 0;
        desc_tick  = -1;
        for (k = 0; k < 3; k = k + 1)
            ring_command(OP_WRITE, ADDR_THRESH + 8'(k), (k == h) ? ((h < 2) ? SHORT_THRESHOLD[15:0] : 16'h0200) : 16'h1FFF);
        ring_command(OP_WRITE, ADDR_QUAL, 16'd3);
        ring_command(OP_WRITE, ADDR_TRACK, 16'h0000);
        ring_command(OP_ARM, 8'h00, 16'd0);
        arm_tick = tick();

        first_word = 8 * ((tick() / 2 + 200) / 8 + 1);
        chip_x2    = 10 * first_word + ((h < 2) ? 4 : 1);
        cef_x2     = chip_x2 + 2 * 9 * length * hold;
        shaped_burst(h, chip_x2, phase_256 / 256.0);
        shaped_on = 1'b1;
        while (tick() < 2 * ((shaped_first + shaped_count) / 5) + 120)
            @(negedge core_clk);
        ring_request(OP_READ, ADDR_PEAK, 16'd0, status, peak);
        ring_request(OP_READ, ADDR_STATUS, 16'd0, status, state);

        if (peak[15:13] !== h[2:0] || state[6:2] !== {mode, h[2:0]} || state[1] !== 1'b1)
            fail($sformatf("%0s, not selected: PEAK %04h, STATUS %04h", what, peak, state));
        else if (desc_count == 0)
            fail($sformatf("%0s: no decision after the selection, no descriptor and STATUS %04h", what, state));
        else if (desc_count > 1)
            fail($sformatf("%0s: %0d descriptors, expected one", what, desc_count));

        // C word v leaves at tick 4v + 14 and S word w at 2w + 9
        if (desc_count > 0) begin
            first_out = desc_tick;
            for (k = desc_tick; k > arm_tick; k = k - 1)
                if (valid_seen[k % 4096] === 1'b1)
                    first_out = k;
            if (h < 2)
                time_x8 = 2 * cef_x2 + 20 - 40 * ((first_out - 14) / 4);
            else
                time_x8 = 4 * cef_x2 - 40 * ((first_out - 9) / 2);
            error_x8 = 8 * integer'(desc_time) - time_x8;
            if (desc_mode !== mode || desc_hyp !== h[2:0] || error_x8 > 8 || error_x8 < -8)
                fail($sformatf("%0s: descriptor mode %0d hyp %0d time %0d, expected mode %0d hyp %0d time within 1 of %0.3f",
                               what, desc_mode, desc_hyp, desc_time, mode, h, time_x8 / 8.0));
            $display("%0s: descriptor in tick %0d mode %0d hyp %0d time %0d (%0.3f expected, error %0.3f) freq %06h",
                     what, desc_tick, desc_mode, desc_hyp, desc_time, time_x8 / 8.0, error_x8 / 8.0, desc_freq);
        end

        // The output monitor expects the packet of phases 0 to 2, so it
        // stays off until the winner's last word has left.
        ring_command(OP_STOP, 8'h00, 16'd0);
        repeat (32) @(negedge core_clk);
        shaped_on = 1'b0;
    endtask

    // ================================================================
    // Ring log
    // ================================================================

    // The word driven in ring cycle c is sampled at the edge that ends
    // it, and its response is logged under c + 1.
    localparam integer RING_LOG = 4096;

    integer    ring_cycle = 0;
    integer    ring_base  = 1 << 30;
    reg        ring_got_valid [0:RING_LOG-1];
    reg [15:0] ring_got_word  [0:RING_LOG-1];

    always @(posedge ring_clk) begin
        ring_got_valid[ring_cycle % RING_LOG] = ring_out_valid;
        ring_got_word[ring_cycle % RING_LOG]  = ring_out_data;
        ring_cycle <= ring_cycle + 1;
    end

    task automatic ring_put(input bit valid, input [15:0] word);
        @(negedge ring_clk);
        ring_in_valid = valid;
        ring_in_data  = valid ? word : 16'h0000;
    endtask

    // ================================================================
    // Phase 4: ring resets around selections
    // ================================================================

    // As in the four-channel testbench: every round selects H1 or H2
    // alone at threshold 0 and QUAL 1 on a zero input, the ring reset
    // pin falls a set number of ring cycles from the expected selection
    // and is held 4 to 30 cycles, and STATUS and PEAK are read in turn
    // from cycle R or R + 1. A read shows 0 until the first current
    // value, and then a value that the core held after R and at most 13
    // ring cycles before its data word arrived. The arm acts within 2
    // ring cycles of its header and the reload's stop within 5 of R.
    // The node acknowledges the transfer in flight at the release, sees
    // its request fall, then sees the next request and loads it, each
    // step taking two cycles to synchronize and one to act, so a read
    // shows the reset value before cycle R + 9 and a current value from
    // R + 9 on (interface description, section 7.6).
    localparam integer SWEEP_ROUNDS = 16;
    localparam integer SWEEP_READS  = 16;
    localparam integer SWEEP_TRIALS = 3;
    localparam integer MAX_RESETS   = SWEEP_ROUNDS + SWEEP_TRIALS;
    localparam integer STATUS_RELOAD_CYCLES = 9;
    localparam longint STALE_PS     = 130000;
    localparam longint PERIOD_PS    = 710;

    integer    sweep_bank   = 0;
    integer    sweep_flags  = 0;
    longint    sweep_flag   [0:1];
    bit        sweep_watch  = 1'b0;
    integer    sweep_resets = 0;
    integer    sweep_current [0:MAX_RESETS-1];
    integer    sweep_zero    [0:MAX_RESETS-1];
    integer    read_head    [0:SWEEP_READS-1];
    integer    read_data    [0:SWEEP_READS-1];
    reg [15:0] entry_value  [0:3];
    integer    entry_state  [0:3];
    longint    entry_from   [0:3];
    longint    entry_sure   [0:3];
    integer    entries      = 0;

    // edge that holds a selection flagged at the port
    always @(negedge core_clk) begin : sweep_monitor
        if (sweep_watch && sweep_flags < 2 && dm_det[sweep_bank] === 1'b1) begin
            sweep_flag[sweep_flags] = longint'($realtime * 1000.0) + PERIOD_PS / 2;
            sweep_flags = sweep_flags + 1;
        end
    end

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic [1:0] winner_mode(input [2:0] winner);
        return (winner == 3'd2) ? 2'd1 : 2'd0;
    endfunction

    task automatic entry_add(input [15:0] value, input integer state, input longint from_ps, input longint sure_ps);
        entry_value[entries] = value;
        entry_state[entries] = state;
        entry_from[entries]  = from_ps;
        entry_sure[entries]  = sure_ps;
        entries = entries + 1;
    endtask

    task automatic sweep_arm(input integer h, input integer qual, output longint arm_ps);
        ring_command(OP_WRITE, ADDR_QUAL, qual[15:0]);
        ring_command(OP_WRITE, ADDR_THRESH + h[7:0], 16'h0000);
        repeat (10) @(negedge ring_clk);
        sweep_bank  = h;
        sweep_flags = 0;
        sweep_watch = 1'b1;
        arm_ps = now_ps();
        ring_command(OP_ARM, 8'h00, 16'd0);
    endtask

    task automatic sweep_reset_pin(input longint at_ps, input integer hold, output longint fall_ps);
        while (now_ps() < at_ps)
            @(negedge ring_clk);
        fall_ps = now_ps();
        ring_rst_n    = 1'b0;
        ring_in_valid = 1'b0;
        repeat (hold - 1) ring_put(1'b0, 16'd0);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_base  = ring_cycle + 2;
    endtask

    task automatic sweep_reads(input integer first);
        integer k;
        while (ring_cycle + 1 < ring_base + first)
            ring_put(1'b0, 16'd0);
        for (k = 0; k < SWEEP_READS; k = k + 1) begin
            ring_put(1'b1, {1'b0, 3'd0, OP_READ, (k % 2 == 0) ? ADDR_STATUS : ADDR_PEAK});
            read_head[k] = ring_cycle;
            ring_put(1'b1, 16'h0000);
            read_data[k] = ring_cycle;
        end
        ring_put(1'b0, 16'd0);
        repeat (3) @(negedge ring_clk);
    endtask

    // Reads against the entries, no entry older than one already shown
    task automatic sweep_check(input string what);
        integer    k;
        integer    j;
        integer    low;
        integer    high;
        integer    shown;
        integer    last;
        integer    offset;
        bit        reset_value;
        longint    data_ps;
        longint    oldest;
        reg [15:0] value;
        reg [15:0] head;
        reg [7:0]  addr;
        string     allowed;
        last = 0;
        sweep_current[sweep_resets] = -1;
        sweep_zero[sweep_resets]    = -1;
        for (k = 0; k < SWEEP_READS; k = k + 1) begin
            addr    = (k % 2 == 0) ? ADDR_STATUS : ADDR_PEAK;
            head    = ring_got_word[(read_head[k] + 1) % RING_LOG];
            value   = ring_got_word[(read_data[k] + 1) % RING_LOG];
            offset  = read_data[k] - ring_base;
            data_ps = longint'(read_data[k]) * 10000 + 5000;
            if (ring_got_valid[(read_head[k] + 1) % RING_LOG] !== 1'b1 || head !== {1'b1, 3'd0, ST_DONE, addr})
                fail($sformatf("read of %02h after %0s answered %04h %04h", addr, what, head, value));

            reset_value = (addr == ADDR_PEAK) ? value === 16'h0000 : value[6:0] === 7'd0;
            if (reset_value && sweep_current[sweep_resets] < 0)
                sweep_zero[sweep_resets] = offset;
            else if (sweep_current[sweep_resets] < 0)
                sweep_current[sweep_resets] = offset;

            if (offset < STATUS_RELOAD_CYCLES) begin
                if (!reset_value)
                    fail($sformatf("%0s %04h with its data word in R + %0d after %0s, the reset value holds up to R + %0d",
                                   (addr == ADDR_PEAK) ? "PEAK" : "STATUS", value, offset, what, STATUS_RELOAD_CYCLES - 1));
            end else begin
                oldest = data_ps - STALE_PS - PERIOD_PS;
                if (oldest < longint'(ring_base) * 10000 - 5000)
                    oldest = longint'(ring_base) * 10000 - 5000;
                low  = 0;
                high = 0;
                for (j = 1; j < entries; j = j + 1) begin
                    if (entry_sure[j] <= oldest)
                        low = j;
                    if (entry_from[j] <= data_ps)
                        high = j;
                end
                if (low < last)
                    low = last;
                shown = -1;
                for (j = low; j <= high && shown < 0; j = j + 1)
                    if (addr == ADDR_PEAK ? value === entry_value[j] :
                        value[6:0] === {winner_mode(entry_value[j][15:13]), entry_value[j][15:13], entry_state[j][1:0]})
                        shown = j;
                if (shown >= 0) begin
                    last = shown;
                end else begin
                    allowed = "";
                    for (j = low; j <= high; j = j + 1)
                        allowed = {allowed, $sformatf(" %04h", (addr == ADDR_PEAK) ? entry_value[j] :
                                   {9'd0, winner_mode(entry_value[j][15:13]), entry_value[j][15:13], entry_state[j][1:0]})};
                    fail($sformatf("%0s %04h with its data word in R + %0d after %0s, the core allows%0s",
                                   (addr == ADDR_PEAK) ? "PEAK" : "STATUS", value, offset, what, allowed));
                end
            end
        end
        sweep_resets = sweep_resets + 1;
    endtask

    task automatic sweep_settle(input [15:0] expected, input string what);
        wait_core_ready();
        repeat (16) @(negedge ring_clk);
        expect_peak(expected, what);
    endtask

    task automatic sweep_round(input integer h, input integer offset, input integer hold, input integer first,
                               input longint delay_ps, inout [15:0] previous);
        longint    arm_ps;
        longint    fall_ps;
        longint    release_ps;
        reg [15:0] after;
        string     what;
        sweep_arm(h, 1, arm_ps);
        sweep_reset_pin(arm_ps + delay_ps + longint'(offset) * 10000, hold, fall_ps);
        release_ps = longint'(ring_base) * 10000 - 5000;
        sweep_reads(first);
        sweep_watch = 1'b0;

        entries = 0;
        entry_add(previous, 0, 0, 0);
        entry_add(previous, 1, arm_ps, arm_ps + 40000);
        after = previous;
        if (sweep_flags > 0) begin
            after = {h[2:0], 13'd0};
            entry_add(after, 2, sweep_flag[0] - 3 * PERIOD_PS, sweep_flag[0] + 3 * PERIOD_PS);
            if (release_ps < sweep_flag[0])
                release_ps = sweep_flag[0];
            what = $sformatf("ring reset %0d, held %0d cycles, pin %0.1f ring cycles from the selection of H%0d",
                             sweep_resets, hold, (fall_ps - sweep_flag[0]) / 10000.0, h);
        end else begin
            what = $sformatf("ring reset %0d, held %0d cycles, before a selection of H%0d", sweep_resets, hold, h);
        end
        entry_add(after, 0, release_ps, release_ps + 50000 + 10 * PERIOD_PS);
        sweep_check(what);
        $display("%0s: reset value up to R + %0d, current from R + %0d", what,
                 sweep_zero[sweep_resets - 1], sweep_current[sweep_resets - 1]);
        sweep_settle(after, what);
        previous = after;
    endtask

    // H1 selected, then QUAL 2 and three Ga256 blocks for H2, with the
    // pin falling around the selection of H2 and held 5 cycles. After
    // the first trial has measured when H2 selects, the packet is placed
    // so that the selection comes 3 to 8 ns after an edge at which the
    // node drops its status acknowledge (R + 6 after the last ring reset
    // and every 6 cycles after that), and the pin falls 5 ns before that
    // edge. The reset then cuts the transfer that carries the status
    // captured just before the selection.
    longint bonded_delay = -1;

    task automatic sweep_bonded(input integer trial, inout [15:0] previous);
        integer    k;
        longint    start_ps;
        longint    drop_ps;
        longint    offset_ps;
        longint    pin_ps;
        longint    arm_ps;
        longint    fall_ps;
        longint    select_ps;
        longint    release_ps;
        reg [3:0]  status;
        reg [15:0] peak;
        string     what;

        sweep_arm(1, 1, arm_ps);
        while (sweep_flags == 0 && now_ps() < arm_ps + 400000)
            @(negedge ring_clk);
        repeat (4) @(negedge ring_clk);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd1, 16'h1FFF);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd2, 16'h0200);
        ring_command(OP_WRITE, ADDR_QUAL, 16'h0002);
        repeat (10) @(negedge ring_clk);
        sweep_bank  = 2;
        sweep_flags = 0;
        sweep_watch = 1'b1;
        arm_ps = now_ps();
        ring_command(OP_ARM, 8'h00, 16'd0);
        packet_hyp    = 2;
        packet_blocks = 3;
        first_word    = tick() / 2 + 100;
        pin_ps        = -1;
        if (bonded_delay >= 0) begin
            drop_ps = longint'(ring_base) * 10000 - 5000;
            for (k = 0; k < 60 && pin_ps < 0; k = k + 1) begin
                select_ps = now_ps() + longint'(2 * first_word - tick()) * PERIOD_PS + bonded_delay;
                offset_ps = (select_ps - drop_ps) % 60000;
                if (offset_ps >= 3000 && offset_ps <= 8000)
                    pin_ps = select_ps - offset_ps - 5000;
                else
                    first_word = first_word + 1;
            end
        end
        start_ps = now_ps() + longint'(2 * first_word - tick()) * PERIOD_PS;
        while (sweep_flags == 0 && tick() < 2 * first_word + 2 * (2 * LENGTH / 5) + 40)
            @(negedge ring_clk);
        if (sweep_flags == 0)
            fail($sformatf("no flag of H2 on the first Ga256 block (ring reset %0d)", sweep_resets));
        select_ps = sweep_flag[0] + longint'(2 * 51) * PERIOD_PS;
        if (pin_ps < 0)
            pin_ps = select_ps + (longint'(trial) - 1) * 10000;
        sweep_reset_pin(pin_ps, 5, fall_ps);
        release_ps = longint'(ring_base) * 10000 - 5000;
        sweep_reads(1);
        sweep_watch = 1'b0;
        packet_blocks = BLOCKS;
        first_word    = 1 << 24;
        if (sweep_flags < 2) begin
            fail($sformatf("no flag of H2 on the second Ga256 block (ring reset %0d)", sweep_resets));
        end else begin
            select_ps = sweep_flag[1];
            if (bonded_delay < 0)
                bonded_delay = select_ps - start_ps;
        end

        wait_core_ready();
        repeat (16) @(negedge ring_clk);
        ring_request(OP_READ, ADDR_PEAK, 16'd0, status, peak);
        if (peak[15:13] !== 3'd2 || integer'(peak[12:0]) < 512)
            fail($sformatf("H2 not selected on the three-block preamble: PEAK %04h", peak));

        entries = 0;
        entry_add({3'd1, 13'd0}, 2, 0, 0);
        entry_add({3'd1, 13'd0}, 1, arm_ps, arm_ps + 40000);
        entry_add(peak, 2, select_ps - 3 * PERIOD_PS, select_ps + 3 * PERIOD_PS);
        if (release_ps < select_ps)
            release_ps = select_ps;
        entry_add(peak, 0, release_ps, release_ps + 50000 + 10 * PERIOD_PS);
        what = $sformatf("ring reset %0d, held 5 cycles, pin %0.1f ns after the selection of H2 on a Ga256 preamble",
                         sweep_resets, (fall_ps - select_ps) / 1000.0);
        sweep_check(what);
        $display("%0s: reset value up to R + %0d, current from R + %0d", what,
                 sweep_zero[sweep_resets - 1], sweep_current[sweep_resets - 1]);
        sweep_settle(peak, what);
        previous = peak;
    endtask

    task automatic ring_reset_sweep();
        integer    round;
        integer    k;
        integer    worst;
        integer    best;
        integer    zero_worst;
        longint    arm_ps;
        longint    delay_ps;
        reg [15:0] previous;

        monitor_on = 1'b0;
        packet_hyp = 2;
        first_word = 1 << 24;

        // calibration without a reset
        sweep_arm(2, 1, arm_ps);
        while (sweep_flags == 0 && now_ps() < arm_ps + 400000)
            @(negedge ring_clk);
        sweep_watch = 1'b0;
        if (sweep_flags == 0)
            fail("no flag of H2 after an arm at threshold 0");
        delay_ps = sweep_flag[0] - arm_ps;
        ring_command(OP_STOP, 8'h00, 16'd0);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd2, 16'h0200);
        repeat (12) @(negedge ring_clk);
        previous = {3'd2, 13'd0};
        expect_peak(previous, "after the calibration selection");
        $display("ring reset sweep: selection %0.1f ns after the arm is sent", delay_ps / 1000.0);

        for (round = 0; round < SWEEP_ROUNDS; round = round + 1)
            sweep_round(1 + round % 2, -5 + (round * 4) % 15, (round == 1) ? 30 : 4 + (round * 11) % 27,
                        round % 2, delay_ps, previous);
        for (k = 0; k < SWEEP_TRIALS; k = k + 1)
            sweep_bonded(k, previous);

        worst      = -1;
        best       = 1 << 30;
        zero_worst = -1;
        for (k = 0; k < sweep_resets; k = k + 1) begin
            if (sweep_current[k] > worst)
                worst = sweep_current[k];
            if (sweep_current[k] >= 0 && sweep_current[k] < best)
                best = sweep_current[k];
            if (sweep_zero[k] > zero_worst)
                zero_worst = sweep_zero[k];
        end
        $display("ring reset sweep: %0d resets, first current value in R + %0d to R + %0d, reset value up to R + %0d",
                 sweep_resets, best, worst, zero_worst);
    endtask

    // ================================================================
    // Phase 5: detection flags after decisions
    // ================================================================

    // Every threshold is 0 and every lane carries a random sample of 20
    // to 40, so each word hits. After a decision in cycle c the event
    // register of every bank that takes a word in c + 1 holds a Ga hit,
    // shown on dm_det in c + 2: H0 and H1 when c + 1 is 1 mod 4 (C word
    // v at 4v + 5, its event at 4v + 13), and H2 when c + 1 is even (S
    // word w at 2w, its event at 2w + 8). The clear holds every flag low
    // from c + 3 until the arm at the end of the track has been masked.
    localparam integer COMMIT_TRACK     = 2;
    localparam integer COMMIT_TICKS     = 12000;
    localparam integer COMMIT_DECISIONS = 5;

    bit     commit_watch   = 1'b0;
    integer commit_decided = -1;
    integer commit_seen    = 0;
    integer commit_flagged = 0;
    integer commit_quiet   = 16 * COMMIT_TRACK + 130;

    always @(negedge core_clk) begin : commit_monitor
        integer t;
        reg [2:0] expected;
        t = tick();
        if (commit_watch && t >= 0) begin
            if (commit_decided >= 0 && t == commit_decided + 2) begin
                expected = {((t - 1) % 2) == 0, {2{((t - 1) % 4) == 1}}};
                if (dm_det !== expected)
                    fail($sformatf("dm_det %b in cycle c + 2 after the decision in tick %0d, the event registers of c + 1 hold %b",
                                   dm_det, commit_decided, expected));
                if (expected != 3'b000)
                    commit_flagged = commit_flagged + 1;
            end else if (commit_decided >= 0 && t >= commit_decided + 3 && t <= commit_decided + commit_quiet &&
                         dm_det !== 3'b000) begin
                fail($sformatf("dm_det %b in cycle c + %0d after the decision in tick %0d, low from c + 3 to c + %0d",
                               dm_det, t - commit_decided, commit_decided, commit_quiet));
            end
            if (dm_desc_valid === 1'b1) begin
                commit_decided = t - 1;
                commit_seen = commit_seen + 1;
            end
        end
    end

    task automatic commit_flags();
        integer start;
        monitor_on = 1'b0;
        ring_command(OP_WRITE, ADDR_QUAL, 16'h0001);
        ring_command(OP_WRITE, ADDR_TRACK, COMMIT_TRACK[15:0]);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd0, 16'h0000);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd1, 16'h0000);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd2, 16'h0000);
        random_on = 1'b1;
        ring_command(OP_ARM, 8'h00, 16'd0);
        commit_watch = 1'b1;
        start = tick();
        while (tick() < start + COMMIT_TICKS)
            @(negedge core_clk);
        commit_watch = 1'b0;
        random_on    = 1'b0;
        $display("dm_det after %0d decisions: flags of the banks that take a word in c + 1 shown in c + 2 after %0d, all low from c + 3 to c + %0d",
                 commit_seen, commit_flagged, commit_quiet);
        if (commit_seen < COMMIT_DECISIONS)
            fail($sformatf("%0d decisions in %0d ticks, at least %0d expected", commit_seen, COMMIT_TICKS, COMMIT_DECISIONS));
    endtask

    // ================================================================
    // Sequence
    // ================================================================

    integer block;
    integer hyp;
    integer trial;
    integer last_sample;
    integer expect_tick;
    integer latency;
    integer worst_latency;
    integer freq_signed;
    integer cef_sample;
    integer n;
    integer metric;
    integer reference;
    integer tolerance;
    reg [3:0]  status;
    reg [15:0] value;
    reg [15:0] expect_time;

    initial begin
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        afe_valid     = 1'b0;
        afe_data      = 80'd0;
        ring_in_valid = 1'b0;
        ring_in_data  = 16'd0;
        phase         = 0;
        void'($value$plusargs("phase=%d", phase));
        case (phase)
            0:       $display("AFE words on even ticks");
            1:       $display("AFE words on odd ticks");
            2:       $display("AFE words on odd ticks, decoy words on even ticks");
            3:       $display("H0 and H1 preambles in the standard's order");
            4:       $display("ring resets around selections");
            5:       $display("detection flags after decisions");
            default: $display("preambles with the chips between the samples");
        endcase
        word_phase = (phase == 0) ? 0 : 1;

        // Resets
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        tick_base  = core_cycle + 2;
        repeat (3) @(negedge ring_clk);

        // Configuration and arm
        wait_core_ready();
        if (phase >= 3) begin
            case (phase)
                3: begin
                    c_preamble(0);
                    c_preamble(1);
                end
                4:       ring_reset_sweep();
                5:       commit_flags();
                default:
                    for (hyp = 0; hyp < 3; hyp = hyp + 1)
                        for (trial = 0; trial < 3; trial = trial + 1)
                            shaped_preamble(hyp, shaped_phases[hyp][trial]);
            endcase
            if (failures == 0)
                $display("BENCH PASS phase %0d", phase);
            else
                $display("BENCH FAIL phase %0d: %0d errors", phase, failures);
            $finish;
        end
        expect_peak(16'h0000, "before any selection");
        ring_request(OP_WRITE, ADDR_PEAK, 16'hFFFF, status, value);
        if (status !== ST_BAD || value !== 16'hFFFF)
            fail($sformatf("write to PEAK gave status %0d, data word %04h", status, value));
        expect_peak(16'h0000, "after a write to it");
        ring_command(OP_WRITE, ADDR_THRESH + 8'd0, 16'h1FFF);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd1, 16'h1FFF);
        ring_command(OP_WRITE, ADDR_THRESH + 8'd2, 16'h0200);
        ring_command(OP_ARM, 8'h00, 16'd0);

        // The packet starts well after the mask of the arm has ended.
        repeat (400) @(negedge core_clk);
        first_word = tick() / 2 + 4;
        $display("packet starts at S word %0d (tick %0d)", first_word, 2 * first_word);

        while (tick() < 2 * first_word + 2 * (BLOCKS * LENGTH / 5) + 600)
            @(negedge core_clk);

        // Peaks of the training field
        worst_latency = 0;
        if (det_count != STF_BLOCKS)
            fail($sformatf("%0d pulses on dm_det[2], expected %0d", det_count, STF_BLOCKS));
        for (block = 0; block < STF_BLOCKS && block < det_count; block = block + 1) begin
            last_sample = 5 * first_word + LENGTH * (block + 1) - 1;
            expect_tick = 2 * (last_sample / 5) + 9;
            latency     = det_ticks[block] - (2 * (last_sample / 5) - 2 + word_phase);
            if (latency > worst_latency)
                worst_latency = latency;
            $display("block %0d: dm_det[2] at tick %0d, expected %0d, latency %0d cycles",
                     block, det_ticks[block], expect_tick, latency);
            if (det_ticks[block] != expect_tick)
                fail($sformatf("block %0d detected at tick %0d, expected %0d", block, det_ticks[block], expect_tick));
            // One period is 51.2 S words, and S words arrive on even ticks
            if (block > 0 && det_ticks[block] - det_ticks[block-1] != 102 && det_ticks[block] - det_ticks[block-1] != 104)
                fail($sformatf("peaks %0d and %0d are %0d cycles apart", block - 1, block,
                               det_ticks[block] - det_ticks[block-1]));
        end
        if (worst_latency > 36)
            fail($sformatf("detection latency %0d cycles", worst_latency));

        // Descriptor
        if (desc_count != 1) begin
            fail($sformatf("%0d descriptors, expected 1", desc_count));
        end else begin
            cef_sample  = 5 * first_word + STF_BLOCKS * LENGTH;
            expect_time = 16'(cef_sample - 5 * ((out_first_tick - 9) / 2));
            freq_signed = {{8{desc_freq[23]}}, desc_freq};
            $display("descriptor at tick %0d: mode %0d hyp %0d time %0d freq %06h",
                     desc_tick, desc_mode, desc_hyp, desc_time, desc_freq);
            if (desc_mode !== 2'd1 || desc_hyp !== 3'd2)
                fail($sformatf("descriptor mode %0d hyp %0d, expected mode 1 hyp 2", desc_mode, desc_hyp));
            if (desc_time !== expect_time)
                fail($sformatf("descriptor time %0d, expected %0d", desc_time, expect_time));
            if (freq_signed > 16 || freq_signed < -16)
                fail($sformatf("frequency word %06h without a carrier offset", desc_freq));
        end

        // The third Ga block qualifies H2. Its metric follows from the
        // S samples turned by (-j)^n, saturated and correlated.
        unrotated_metric(2, 2, reference, tolerance, metric);
        expect_peak({3'd2, metric[12:0]}, "after the selection of H2");
        ring_request(OP_READ, ADDR_PEAK, 16'd0, status, value);
        check_unrotated(2, value);

        // Output words
        $display("%0d output words from tick %0d to %0d", out_count, out_first_tick, out_last_tick);
        if (out_first_tick < 0 || desc_tick < 0 || (desc_tick - out_first_tick) / 2 < 2 * LENGTH / 5)
            fail("fewer output words than two Golay periods before the descriptor");
        if (out_gaps != 0)
            fail($sformatf("%0d gaps in the output words before the descriptor", out_gaps));

        if (failures == 0)
            $display("BENCH PASS phase %0d", phase);
        else
            $display("BENCH FAIL phase %0d: %0d errors", phase, failures);
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        if (phase >= 3)
            #60000;
        $display("BENCH FAIL phase %0d: timeout", phase);
        $finish;
    end

endmodule
