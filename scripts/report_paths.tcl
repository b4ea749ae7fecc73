# ====================================================================
# report_paths.tcl
# Worst routed paths of one corner by unit
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set corner   $::env(CORNER)
set count    [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]

switch $corner {
    slow    { set process SS; set check max; set kind setup }
    fast    { set process FF; set check min; set kind hold }
    default { error "CORNER must be slow or fast, not '$corner'" }
}

# The sign-off command's extraction is preferred, so that the slacks
# are the sign-off figures; the flow's own SPEF serves otherwise.
set spef [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : "$results/final.spef"}]
if {![file exists $spef]} {
    error "no parasitics at $spef"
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

# PATH_MODE picks the mode's constraints, and PATH_FROM keeps the paths
# from one port, such as scan_en in the shift mode.
set mode [expr {[info exists ::env(PATH_MODE)] ? $::env(PATH_MODE) : "func"}]
set from [expr {[info exists ::env(PATH_FROM)] ? [list -from [get_ports $::env(PATH_FROM)]] : {}}]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# --------------------------------------------------------------------
# Unit of a register or port
# --------------------------------------------------------------------

proc unit_of {name} {
    if {[regexp {^g_hyp\[(\d)\]\.g_used\.u_(bank|estimator|lag)} $name -> hypothesis part]} {
        return "${part} H$hypothesis"
    }
    if {[regexp {^u_([a-z_]+)} $name -> part]} {
        return $part
    }
    if {[string first / $name] < 0} {
        return port
    }
    return other
}

# --------------------------------------------------------------------
# Worst paths, one per endpoint
# --------------------------------------------------------------------

# Every group gives its worst paths, and the whole list is cut to the
# worst ones afterwards.
set rows {}
foreach end [find_timing_paths {*}$from -path_delay $check -group_path_count $count -sort_by_slack] {
    set points [get_property $end points]
    set start  [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]

    set stages 0
    foreach point [lrange $points 1 end] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr stages
        }
    }
    lappend rows [list [get_property $end slack] $start $finish $stages]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

if {![llength $rows]} {
    error "no $kind path found at the $corner corner"
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

set by_unit [dict create]
puts [format "%d worst %s paths of the %s mode%s at %s (%s)" [llength $rows] $kind $mode \
    [expr {[info exists ::env(PATH_FROM)] ? " from $::env(PATH_FROM)" : ""}] $process $spef]
puts [format "%-4s %9s %6s  %-16s %-16s %s" rank slack_ps stages from_unit to_unit "start -> end"]
set rank 0
foreach row $rows {
    lassign $row slack start finish stages
    set from [unit_of $start]
    set to   [unit_of $finish]
    puts [format "%-4d %9.2f %6d  %-16s %-16s %s -> %s" [incr rank] $slack $stages $from $to $start $finish]
    dict lappend by_unit $to $slack
}

puts ""
puts [format "%-16s %5s %9s" end_unit paths worst_ps]
foreach unit [lsort [dict keys $by_unit]] {
    set slacks [dict get $by_unit $unit]
    puts [format "%-16s %5d %9.2f" $unit [llength $slacks] [::tcl::mathfunc::min {*}$slacks]]
}
