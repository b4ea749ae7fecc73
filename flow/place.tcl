# ====================================================================
# place.tcl
# Timing-driven global and detailed placement
# ====================================================================

set previous_stage 5_power
source flow/setup.tcl

# --------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25

global_placement -timing_driven -routability_driven -density 0.72

write_db $results/6_1_global.odb

# --------------------------------------------------------------------
# Port buffers and electrical repair
# --------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports
repair_design

# --------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_place_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $results/6_place_paths.rpt

write_db  $results/6_place.odb
write_def $results/6_place.def
