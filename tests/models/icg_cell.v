// ====================================================================
// icg_cell.v
// Behavioral models of the ASAP7 clock-gate cells
// ====================================================================

// Every drive strength and threshold flavor of the clock gate has the
// same function: the enable (ENA or SE) is latched while the clock is
// low and gates the clock while it is high. Repair and the clock tree
// resize the gates of the synthesized netlist to any of them.
`define GOLAY_ICG_MODEL(NAME)                       \
module NAME (                                       \
    output wire GCLK,                               \
    input  wire ENA,                                \
    input  wire SE,                                 \
    input  wire CLK                                 \
);                                                  \
    reg enable_latch;                               \
    always @(CLK or ENA or SE) begin                \
        if (!CLK)                                   \
            enable_latch = ENA | SE;                \
    end                                             \
    assign GCLK = CLK & enable_latch;               \
endmodule

`define GOLAY_ICG_FLAVORS(SIZE)                     \
`GOLAY_ICG_MODEL(ICG``SIZE``_ASAP7_75t_R)           \
`GOLAY_ICG_MODEL(ICG``SIZE``_ASAP7_75t_L)           \
`GOLAY_ICG_MODEL(ICG``SIZE``_ASAP7_75t_SL)

`GOLAY_ICG_FLAVORS(x1)
`GOLAY_ICG_FLAVORS(x2)
`GOLAY_ICG_FLAVORS(x3)
`GOLAY_ICG_FLAVORS(x4)
`GOLAY_ICG_FLAVORS(x5)
`GOLAY_ICG_FLAVORS(x2p67DC)
`GOLAY_ICG_FLAVORS(x4DC)
`GOLAY_ICG_FLAVORS(x5p33DC)
`GOLAY_ICG_FLAVORS(x6p67DC)
`GOLAY_ICG_FLAVORS(x8DC)

`undef GOLAY_ICG_FLAVORS
`undef GOLAY_ICG_MODEL
