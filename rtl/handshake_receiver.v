// ====================================================================
// handshake_receiver.v
// Acknowledge side of a four-phase handshake
// ====================================================================

module handshake_receiver (
    input  wire clk,
    input  wire rst,
    input  wire req_async,
    output reg  ack,
    output wire take
);

    wire req_seen;

    sync_bit u_req_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (req_async),
        .sync_out (req_seen)
    );

    assign take = req_seen & ~ack;

    always @(posedge clk) begin
        if (rst) begin
            ack <= 1'b0;
        end else if (take) begin
            ack <= 1'b1;
        end else if (!req_seen) begin
            ack <= 1'b0;
        end
    end

endmodule
