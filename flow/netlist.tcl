# ====================================================================
# netlist.tcl
# Verilog netlist of the placed block
# ====================================================================

set results $::env(FLOW_RESULTS)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]

read_db $results/$stage.odb

# Taps carry no logic and have no timing view.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/$stage.v
