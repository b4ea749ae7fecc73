# ====================================================================
# eco1_patch.tcl
# ECO 1 netlist patch and routing on the release 1.0 block
# ====================================================================

set previous_stage 0_start
source flow/views.tcl
source flow/eco1_routing.tcl
source $::env(ECO_PATCH)

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Start
# --------------------------------------------------------------------

# Fillers go back in at the end. The incremental router starts from the
# guides of the routed block.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set start_insts {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# 1.0 cells that have left their place, which the ECO must not do
proc moved_cells {label} {
    global block start_places
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    puts "eco1: $label: [llength $moved] cells of 1.0 moved [lrange $moved 0 4]"
    return $moved
}
set touched_nets {}

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] 1
    }
}

# The database keeps the brackets of hierarchical names escaped, as the
# netlist reader left them, and a name written without the escapes
# stands apart from its neighbours in the DEF and the SPEF.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The net that drives a cone input in the routed block: a flop's QN,
# a port, a macro output or a new cone net
proc boundary_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            return [new_net $name]
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
        flop - macro - gate {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "eco1: $kind $name is not in the block"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net [db_name "${name}_$pin"]]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco1: unknown reference $reference"
}

# --------------------------------------------------------------------
# New flops, as scan flops
# --------------------------------------------------------------------

set new_insts {}
set new_flops {}
foreach item $eco_new_flops {
    lassign $item name master clock data
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} $master -> size flavor]} {
        error "eco1: $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFH$size$flavor] [db_name $name]]
    [$flop findITerm QN] connect [new_net [db_name "${name}_QN"]]
    lappend new_insts $flop
    lappend new_flops [list $flop $clock $data]
}

# --------------------------------------------------------------------
# Cone cells
# --------------------------------------------------------------------

foreach item $eco_cells {
    lassign $item name master connections source
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections {
        set net [boundary_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
}

foreach item $new_flops {
    lassign $item flop clock data
    set net [boundary_net $data]
    [$flop findITerm D] connect $net
    touch $net
    touch [[$flop findITerm QN] getNet]
}

# --------------------------------------------------------------------
# Changed flops
# --------------------------------------------------------------------

set old_data_nets {}
foreach item $eco_changed_flops {
    lassign $item name data
    set flop [$block findInst [db_name $name]]
    set iterm [$flop findITerm D]
    lappend old_data_nets [$iterm getNet]
    $iterm disconnect
    set net [boundary_net $data]
    $iterm connect $net
    touch $net
}

# --------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------

# A cell whose outputs drive nothing is removed, and then the cells
# that only fed it. Flops, macros, clock gates and taps stay.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return 1
}

# Nets are kept by name, since a removed cell's output net goes too.
set removed_cells {}
set front [lmap net $old_data_nets {$net getName}]
while {[llength $front]} {
    set net [$block findNet [lindex $front 0]]
    set front [lrange $front 1 end]
    if {$net eq "NULL"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDFH|ICG|TAPCELL)} [$master getName]]} continue
        if {![drives_nothing $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} { lappend inputs $input }
        }
        foreach iterm [$inst getITerms] {
            set output [$iterm getNet]
            if {[$iterm isOutputSignal] && $output ne "NULL"} {
                $iterm disconnect
                if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                    odb::dbNet_destroy $output
                }
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            touch $input
            lappend front [$input getName]
        }
    }
}
puts "eco1: [llength $new_insts] cells added ([llength $new_flops] flops), [llength $eco_changed_flops] flops rewired, [llength $removed_cells] dead cells removed"

# --------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------

# Each new cell starts at the centre of the pins that it connects to,
# repeated so that chains of new cells settle between their fixed ends.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { dict set placed [$inst getName] 1 }
}
set die [$block getCoreArea]
foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {![dict exists $placed [$neighbour getName]]} continue
                lassign [pin_point $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
}

# Only the new cells move: every 1.0 cell is locked while they are
# legalized, then given its own status back.
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {60 20}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
        $inst setPlacementStatus [dict get $start_insts $name]
    }
}
check_placement -verbose
moved_cells "first legalization"

# --------------------------------------------------------------------
# Nearest copies of buffered signals
# --------------------------------------------------------------------

# A cone input that taps a buffered net (the commit broadcast, say) is
# moved to the nearest buffer of the same tree that carries the same
# value, so that the root keeps its load.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_copies {net} {
    set copies [list $net]
    set front [list $net]
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            if {[string match eco1_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend copies $output
                lappend front $output
            }
        }
    }
    return $copies
}

proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

set moved_taps 0
foreach inst $new_insts {
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match eco1_* [$net getName]]} continue
        set best $net
        set best_distance Inf
        foreach copy [buffer_copies $net] {
            lassign [net_point $copy] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            touch $best
            incr moved_taps
        }
    }
}
puts "eco1: $moved_taps cone inputs moved to a nearer buffer of their net"

