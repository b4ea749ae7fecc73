# ====================================================================
# cts.tcl
# Clock trees and timing repair behind them
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)

# --------------------------------------------------------------------
# Placed database and timing views at both corners
# --------------------------------------------------------------------

read_db $results/6_place.odb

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

read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN*}

# The platform prices clock wires at 51 ohm/um, where M5 has 19. The
# estimate prices trunks by their own layers and leaves by this value.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Lag memory clock pins off the tree
# --------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked
# apart from the registers that write and read them. Their pins are
# hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

# The builder starts from both clock ports and takes in every net
# behind the clock gates. Given the gated nets as separate roots it
# balanced none of them against the others (273 ps apart), so it gets
# the whole network and a skew bound, which also keeps it from
# spending skew on timing. Gates are not copied, because equivalence
# was not proven on a netlist with copied gates.
set max_skew 35

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew $max_skew

# --------------------------------------------------------------------
# Lag memory clock pins onto the register tree
# --------------------------------------------------------------------

# Each macro hangs on the tree one level above the nearest ungated
# register of its own lag memory, through a buffer of its own at its
# pins in place of a leaf buffer. Its two clock pins load a leaf as
# much as about a hundred registers, which on the register's own leaf
# slowed that leaf's edges past 90 ps.
proc clock_source_of {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|CKINV|INV)} $master]} { return "" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set candidates [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*u_lag\.)} [$inst getName] -> scope]} continue
    set clock_pin [$inst findITerm CLK]
    if {[clock_source_of [$clock_pin getNet]] ne "core_clk"} continue
    dict lappend candidates $scope $clock_pin
}

set macro_buffer BUFx16f_ASAP7_75t_L
foreach inst [lsort -unique [lmap iterm $macro_clock_pins {$iterm getInst}]] {
    regexp {^(.*u_lag\.)} [$inst getName] -> scope
    if {![dict exists $candidates $scope]} {
        error "no ungated register of $scope to clock [$inst getName]"
    }
    set clock_pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
    lassign [[lindex $clock_pins 0] getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach clock_pin [dict get $candidates $scope] {
        lassign [location_of $clock_pin] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best [$clock_pin getNet]
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
    foreach iterm $clock_pins { $iterm connect $parent }
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    insert_buffer -buffer_cell $macro_buffer -net [$parent getName] \
        -load_pins [lmap iterm $clock_pins {$iterm getName}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    puts [format "cts: %s on %s, above the leaf of a register %.1f um away" [$inst getName] \
        [$parent getName] [expr {double($best_distance) / $dbu}]]
}

# --------------------------------------------------------------------
# Port budgets behind the tree
# --------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, so the
# constraints are read again once the tree is there.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Scan hops and the scan enable are the shift mode's hold paths, on
# the same tree, so they are timed and repaired here too.
source flow/scan_hold.tcl

estimate_parasitics -placement

report_cts -out_file $results/7_cts_tree.rpt

# --------------------------------------------------------------------
# Setup and hold repair at both corners
# --------------------------------------------------------------------

set_opt_config -keep_reset_gates 1

foreach corner {slow fast} {
    puts [format "cts: before repair, %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

set max_utilization 75
repair_timing -setup -max_utilization $max_utilization

# Hold is repaired at both corners at once. The lag memory inputs need
# about 50 ps of hold at every corner, and the margin is kept for the
# routed wires and for timing one corner at a time at sign-off.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# --------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------
# Threshold voltage share
# --------------------------------------------------------------------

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
puts [format "cts: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" \
    $cells $slvt [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement

foreach corner {slow fast} {
    puts [format "cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/7_cts_electrical.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $results/7_cts_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} >> $results/7_cts_paths.rpt

# Every supply net in one piece, new cells included
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/7_cts.odb
write_def $results/7_cts.def

if {$slvt_share > $slvt_limit} {
    error "SLVT share [format %.1f%% [expr {100 * $slvt_share}]] is over the limit"
}
