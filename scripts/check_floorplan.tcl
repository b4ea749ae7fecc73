# ====================================================================
# check_floorplan.tcl
# Floorplan, pin, macro and scan rules of the placed block
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set design   [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "build/flow/6_place.odb"}]

# --------------------------------------------------------------------
# Placed design, from the database or a DEF
# --------------------------------------------------------------------

if {[file extension $design] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set passes   0
set failures 0

proc rule {passed text} {
    if {$passed} {
        incr ::passes
        puts "PASS  $text"
    } else {
        incr ::failures
        puts "FAIL  $text"
    }
}

# Settings as the floorplan script writes them
proc flow_setting {file pattern} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line $pattern $text -> value]} {
        return ""
    }
    return $value
}

# --------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------

set utilization_target [flow_setting flow/floorplan.tcl {^set utilization\s+([0-9.]+)}]
set aspect_target      [flow_setting flow/floorplan.tcl {^set aspect\s+([0-9.]+)}]
rule [expr {[string is double -strict $utilization_target] && $utilization_target == 0.66}] \
    "floorplan setting: starting utilization $utilization_target, target 0.66"
rule [expr {[string is double -strict $aspect_target] && $aspect_target == 1.6}] \
    "floorplan setting: aspect $aspect_target, target 1.6"

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
rule [expr {abs($aspect - 1.6) <= 0.02}] \
    [format "aspect: core %.2f x %.2f um, %.3f:1, target 1.6 within 0.02" $core_width $core_height $aspect]

# The core is sized for 66% with the scan twins and taps in place. Port
# buffers and setup repair add a little before the clock tree, so the
# placed figure may lie up to 3 points either side.
set cell_area 0.0
set macros {}
set taps {}
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend flops $inst
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
# A routed database, such as an ECO's, is held to the bound on the
# final utilization (UTILIZATION_MAX, in percent) instead.
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {[info exists ::env(UTILIZATION_MAX)]} {
    rule [expr {100 * $utilization <= $::env(UTILIZATION_MAX)}] \
        [format "utilization: %.1f%% of the core, at most %s%% on a routed database" [expr {100 * $utilization}] $::env(UTILIZATION_MAX)]
} else {
    rule [expr {abs($utilization - 0.66) <= 0.03}] \
        [format "utilization: %.1f%% of the core, target 66%% within 3 points" [expr {100 * $utilization}]]
}
rule [expr {$unplaced == 0}] "placement: $unplaced instances unplaced"

# --------------------------------------------------------------------
# Pins by edge
# --------------------------------------------------------------------

set edges {
    west  {^afe_}
    east  {^dm_}
    north {^ring_}
    south {^(scan_|core_clk$|core_rst_n$)}
}
set edge_labels {
    west  afe_*
    east  dm_*
    north ring_*
    south "scan_*, core_clk and core_rst_n"
}
dict for {edge pattern} $edges {
    set total 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        incr total
        set sides {}
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box xMin] == [$die xMin]} { lappend sides west }
            if {[$box xMax] == [$die xMax]} { lappend sides east }
            if {[$box yMax] == [$die yMax]} { lappend sides north }
            if {[$box yMin] == [$die yMin]} { lappend sides south }
        }
        if {$sides ne [list $edge]} {
            lappend wrong [$bterm getName]
        }
    }
    rule [expr {$total > 0 && [llength $wrong] == 0}] \
        "pins: [expr {$total - [llength $wrong]}] of $total [dict get $edge_labels $edge] pins on the $edge edge[expr {[llength $wrong] ? ", first off it [lindex $wrong 0]" : ""}]"
}

set edgeless {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set matched 0
    dict for {edge pattern} $edges {
        if {[regexp $pattern $name]} { set matched 1 }
    }
    if {!$matched} { lappend edgeless $name }
}
rule [expr {[llength $edgeless] == 0}] "pins: [llength $edgeless] signal pins belong to no edge"

# --------------------------------------------------------------------
# Macro row
# --------------------------------------------------------------------

set row {}
foreach macro $macros {
    lappend row [list [[$macro getBBox] xMin] $macro]
}
set row [lsort -integer -index 0 $row]
rule [expr {[llength $row] == 8}] "macros: [llength $row] lag memories, 8 expected"

set flush {}
set fixed {}
foreach entry $row {
    set macro [lindex $entry 1]
    if {[[$macro getBBox] yMin] != [$core yMin]} { lappend flush [$macro getName] }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend fixed [$macro getName] }
}
rule [expr {[llength $flush] == 0}] "macros: one row flush with the south core edge[expr {[llength $flush] ? ", off it [join $flush]" : ""}]"
rule [expr {[llength $fixed] == 0}] "macros: placement fixed[expr {[llength $fixed] ? ", not [join $fixed]" : ""}]"

