# ====================================================================
# eco2_spares.tcl
# Spare cell clusters on the release 1.1 block
# ====================================================================

set previous_stage 0_start
source flow/views.tcl
source flow/eco1_routing.tcl

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Start
# --------------------------------------------------------------------

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# The 1.1 extraction times the start, so that leaves and insertion
# points are chosen where the 1.1 paths have margin.
read_spef $results/0_start.spef

# Slack of a pin, worst over both corners, in ps; Inf where no path is
# timed through it
proc slack_of {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || $slack > 1e20} {
        return Inf
    }
    return $slack
}

proc pin_slack {inst pin kind} {
    return [slack_of [get_pins "$inst/$pin"] $kind]
}

set start_insts {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

proc moved_cells {label} {
    global block start_places
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    puts "eco2: $label: [llength $moved] cells of 1.1 moved [lrange $moved 0 4]"
    return $moved
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
    return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# --------------------------------------------------------------------
# Cluster content
# --------------------------------------------------------------------

# Kind, master and count of one cluster, from the cell mix of the
# arbiter, the core configuration and the ring node in release 1.1.
# A metal-only fix can't change a cell's threshold, and fixes land on
# 710 ps paths, so the spares are LVT.
set content {
    tielo TIELOx1_ASAP7_75t_L 2
    inv   INVx1_ASAP7_75t_L   4
    buf   BUFx2_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 1
    nor2  NOR2x1_ASAP7_75t_L  1
    and2  AND2x2_ASAP7_75t_L  2
    or2   OR2x2_ASAP7_75t_L   1
    xor2  XOR2x1_ASAP7_75t_L  1
    ao21  AO21x1_ASAP7_75t_L  1
    ao32  AO32x1_ASAP7_75t_L  1
    oai22 OAI22x1_ASAP7_75t_L 1
    oa21  OA21x2_ASAP7_75t_L  1
    flop  SDFHx1_ASAP7_75t_L  2
}

# --------------------------------------------------------------------
# Cluster points
# --------------------------------------------------------------------

# The core is divided into squares of about 25 um, and a cluster stands
# at the centre of each, so no point of the core is more than half a
# pitch in x plus half a pitch in y from a grid point.
set core [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set target_pitch [expr {25 * $dbu}]
set columns [expr {max(1, round(double($core_width) / $target_pitch))}]
set rows    [expr {max(1, round(double($core_height) / $target_pitch))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $rows}]
puts "eco2: grid of $columns x $rows, pitch [um $pitch_x] x [um $pitch_y] um"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

# A point under a macro, or within its halo, moves sideways to the
# nearer free point just outside the halo, since registers beside the
# macro are otherwise out of reach. A point in a channel between
# macros, or between a macro and the core edge, that is narrower than a
# cluster needs is skipped.
set halo        [expr {2 * $dbu}]
set channel_min [expr {10 * $dbu}]

proc under_macro {x y} {
    global macros halo
    foreach box $macros {
        if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo} {
            return $box
        }
    }
    return ""
}

proc channel_width {x y} {
    global macros halo core
    set left  [$core xMin]
    set right [$core xMax]
    foreach box $macros {
        if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
        if {[$box xMax] <= $x} { set left  [expr {max($left, [$box xMax])}] }
        if {[$box xMin] >= $x} { set right [expr {min($right, [$box xMin])}] }
    }
    return [expr {$right - $left}]
}

proc free_point {x y} {
    global halo channel_min dbu core
    set box [under_macro $x $y]
    if {$box ne ""} {
        set step [expr {$halo + $dbu}]
        set candidates [lsort -integer -index 0 [list \
            [list [expr {$x - ([$box xMin] - $step)}] [expr {[$box xMin] - $step}]] \
            [list [expr {([$box xMax] + $step) - $x}] [expr {[$box xMax] + $step}]]]]
        set x ""
        foreach candidate $candidates {
            set moved [lindex $candidate 1]
            if {$moved > [$core xMin] && $moved < [$core xMax] && [under_macro $moved $y] eq ""} {
                set x $moved
                break
            }
        }
        if {$x eq ""} { return "" }
    }
    if {[channel_width $x $y] < $channel_min} { return "" }
    return $x
}

set clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set free_x [free_point $x $y]
        if {$free_x eq ""} {
            puts "eco2: grid point r${row}c$column at ([um $x], [um $y]) skipped"
            continue
        }
        if {$free_x != $x} {
            puts "eco2: grid point r${row}c$column moved from ([um $x], [um $y]) to ([um $free_x], [um $y]) beside a macro"
        }
        lappend clusters [list r${row}c$column $free_x $y core_clk $row $column]
    }
}

