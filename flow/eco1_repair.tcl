# ====================================================================
# eco1_repair.tcl
# Hold and setup repair on the extracted ECO block
# ====================================================================

set previous_stage 2_route
source flow/views.tcl
source flow/eco1_routing.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

extract_routed $results/2_route.spef
report_corners "eco1: before repair"

# --------------------------------------------------------------------
# Repair round
# --------------------------------------------------------------------

# The 1.0 block holds 7.9 ps of hold slack on bare scan hops, so new
# hops and changed paths are repaired to 5 ps on the extracted wires.
# Setup is repaired to 9 ps, under the 9.5 ps that the 1.0 block has
# here, so that only paths of the ECO are taken on. Only ECO cells and
# the cells that the repair adds are changed.
set hold_margin     5
set setup_margin    9
set max_utilization 75
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco1: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# The 1.0 cells are held as in the patch stage, so that only ECO cells
# change and only they and new buffers are legalized.
set new_cells {}
foreach name [split [string trim [read [open $results/1_edit_new.txt]]] \n] {
    dict set new_cells $name 1
}

if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    set_opt_config -keep_reset_gates 1
    set before {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set before $name [$inst getPlacementStatus]
        if {![dict exists $new_cells $name]} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] ne "FIRM"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }

    set start_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells [$inst getName]]} {
            dict set start_cells [$inst getName] 1
        }
    }
    set held_nets [hold_start_nets $start_cells]

    global_route -start_incremental
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
            -skip_cell_moves -skip_placing_again -skip_last_gasp
    }
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_utilization $max_utilization -skip_last_gasp

    detailed_placement -max_displacement {60 20}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [dict get $before $name]
        }
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $results/3_congestion.rpt

    route_in_detail $results/3_repair_drc.rpt
} else {
    puts "eco1: no repair needed"
    file copy -force $results/2_route_drc.rpt $results/3_repair_drc.rpt
}

write_db  $results/3_repair.odb
write_def $results/3_repair.def

extract_routed $results/3_repair.spef
report_corners "eco1: after repair"