# West to east: H6, then H4 and H5, H0 and H1, H2 and H3, each pair
# back to back with its western macro in R0 and its eastern one in MY.
set order {{6 6} {4 5} {0 1} {2 3}}
set pair_edges {}
for {set pair 0} {$pair < 4 && 2 * $pair + 1 < [llength $row]} {incr pair} {
    set west [lindex $row [expr {2 * $pair}] 1]
    set east [lindex $row [expr {2 * $pair + 1}] 1]
    set hypotheses {}
    foreach macro [list $west $east] {
        regexp {g_hyp\\?\[([0-9])\\?\]} [$macro getName] -> hypothesis
        lappend hypotheses $hypothesis
    }
    set expected [lindex $order $pair]
    set label "H[join [lsort -unique $expected] /H]"
    rule [expr {[lsort $hypotheses] eq $expected}] "macros: pair [expr {$pair + 1}] from the west serves $label (found H[join $hypotheses /H])"
    rule [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"}] \
        "macros: pair [expr {$pair + 1}] oriented R0 and MY (found [$west getOrient] and [$east getOrient])"
    rule [expr {[[$west getBBox] xMax] == [[$east getBBox] xMin]}] "macros: pair [expr {$pair + 1}] back to back"
    lappend pair_edges [[$west getBBox] xMin] [[$east getBBox] xMax]
}

# --------------------------------------------------------------------
# Pin channels and their mouths
# --------------------------------------------------------------------

# Channels run from the core's west edge to the first pair, between the
# pairs, and east of the last pair, where the open rows begin.
set channels {}
if {[llength $pair_edges] == 8} {
    lappend channels [list west [$core xMin] [lindex $pair_edges 0] 16.0]
    foreach {left right} [lrange $pair_edges 1 end-1] {
        lappend channels [list between $left $right 24.0]
    }
    set east_edge [lindex $pair_edges end]
    lappend channels [list east $east_edge [expr {min($east_edge + round(16.0 * $dbu), [$core xMax])}] 16.0]
    set macro_top [[[lindex $row 0 1] getBBox] yMax]

    foreach channel $channels {
        lassign $channel kind left right least
        if {$kind eq "east"} {
            set width [um [expr {[$core xMax] - $left}]]
        } else {
            set width [um [expr {$right - $left}]]
        }
        rule [expr {$width >= $least}] [format "channels: %s channel at %.1f um is %.1f um wide, at least %.0f" \
            $kind [um $left] $width $least]

        set mouth 0
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} continue
            set box [$blockage getBBox]
            if {[$box xMin] <= $left && [$box xMax] >= $right &&
                [$box yMin] < $macro_top && [$box yMax] > $macro_top} {
                set mouth 1
            }
        }
        rule $mouth [format "channels: soft blockage across the mouth of the %s channel at %.1f um" $kind [um $left]]
    }
} else {
    rule 0 "channels: not measured, since the macro row is incomplete"
}

# --------------------------------------------------------------------
# Routing and supply layers
# --------------------------------------------------------------------

# The signal range is the flow's setting, which the database also holds
# once the floorplan has been read from it.
set signal_layers [flow_setting flow/floorplan.tcl {set_routing_layers\s+-signal\s+(\S+)}]
rule [expr {$signal_layers eq "M2-M7"}] "routing: flow's signal layers $signal_layers, M2-M7 expected"
if {[file extension $design] ne ".def"} {
    set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    rule [expr {"$lowest-$highest" eq "M2-M7"}] "routing: database signal layers $lowest-$highest, M2-M7 expected"
}

# Signal wires and pins stay at M7 and below, and the supply mesh
# reaches M8 and M9 with its pins on M9.
set high_signals 0
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
            incr high_signals
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_signals }
        }
    }
}
rule [expr {$high_signals == 0}] "routing: $high_signals signal nets or pins above M7"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} { dict incr layers [[$wire getTechLayer] getName] }
            }
        }
    }
    rule [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "supply: $supply straps on M8 and M9"

    set pin_layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    rule [expr {$pin_layers eq "M9"}] "supply: $supply pins on [expr {$pin_layers eq "" ? "no layer" : [join $pin_layers]}], M9 expected"
}

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

set plain {}
foreach flop $flops {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
        lappend plain [$flop getName]
    }
}
rule [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
    "scan: [expr {[llength $flops] - [llength $plain]}] of [llength $flops] flops are SDFH scan flops[expr {[llength $plain] ? ", first plain [lindex $plain 0]" : ""}]"

# Scan enable reaches every scan flop from its port, directly or
# through buffers and pairs of inverters.
set port_net [[$block findBTerm scan_en] getNet]
set scan_enable_nets [dict create [$port_net getName] 0]
set stray 0
foreach flop $flops {
    set net [[$flop findITerm SE] getNet]
    set path {}
    while {$net ne "NULL" && ![dict exists $scan_enable_nets [$net getName]]} {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        incr stray
        continue
    }

    # Inversions counted back from the port's net
    set inversions [dict get $scan_enable_nets [$net getName]]
    foreach name [lreverse $path] {
        set driver [[$block findNet $name] getFirstOutput]
        if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { incr inversions }
        dict set scan_enable_nets $name $inversions
    }
    if {$inversions % 2} {
        incr stray
    }
}
rule [expr {$stray == 0}] "scan: $stray scan flops with SE not on scan_en"

# --------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------

set taps_by_row [dict create]
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend taps_by_row $y $x
}
set rows_without 0
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    set found 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} { incr rows_without }
}
rule [expr {[llength $taps] > 0 && $rows_without == 0}] \
    "taps: [llength $taps] tap cells, $rows_without of [llength [$block getRows]] rows without one"

# --------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------

puts "$passes passed, $failures failed"
if {$failures} {
    exit 1
}