# Control fixes most often land in the arbiter, the core configuration
# and the ring node, so each gets one more cluster among its control
# registers. Those are the registers of words of at most eight bits
# (flags, states, modes, winners and short counts); the wider words are
# data. The three units' control registers share one region beside the
# macro row's north, so the clusters are placed together: each at the
# centre of a group of its own unit's control registers within 12 um,
# at least 10 um from every other cluster so that each adds reach of its
# own, and the three groups as large as can be in sum. The candidates
# are each unit's 40 largest groups that are clear of the grid clusters
# and the macros; the first in that order wins a tie.
set group_radius [expr {12 * $dbu}]
set cluster_gap  [expr {10 * $dbu}]
set control_bits 8
set group_candidates 40

proc register_word {name} {
    set word [string map {\\ {}} $name]
    regsub {\$_.*$} $word {} word
    regsub {\[[0-9]+\]$} $word {} word
    return $word
}

proc apart {x y ox oy} {
    global cluster_gap
    return [expr {abs($ox - $x) + abs($oy - $y) >= $cluster_gap}]
}

set unit_groups {}
foreach {name prefix clock} {
    arbiter u_arbiter.     core_clk
    config  u_core_config. core_clk
    ring    u_ring_node.   ring_clk
} {
    set words {}
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string first $prefix [$inst getName]] != 0} continue
        set word [register_word [$inst getName]]
        dict incr words $word
        lappend registers [list $word {*}[centre $inst]]
    }
    set points {}
    foreach register $registers {
        lassign $register word x y
        if {[dict get $words $word] <= $control_bits} {
            lappend points [list $x $y]
        }
    }
    if {![llength $points]} {
        error "eco2: no control register of $prefix found"
    }
    set groups {}
    foreach point $points {
        lassign $point x y
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other $points {
            lassign $other ox oy
            if {abs($ox - $x) + abs($oy - $y) <= $group_radius} {
                incr sum_x $ox
                incr sum_y $oy
                incr count
            }
        }
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        if {[under_macro $centre_x $centre_y] ne ""} continue
        set clear 1
        foreach cluster $clusters {
            if {![apart $centre_x $centre_y [lindex $cluster 1] [lindex $cluster 2]]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend groups [list $count $centre_x $centre_y]
        }
    }
    set groups [lrange [lsort -integer -decreasing -index 0 [lsort -unique $groups]] 0 [expr {$group_candidates - 1}]]
    if {![llength $groups]} {
        error "eco2: no group of $prefix clear of the grid clusters"
    }
    dict set unit_groups $name [list $clock [llength $points] $groups]
}

set best {}
set best_sum -1
lassign [dict get $unit_groups arbiter] - - arbiter_groups
lassign [dict get $unit_groups config]  - - config_groups
lassign [dict get $unit_groups ring]    - - ring_groups
foreach a $arbiter_groups {
    lassign $a ac ax ay
    foreach c $config_groups {
        lassign $c cc cx cy
        if {![apart $ax $ay $cx $cy]} continue
        foreach r $ring_groups {
            lassign $r rc rx ry
            if {$ac + $cc + $rc <= $best_sum} continue
            if {![apart $ax $ay $rx $ry] || ![apart $cx $cy $rx $ry]} continue
            set best [list $a $c $r]
            set best_sum [expr {$ac + $cc + $rc}]
        }
    }
}
if {$best eq ""} {
    error "eco2: no placement of the unit clusters [um $cluster_gap] um apart"
}
foreach name {arbiter config ring} group $best {
    lassign [dict get $unit_groups $name] clock registers
    lassign $group count x y
    lappend clusters [list $name $x $y $clock {} {}]
    puts "eco2: cluster $name at ([um $x], [um $y]), centre of $count of its $registers control registers within [um $group_radius] um"
}

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

set spare_cells {}
set spare_flops {}
foreach cluster $clusters {
    lassign $cluster name x y clock
    foreach {kind master_name count} $content {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco2: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend spare_cells $inst
            if {$kind eq "flop"} {
                lappend spare_flops [list $inst $name $clock]
            }
        }
    }
}
puts "eco2: [llength $clusters] clusters, [llength $spare_cells] spare cells, [llength $spare_flops] spare flops"

