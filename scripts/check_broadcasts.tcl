# ====================================================================
# check_broadcasts.tcl
# Single-cycle timing of the afe_q and commit_q broadcasts
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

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

# --------------------------------------------------------------------
# Constraints without their path exceptions
# --------------------------------------------------------------------

# Every path exception of the constraints is recorded with its objects
# and left out of the timing, so that the broadcasts are timed as plain
# single-cycle paths. Each recorded exception is then tested against
# the broadcast paths below.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename $command ::sdc_$command
    proc $command {args} "lappend ::exceptions \[list $command \$args\]"
}

read_sdc $sdc
source $platform/setRC.tcl

# Clocks are ideal until the tree is built. Behind a tree, the clock
# gates' own earlier clock counts against the commit.
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
foreach load [$clock_net getITerms] {
    if {[regexp {^(BUF|INV|CKINV)} [[[$load getInst] getMaster] getName]]} {
        set_propagated_clock [all_clocks]
        break
    }
}

# A routed stage is timed on its extracted wires.
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

set period [get_property [get_clocks core_clk] period]

# --------------------------------------------------------------------
# Broadcast endpoints and slack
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

# Endpoints are found by structure, over every arc, so that a disabled
# or excepted path still shows. Scan inputs are left out, since their
# paths are timed in shift mode, and so are cell outputs that drive
# nothing (a half adder's unused sum), which end no path.
proc endpoints_of {start_pins} {
    set found {}
    foreach pin [get_fanout -from $start_pins -endpoints_only -trace_arcs all] {
        set name [get_full_name $pin]
        if {[regexp {/(SI|SE|CLK|clk)$} $name]} continue
        if {[get_property $pin direction] eq "output"} continue
        lappend found $name
    }
    return [lsort -unique $found]
}

# Worst setup path to each endpoint, which must be a check on the core
# clock one period after its launch.
proc time_broadcast {label start_pins endpoints} {
    set worst 1e9
    set worst_end ""
    set timed [dict create]
    foreach path [find_timing_paths -from $start_pins -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unconstrained] {
        set end [get_full_name [get_property $path endpoint]]
        if {[$path is_unconstrained] || ![$path is_check] || [$path is_path_delay]} continue
        if {[get_full_name [$path target_clk]] ne "core_clk"} continue
        set capture [expr {[$path target_clk_time] * 1e12}]
        if {abs($capture - $::period) > 0.01} continue
        set slack [get_property $path slack]
        dict set timed $end $slack
        if {$slack < $worst} {
            set worst $slack
            set worst_end $end
        }
    }

    set untimed {}
    foreach end $endpoints {
        if {![dict exists $timed $end]} { lappend untimed $end }
    }
    result [expr {[llength $untimed] == 0}] [format "%s: %d of %d endpoints timed single-cycle on core_clk" \
        $label [expr {[llength $endpoints] - [llength $untimed]}] [llength $endpoints]]
    foreach end [lrange $untimed 0 9] {
        puts "      not timed: $end"
    }
    result [expr {$worst >= 0}] [format "%s: worst setup slack %.2f ps at %s" $label $worst $worst_end]
    return $timed
}

# Endpoint counts by the unit that holds them
proc count_by_unit {endpoints} {
    set counts [dict create]
    foreach end $endpoints {
        regsub {/[^/]*$} $end {} inst
        if {[regexp {^(g_hyp\[\d\]\.g_used\.u_\w+)} $inst -> unit] ||
            [regexp {^(u_splitter\.g_\w+\.u_stage_\d)} $inst -> unit] ||
            [regexp {^(u_\w+)} $inst -> unit]} {
            regexp {/(\w+)(\[\d+\])?$} $end -> pin
            dict incr counts "$unit/$pin"
        } else {
            dict incr counts other
        }
    }
    dict for {unit count} $counts {
        puts [format "      %-40s %6d" $unit $count]
    }
}

# --------------------------------------------------------------------
# First broadcast, afe_q
# --------------------------------------------------------------------

set afe_cells [get_cells u_sample_in.afe_q*]
set afe_pins  [get_pins -of_objects $afe_cells -filter "direction == output"]
set afe_ends  [endpoints_of $afe_pins]
puts "afe_q: [llength $afe_ends] endpoints of [llength $afe_cells] registers"
count_by_unit $afe_ends

