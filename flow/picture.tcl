# ====================================================================
# picture.tcl
# Layout picture of a layout stage's DEF
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
# The placed block by default; PICTURE_DEF and PICTURE_PNG pick another
# stage, such as the routed final.def.
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "6_place.def"}]
set png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$results/placed.png"}]
read_def $results/$def

# Cells, macros, pins and blockages, without the power grid that would
# hide them. Below about 1,100 pixels across, the cells are not drawn.
# PICTURE_DIE draws the die alone, edge to edge, so that marks can be
# laid over it by position.
set area {}
if {[info exists ::env(PICTURE_DIE)]} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
}
save_image -width 1200 {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $png
