// ====================================================================
// sync_reset.v
// Reset synchronizer, active-low input, active-high output
// ====================================================================

module sync_reset (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    // The raw reset is sampled like data, because no ASAP7 scan flop
    // has an asynchronous clear. Assertion and release both take two
    // edges, so a reset must last three cycles with the clock running.
    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        stage1_q <= ~rst_n;
        stage2_q <= stage1_q;
    end

    assign rst = stage2_q;

endmodule
