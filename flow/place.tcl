# ====================================================================
# place.tcl
# Timing-driven placement and slow-corner timing repair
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
# Scan chains
# --------------------------------------------------------------------

source flow/stitch.tcl

# --------------------------------------------------------------------
# Port buffers and electrical repair
# --------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports
repair_design

# Repair times a legal placement, so that legalizing afterwards moves
# only the cells that it adds or resizes.
detailed_placement

# --------------------------------------------------------------------
# Setup repair at the slow corner
# --------------------------------------------------------------------

# Repair keeps the reset and clear gates in front of the registers as
# synthesis wrote them.
set_opt_config -keep_reset_gates 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

set max_utilization 75
repair_timing -setup -max_utilization $max_utilization

# --------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------
# Threshold voltage share
# --------------------------------------------------------------------

# Taps carry no logic and are left out of the count. The share of SLVT
# cells is capped by the leakage budget.
set block      [ord::get_db_block]
set slvt_limit 0.28
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "place: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" \
    $cells $slvt [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_place_electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $results/6_place_paths.rpt

# Every supply net in one piece, new cells included
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/6_place.odb
write_def $results/6_place.def

if {$slvt_share > $slvt_limit} {
    error "SLVT share [format %.1f%% [expr {100 * $slvt_share}]] is over the limit"
}
