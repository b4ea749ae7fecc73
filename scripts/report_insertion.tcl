# ====================================================================
# report_insertion.tcl
# Clock insertion delay from each clock pin
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set process  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set slews    [expr {[info exists ::env(PIN_SLEWS_PS)] ? $::env(PIN_SLEWS_PS) : {0 40}}]

if {$process ni {SS TT FF}} {
    error "CORNER must be SS, TT or FF, not '$process'"
}

# --------------------------------------------------------------------
# Routed block at one corner
# --------------------------------------------------------------------

read_db $results/final.odb

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The clock pins take an ideal edge, as in the timing models, so the
# constraints are read without set_driving_cell. The dropped line goes
# back in for the last setting, which is how sign-off times the block.
set constraints [open constraints/func.sdc]
set kept    {}
set drivers {}
foreach line [split [read $constraints] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        lappend drivers $line
    } else {
        lappend kept $line
    }
}
close $constraints

set copy [file tempfile model_sdc .sdc]
puts $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]

read_spef $results/final.spef

# --------------------------------------------------------------------
# Clock sinks
# --------------------------------------------------------------------

# The lag memories count for the earliest and latest arrival, as in the
# models, and stay out of the mean, as in sign-off.
set registers [dict create]
set memories  [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
        dict lappend memories $clock $pin
    } else {
        dict lappend registers $clock $pin
    }
}

# --------------------------------------------------------------------
# Arrivals by setting
# --------------------------------------------------------------------

proc derate {early late} {
    set_timing_derate -early $early -cell_delay
    set_timing_derate -late  $late  -cell_delay
    set_timing_derate -early $early -net_delay
    set_timing_derate -late  $late  -net_delay
}

# Earliest early and latest late arrival over every sink, and the mean
# over the registers of the midpoint between early and late.
proc report_setting {label} {
    foreach clock [lsort [dict keys $::registers]] {
        set pins [dict get $::registers $clock]
        if {[dict exists $::memories $clock]} {
            lappend pins {*}[dict get $::memories $clock]
        }
        set earliest 1e9
        set latest   -1e9
        foreach pin $pins {
            set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
            set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        set sum 0.0
        foreach pin [dict get $::registers $clock] {
            set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        }
        set count [llength [dict get $::registers $clock]]
        puts [format "%-3s %-9s %-28s %6d %9.1f %9.1f %9.1f" $::process $clock $label $count \
            $earliest $latest [expr {$sum / $count}]]
    }
}

puts [format "%-3s %-9s %-28s %6s %9s %9s %9s" "" clock setting regs earliest latest mean]

set clock_pins [get_ports {core_clk ring_clk}]
derate 1.0 1.0
foreach slew $slews {
    set_input_transition $slew $clock_pins
    report_setting "edge $slew ps"
}

set_input_transition 0 $clock_pins
derate 0.95 1.05
report_setting "edge 0 ps, derated"

foreach line $drivers {
    eval $line
}
report_setting "driving cell, derated"
