# ====================================================================
# stitch.tcl
# Scan chains stitched by placed location
# ====================================================================

# Chains 0 to 31 hold the core_clk flops and chain 32 the ring_clk
# flops, so no chain crosses a clock domain and none needs a lockup
# latch.

# SDFH has QN only, so every hop inverts the shifted bit. A chain of L
# flops shows at scan_out the bit that entered scan_in L shifts earlier,
# inverted when L is odd.

set block [ord::get_db_block]
set core_chains 32
set ring_chain  32

# --------------------------------------------------------------------
# Clock domain of each scan flop
# --------------------------------------------------------------------

# The clock is traced back through clock gates and any buffer to its
# port. Nothing else may stand in a clock path before the tree is built.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
        return [dict get $clock_roots $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$driver findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
            set root [clock_root [[$driver findITerm A] getNet]]
        } else {
            error "stitch: clock net $name is driven by $master"
        }
    }
    dict set clock_roots $name $root
    return $root
}

set clock_roots {}
set domain_flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        error "stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend domain_flops $root $inst
}

# --------------------------------------------------------------------
# Synchronizer pairs
# --------------------------------------------------------------------

# Each synchronizer's second stage directly follows its first stage in
# the chain. The first stage's output then feeds the second stage and
# nothing else, and no chain ends on a first stage.
set first_stages {}
set second_by_prefix {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.stage([12])_q\$} [$inst getName] -> prefix stage]} {
        if {$stage == 1} {
            lappend first_stages $prefix $inst
        } else {
            dict set second_by_prefix $prefix $inst
        }
    }
}

set second_stage {}
set second_stages {}
foreach {prefix inst} $first_stages {
    if {![dict exists $second_by_prefix $prefix]} {
        error "stitch: no second stage for [$inst getName]"
    }
    set partner [dict get $second_by_prefix $prefix]
    dict set second_stage [$inst getName] $partner
    lappend second_stages [$partner getName]
}

# --------------------------------------------------------------------
# Location order
# --------------------------------------------------------------------

# Flops are ordered along a Hilbert curve over the die, so that chain
# neighbours and chain regions stay compact.
set die      [$block getDieArea]
set die_size [expr {max([$die dx], [$die dy])}]
set curve_order 10
set curve_cells [expr {1 << $curve_order}]

proc hilbert_index {x y} {
    global curve_cells
    set index 0
    for {set s [expr {$curve_cells >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$curve_cells - 1 - $x}]
                set y [expr {$curve_cells - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are single flops or synchronizer pairs, sorted by curve index.
proc curve_units {flops} {
    global second_stage second_stages die die_size curve_cells
    set keyed {}
    foreach inst $flops {
        set name [$inst getName]
        if {$name in $second_stages} continue
        lassign [center $inst] x y
        set grid_x [expr {min($curve_cells - 1, ($x - [$die xMin]) * $curve_cells / $die_size)}]
        set grid_y [expr {min($curve_cells - 1, ($y - [$die yMin]) * $curve_cells / $die_size)}]
        set unit [list $inst]
        if {[dict exists $second_stage $name]} {
            lappend unit [dict get $second_stage $name]
        }
        lappend keyed [list [hilbert_index $grid_x $grid_y] $unit]
    }
    set units {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend units [lindex $item 1]
    }
    return $units
}

# --------------------------------------------------------------------
# Core chains
# --------------------------------------------------------------------

# The curve is cut into pieces of equal length, one flop apart at most.
# A pair that would overrun a piece by one changes places with the next
# single flop.
set units       [curve_units [dict get $domain_flops core_clk]]
set core_count  [llength [dict get $domain_flops core_clk]]
set base_length [expr {$core_count / $core_chains}]
set long_pieces [expr {$core_count % $core_chains}]

set pieces {}
for {set piece 0} {$piece < $core_chains} {incr piece} {
    set length [expr {$base_length + ($piece < $long_pieces)}]
    set members {}
    while {$length > 0} {
        set pick 0
        if {[llength [lindex $units 0]] > $length} {
            set pick [lsearch -exact -index 0 [lmap unit $units {list [llength $unit]}] 1]
        }
        set unit [lindex $units $pick]
        set units [lreplace $units $pick $pick]
        lappend members $unit
        incr length -[llength $unit]
    }
    lappend pieces $members
}
if {[llength $units]} {
    error "stitch: [llength $units] core flops left after cutting the chains"
}

# Pieces go to chains in west-to-east order of their centroid and of
# the chain's scan_in pin, since every scan pin is on the south edge.
proc pin_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set piece_keys {}
for {set piece 0} {$piece < $core_chains} {incr piece} {
    set sum 0
    set count 0
    foreach unit [lindex $pieces $piece] {
        foreach inst $unit {
            incr sum [lindex [center $inst] 0]
            incr count
        }
    }
    lappend piece_keys [list [expr {$sum / $count}] $piece]
}
set chain_keys {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chain_keys [list [pin_x "scan_in\[$chain\]"] $chain]
}

set chain_units {}
foreach piece_key [lsort -integer -index 0 $piece_keys] chain_key [lsort -integer -index 0 $chain_keys] {
    dict set chain_units [lindex $chain_key 1] [lindex $pieces [lindex $piece_key 1]]
}
dict set chain_units $ring_chain [curve_units [dict get $domain_flops ring_clk]]

# --------------------------------------------------------------------
# Chain direction
# --------------------------------------------------------------------

# Each chain runs in the direction that keeps its two port wires short.
proc pin_distance {name inst} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    lassign [center $inst] x y
    return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

set chains {}
dict for {chain units} $chain_units {
    set flops [concat {*}$units]
    set reversed [concat {*}[lreverse $units]]
    set forward_cost [expr {[pin_distance "scan_in\[$chain\]" [lindex $flops 0]] + [pin_distance "scan_out\[$chain\]" [lindex $flops end]]}]
    set reverse_cost [expr {[pin_distance "scan_in\[$chain\]" [lindex $reversed 0]] + [pin_distance "scan_out\[$chain\]" [lindex $reversed end]]}]
    dict set chains $chain [expr {$reverse_cost < $forward_cost ? $reversed : $flops}]
}

# --------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------

# Each SI leaves scan_en, where scan.tcl parked it, and takes the QN of
# the flop before it. The scan_out buffer that synthesis tied low is
# moved beside the last flop and driven by its QN.
set tie_nets {}
dict for {chain flops} $chains {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$port_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $source
    }

    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $source
        }
    }

    set port_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$port_out getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] has no buffer to reuse"
    }
    set buffer_input [$buffer findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $source
    lassign [center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Tie cells left without a load go.
set removed_ties 0
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] != 1} continue
    set tie [[lindex [$net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed_ties
}

# --------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------

# Timing-driven placement buffered scan_en while every SI still hung on
# it, so its tree was sized for twice the loads. It is taken down here,
# and repair_design rebuilds it for the SE pins alone.
proc collect_enable_tree {net inverted} {
    global enable_loads enable_tree
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend enable_tree $inst
            collect_enable_tree [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]
        } elseif {$inverted} {
            error "stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend enable_loads $iterm
        }
    }
}

