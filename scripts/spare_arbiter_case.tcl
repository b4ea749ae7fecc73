# ====================================================================
# spare_arbiter_case.tcl
# Routed one-term fixes on the arbiter's control registers with spares
# ====================================================================

# A control fix in the mode arbiter most often adds one term to the
# next-state logic of a control register. Each case here gates the D
# input of one register with the QN of the nearest other control
# register of the arbiter, through the nearest spare AND2 of the 1.2
# block. The edit changes connections only, so it is metal-only. The
# three cases are made together on a copy of the 1.2 database in
# memory, routed incrementally and extracted, and the worst slack
# through each register's D pin, and the block's, is compared with
# that of 1.2 on its own extraction. The database is not written back.

set previous_stage final
source flow/views.tcl
source flow/eco1_routing.tcl

set out   $::env(CASE_DIR)
set dbu   [$block getDbUnitsPerMicron]
file mkdir $out

set targets {
    {u_arbiter.winner[0]$_SDFFE_PP0P_}
    {u_arbiter.commit_q$_SDFFE_PP1P_}
    {u_arbiter.state[0]$_SDFFE_PP0P_}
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

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no register $name in the block"
    }
    return $inst
}

proc d_slack {inst kind} {
    set slack [get_property [get_pins [$inst getName]/D] slack_$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        error "no timed path into [$inst getName]/D"
    }
    return $slack
}

# Control registers of the arbiter: words of at most eight bits, as in
# the spare plan
set words {}
set control {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string first u_arbiter. [$inst getName]] != 0} continue
    set word [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $word {} word
    regsub {\[[0-9]+\]$} $word {} word
    dict lappend words $word $inst
}
dict for {word insts} $words {
    if {[llength $insts] <= 8} {
        lappend control {*}$insts
    }
}

set and2s {}
foreach inst [$block getInsts] {
    if {[string match spare_*_and2_* [$inst getName]]} {
        lappend and2s $inst
    }
}

# --------------------------------------------------------------------
# Slack of 1.2
# --------------------------------------------------------------------

read_spef $results/final.spef
report_corners "case: block before the edits"
set cases {}
foreach name $targets {
    set target [find_register $name]
    lappend cases [list $target [d_slack $target max] [d_slack $target min]]
}

# --------------------------------------------------------------------
# Metal-only edits
# --------------------------------------------------------------------

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set used {}
set touched {}
set edited {}
foreach item $cases {
    lassign $item target setup_before hold_before
    set term ""
    set best Inf
    foreach inst $control {
        if {$inst eq $target} continue
        set length [distance $inst $target]
        if {$length < $best} { set term $inst; set best $length }
    }
    set spare ""
    set best Inf
    foreach inst $and2s {
        if {[lsearch -exact $used $inst] >= 0} continue
        set length [distance $inst $target]
        if {$length < $best} { set spare $inst; set best $length }
    }
    lappend used $spare

    set data_net [[$target findITerm D] getNet]
    set driver [[$data_net getFirstOutput] getInst]
    puts [format "case: %s gated by %s through %s; spare %.1f um from the register, %.1f um from the D driver %s, %.1f um from the term" \
        [$target getName] [$term getName] [$spare getName] [distance $spare $target] [distance $spare $driver] \
        [$driver getName] [distance $spare $term]]

    $spare setDoNotTouch 0
    foreach pin {A B} {
        [$spare findITerm $pin] disconnect
    }
    [$target findITerm D] disconnect
    [$spare findITerm A] connect $data_net
    [$spare findITerm B] connect [[$term findITerm QN] getNet]
    set gated [odb::dbNet_create $block [$spare getName]_case]
    [$spare findITerm Y] connect $gated
    [$target findITerm D] connect $gated
    foreach net [list $data_net [[$term findITerm QN] getNet] $gated] {
        dict set touched [$net getName] $net
    }
    lappend edited [list $target $spare $setup_before $hold_before]
}

# Tie nets lose loads, which needs no new wire.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
route_in_detail $out/route_drc.rpt
extract_routed $out/case.spef
report_corners "case: block after the edits"

# --------------------------------------------------------------------
# Slack after the edits
# --------------------------------------------------------------------

foreach item $edited {
    lassign $item target spare setup_before hold_before
    set setup_after [d_slack $target max]
    set hold_after  [d_slack $target min]
    puts [format "case: %s setup %.1f -> %.1f ps (%+.1f), hold %.1f -> %.1f ps (%+.1f)" [$target getName] \
        $setup_before $setup_after [expr {$setup_after - $setup_before}] \
        $hold_before $hold_after [expr {$hold_after - $hold_before}]]
}
foreach item $edited {
    report_checks -through [get_pins [[lindex $item 1] getName]/Y] -path_delay max -format full -fields {cap} -digits 1
}
