// ====================================================================
// golay_quantizer.v
// Input saturation of a bank to 3-bit I and Q
// ====================================================================

module golay_quantizer (
    input  wire        clk,
    input  wire        rst,
    input  wire        commit,
    input  wire        in_valid,
    input  wire [79:0] in_data,
    output reg         out_valid,
    output reg  [29:0] out_word
);

    // ----------------------------------------------------------------
    // clip(x >>> 4, -4, 3) on every I and Q
    // ----------------------------------------------------------------

    wire [29:0] quantized;

    genvar part;
    generate
        for (part = 0; part < 10; part = part + 1) begin : component
            wire [3:0] shifted;
            wire       overflow;

            assign shifted  = in_data[8 * part + 7 : 8 * part + 4];
            assign overflow = shifted[3] ^ shifted[2];

            assign quantized[3 * part + 2 : 3 * part] = overflow ? {shifted[3], ~shifted[3], ~shifted[3]} : shifted[2:0];
        end
    endgenerate

    // ----------------------------------------------------------------
    // Output register
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || commit) begin
            out_valid <= 1'b0;
            out_word  <= 30'd0;
        end else begin
            out_valid <= in_valid;
            out_word  <= quantized;
        end
    end

endmodule
