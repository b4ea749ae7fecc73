# ====================================================================
# eco2_repair.tcl
# Hold repair of the spare flops' scan hops
# ====================================================================

set previous_stage 2_route
source flow/views.tcl
source flow/eco1_routing.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

extract_routed $results/2_route.spef
report_corners "eco2: before repair"

# --------------------------------------------------------------------
# Hold repair
# --------------------------------------------------------------------

# The spares add no functional path, so only hold is repaired, to the
# same 5 ps on the extracted wires as the hops of ECO 1. Every 1.1 cell
# and every net between 1.1 cells alone is held, which leaves the new
# hops into and out of the spare segments to the repair. The spare
# gates and ties are held by their own attribute.
set hold_margin     5
set max_utilization 75
set hold_slack [worst_slack -min]
puts [format "eco2: hold %.1f ps" $hold_slack]

set new_cells {}
foreach name [split [string trim [read [open $results/1_spares_new.txt]]] \n] {
    dict set new_cells $name 1
}

if {$hold_slack < $hold_margin} {
    set_opt_config -keep_reset_gates 1
    set before {}
    set start_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set before $name [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
        if {![dict exists $new_cells $name]} {
            dict set start_cells $name 1
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] ne "FIRM"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    set held_nets [hold_start_nets $start_cells]

    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_utilization $max_utilization -skip_last_gasp

    detailed_placement -max_displacement {60 20}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] status held
            $inst setPlacementStatus $status
            $inst setDoNotTouch $held
        }
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $results/3_congestion.rpt

    route_in_detail $results/3_repair_drc.rpt
} else {
    puts "eco2: no repair needed"
    file copy -force $results/2_route_drc.rpt $results/3_repair_drc.rpt
}

write_db  $results/3_repair.odb
write_def $results/3_repair.def

extract_routed $results/3_repair.spef
report_corners "eco2: after repair"
