# ====================================================================
# eco3_route.tcl
# Metal routing of the fix with every other wire held
# ====================================================================

# The router moves neighbours and clock trunks of an ECO when it runs
# on the routed database, whatever their wire type. This scratch
# session reads the patched DEF instead and makes every net that the fix
# did not touch special, with its wires and vias as special shapes, so
# that the router sees them as fixed metal and routes only the changed
# nets. Their wiring is then spliced into the patched DEF
# (scripts/splice_def.py); nothing else of this session is kept.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/1_map.def

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Held nets as special shapes
# --------------------------------------------------------------------

set changed {}
set list [open $results/1_map_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    dict set changed $name 1
}
close $list

# A special shape keeps only the default spacing, so the wires of a net
# with a non-default rule (the clock trunks) are widened by the rule's
# extra spacing on each side, to keep the fix's wires that far away.
proc extra_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set outline [$via getBBox]
                odb::dbSBox_create $special $via \
                    [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}] NONE
            } else {
                set layer [$shape getTechLayer]
                set extra [extra_spacing $net $layer]
                odb::dbSBox_create $special $layer \
                    [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                    [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco3: $held nets held with $boxes shapes, [dict size $changed] nets to route"

# --------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------

# The fix's wires stay on M2 to M4, so that the masks of M5 and above,
# where the clock trunks and the supply straps run, do not change.
set_routing_layers -signal M2-M4
global_route -congestion_report_file $results/2_scratch_congestion.rpt -verbose
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M4 \
    -output_drc $results/2_scratch_drc.rpt \
    -verbose 1

set unrouted {}
dict for {name unused} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco3: unrouted nets after the scratch route: $unrouted"
}

# The widened clock shapes meet other held shapes and pins, which the
# router reports too, though neither is written back. A violation counts
# when one of its sources is a routed net, or when it names no held net.
set report [open $results/2_scratch_drc.rpt]
set counted [open $results/2_route_drc.rpt w]
set violations 0
set held_only 0
foreach entry [lrange [split [string map {"violation type:" \x01} [read $report]] \x01] 1 end] {
    set sources [regexp -all -inline {net:\S+} $entry]
    set ours 0
    set theirs 0
    foreach source $sources {
        if {[dict exists $changed [string range $source 4 end]]} {
            set ours 1
        } else {
            set theirs 1
        }
    }
    if {$ours || !$theirs} {
        incr violations
        puts -nonewline $counted "violation type:$entry"
        puts "eco3: violation [string trim [lindex [split $entry \n] 0]]: $sources"
    } else {
        incr held_only
    }
}
close $report
close $counted
puts "eco3: $violations router violations on the routed nets, $held_only between held shapes alone"
if {$violations} {
    error "eco3: the router left $violations violations on the routed nets"
}

write_def $results/2_scratch.def
