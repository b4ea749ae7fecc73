// ====================================================================
// fakeregfile_128x64.v
// Simulation model of the 128x64 two-port register file
// ====================================================================

module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire        wclk
);

    reg [63:0] memory [0:127];

    // Write port
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end

    // Read port
    // A read of the entry that is written at the same edge returns unknown
    // data, because the macro does not specify it. The comparison assumes
    // that both ports run on one clock.
    always @(posedge rclk) begin
        if (ren_in && wen_in && raddr_in == waddr_in)
            rdata_out <= {64{1'bx}};
        else if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
