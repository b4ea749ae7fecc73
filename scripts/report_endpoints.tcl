# ====================================================================
# report_endpoints.tcl
# Clock arrival and slack of every register at one corner
# ====================================================================

# One line per register: its name, the clock arrival at its clock pin,
# and the worst slack of the paths into its data pin, into its scan
# input and out of its output, in ps. Then one line per port, named
# port:NAME, with the worst slack of the paths through it in the data
# column. The slow corner gives the latest arrival and setup, the fast
# corner the earliest arrival and hold. A slack with no path through
# the pin is written as "none". scripts/compare_endpoints.py compares
# two such reports.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set corner   $::env(CORNER)
set output   $::env(ENDPOINTS_OUT)

switch $corner {
    slow    { set process SS; set check max; set edge arrival_max_rise }
    fast    { set process FF; set check min; set edge arrival_min_rise }
    default { error "CORNER must be slow or fast, not '$corner'" }
}

# ENDPOINTS_SPEF may name other parasitics of the same layout, such as
# the sign-off's own extraction.
set spef [expr {[info exists ::env(ENDPOINTS_SPEF)] ? $::env(ENDPOINTS_SPEF) : "$results/final.spef"}]
if {![file exists $spef]} {
    error "no parasitics at $spef"
}

read_db $results/final.odb
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

set block [ord::get_db_block]
set file [open $output w]
puts $file "# corner $corner, [$block getName] from $results/final.odb, parasitics $spef"
puts $file "# register arrival_ps data_slack_ps scan_slack_ps output_slack_ps"
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    set name [$inst getName]
    set arrival [figure [get_property [get_pins $name/CLK] $edge]]
    set data    [figure [get_property [get_pins $name/D] slack_$check]]
    set scan    none
    if {[$inst findITerm SI] ne "NULL"} {
        set scan [figure [get_property [get_pins $name/SI] slack_$check]]
    }
    set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set launch  [figure [get_property [get_pins $name/$output_pin] slack_$check]]
    puts $file "[string map {\\ {}} $name] $arrival $data $scan $launch"
    incr count
}

# Clock ports are left out, since the worst path of the block runs
# through them.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set slack [figure [get_property [get_ports $name] slack_$check]]
    puts $file "port:[string map {\\ {}} $name] none $slack none none"
    incr ports
}
# Nets named in NETS_LIST, one a line, named net:NAME with the worst
# slack through their driver in the data column. A net that this
# database lacks is left out.
set nets 0
if {[info exists ::env(NETS_LIST)] && $::env(NETS_LIST) ne ""} {
    set list [open $::env(NETS_LIST)]
    foreach name [split [string trim [read $list]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        puts $file "net:$name none [figure [get_property $pin slack_$check]] none none"
        incr nets
    }
    close $list
}
close $file
puts "report_endpoints: $count registers, $ports ports and $nets nets at the $corner corner written to $output"