# The splitter's stage 1, the first register of bank H6 and the write
# data of both H6 lag memories must be among them.
set splitter_stage [expr {[llength [lsearch -all -regexp $afe_ends {^u_splitter\.g_\w+\.u_stage_1\.}]] > 0}]
result $splitter_stage "afe_q: reaches the splitter's first stage"
set bank_h6 [expr {[llength [lsearch -all -glob $afe_ends {g_hyp\[6\].g_used.u_bank.*}]] > 0}]
result $bank_h6 "afe_q: reaches bank H6"
foreach macro [get_cells -hierarchical {g_hyp\[6\]*u_macro}] {
    set name [get_full_name $macro]
    set bits [llength [lsearch -all -glob $afe_ends "[string map {[ \\[ ] \\]} $name]/wdata_in*"]]
    result [expr {$bits == 40}] "afe_q: $bits of 40 write data bits of $name"
}

set afe_timed [time_broadcast afe_q $afe_pins $afe_ends]

# --------------------------------------------------------------------
# Second broadcast, commit_q
# --------------------------------------------------------------------

set commit_cells [get_cells u_arbiter.commit_q*]
set commit_pins  [get_pins -of_objects $commit_cells -filter "direction == output"]
set commit_ends  [endpoints_of $commit_pins]
puts "commit_q: [llength $commit_ends] endpoints of [llength $commit_cells] register"
count_by_unit $commit_ends

result [expr {[llength $commit_cells] == 1}] "commit_q: one register, not copied"

for {set hypothesis 0} {$hypothesis < 7} {incr hypothesis} {
    set cleared [llength [lsearch -all -regexp $commit_ends "^g_hyp\\\[$hypothesis\\\]\\.g_used\\.u_bank\\..*/D$"]]
    result [expr {$cleared > 0}] "commit_q: $cleared cleared registers in bank H$hypothesis"
}

# Every clock-gate enable of every bank and every write enable of every
# lag memory is an endpoint.
set gate_enables {}
foreach pin [get_pins -hierarchical {g_hyp*u_bank*/ENA}] {
    lappend gate_enables [get_full_name $pin]
}
set missing {}
foreach pin $gate_enables {
    if {$pin ni $commit_ends} { lappend missing $pin }
}
result [expr {[llength $gate_enables] > 0 && [llength $missing] == 0}] \
    "commit_q: [expr {[llength $gate_enables] - [llength $missing]}] of [llength $gate_enables] bank clock-gate enables"

set write_enables {}
foreach macro [get_cells -hierarchical *u_macro] {
    lappend write_enables "[get_full_name $macro]/wen_in"
}
set missing {}
foreach pin $write_enables {
    if {$pin ni $commit_ends} { lappend missing $pin }
}
result [expr {[llength $write_enables] == 8 && [llength $missing] == 0}] \
    "commit_q: [expr {[llength $write_enables] - [llength $missing]}] of [llength $write_enables] lag memory write enables"

set commit_timed [time_broadcast commit_q $commit_pins $commit_ends]

# --------------------------------------------------------------------
# Exceptions against the broadcast paths
# --------------------------------------------------------------------

# Objects of an exception by name
proc describe {arguments} {
    set words {}
    foreach word $arguments {
        set names {}
        foreach object $word {
            if {[catch {get_full_name $object} name]} {
                set name $object
            }
            lappend names $name
        }
        if {[llength $names] > 2} {
            set names [list [lindex $names 0] "and [expr {[llength $names] - 1}] more"]
        }
        lappend words [expr {[llength $names] > 1 ? "{[join $names]}" : [lindex $names 0]}]
    }
    return [join $words]
}

# An exception covers a broadcast if, without exceptions, some path
# that it names runs through a broadcast register's output to a
# broadcast endpoint.
set covered 0
foreach exception $exceptions {
    lassign $exception command arguments
    set query {}
    set throughs {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -regexp -- $word {
            {^-(rise_|fall_)?(from|to)$} {
                lappend query [regsub {^-(rise_|fall_)} $word -] [lindex $arguments [incr index]]
            }
            {^-(rise_|fall_)?through$} {
                lappend throughs [lindex $arguments [incr index]]
            }
            {^-comment$} {
                incr index
            }
        }
    }

    foreach {label start_pins timed} [list afe_q $afe_pins $afe_timed commit_q $commit_pins $commit_timed] {
        set through_args [list -through $start_pins]
        foreach through $throughs {
            lappend through_args -through $through
        }
        set hits {}
        foreach path [find_timing_paths {*}$query {*}$through_args -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1 -unconstrained] {
            set end [get_full_name [get_property $path endpoint]]
            if {[dict exists $timed $end]} { lappend hits $end }
        }
        set hits [llength [lsort -unique $hits]]
        if {$hits} {
            incr covered
            puts "      $command [describe $arguments] covers $hits $label endpoints"
        }
    }
}
result [expr {$covered == 0}] "constraints: none of [llength $exceptions] path exceptions covers a broadcast path"

# --------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------

puts "$passes passed, $failures failed"
if {$failures} {
    exit 1
}
