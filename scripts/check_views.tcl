# ====================================================================
# check_views.tcl
# Hand-off views timed at a two-instance top
# ====================================================================

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [setting CORNER slow]
set level    [setting VIEWS_LEVEL top]
set work     [setting VIEWS_DIR build/views]
set handoff  [setting HANDOFF_DIR build/handoff]
set results  [setting FLOW_RESULTS build/flow]

switch $corner {
    slow    { set process SS; set suffix ss; set check max; set kind setup }
    fast    { set process FF; set suffix ff; set check min; set kind hold }
    default { error "CORNER must be slow or fast, not '$corner'" }
}
if {$level ni {block top}} {
    error "VIEWS_LEVEL must be block or top, not '$level'"
}

file mkdir $work
set figures $work/block_$corner.txt
set paths   $work/${level}_${corner}_paths.rpt
file delete $paths

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

set passes   0
set failures 0

proc result {passed text} {
    if {$passed} {
        incr ::passes
        puts "PASS  $text"
    } else {
        incr ::failures
        puts "FAIL  $text"
    }
}

proc verdict {} {
    puts "views check, $::level at $::corner: $::passes passed, $::failures failed"
    puts [expr {$::failures ? "VIEWS FAIL" : "VIEWS PASS"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            result 0 "$file is readable"
            verdict
        }
    }
}

# Worst slack of a group of ports or pins, against the block's figure
# where one is given. A port that no constrained path reaches fails
# the group.
proc group_row {label objects {block ""}} {
    set worst  ""
    set missed {}
    foreach object $objects {
        set slack [get_property $object slack_$::check]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend missed [get_full_name $object]
        } elseif {$worst eq "" || $slack < $worst} {
            set worst  $slack
            set chosen $object
        }
    }
    if {![llength $objects] || [llength $missed] || $worst eq ""} {
        result 0 [format "%-22s %s: %d of %d ports unconstrained, first %s" $label $::kind \
            [llength $missed] [llength $objects] [lindex [concat $missed none] 0]]
        return ""
    }

    report_checks -through $chosen -path_delay $::check -format full_clock_expanded \
        -fields {slew cap} -digits 2 >> $::paths

    set text [format "%-22s %s %+8.1f ps" $label $::kind $worst]
    set passed [expr {$worst >= 0}]
    if {$block ne ""} {
        set difference [expr {$worst - $block}]
        append text [format ", block %+8.1f ps, difference %+5.1f ps" $block $difference]
        set passed [expr {$passed && abs($difference) <= $::tolerance}]
    }
    result $passed "$text, at [get_full_name $chosen]"
    return $worst
}

# --------------------------------------------------------------------
# Block port slacks on the routed database
# --------------------------------------------------------------------

if {$level eq "block"} {
    set database    [setting VIEWS_BLOCK_DB $results/final.odb]
    set parasitics  [setting VIEWS_BLOCK_SPEF $results/final.spef]
    set constraints [setting VIEWS_BLOCK_SDC constraints/func.sdc]
    require_files [list $database $parasitics $constraints]
    file delete $figures

    read_db $database

    define_corners $corner
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib

    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    read_spef $parasitics

    set rows {}
    foreach {group pattern} {afe afe_* dm dm_* ring_in ring_in_* ring_out ring_out_*} {
        set worst [group_row "block $pattern" [get_ports $pattern]]
        if {$worst ne ""} {
            lappend rows [list $group $kind $worst]
        }
    }

    if {!$failures} {
        set output [open $figures w]
        puts $output [join $rows "\n"]
        close $output
    }
    verdict
}

# --------------------------------------------------------------------
# Views of the corner
# --------------------------------------------------------------------

set lef     [setting VIEWS_LEF $handoff/golay_sync.lef]
set model   [setting VIEWS_LIB $handoff/golay_sync_$suffix.lib]
set netlist [setting VIEWS_NETLIST $handoff/golay_sync.v]
require_files [list $lef $model $netlist $figures]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef

define_corners $corner
read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty -corner $corner $model

set master [[ord::get_db] findMaster golay_sync]
if {$master eq "NULL" || $master eq ""} {
    result 0 "$lef holds the macro golay_sync"
    verdict
}
set model_cell [get_lib_cells -quiet */golay_sync]
if {[llength $model_cell] != 1} {
    result 0 "$model holds the cell golay_sync once"
    verdict
}

# --------------------------------------------------------------------
# Ports of the netlist, the abstract and the model
# --------------------------------------------------------------------

