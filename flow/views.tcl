# ====================================================================
# views.tcl
# Saved stage with timing views at both corners
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)

read_db $results/$previous_stage.odb

# --------------------------------------------------------------------
# Timing views
# --------------------------------------------------------------------

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# --------------------------------------------------------------------
# Constraints behind the tree
# --------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/scan_hold.tcl

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN*}

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Slack at both corners
# --------------------------------------------------------------------

proc report_corners {label} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# --------------------------------------------------------------------
# Extraction of routed wires
# --------------------------------------------------------------------

# Port delays refer to the mean clock arrival, which is timed wrongly
# after an extraction until its SPEF is read back.
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
