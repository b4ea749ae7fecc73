# ====================================================================
# eco.tcl
# Timing repair on the extracted routed block
# ====================================================================

set previous_stage 9_detail
source flow/views.tcl

# --------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------

extract_routed $results/9_detail.spef
report_corners "eco: before repair"

# --------------------------------------------------------------------
# Repair round
# --------------------------------------------------------------------

# Only the nets that the repair touches are routed again. Extraction
# drops the router's patches from the database in memory, so the
# routed database is saved before the last extraction, and copied as
# it is when both corners already meet.
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0} {
    set_opt_config -keep_reset_gates 1
    set max_utilization 75

    global_route -start_incremental
    repair_timing -setup -max_utilization $max_utilization
    repair_timing -hold -hold_margin 5 -max_utilization $max_utilization
    detailed_placement
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $results/10_eco_drc.rpt \
        -verbose 1

    write_db  $results/10_eco.odb
    write_def $results/10_eco.def

    extract_routed $results/10_eco.spef
    report_corners "eco: after repair"
} else {
    # A copy keeps its source's time, which make would read as older
    # than the inputs of this stage.
    foreach {source target} [list 9_detail.odb 10_eco.odb 9_detail.def 10_eco.def 9_detail_drc.rpt 10_eco_drc.rpt] {
        file copy -force $results/$source $results/$target
        file mtime $results/$target [clock seconds]
    }
}
