// ====================================================================
// registers_none.sv
// No internal registers checked after reset
// ====================================================================

module known_registers;

    task automatic check(output integer count, output integer unknown);
        count   = 0;
        unknown = 0;
    endtask

endmodule
