// ====================================================================
// lag_ram.v
// Lag memory wrapper, 128 entries of 40 bits
// ====================================================================

module lag_ram (
    input  wire        clk,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [39:0] wdata,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [39:0] rdata
);

    wire [63:0] read_word;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  ({24'd0, wdata}),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (read_word)
    );

    assign rdata = read_word[39:0];

endmodule
