// ====================================================================
// time_base.v
// Free-running core cycle counter
// ====================================================================

module time_base (
    input  wire        clk,
    input  wire        rst,
    output wire [17:0] tick
);

    reg [17:0] count_q;

    always @(posedge clk) begin
        if (rst) begin
            count_q <= 18'd0;
        end else begin
            count_q <= count_q + 18'd1;
        end
    end

    assign tick = count_q;

endmodule