# Each spare goes to the free sites nearest its grid point, with every
# 1.1 cell locked.
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {40 20}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
        $inst setPlacementStatus [dict get $start_insts $name]
    }
}
check_placement -verbose
moved_cells "legalization"

# --------------------------------------------------------------------
# Tie-offs
# --------------------------------------------------------------------

# Every spare input goes to one of the two tie cells of its cluster,
# taken in turn, and every output is left open. The gates are held so
# that no later repair sizes, moves or removes them.
set touched_nets {}
set tied 0
foreach cluster $clusters {
    set name [lindex $cluster 0]
    set ties {}
    foreach index {0 1} {
        set tie [$block findInst spare_${name}_tielo_$index]
        set net [odb::dbNet_create $block spare_${name}_tie_$index]
        [$tie findITerm L] connect $net
        lappend ties $net
        dict set touched_nets [$net getName] 1
    }
    set turn 0
    foreach inst $spare_cells {
        if {[string first spare_${name}_ [$inst getName]] != 0} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin ne "D"} continue
            $iterm connect [lindex $ties [expr {$turn % 2}]]
            incr turn
            incr tied
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
puts "eco2: $tied spare inputs tied low"
global_connect

# --------------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------------

# The root of a leaf net is the clock port or the clock gate above it.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
        return [dict get $clock_roots $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root "port [$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set root "gate [$driver getName]"
        } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
            set root [clock_root [[$driver findITerm A] getNet]]
        }
    }
    dict set clock_roots $name $root
    return $root
}

proc clock_domain {net} {
    set root [clock_root $net]
    while {[lindex $root 0] eq "gate"} {
        set gate [[ord::get_db_block] findInst [lindex $root 1]]
        set root [clock_root [[$gate findITerm CLK] getNet]]
    }
    return [lindex $root 1]
}

set clock_roots {}
set start_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $start_insts [$inst getName]]} continue
    lappend start_flops $inst
}

# --------------------------------------------------------------------
# Clock leaves
# --------------------------------------------------------------------

# A spare flop must be free to serve any register, so it is clocked from
# an ungated leaf of its domain. A spare adds its clock pin and wire to
# the leaf, which moves the clock of every 1.1 sink on it by up to about
# 4 ps at SS and 2.5 ps at FF, so each leaf takes at most one spare, and
# only a leaf whose sinks keep margin on the 1.1 extraction: paths
# launched from them have at least 30 ps of setup and paths into them,
# scan hops included, at least 10 ps of hold, since a later clock costs
# the first and the second. The 1.1 block's worst paths (7.5 ps of
# setup and 6.8 ps of hold on the flow's extraction) then keep their
# clock. Of the leaves that qualify and whose driver lies within 20 um
# of the flop, the one with the fewest sinks is taken, the nearest one
# on a tie, and 40 um if none is found. The nearest-leaf rule of ECO 1
# put several flops on one leaf and raised the worst clock slew.
set leaf_setup_min 30
set leaf_hold_min  10

