# ====================================================================
# spare_fix_case.tcl
# Worked metal-only fix with the configuration spares
# ====================================================================

# The fix gates the arm command with the loaded flag of the core
# configuration (cmd_arm = taken_q & command is ARM & cfg_loaded). In
# the 1.1 netlist the OR3 _155479_ gives the inverse of cmd_arm to
# three gate inputs, so the fix drives them from a spare OR2 of the OR3
# output and the loaded flag's QN. The slack change is taken on
# placement estimates before and after, and added to the slack on the
# layout's own extraction.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/eco2/flow"}]
set corner   $::env(CORNER)

switch $corner {
    slow    { set process SS; set check max }
    fast    { set process FF; set check min }
    default { error "CORNER must be slow or fast, not '$corner'" }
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
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Cells of the fix
# --------------------------------------------------------------------

set decode [$block findInst _155479_]
set loaded [$block findInst {u_core_config.cfg_loaded$_DFFE_PP_}]
set spare  [$block findInst spare_config_or2_0]
foreach {label inst} [list decode $decode loaded $loaded spare $spare] {
    if {$inst eq "NULL"} {
        error "no $label cell in the block"
    }
}

proc point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {first second} {
    lassign [point $first] x1 y1
    lassign [point $second] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set arm_net [[$decode findITerm Y] getNet]
set loads {}
foreach iterm [$arm_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
puts [format "case: inverse cmd_arm net %s with %d loads" [$arm_net getName] [llength $loads]]
foreach iterm [$decode getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    puts [format "case: decode input %s from %s/%s" [[$iterm getMTerm] getName] [[$driver getInst] getName] [[$driver getMTerm] getName]]
}
puts [format "case: spare %s is %.1f um from the decode and %.1f um from the loaded flag" \
    [$spare getName] [distance $spare $decode] [distance $spare $loaded]]
foreach iterm $loads {
    puts [format "case: load %s/%s is %.1f um from the spare" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [distance $spare [$iterm getInst]]]
}

# --------------------------------------------------------------------
# Slack through the decode
# --------------------------------------------------------------------

proc slack_through {pin} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $::check -group_path_count 1]
    if {![llength $paths]} { return NaN }
    return [get_property [lindex $paths 0] slack]
}

read_spef $results/final.spef
set extracted [slack_through _155479_/Y]
estimate_parasitics -placement
set estimated_before [slack_through _155479_/Y]

# --------------------------------------------------------------------
# Metal-only edit
# --------------------------------------------------------------------

# The spare is released from its hold, its tie inputs are freed and it
# takes the decode and the flag. The OR3 keeps its inputs and is left
# driving nothing.
$spare setDoNotTouch 0
foreach pin {A B} {
    [$spare findITerm $pin] disconnect
}
[$spare findITerm A] connect [[$decode findITerm Y] getNet]
[$spare findITerm B] connect [[$loaded findITerm QN] getNet]
set fixed_net [odb::dbNet_create $block spare_case_arm_n]
[$spare findITerm Y] connect $fixed_net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $fixed_net
}
estimate_parasitics -placement
set estimated_after [slack_through spare_config_or2_0/Y]

puts [format "case: %s slack through cmd_arm %.1f ps extracted, %.1f ps estimated before, %.1f ps estimated after" \
    $corner $extracted $estimated_before $estimated_after]
puts [format "case: %s slack after the fix %.1f ps (extracted plus the estimated change)" \
    $corner [expr {$extracted + $estimated_after - $estimated_before}]]
report_checks -through [get_pins spare_config_or2_0/Y] -path_delay $check -format full -fields {cap fanout} -digits 1
