# ====================================================================
# netlist.tcl
# Verilog netlist of a saved layout stage
# ====================================================================

set results $::env(FLOW_RESULTS)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]

read_db $results/$stage.odb

# Taps and fillers carry no logic.
set removed {TAPCELL_ASAP7_75t_R}
foreach flavor {R L SL} {
    lappend removed FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $removed $results/$stage.v
