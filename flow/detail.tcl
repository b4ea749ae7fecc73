# ====================================================================
# detail.tcl
# Detailed routing on the global routes
# ====================================================================

set previous_stage 8_route
source flow/views.tcl

# --------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------

# The lag memory pins sit 24 nm from the macro's own M4 supply stripes,
# so only a straight M4 wire that ends on the pin clears them. Their
# nets are routed first, before the channels fill up.
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend macro_nets [$net getName]
    }
}
set macro_nets [lsort -unique $macro_nets]
puts "detail: [llength $macro_nets] lag memory nets routed first"

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -first_nets $macro_nets \
    -output_drc $results/9_detail_drc.rpt \
    -verbose 1

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/9_detail.odb
write_def $results/9_detail.def
