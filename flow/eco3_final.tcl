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
