// ====================================================================
// golay_delay_line.v
// Sample history of one correlator stage
// ====================================================================

module golay_delay_line #(
    parameter WIDTH = 3,
    parameter DELAY = 1
) (
    input  wire                                   gated_clk,
    input  wire [10 * WIDTH - 1 : 0]              word_in,
    output wire [(DELAY + 5) * 2 * WIDTH - 1 : 0] window
);

    localparam SAMPLE = 2 * WIDTH;

    // The history is neither reset nor cleared. Position p holds sample
    // 5w - DELAY + p while word w is at the input, so that the window
    // holds the delayed sample of lane l at position l.
    wire [DELAY * SAMPLE - 1 : 0] history;

    assign window = {word_in, history};

    // Every second hop down the chain stores the complement, so that each
    // flop takes the inverting output of the one above it and the chain
    // needs no inverters. Only the five oldest positions are read.
    genvar position;
    generate
        for (position = 0; position < DELAY; position = position + 1) begin : tap
            localparam INVERTED = ((DELAY - 1 - position) / 5) % 2;

            reg [SAMPLE - 1 : 0] stored_q;

            if (position + 5 < DELAY) begin : shift
                always @(posedge gated_clk) begin
                    stored_q <= ~tap[position + 5].stored_q;
                end
            end else begin : load
                always @(posedge gated_clk) begin
                    stored_q <= word_in[(position + 5 - DELAY) * SAMPLE +: SAMPLE];
                end
            end

            if (INVERTED == 1) begin : complement
                assign history[position * SAMPLE +: SAMPLE] = ~stored_q;
            end else begin : direct
                assign history[position * SAMPLE +: SAMPLE] = stored_q;
            end
        end
    endgenerate

endmodule
