# ====================================================================
# eco2_final.tcl
# Fill, final views and scan chains of the spare ECO
# ====================================================================

set previous_stage 3_repair
source flow/views.tcl

# --------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------

set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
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
puts "eco2: [llength $unrouted] unrouted nets"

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
puts $report "# scan_chains.rpt, written by flow/eco2_final.tcl"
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
            error "eco2: chain $chain branches or ends at [llength $next] scan inputs after $length flops"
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
        error "eco2: chain $chain ends at $next"
    }
    puts $report [format "%-6d %-10s %6d  %9s  %s / %s" $chain [expr {$chain < 32 ? "core_clk" : "ring_clk"}] $length - $first $last]
    incr total $length
}
close $report
puts "eco2: $total flops on 33 chains"

# --------------------------------------------------------------------
# Final database and netlist
# --------------------------------------------------------------------

write_db      $results/final.odb
write_def     $results/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/final.v

extract_routed $results/final.spef
report_corners "eco2: final"
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $results/final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} >> $results/final_paths.rpt

if {[llength $unrouted]} {
    error "unrouted nets: [lrange $unrouted 0 9]"
}