set leaf_sinks {}
set leaf_points {}
foreach flop $start_flops {
    set net [[$flop findITerm CLK] getNet]
    set root [clock_root $net]
    if {[lindex $root 0] ne "port"} continue
    set name [$net getName]
    if {[dict exists $leaf_sinks $name]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    dict set leaf_sinks $name $sinks
    dict set leaf_points $name [list [lindex $root 1] {*}[centre [[$net getFirstOutput] getInst]]]
}
puts "eco2: [dict size $leaf_sinks] ungated leaves"

# Worst setup slack of the paths launched from a leaf's sinks and worst
# hold slack of the paths into them, on the 1.1 extraction. Every sink
# counts, the memories too, and every data pin, scan inputs included,
# since the flow's functional constraints time the scan hops.
proc leaf_margin {name} {
    global leaf_margins
    if {[dict exists $leaf_margins $name]} {
        return [dict get $leaf_margins $name]
    }
    set setup Inf
    set hold  Inf
    foreach sink [[[ord::get_db_block] findNet $name] getITerms] {
        if {![$sink isInputSignal]} continue
        set clock_pin [[$sink getMTerm] getName]
        foreach pin [get_pins -of_objects [get_cells [[$sink getInst] getName]]] {
            if {[get_property $pin lib_pin_name] eq $clock_pin} continue
            switch [get_property $pin direction] {
                output { set setup [expr {min($setup, [slack_of $pin max])}] }
                input  { set hold  [expr {min($hold,  [slack_of $pin min])}] }
            }
        }
    }
    dict set leaf_margins $name [list $setup $hold]
    return [list $setup $hold]
}
set leaf_margins {}
set leaf_spares {}

set leaf_radius [expr {20 * $dbu}]
foreach item $spare_flops {
    lassign $item flop cluster clock
    lassign [centre $flop] x y
    set best ""
    foreach radius [list $leaf_radius [expr {2 * $leaf_radius}]] {
        set best_key {}
        dict for {name point} $leaf_points {
            lassign $point port leaf_x leaf_y
            if {$port ne $clock} continue
            if {[dict exists $leaf_spares $name]} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance > $radius} continue
            lassign [leaf_margin $name] setup hold
            if {$setup < $leaf_setup_min || $hold < $leaf_hold_min} continue
            set key [list [dict get $leaf_sinks $name] $distance]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $name
                set best_key $key
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "eco2: no ungated leaf of $clock with margin and without a spare for [$flop getName]"
    }
    set net [$block findNet $best]
    [$flop findITerm CLK] connect $net
    dict set leaf_spares $best [$flop getName]
    dict set touched_nets $best 1
    lassign [leaf_margin $best] setup hold
    puts [format "eco2: %s on %s, %d sinks, %s um from its driver, sinks' setup %.1f ps, hold %.1f ps" \
        [$flop getName] $best [lindex $best_key 0] [um [lindex $best_key 1]] $setup $hold]
}
puts "eco2: [dict size $leaf_spares] leaves take one spare flop each"

# --------------------------------------------------------------------
# Scan segments
# --------------------------------------------------------------------

# The spare flops join the chains in segments, so that few 1.1 flops
# have their scan input rewired. Grid clusters are taken in blocks of
# two by two, each block in a loop round its centre so that the segment
# ends near where it starts. The arbiter and configuration clusters join
# the nearest block. A segment goes in just ahead of a 1.1 flop of its
# domain, below, whose scan input net it takes over.
set blocks {}
foreach cluster $clusters {
    lassign $cluster name x y clock row column
    if {$row eq ""} continue
    dict lappend blocks "[expr {$row / 2}] [expr {$column / 2}]" $cluster
}

proc block_centre {members} {
    set sum_x 0
    set sum_y 0
    foreach cluster $members {
        set sum_x [expr {$sum_x + [lindex $cluster 1]}]
        set sum_y [expr {$sum_y + [lindex $cluster 2]}]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set segments {}
foreach cluster $clusters {
    lassign $cluster name x y clock row column
    if {$row ne ""} continue
    if {$clock ne "core_clk"} {
        lappend segments [list $cluster]
        continue
    }
    set best ""
    set best_distance Inf
    dict for {key members} $blocks {
        lassign [block_centre $members] block_x block_y
        set distance [expr {abs($block_x - $x) + abs($block_y - $y)}]
        if {$distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    dict lappend blocks $best $cluster
}
dict for {key members} $blocks {
    lassign [block_centre $members] block_x block_y
    set ordered {}
    foreach cluster $members {
        set angle [expr {atan2([lindex $cluster 2] - $block_y, [lindex $cluster 1] - $block_x)}]
        lappend ordered [list $angle $cluster]
    }
    lappend segments [lmap item [lsort -real -index 0 $ordered] {lindex $item 1}]
}

# Enable nets come from the nearest flop of the domain.
set chain_flops {}
foreach flop $start_flops {
    if {[regexp {\.stage2_q} [$flop getName]]} continue
    dict lappend chain_flops [clock_domain [[$flop findITerm CLK] getNet]] [list {*}[centre $flop] $flop]
}

proc nearest {items x y} {
    set best ""
    set best_distance Inf
    foreach item $items {
        lassign $item ix iy inst
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# A segment goes in just ahead of a 1.1 flop, and the wire to its first
# spare hangs on that flop's scan input net. Where the net carries scan
# alone (its driver is a hold buffer of a scan hop and its only loads
# are scan inputs), the wire loads no functional path, so such flops are
# the insertion points. A net that a flop also uses is taken only if its
# driver has 100 ps of setup slack, and such a point counts 60 um longer
# than it is. A synchronizer's stages are never chosen.
set insertion_penalty [expr {60 * $dbu}]
set insertion_slack 100
set insertion_points {}
foreach flop $start_flops {
    if {[regexp {\.stage[12]_q} [$flop getName]]} continue
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set scan_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            set scan_only 0
        }
    }
    if {!$scan_only && [pin_slack [[$driver getInst] getName] [[$driver getMTerm] getName] max] < $insertion_slack} continue
    dict lappend insertion_points [clock_domain [[$flop findITerm CLK] getNet]] \
        [list [expr {!$scan_only}] $flop {*}[centre [$driver getInst]] {*}[centre $flop]]
}
foreach domain [dict keys $insertion_points] {
    set counts {0 0}
    foreach point [dict get $insertion_points $domain] {
        lset counts [lindex $point 0] [expr {[lindex $counts [lindex $point 0]] + 1}]
    }
    puts "eco2: $domain insertion points: [lindex $counts 0] on scan-only nets, [lindex $counts 1] on shared nets with slack"
}

# The path of a segment is the wire from the insertion point's driver
# to its first spare flop plus the wire from its last spare flop to the
# insertion flop. A loop may start at any of its clusters, so every
# start is tried.
set rewired {}
foreach segment $segments {
    set clock [lindex $segment 0 3]
    set count [llength $segment]
    set best {}
    foreach point [dict get $insertion_points $clock] {
        lassign $point shared flop driver_x driver_y flop_x flop_y
        if {[lsearch -exact $rewired [string map {\\ {}} [$flop getName]]] >= 0} continue
        for {set start 0} {$start < $count} {incr start} {
            set first [$block findInst spare_[lindex $segment $start 0]_flop_0]
            set last  [$block findInst spare_[lindex $segment [expr {($start + $count - 1) % $count}] 0]_flop_1]
            lassign [centre $first] first_x first_y
            lassign [centre $last] last_x last_y
            set length [expr {abs($driver_x - $first_x) + abs($driver_y - $first_y) + abs($last_x - $flop_x) + abs($last_y - $flop_y)}]
            set cost [expr {$shared ? $length + $insertion_penalty : $length}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $flop $start $shared $length]
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no insertion point for the segment of [lindex $segment 0 0]"
    }
    lassign $best cost next start shared length
    set ordered [concat [lrange $segment $start end] [lrange $segment 0 [expr {$start - 1}]]]
    set flops {}
    foreach cluster $ordered {
        set name [lindex $cluster 0]
        foreach index {0 1} {
            lappend flops [$block findInst spare_${name}_flop_$index]
        }
    }

    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    dict set touched_nets [$scan_in getName] 1
    foreach flop $flops {
        [$flop findITerm SI] connect $scan_in
        lassign [centre $flop] x y
        set neighbour [nearest [dict get $chain_flops $clock] $x $y]
        set enable [[$neighbour findITerm SE] getNet]
        [$flop findITerm SE] connect $enable
        dict set touched_nets [$enable getName] 1
        set scan_in [odb::dbNet_create $block [$flop getName]_QN]
        [$flop findITerm QN] connect $scan_in
        dict set touched_nets [$scan_in getName] 1
    }
    [$next findITerm SI] connect $scan_in
    lappend rewired [string map {\\ {}} [$next getName]]
    puts [format "eco2: segment of %d flops ahead of %s, %s net, %s um of scan wire" [llength $flops] [$next getName] \
        [expr {$shared ? "shared" : "scan-only"}] [um $length]]
}
puts "eco2: [llength $segments] segments, [llength $rewired] flops of 1.1 with a new scan input"

# --------------------------------------------------------------------
# Patched database
# --------------------------------------------------------------------

set new_names {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        lappend new_names [$inst getName]
    }
}
set names_file [open $results/1_spares_new.txt w]
puts $names_file [join $new_names \n]
close $names_file
set rewired_file [open $results/1_spares_rewired.txt w]
puts $rewired_file [join $rewired \n]
close $rewired_file

global_connect
write_db $results/1_spares.odb
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $results/1_spares.v

# --------------------------------------------------------------------
# Incremental routing
# --------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco2: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $results/2_congestion.rpt

route_in_detail $results/2_route_drc.rpt

write_db  $results/2_route.odb
write_def $results/2_route.def

extract_routed $results/2_route.spef
report_corners "eco2: routed spares"
