// ====================================================================
// registers.sv
// Registers known after reset that no port shows
// ====================================================================

// A selection clears the loss count's top bit before it is ever read,
// so no port shows a missing reset of it. The reset run checks the two
// registers directly instead.
module known_registers;

    task automatic check(output integer count, output integer unknown);
        count   = 2;
        unknown = 0;
        if ($isunknown(reset_x_tb.dut.u_arbiter.loss_half_q))
            unknown = unknown + 1;
        if ($isunknown(reset_x_tb.dut.u_ring_node.refused_q))
            unknown = unknown + 1;
    endtask

endmodule
