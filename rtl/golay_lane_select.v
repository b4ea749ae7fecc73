// ====================================================================
// golay_lane_select.v
// Peak lane selection and event registers of a bank
// ====================================================================

module golay_lane_select #(
    parameter WIDTH = 10
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       commit,
    input  wire                       mask,
    input  wire                       in_valid,
    input  wire [4:0]                 ga_hits,
    input  wire [4:0]                 gb_hits,
    input  wire [9:0]                 ranking,
    input  wire [5 * WIDTH - 1 : 0]   ga_metric_in,
    input  wire [10 * WIDTH - 1 : 0]  ga_value_in,
    output reg                        ev,
    output reg                        ga_hit,
    output reg  [2:0]                 ga_lane,
    output reg  [12:0]                ga_metric,
    output reg  [25:0]                ga_value,
    output reg                        gb_hit,
    output reg  [2:0]                 gb_lane,
    output reg                        det
);

    // ----------------------------------------------------------------
    // One-hot Ga winner
    // ----------------------------------------------------------------

    // A hitting lane wins against every other hitting lane of smaller
    // metric, and against a higher lane of equal metric.
    wire [4:0] winner;

    genvar lane;
    genvar other;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : select
            wire [4:0] beats;

            for (other = 0; other < 5; other = other + 1) begin : against
                if (other == lane) begin : self
                    assign beats[other] = 1'b1;
                end else if (lane < other) begin : below
                    localparam PAIR = lane * (9 - lane) / 2 + other - lane - 1;

                    assign beats[other] = ~ga_hits[other] | ranking[PAIR];
                end else begin : above
                    localparam PAIR = other * (9 - other) / 2 + lane - other - 1;

                    assign beats[other] = ~ga_hits[other] | ~ranking[PAIR];
                end
            end

            assign winner[lane] = ga_hits[lane] & (&beats);
        end
    endgenerate

    // ----------------------------------------------------------------
    // Winner's metric and value
    // ----------------------------------------------------------------

    // An AND-OR multiplexer gives zeros when no lane hits.
    reg [WIDTH - 1 : 0]     metric_selected;
    reg [2 * WIDTH - 1 : 0] value_selected;
    integer                 index;

    always @(*) begin
        metric_selected = {WIDTH{1'b0}};
        value_selected  = {2 * WIDTH{1'b0}};
        for (index = 0; index < 5; index = index + 1) begin
            metric_selected = metric_selected | (ga_metric_in[index * WIDTH +: WIDTH] & {WIDTH{winner[index]}});
            value_selected  = value_selected | (ga_value_in[index * 2 * WIDTH +: 2 * WIDTH] & {2 * WIDTH{winner[index]}});
        end
    end

    wire [12:0] value_re_wide;
    wire [12:0] value_im_wide;

    assign value_re_wide = {{13 - WIDTH{value_selected[WIDTH - 1]}}, value_selected[WIDTH - 1 : 0]};
    assign value_im_wide = {{13 - WIDTH{value_selected[2 * WIDTH - 1]}}, value_selected[2 * WIDTH - 1 : WIDTH]};

    // ----------------------------------------------------------------
    // Lane numbers
    // ----------------------------------------------------------------

    wire [2:0] ga_index;
    wire [2:0] gb_index;

    assign ga_index = {winner[4], winner[3] | winner[2], winner[3] | winner[1]};

    assign gb_index = gb_hits[0] ? 3'd0 :
                      gb_hits[1] ? 3'd1 :
                      gb_hits[2] ? 3'd2 :
                      gb_hits[3] ? 3'd3 :
                      gb_hits[4] ? 3'd4 :
                                   3'd0;

    // ----------------------------------------------------------------
    // Event and detection registers
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || commit) begin
            ev <= 1'b0;
        end else begin
            ev <= in_valid;
        end
    end

    // The detection flag follows the event register, which the commit
    // and the mask clear, so it shows the last hit loaded before a
    // commit one cycle later and needs no clear of its own.
    always @(posedge clk) begin
        if (rst) begin
            det <= 1'b0;
        end else begin
            det <= ga_hit;
        end
    end

    // The mask clears the hit fields like the commit does, and leaves the
    // event itself standing.
    always @(posedge clk) begin
        if (rst || commit || mask) begin
            ga_hit    <= 1'b0;
            ga_lane   <= 3'd0;
            ga_metric <= 13'd0;
            ga_value  <= 26'd0;
            gb_hit    <= 1'b0;
            gb_lane   <= 3'd0;
        end else begin
            ga_hit    <= |ga_hits;
            ga_lane   <= ga_index;
            ga_metric <= {{13 - WIDTH{1'b0}}, metric_selected};
            ga_value  <= {value_im_wide, value_re_wide};
            gb_hit    <= |gb_hits;
            gb_lane   <= gb_index;
        end
    end

endmodule
