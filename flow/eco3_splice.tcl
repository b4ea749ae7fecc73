# ====================================================================
# eco3_splice.tcl
# Database of the spliced layout
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/2_route.def

set block [ord::get_db_block]

# A DEF carries no routing layer range, which later ECOs and the
# floorplan check read from the database.
set_routing_layers -signal M2-M7 -clock M4-M7

# Nor does it carry dont_touch, so the spares that the fix did not take
# get it back for the next ECO.
set taken {}
set list [open $results/1_map_spares.txt]
foreach line [split [string trim [read $list]] \n] {
    dict set taken [lindex $line 0] 1
}
close $list

set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $taken [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "eco3: $kept spares kept, [dict size $taken] taken"

write_db $results/2_route.odb
