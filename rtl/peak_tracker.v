// ====================================================================
// peak_tracker.v
// Periodic Ga peak tracker of one hypothesis
// ====================================================================

module peak_tracker #(
    parameter LOG2N = 7
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire        ev,
    input  wire        ga_hit,
    input  wire [2:0]  ga_lane,
    input  wire [12:0] ga_metric,
    input  wire [25:0] ga_value,
    output wire        accept,
    output wire        periodic,
    output wire        early,
    output wire        late,
    output reg  [2:0]  run,
    output reg  [12:0] metric,
    output reg  [25:0] value
);

    localparam signed [14:0] PERIOD_LOW  = (15'sd1 <<< LOG2N) - 15'sd1;
    localparam signed [14:0] PERIOD_HIGH = (15'sd1 <<< LOG2N) + 15'sd1;

    reg [9:0]  since;

    // The distance of a new hit counts its own word, since + 1 words
    // after the peak. It is kept as base = 5 * (since + 1) - lane,
    // saturating with since, so that only the hit lane is added.
    reg [14:0] base;

    // ----------------------------------------------------------------
    // Distance to the last accepted peak
    // ----------------------------------------------------------------

    wire signed [14:0] distance = $signed(base) + $signed({12'd0, ga_lane});

    wire hit       = ev & ga_hit;
    wire in_period = (distance >= PERIOD_LOW) && (distance <= PERIOD_HIGH);
    wire past      = distance > PERIOD_HIGH;

    assign accept   = hit & (in_period | past);
    assign periodic = hit & in_period;

    // Periodic peak one sample before or after the period. The period
    // is a multiple of 4, so the low bits of the distance tell them apart.
    assign early = periodic & (distance[1:0] == 2'b11);
    assign late  = periodic & (distance[1:0] == 2'b01);

    // ----------------------------------------------------------------
    // Tracker registers
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || clear) begin
            since  <= 10'd1023;
            base   <= 15'd5115;
            run    <= 3'd0;
            metric <= 13'd0;
            value  <= 26'd0;
        end else if (accept) begin
            since  <= 10'd0;
            base   <= 15'd5 - {12'd0, ga_lane};
            metric <= ga_metric;
            value  <= ga_value;
            if (!in_period) begin
                run <= 3'd1;
            end else if (run != 3'd7) begin
                run <= run + 3'd1;
            end
        end else if (ev && since != 10'd1023) begin
            since <= since + 10'd1;
            if (since != 10'd1022) begin
                base <= base + 15'd5;
            end
        end
    end

endmodule
