# ====================================================================
# route.tcl
# Global routing and timing repair on routed estimates
# ====================================================================

set previous_stage 7_cts
source flow/views.tcl

# --------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------

# Signals stay on M2 to M7 under the M8 and M9 supply mesh. Clocks
# start on M4, where wires have less resistance than on the three
# lowest layers; their pins are still reached from below.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# --------------------------------------------------------------------
# Pin access at the lag memories
# --------------------------------------------------------------------

# Every lag memory pin is a 24 nm square on M4, 24 nm from the macro's
# own M4 supply stripes. A via on the pin widens the M4 there and breaks
# the spacing to a stripe, while a straight M4 wire that leaves the pin
# outward does not. M5 is blocked in a strip over each pin edge, so that
# each pin is left on M4 before its wire climbs.
set dbu         [$block getDbUnitsPerMicron]
set m5          [[ord::get_db_tech] findLayer M5]
set strip_reach 0.25
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xmin Inf
    set xmax -Inf
    set ymin Inf
    set ymax -Inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set xmin [expr {min($xmin, [$box xMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set ymax [expr {max($ymax, [$box yMax])}]
    }
    set reach [expr {round($strip_reach * $dbu)}]
    odb::dbObstruction_create $block $m5 \
        [expr {$xmin - $reach}] [expr {$ymin - $reach}] [expr {$xmax + $reach}] [expr {$ymax + $reach}]
    puts [format "route: M5 kept off the pins of %s, x %.3f to %.3f um" [$inst getName] \
        [expr {double($xmin - $reach) / $dbu}] [expr {double($xmax + $reach) / $dbu}]]
}

# --------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $results/8_congestion.rpt

estimate_parasitics -global_routing
report_corners "route: before repair"

# --------------------------------------------------------------------
# Repair on routed estimates
# --------------------------------------------------------------------

set_opt_config -keep_reset_gates 1
set max_utilization 75

global_route -start_incremental
repair_design
repair_timing -setup -max_utilization $max_utilization

# The margin keeps hold met once the wires are extracted and each
# corner is timed alone at sign-off.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

detailed_placement
global_route -end_incremental -congestion_report_file $results/8_congestion_repair.rpt

estimate_parasitics -global_routing
report_corners "route: after repair"

# --------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------

repair_antennas
check_antennas

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/8_route_electrical.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $results/8_route_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} >> $results/8_route_paths.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/8_route.odb
write_def $results/8_route.def
