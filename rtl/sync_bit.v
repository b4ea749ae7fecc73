// ====================================================================
// sync_bit.v
// Two-stage synchronizer for one level signal
// ====================================================================

module sync_bit (
    input  wire clk,
    input  wire rst,
    input  wire async_in,
    output wire sync_out
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        if (rst) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= async_in;
            stage2_q <= stage1_q;
        end
    end

    assign sync_out = stage2_q;

endmodule
