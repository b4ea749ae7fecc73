# ====================================================================
# floorplan.tcl
# Core outline, rows, tracks and routing layers
# ====================================================================

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Area to place
# --------------------------------------------------------------------

# Flops are counted at the size of their scan twin (DFFHQNxN becomes
# SDFHxN after the floorplan), since the outline is sized for the
# scan-inserted netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> size flavor]} {
        set master [[ord::get_db] findMaster SDFH$size$flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# --------------------------------------------------------------------
# Core outline
# --------------------------------------------------------------------

set utilization  0.66
set aspect       1.6
set row_height   0.270
set site_width   0.054
set tap_area     [expr {0.108 * $row_height}]
set tap_distance 25.0

# Taps depend on the outline, so the core is found in a few rounds: a
# tap at each row end, and one every two tap distances along the row,
# since the taps of neighbouring rows are staggered.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set round 0} {$round < 4} {incr round} {
    set width [expr {sqrt($core_area * $aspect)}]
    set rows  [expr {$width / $aspect / $row_height}]
    set taps  [expr {$rows * (ceil($width / (2 * $tap_distance)) + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

set sized_sites [expr {int(round(sqrt($core_area * $aspect) / $site_width))}]
set sized_rows  [expr {int(round($core_area / ($sized_sites * $site_width) / $row_height))}]

# The outline joined the specification's limits at RTL freeze (die at
# most 40,912 um2), sized as above from that netlist. It stays fixed,
# so a later netlist changes only the starting utilization.
set sites 4636
set rows  579
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The margin is a whole number of rows and of M4 tracks (0.048 um), so
# that a macro flush with the core's south edge has its pins on track.
set margin 2.16

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites), %d rows of %d sites at 66%%, starting utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $rows $sites $sized_rows $sized_sites \
    [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
