# ====================================================================
# final.tcl
# Fill, final database, netlist and parasitics
# ====================================================================

set previous_stage 10_eco
source flow/views.tcl

# --------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------

# Fillers carry only the rails, so they go in after routing and leave
# the routed wires as they are. Every gap in every row is filled, with
# the flavor of the cells beside it.
set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS

# Every signal net with more than one pin has wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        lappend unrouted [$net getName]
    }
}
puts "final: [llength $unrouted] unrouted nets"

# --------------------------------------------------------------------
# Final database and netlist
# --------------------------------------------------------------------

# Written before extraction, which drops the router's patches from
# the database in memory.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/final.v

# --------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------

extract_routed $results/final.spef

report_corners "final"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $results/final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} >> $results/final_paths.rpt

if {[llength $unrouted]} {
    error "unrouted nets: [lrange $unrouted 0 9]"
}
