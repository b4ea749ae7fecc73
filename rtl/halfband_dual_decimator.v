// ====================================================================
// halfband_dual_decimator.v
// Second split stage for both bonded pairs
// ====================================================================

// Splits P0 into C0 and C1 and P1 into C2 and C3 with three shared
// units. C word v needs P words 2v-2 to 2v+1, and lanes 0 to 2 of a P
// word stand in pair_data one cycle before its valid, so the ten
// output samples of a C word are started over four cycles:
//
//   tick mod 4   unit 0       unit 1       unit 2
//   3            P0 lane 0    P1 lane 0    P0 lane 1
//   0            P0 lane 2    P1 lane 2    P1 lane 1
//   1            P0 lane 3    P1 lane 3    -
//   2            P0 lane 4    P1 lane 4    -
//
// Each result is written three cycles after its start, and the word is
// presented with the last one.
module halfband_dual_decimator (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         pair_valid,
    input  wire [159:0] pair_data,
    output wire         out_valid,
    output wire [319:0] out_data
);

    // ----------------------------------------------------------------
    // P word taps
    // ----------------------------------------------------------------

    reg [159:0] tap1_q;
    reg [159:0] tap2_q;

    wire tap_clk;

    // The reset keeps the gate open, so it reaches the taps.
    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (pair_valid | rst),
        .test_enable (scan_en),
        .gclk        (tap_clk)
    );

    always @(posedge tap_clk) begin
        if (rst) begin
            tap1_q <= 160'd0;
            tap2_q <= 160'd0;
        end else begin
            tap1_q <= pair_data;
            tap2_q <= tap1_q;
        end
    end

    // Samples 0 to 14 of each pair, oldest first
    wire [239:0] history_0 = {pair_data[79:0],   tap1_q[79:0],   tap2_q[79:0]};
    wire [239:0] history_1 = {pair_data[159:80], tap1_q[159:80], tap2_q[159:80]};

    // ----------------------------------------------------------------
    // Schedule
    // ----------------------------------------------------------------

    // The slot is tick mod 4, kept one-hot and registered here because
    // it selects nearly 900 multiplexer inputs. The sign bits follow the
    // C word index, which changes in slot 3.
    reg [3:0] slot_q;
    reg       odd_output_q;
    reg       neg_0_q;
    reg       neg_2_q;

    wire       odd_output_next = slot_q[2] ? ~odd_output_q : odd_output_q;
    wire [3:0] slot_next       = {slot_q[2:0], slot_q[3]};

    always @(posedge clk) begin
        if (rst) begin
            slot_q       <= 4'b0001;
            odd_output_q <= 1'b1;
            neg_0_q      <= 1'b1;
            neg_2_q      <= 1'b0;
        end else begin
            slot_q       <= slot_next;
            odd_output_q <= odd_output_next;
            neg_0_q      <= odd_output_next ^ slot_next[1];
            neg_2_q      <= ~odd_output_next;
        end
    end

    reg [111:0] taps_0;
    reg [111:0] taps_1;
    reg [111:0] taps_2;

    always @(*) begin
        case (1'b1)
            slot_q[3]: begin
                taps_0 = pick(history_0, 0);
                taps_1 = pick(history_1, 0);
            end
            slot_q[0]: begin
                taps_0 = pick(history_0, 4);
                taps_1 = pick(history_1, 4);
            end
            slot_q[1]: begin
                taps_0 = pick(history_0, 1);
                taps_1 = pick(history_1, 1);
            end
            default: begin
                taps_0 = pick(history_0, 3);
                taps_1 = pick(history_1, 3);
            end
        endcase
    end

    always @(*) begin
        if (slot_q[3]) begin
            taps_2 = pick(history_0, 2);
        end else begin
            taps_2 = pick(history_1, 2);
        end
    end

    // ----------------------------------------------------------------
    // Units
    // ----------------------------------------------------------------

    wire [15:0] low_0;
    wire [15:0] low_1;
    wire [15:0] low_2;
    wire [15:0] high_0;
    wire [15:0] high_1;
    wire [15:0] high_2;

    halfband_unit u_unit_0 (
        .clk         (clk),
        .rst         (rst),
        .neg         (neg_0_q),
        .taps        (taps_0),
        .low_sample  (low_0),
        .high_sample (high_0)
    );

    halfband_unit u_unit_1 (
        .clk         (clk),
        .rst         (rst),
        .neg         (neg_0_q),
        .taps        (taps_1),
        .low_sample  (low_1),
        .high_sample (high_1)
    );

    halfband_unit u_unit_2 (
        .clk         (clk),
        .rst         (rst),
        .neg         (neg_2_q),
        .taps        (taps_2),
        .low_sample  (low_2),
        .high_sample (high_2)
    );

    // ----------------------------------------------------------------
    // Valid pipeline
    // ----------------------------------------------------------------

    // The last sample of C word v is started with P word 2v+1.
    reg [2:0] last_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            last_valid_q <= 3'd0;
        end else begin
            last_valid_q <= {last_valid_q[1:0], pair_valid & slot_q[2]};
        end
    end

    // No word is presented while the reset is active.
    assign out_valid = last_valid_q[2] & ~rst;

    // ----------------------------------------------------------------
    // Output words
    // ----------------------------------------------------------------

    // Lanes 0 to 3 are written before the word is presented, so they are
    // held behind clock gates, one for each write slot. The unit outputs
    // in the cycle with slot s belong to the samples started at s - 2.
    wire first_clk;
    wire second_clk;
    wire third_clk;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (slot_q[1] | rst),
        .test_enable (scan_en),
        .gclk        (first_clk)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (slot_q[2] | rst),
        .test_enable (scan_en),
        .gclk        (second_clk)
    );

    clock_gate u_third_gate (
        .clk         (clk),
        .enable      (slot_q[3] | rst),
        .test_enable (scan_en),
        .gclk        (third_clk)
    );

    // Lane 0 of every band and lane 1 of C0 and C1
    reg [95:0] first_q;

    always @(posedge first_clk) begin
        if (rst) begin
            first_q <= 96'd0;
        end else begin
            first_q <= {high_2, low_2, high_1, low_1, high_0, low_0};
        end
    end

    // Lane 2 of every band and lane 1 of C2 and C3
    reg [95:0] second_q;

    always @(posedge second_clk) begin
        if (rst) begin
            second_q <= 96'd0;
        end else begin
            second_q <= {high_2, low_2, high_1, low_1, high_0, low_0};
        end
    end

    // Lane 3 of every band
    reg [63:0] third_q;

    always @(posedge third_clk) begin
        if (rst) begin
            third_q <= 64'd0;
        end else begin
            third_q <= {high_1, low_1, high_0, low_0};
        end
    end

    // Lane 4 of every band
    reg [63:0] fourth_q;

    always @(posedge clk) begin
        if (rst) begin
            fourth_q <= 64'd0;
        end else begin
            fourth_q <= {high_1, low_1, high_0, low_0};
        end
    end

    // Output bands C0 to C3, lane 4 down to lane 0
    assign out_data[79:0]    = {fourth_q[15:0],  third_q[15:0],  second_q[15:0],  first_q[79:64], first_q[15:0]};
    assign out_data[159:80]  = {fourth_q[31:16], third_q[31:16], second_q[31:16], first_q[95:80], first_q[31:16]};
    assign out_data[239:160] = {fourth_q[47:32], third_q[47:32], second_q[47:32], second_q[79:64], first_q[47:32]};
    assign out_data[319:240] = {fourth_q[63:48], third_q[63:48], second_q[63:48], second_q[95:80], first_q[63:48]};

    // Taps of the unit whose window starts at sample start
    function automatic [111:0] pick;
        input [239:0] samples;
        input integer start;
        begin
            pick = {samples[16*(start+10) +: 16],
                    samples[16*(start+8)  +: 16],
                    samples[16*(start+6)  +: 16],
                    samples[16*(start+5)  +: 16],
                    samples[16*(start+4)  +: 16],
                    samples[16*(start+2)  +: 16],
                    samples[16*start      +: 16]};
        end
    endfunction

endmodule
