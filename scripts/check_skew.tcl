# ====================================================================
# check_skew.tcl
# Core clock skew at the slow corner
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_cts"}]
set limit    [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 60.0}]

# --------------------------------------------------------------------
# Design at the slow corner
# --------------------------------------------------------------------

read_db $results/$stage.odb

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# A routed clock is timed on its extracted wires: the stage's own SPEF
# where the flow wrote one, else a new extraction. An extraction reaches
# the timer only through a SPEF read back, and without it the clock
# wires count as nothing. Before routing the clock wires are priced on
# M5, as the tree builder saw them.
set clock_net [[$block findBTerm core_clk] getNet]
if {[file exists $results/$stage.spef]} {
    set parasitics "extracted, $results/$stage.spef"
    read_spef $results/$stage.spef
} elseif {[$clock_net getWire] ne "NULL" && [$clock_net getWire] ne ""} {
    set parasitics "extracted, $results/${stage}_skew.spef"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/${stage}_skew.spef
    read_spef $results/${stage}_skew.spef
} else {
    set parasitics estimated
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# --------------------------------------------------------------------
# Sinks by clock gate
# --------------------------------------------------------------------

# A sink's group is the clock gate that drives its branch, or the
# clock port for an ungated branch. Nets are cached, since thousands
# of sinks share each leaf.
set group_of_net [dict create]

proc group_of {net} {
    set walked {}
    set group ""
    while {$group eq ""} {
        if {[dict exists $::group_of_net [$net getName]]} {
            set group [dict get $::group_of_net [$net getName]]
            break
        }
        lappend walked [$net getName]
        if {[llength [$net getBTerms]]} {
            set group [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            set group "undriven"
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set group [$inst getName]
            break
        }
        if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
            set group "behind $master"
            break
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    foreach name $walked { dict set ::group_of_net $name $group }
    return $group
}

set registers {}
set gates     {}
set macros    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach name {rclk wclk} { lappend macros [$inst findITerm $name] }
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates [$inst findITerm CLK]
    } elseif {[$master isSequential]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} { lappend registers $iterm }
        }
    }
}

# --------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------

set failures 0
set passes   0

proc result {passed text} {
    if {$passed} {
        incr ::passes
        puts "PASS  $text"
    } else {
        incr ::failures
        puts "FAIL  $text"
    }
}

# Latest rising arrival at the pin, in ps, or nothing where the pin
# sees no core_clk edge.
proc arrival_of {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} { return "" }
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} { return "" }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
    return $time
}

set arrivals  [dict create]
set unclocked {}
foreach {kind pins} [list register $registers gate $gates] {
    foreach iterm $pins {
        set time [arrival_of $iterm]
        if {$time eq ""} {
            if {$kind eq "gate" || [group_of [$iterm getNet]] ne "ring_clk"} { lappend unclocked [$iterm getName] }
            continue
        }
        dict lappend arrivals [group_of [$iterm getNet]] [list $kind $time]
    }
}

# --------------------------------------------------------------------
# Skew overall and by group
# --------------------------------------------------------------------

# Clock gates sit ahead of their own branches, so their pins are
# reported as a group of their own and kept out of the register skew.
puts [format "%-64s %6s %9s %9s %9s" "group (slow corner, $parasitics)" sinks "early ps" "late ps" "spread"]
set register_times {}
set gate_times     {}
foreach group [lsort [dict keys $arrivals]] {
    set times {}
    foreach entry [dict get $arrivals $group] {
        lassign $entry kind time
        if {$kind eq "gate"} {
            lappend gate_times $time
        } else {
            lappend times $time
        }
    }
    if {![llength $times]} continue
    lappend register_times {*}$times
    set early [tcl::mathfunc::min {*}$times]
    set late  [tcl::mathfunc::max {*}$times]
    puts [format "%-64s %6d %9.1f %9.1f %9.1f" $group [llength $times] $early $late [expr {$late - $early}]]
}
if {[llength $gate_times]} {
    set early [tcl::mathfunc::min {*}$gate_times]
    set late  [tcl::mathfunc::max {*}$gate_times]
    puts [format "%-64s %6d %9.1f %9.1f %9.1f" "clock gate clock pins" [llength $gate_times] $early $late [expr {$late - $early}]]
}

set slews [lmap iterm $registers {
    set pin [get_pins -quiet [$iterm getName]]
    expr {$pin eq "" ? [continue] : [get_property $pin slew_max_rise]}
}]
if {[llength $slews]} {
    puts [format "register clock pins: slowest rising edge %.1f ps at the slow corner" [tcl::mathfunc::max {*}$slews]]
}

# A database without a built tree has no propagated register arrival,
# and the check then cannot pass.
if {![llength $register_times]} {
    result 0 "core_clk registers have propagated arrivals"
    puts "$passes passed, $failures failed"
    exit 1
}
set early [tcl::mathfunc::min {*}$register_times]
set late  [tcl::mathfunc::max {*}$register_times]
set skew  [expr {$late - $early}]

# Macros are reported apart. Their pins hang on the register tree, so
# their arrival is compared with the registers' mean.
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
foreach iterm $macros {
    set time [arrival_of $iterm]
    if {$time eq ""} {
        lappend unclocked [$iterm getName]
        continue
    }
    puts [format "macro %-58s %9.1f ps, %+6.1f ps from the mean %.1f ps" [$iterm getName] $time [expr {$time - $mean}] $mean]
}

result [expr {[llength $unclocked] == 0}] \
    "every core_clk register, clock gate and macro clock pin sees a propagated edge ([llength $unclocked] do not[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}])"
result [expr {$skew <= $limit}] \
    [format "core_clk skew %.1f ps across %d register clock pins (%.1f to %.1f ps), limit %.1f ps" $skew [llength $register_times] $early $late $limit]

puts "$passes passed, $failures failed"
if {$failures} { exit 1 }