# --------------------------------------------------------------------
# Clock leaves
# --------------------------------------------------------------------

# The clock root of a leaf net is the port or the clock gate above it.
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

# The domain of a root is the clock port above it.
proc clock_domain {net} {
    set root [clock_root $net]
    while {[lindex $root 0] eq "gate"} {
        set gate [[ord::get_db_block] findInst [lindex $root 1]]
        set root [clock_root [[$gate findITerm CLK] getNet]]
    }
    return [lindex $root 1]
}

set clock_roots {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    lassign [centre $inst] x y
    dict lappend leaves [clock_root $net] [list $x $y $inst]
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

foreach item $new_flops {
    lassign $item flop clock data
    lassign $clock kind name pin
    set root [expr {$kind eq "port" ? "port $name" : "gate $name"}]
    if {![dict exists $leaves $root]} {
        error "eco1: no flop of the block is clocked from $root"
    }
    lassign [centre $flop] x y
    set sibling [nearest [dict get $leaves $root] $x $y]
    set net [[$sibling findITerm CLK] getNet]
    [$flop findITerm CLK] connect $net
    touch $net
    puts "eco1: [$flop getName] on [$net getName] beside [$sibling getName]"
}

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

# Each new flop goes into a chain of its own clock domain, just ahead
# of the nearest flop there. That flop's scan input and enable nets are
# taken over, so a hold buffer on that hop now leads into the new flop.
# A synchronizer's second stage follows its first directly and is
# never chosen.
set chain_flops {}
foreach root [dict keys $leaves] {
    foreach leaf [dict get $leaves $root] {
        set inst [lindex $leaf 2]
        if {[regexp {\.stage2_q} [$inst getName]]} continue
        dict lappend chain_flops [clock_domain [[$inst findITerm CLK] getNet]] $leaf
    }
}

foreach item $new_flops {
    lassign $item flop clock data
    set domain [clock_domain [[$flop findITerm CLK] getNet]]
    lassign [centre $flop] x y
    set next [nearest [dict get $chain_flops $domain] $x $y]
    set scan_in [[$next findITerm SI] getNet]
    set enable [[$next findITerm SE] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect $enable
    touch $scan_in
    touch $enable
}

# --------------------------------------------------------------------
# Timing repair of the new logic
# --------------------------------------------------------------------

# Every 1.0 cell, the clock tree with it, is held as it is and locked
# in place, and so is every net between 1.0 cells alone, so repair
# sizes, swaps and buffers only the new cells and the nets that they
# load. On placement estimates some 1.0 paths look worse than their
# extracted wires are, and were buffered to their cost. The names of
# the new cells are kept for the repair stage.
set new_names {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    } else {
        lappend new_names [$inst getName]
    }
}
set held_nets [hold_start_nets $start_insts]
set names_file [open $results/1_edit_new.txt w]
puts $names_file [join $new_names \n]
close $names_file

foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}

set_opt_config -keep_reset_gates 1
estimate_parasitics -placement
report_corners "eco1: placed patch"
repair_design
moved_cells "repair_design"
repair_timing -setup -skip_cell_moves -skip_placing_again -skip_last_gasp
moved_cells "repair_timing"
report_corners "eco1: placed patch after repair"

detailed_placement -max_displacement {60 20}
set new_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
        $inst setPlacementStatus [dict get $start_insts $name]
        $inst setDoNotTouch 0
    } else {
        lappend new_insts $inst
    }
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement -verbose
moved_cells "second legalization"

# Nets of cells that the repair added or changed are routed as well.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK}} { touch [$iterm getNet] }
    }
}

# --------------------------------------------------------------------
# Patched netlist
# --------------------------------------------------------------------

global_connect
write_db  $results/1_edit.odb
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $results/1_edit.v

set touched_file [open $results/1_edit_nets.txt w]
foreach name [dict keys $touched_nets] {
    if {[$block findNet $name] ne "NULL"} { puts $touched_file $name }
}
close $touched_file
set removed_file [open $results/1_edit_removed.txt w]
puts $removed_file [join $removed_cells \n]
close $removed_file
puts "eco1: [dict size $touched_nets] nets touched"

# --------------------------------------------------------------------
# Incremental routing
# --------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again,
# globally and then in detail. The router also moves neighbouring
# wires where it needs room.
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
puts "eco1: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $results/2_congestion.rpt

route_in_detail $results/2_route_drc.rpt

write_db  $results/2_route.odb
write_def $results/2_route.def

extract_routed $results/2_route.spef
report_corners "eco1: routed patch"
