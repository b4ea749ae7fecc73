# ====================================================================
# eco3_final.tcl
# Final views and scan chains of the metal fix
# ====================================================================

set previous_stage 2_route
source flow/views.tcl

# --------------------------------------------------------------------
# Placement, supply and routing
# --------------------------------------------------------------------

# The fillers of 1.2 are still in place, since the fix moves no cell.
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        lappend unrouted [$net getName]
    }
}
puts "eco3: [llength $unrouted] unrouted nets"

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

# Each chain is traced from its scan_in port through buffers and
# inverters to the next scan input, so the report counts the flops that
# the ECO added. Logic beyond an inverter reaches no scan input.
proc chain_next {net} {
    set front [list $net]
    set found {}
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend front [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    return $found
}

set report [open $results/scan_chains.rpt w]
puts $report "# scan_chains.rpt, written by flow/eco3_final.tcl"
puts $report "chain  clock      length  wire (um)  first / last"
set total 0
for {set chain 0} {$chain < 33} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set first ""
    set last ""
    set clock ""
    while 1 {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            error "eco3: chain $chain branches or ends at [llength $next] scan inputs after $length flops"
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} break
        if {$first eq ""} {
            set first [$next getName]
            set clock_net [[$next findITerm CLK] getNet]
        }
        set last [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set end_port "scan_out\[$chain\]"
    if {$next ne $end_port} {
        error "eco3: chain $chain ends at $next"
    }
    puts $report [format "%-6d %-10s %6d  %9s  %s / %s" $chain [expr {$chain < 32 ? "core_clk" : "ring_clk"}] $length - $first $last]
    incr total $length
}
close $report
puts "eco3: $total flops on 33 chains"

# --------------------------------------------------------------------
# Final database and netlist
# --------------------------------------------------------------------

set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

write_db      $results/final.odb
write_def     $results/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/final.v

extract_routed $results/final.spef
report_corners "eco3: final"
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $results/final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} >> $results/final_paths.rpt

# --------------------------------------------------------------------
# Paths of the fix
# --------------------------------------------------------------------

set report [open $results/fix_paths.rpt w]
close $report
foreach flop {spare_arbiter_flop_0 spare_ring_flop_0} {
    foreach {corner kind} {slow max fast min} {
        report_checks -corner $corner -path_delay $kind -to [get_pins $flop/D] -format full -fields {cap} -digits 1 >> $results/fix_paths.rpt
        report_checks -corner $corner -path_delay $kind -from [get_pins $flop/CLK] -format full -fields {cap} -digits 1 >> $results/fix_paths.rpt
    }
}
foreach pin {spare_arbiter_or2_0/Y spare_arbiter_ao21_0/Y spare_r5c6_ao21_0/Y} {
    foreach {corner kind} {slow max fast min} {
        report_checks -corner $corner -path_delay $kind -through [get_pins $pin] -format full -fields {cap} -digits 1 >> $results/fix_paths.rpt
    }
}

# --------------------------------------------------------------------
# Spacing to the clock trunks
# --------------------------------------------------------------------

# The router of the scratch session saw the non-default spacing of the
# clock wires only through their widened shapes, so it is measured
# here: no wire or via of a routed net may come closer to a wire of a
# net with a non-default rule than that rule's spacing.
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend boxes [concat [[$via getBottomLayer] getName] $box]
            lappend boxes [concat [[$via getTopLayer] getName] $box]
        } else {
            lappend boxes [concat [[$shape getTechLayer] getName] $box]
        }
    }
    return $boxes
}

set tech [ord::get_db_tech]
set routed {}
set list [open $results/1_map_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    foreach box [wire_boxes [$block findNet $name]] {
        dict lappend routed [lindex $box 0] [lrange $box 1 end]
    }
}
close $list

set close_calls 0
set checked 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net isSpecial]} continue
    foreach box [wire_boxes $net] {
        lassign $box layer_name x1 y1 x2 y2
        if {![dict exists $routed $layer_name]} continue
        set layer [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set spacing [$layer_rule getSpacing]
        incr checked
        foreach other [dict get $routed $layer_name] {
            lassign $other a1 b1 a2 b2
            set gap_x [expr {max($a1 - $x2, $x1 - $a2, 0)}]
            set gap_y [expr {max($b1 - $y2, $y1 - $b2, 0)}]
            if {$gap_x > 0 && $gap_y > 0} continue
            if {max($gap_x, $gap_y) < $spacing} {
                incr close_calls
                puts [format "eco3: %s on %s %.0f nm from a routed wire, %d nm required" \
                    [$net getName] $layer_name [expr {max($gap_x, $gap_y) * 1000.0 / [$block getDbUnitsPerMicron]}] \
                    [expr {$spacing * 1000 / [$block getDbUnitsPerMicron]}]]
            }
        }
    }
}
puts "eco3: $checked clock wire shapes on the fix's layers checked, $close_calls closer than their rule"

# Wire length and pins of every net that the fix routed
set report [open $results/fix_nets.rpt w]
puts $report "# net  pins  wire_um"
set list [open $results/1_map_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    puts $report [format "%-24s %4d %8.1f" $name [llength [$net getITerms]] $length]
}
close $list
close $report

if {[llength $unrouted]} {
    error "unrouted nets: [lrange $unrouted 0 9]"
}
if {$close_calls} {
    error "eco3: $close_calls routed wires closer to a clock wire than its rule"
}
