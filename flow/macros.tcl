# ====================================================================
# macros.tcl
# Lag memory row, channel blockages and tap cells
# ====================================================================

set previous_stage 1_floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]

# --------------------------------------------------------------------
# Macros by hypothesis
# --------------------------------------------------------------------

# Each lag memory macro sits in the hierarchy of the hypothesis that it
# serves (g_hyp[h]), and H6 holds two.
set by_hypothesis [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_hyp\\?\[([0-9])\\?\]} [$inst getName] -> hypothesis]} {
        error "macro [$inst getName] serves no hypothesis"
    }
    dict lappend by_hypothesis $hypothesis [$inst getName]
}
if {[dict size $by_hypothesis] != 7} {
    error "the macro row is planned for seven hypotheses, found [dict size $by_hypothesis]"
}

# West to east, each pair back to back: H6 beside the splitter, then
# the bonded pairs, then the single channels.
set pairs [list \
    [lsort [dict get $by_hypothesis 6]] \
    [concat [dict get $by_hypothesis 4] [dict get $by_hypothesis 5]] \
    [concat [dict get $by_hypothesis 0] [dict get $by_hypothesis 1]] \
    [concat [dict get $by_hypothesis 2] [dict get $by_hypothesis 3]]]

# --------------------------------------------------------------------
# Macro row
# --------------------------------------------------------------------

set master       [[$block findInst [lindex $pairs 0 0]] getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width   [expr {2 * $macro_width}]

# A pin channel that ends at the core edge is at least 16 um wide, so
# that its rows keep their taps beside the row halo, and one between
# pairs at least 24 um. The pairs spread over the western three
# quarters of the core, under their banks, and leave the eastern
# quarter to the derotator and the output registers.
set edge_channel 18.0
set pair_gap [expr {max(24.0, (0.75 * $core_width - $edge_channel - 4 * $pair_width) / 3)}]

# The western macro of a pair is R0 and the eastern one MY, so both pin
# edges (M4, on the macro's west side in R0) face open rows.
set pair_edges {}
set x [expr {$core_left + $edge_channel}]
foreach pair $pairs {
    lassign $pair west east
    place_macro -macro_name $west -location [list $x $core_bottom] -orientation R0
    place_macro -macro_name $east -location [list [expr {$x + $macro_width}] $core_bottom] -orientation MY
    [$block findInst $west] setPlacementStatus FIRM
    [$block findInst $east] setPlacementStatus FIRM
    lappend pair_edges [[[$block findInst $west] getBBox] xMin] [[[$block findInst $east] getBBox] xMax]
    set x [expr {$x + $pair_width + $pair_gap}]
}

# --------------------------------------------------------------------
# Channel mouths
# --------------------------------------------------------------------

# Soft blockages across the mouth of every pin channel keep the global
# placer from packing logic where the macro pins' wires leave the
# channel. Hold and repair buffers may still be placed there.
set macro_top   [expr {round(($core_bottom + $macro_height) * $dbu)}]
set mouth_depth [expr {round(4.0 * $dbu)}]
set channel_edges [concat [$core xMin] $pair_edges \
    [expr {[lindex $pair_edges end] + round($edge_channel * $dbu)}]]
foreach {left right} $channel_edges {
    set mouth [odb::dbBlockage_create $block \
        $left  [expr {$macro_top - $mouth_depth}] \
        $right [expr {$macro_top + $mouth_depth}]]
    $mouth setSoft
}

# --------------------------------------------------------------------
# Tap cells
# --------------------------------------------------------------------

tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   2 \
    -halo_width_y   2

# --------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------

# Each tied pin, most of them the macros' write masks and unused data
# bits, gets a tie cell of its own beside it, so that no constant net
# crosses the die.
repair_tie_fanout -separation 0.1

puts [format "macros: pair gap %.2f um, edge channel %.2f um" $pair_gap $edge_channel]

write_db  $results/2_macros.odb
write_def $results/2_macros.def