set enable_net   [[$block findBTerm scan_en] getNet]
set enable_loads {}
set enable_tree  {}
collect_enable_tree $enable_net 0
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $enable_net
}
foreach inst $enable_tree {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
    }
}

# --------------------------------------------------------------------
# Checks and report
# --------------------------------------------------------------------

set parked 0
foreach iterm $enable_loads {
    if {[[$iterm getMTerm] getName] eq "SI"} { incr parked }
}

# Scan wire is the Manhattan length from port to port through the chain.
proc hop_length {from to} {
    lassign [center $from] x1 y1
    lassign [center $to] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set dbu [$block getDbUnitsPerMicron]
set report [open $results/scan_chains.rpt w]
puts $report "# scan_chains.rpt, written by flow/stitch.tcl"
puts $report [format "%-6s %-9s %7s %10s  %s" chain clock length "wire (um)" "first / last"]
set lengths {}
set total_wire 0
foreach chain [lsort -integer [dict keys $chains]] {
    set flops  [dict get $chains $chain]
    set clock  [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
    set length [llength $flops]
    set wire [expr {[pin_distance "scan_in\[$chain\]" [lindex $flops 0]] + [pin_distance "scan_out\[$chain\]" [lindex $flops end]]}]
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        incr wire [hop_length $from $to]
    }
    set total_wire [expr {$total_wire + $wire}]
    lappend lengths $length
    puts $report [format "%-6d %-9s %7d %10.0f  %s / %s" $chain $clock $length [expr {double($wire) / $dbu}] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    if {[string match *.stage1_q\$* [[lindex $flops end] getName]]} {
        error "stitch: chain $chain ends on a synchronizer first stage"
    }
}
close $report

set core_lengths [lrange $lengths 0 end-1]
puts [format "stitch: %d core chains of %d to %d flops, ring chain of %d, %d synchronizer pairs, %d tie cells removed, %.0f um of scan wire" \
    $core_chains [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] \
    [lindex $lengths end] [dict size $second_stage] $removed_ties [expr {double($total_wire) / $dbu}]]
puts [format "stitch: scan_en tree of %d cells taken down, %d loads left for repair_design" \
    [llength $enable_tree] [llength $enable_loads]]
if {$parked} {
    error "stitch: $parked SI pins still on the scan enable net"
}