# The module's port declarations stand ahead of its first wire.
set netlist_ports [dict create]
set file   [open $netlist]
set inside 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+golay_sync\M} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+);} $line -> direction msb lsb names]} {
        foreach name [split [string map {" " ""} $names] ,] {
            if {$msb eq ""} {
                dict set netlist_ports $name $direction
                continue
            }
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set netlist_ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $file

set lef_ports [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}

set model_ports [dict create]
foreach port [get_lib_pins -of_objects $model_cell] {
    dict set model_ports [get_name $port] [get_property $port direction]
}

result [expr {[dict size $netlist_ports] > 0}] \
    "netlist $netlist declares [dict size $netlist_ports] port bits of golay_sync"

foreach {view ports} [list "abstract" $lef_ports "$process model" $model_ports] {
    set absent {}
    set extra  {}
    set turned {}
    dict for {name direction} $netlist_ports {
        if {![dict exists $ports $name]} {
            lappend absent $name
        } elseif {[dict get $ports $name] ne $direction} {
            lappend turned $name
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $netlist_ports $name]} {
            lappend extra $name
        }
    }
    set text "$view pins against the netlist:"
    foreach {count list} [list absent $absent extra $extra "of other direction" $turned] {
        append text " [llength $list] $count[expr {[llength $list] ? " ([lrange $list 0 4])" : ""}],"
    }
    result [expr {![llength $absent] && ![llength $extra] && ![llength $turned]}] [string trimright $text ,]
}

# --------------------------------------------------------------------
# Pin edges of the abstract
# --------------------------------------------------------------------

set width     [$master getWidth]
set height    [$master getHeight]
set misplaced {}
set placed    0
dict for {name direction} $lef_ports {
    switch -glob $name {
        afe_*   { set edge west }
        dm_*    { set edge east }
        ring_*  { set edge north }
        scan_* -
        core_*  { set edge south }
        default { set edge "none planned" }
    }
    set touched {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        set box [$mpin getBBox]
        if {[$box xMin] == 0}       { lappend touched west }
        if {[$box xMax] == $width}  { lappend touched east }
        if {[$box yMin] == 0}       { lappend touched south }
        if {[$box yMax] == $height} { lappend touched north }
    }
    set touched [lsort -unique $touched]
    if {$touched eq $edge} {
        incr placed
    } else {
        lappend misplaced "$name on [expr {[llength $touched] ? [join $touched /] : "no edge"}], planned $edge"
    }
}
result [expr {$placed > 0 && ![llength $misplaced]}] \
    "abstract pins on their planned edges: $placed of [dict size $lef_ports][expr {[llength $misplaced] ? ", [lindex $misplaced 0]" : ""}]"
foreach line [lrange $misplaced 1 9] {
    puts "      $line"
}

# --------------------------------------------------------------------
# Top netlist of two receive chains
# --------------------------------------------------------------------

# Each chain's AFE, demodulator and scan ports get top ports of their
# own. The clocks, resets and scan_en are shared, and the ring runs
# from ring_in into rx0, from rx0 to rx1 and from rx1 to ring_out.
proc top_name {chain port} {
    switch -glob $port {
        core_clk - ring_clk - core_rst_n - ring_rst_n - scan_en {
            return $port
        }
        ring_in_*  { return [expr {$chain == 0 ? $port : "ring_hop_[string range $port 8 end]"}] }
        ring_out_* { return [expr {$chain == 1 ? $port : "ring_hop_[string range $port 9 end]"}] }
        default    { return "rx${chain}_$port" }
    }
}

set buses [dict create]
dict for {name direction} $lef_ports {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        set bits [expr {$bit + 1}]
        if {[dict exists $buses $base]} {
            set bits [expr {max($bits, [lindex [dict get $buses $base] 1])}]
        }
        dict set buses $base [list $direction $bits]
    } else {
        dict set buses $name [list $direction 0]
    }
}

set top_ports    {}
set declarations [dict create]
set instances    {}
foreach chain {0 1} {
    set pins {}
    dict for {port shape} $buses {
        lassign $shape direction bits
        set name  [top_name $chain $port]
        set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
        if {[string match ring_hop_* $name]} {
            dict set declarations $name "wire $range$name;"
        } else {
            dict set declarations $name "$direction $range$name;"
            if {$name ni $top_ports} { lappend top_ports $name }
        }
        lappend pins ".$port\($name\)"
    }
    lappend instances "  golay_sync u_rx$chain (\n    [join $pins ",\n    "]);"
}

set top_netlist $work/golay_sync_pair.v
set output [open $top_netlist w]
puts $output "module golay_sync_pair ([join $top_ports ", "]);"
puts $output "  [join [dict values $declarations] "\n  "]"
puts $output [join $instances "\n"]
puts $output "endmodule"
close $output

