# ====================================================================
# corners.tcl
# Setup and hold of a saved stage at both corners
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]

# --------------------------------------------------------------------
# Database and timing views
# --------------------------------------------------------------------

read_db $results/$stage.odb

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }

    # The lag memory has a typical view only, which serves both corners
    # under the wider derate of the constraints.
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Once the tree is built, port budgets follow it and clocks propagate.
if {$stage ne "6_place"} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$stage ne "6_place"} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# A routed stage is timed on its extracted wires.
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

# Clocks are ideal until the tree is built, so hold here is a first
# look at short paths, not their final figure.
set report $results/${stage}_corners.rpt
set summary {}
foreach corner {slow fast} {
    foreach {check kind} {-max setup -min hold} {
        lappend summary [format "%s %-5s %-5s WNS %8.2f ps  TNS %10.2f ps" $stage $corner $kind \
            [worst_slack $check -corner $corner] [total_negative_slack $check -corner $corner]]
    }
}

report_checks -corner slow -path_delay max -group_path_count 10 -format end > $report
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} >> $report

foreach line $summary {
    puts $line
}
