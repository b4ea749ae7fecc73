// ====================================================================
// handshake_sender.v
// Request side of a four-phase handshake
// ====================================================================

module handshake_sender (
    input  wire clk,
    input  wire rst,
    input  wire pending,
    input  wire ack_async,
    output reg  req,
    output wire start,
    output wire done
);

    wire ack_seen;

    sync_bit u_ack_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (ack_async),
        .sync_out (ack_seen)
    );

    // A new request waits for the previous acknowledge to fall
    assign start = pending & ~req & ~ack_seen;
    assign done  = req & ack_seen;

    always @(posedge clk) begin
        if (rst) begin
            req <= 1'b0;
        end else if (start) begin
            req <= 1'b1;
        end else if (done) begin
            req <= 1'b0;
        end
    end

endmodule