read_verilog $top_netlist
link_design golay_sync_pair

set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
            lappend open_pins [$iterm getName]
        }
    }
}
result [expr {![llength $open_pins]}] \
    "top $top_netlist connects every signal pin of u_rx0 and u_rx1 ([llength $open_pins] open)"

# --------------------------------------------------------------------
# Clocks, drivers and loads at the top
# --------------------------------------------------------------------

set core_period [setting CORE_PERIOD_PS 710]
set ring_period [setting RING_PERIOD_PS 10000]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [get_clocks {core_clk ring_clk}]

# Functional mode
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The timing models are written without the block's OCV derates, which
# the model writer does not apply, so the top derates their arcs as the
# block derates its cells.
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */golay_sync]
set_timing_derate -late  1.05 -cell_delay [get_lib_cells */golay_sync]

# --------------------------------------------------------------------
# Budgets at the top ports
# --------------------------------------------------------------------

# The block's budgets count from the mean clock arrival at its
# registers, not from its clock pin. The AFE, the demodulator and the
# ring neighbours are therefore clocked by virtual clocks that carry the
# earliest and latest arrival inside the instances (the pin's arrival
# and the model's clock tree delay), as a chip tree balanced to the
# block would clock them.
proc insertion {clock} {
    with_output_to_variable text {report_clock_latency -include_internal_latency -clock $clock}
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $text -> early late]} {
        error "no insertion delay of $clock in:\n$text"
    }
    list $early $late
}

foreach {domain period} [list core $core_period ring $ring_period] {
    lassign [insertion ${domain}_clk] early late
    puts [format "%s_clk arrival inside the instances: %.1f ps early, %.1f ps late" $domain $early $late]
    create_clock -name ${domain}_outside -period $period
    set_clock_latency -source -early $early [get_clocks ${domain}_outside]
    set_clock_latency -source -late  $late  [get_clocks ${domain}_outside]
}

# The core and ring clocks are asynchronous, and no path at the top
# crosses between them.
set_clock_groups -asynchronous -group {core_clk core_outside} -group {ring_clk ring_outside}
set_clock_uncertainty -setup [setting SETUP_UNCERTAINTY_PS 21] [all_clocks]
set_clock_uncertainty -hold  [setting HOLD_UNCERTAINTY_PS 8]   [all_clocks]

set afe_input   [setting AFE_INPUT_PS 320]
set dm_output   [setting DM_OUTPUT_PS 285]
set ring_input  [setting RING_INPUT_PS 4000]
set ring_output [setting RING_OUTPUT_PS 4000]

set_input_delay  -clock core_outside -max $afe_input   [get_ports rx*_afe_*]
set_input_delay  -clock core_outside -min 0            [get_ports rx*_afe_*]
set_output_delay -clock core_outside -max $dm_output   [get_ports rx*_dm_*]
set_output_delay -clock core_outside -min 0            [get_ports rx*_dm_*]
set_input_delay  -clock ring_outside -max $ring_input  [get_ports ring_in_*]
set_input_delay  -clock ring_outside -min 0            [get_ports ring_in_*]
set_output_delay -clock ring_outside -max $ring_output [get_ports ring_out_*]
set_output_delay -clock ring_outside -min 0            [get_ports ring_out_*]

# --------------------------------------------------------------------
# Port slacks at the top against the block's own
# --------------------------------------------------------------------

set block_slack [dict create]
set file [open $figures]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3 && [lindex $line 1] eq $kind} {
        dict set block_slack [lindex $line 0] [lindex $line 2]
    }
}
close $file
foreach group {afe dm ring_in ring_out} {
    if {![dict exists $block_slack $group]} {
        result 0 "$figures gives the block's $kind slack of $group"
        verdict
    }
}

# The top counts from the earliest and latest arrival inside the
# instances, the block from the early and late arrival at its register
# nearest the mean, so the two differ by a few ps (8.6 ps at most in
# run v01).
set tolerance [setting VIEWS_TOLERANCE_PS 10.0]
puts "tolerance against the block: $tolerance ps"

foreach chain {0 1} {
    group_row "rx$chain afe_ inputs" [get_ports rx${chain}_afe_*] [dict get $block_slack afe]
    group_row "rx$chain dm_ outputs" [get_ports rx${chain}_dm_*]  [dict get $block_slack dm]
}
group_row "rx0 ring_in_ inputs"   [get_ports ring_in_*]  [dict get $block_slack ring_in]
group_row "rx1 ring_out_ outputs" [get_ports ring_out_*] [dict get $block_slack ring_out]
group_row "ring hop rx0 to rx1"   [get_pins u_rx1/ring_in_*]

verdict
