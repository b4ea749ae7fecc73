# ====================================================================
# check_utilization.tcl
# Starting and final utilization of the core
# ====================================================================

set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set kind    [expr {[info exists ::env(KIND)] ? $::env(KIND) : "final"}]

# The starting figure is taken once the flops are scan flops and the
# taps stand, which is the netlist that the outline was sized for.
if {$kind eq "start"} {
    set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_scan"}]
} elseif {$kind eq "final"} {
    set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
} else {
    error "KIND must be start or final, not $kind"
}

# --------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------

# The core is sized for 66% at the floorplan, and every repair step of
# the flow is capped at 75%.
set start_target    0.66
set start_tolerance 0.005
set final_limit     0.75

# --------------------------------------------------------------------
# Utilization of the saved stage
# --------------------------------------------------------------------

set database $results/$stage.odb
if {![file exists $database]} {
    error "no database $database"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Cells, taps and macros over the core area. Fillers are left out.
set cell_area 0.0
set fillers   0
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        incr fillers
        continue
    }
    incr instances
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$instances == 0 || $core_area <= 0} {
    error "$database holds no cells or no core"
}
set utilization [expr {$cell_area / $core_area}]
puts [format "%s: %d instances, %.1f um2 of %.1f um2 core, %d fillers left out" \
    $database $instances $cell_area $core_area $fillers]

# --------------------------------------------------------------------
# Check
# --------------------------------------------------------------------

if {$kind eq "start"} {
    set passed [expr {abs($utilization - $start_target) <= $start_tolerance}]
    set text [format "starting utilization %.2f%%, target %.0f%% within %.1f points" \
        [expr {100 * $utilization}] [expr {100 * $start_target}] [expr {100 * $start_tolerance}]]
} else {
    set passed [expr {$utilization <= $final_limit}]
    set text [format "final utilization %.2f%%, at most %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $final_limit}]]
}

# A miss listed in signoff/pending under KIND_utilization is reported
# and does not stop the build. A listed row that is met fails, so the
# list stays true.
set key     ${kind}_utilization
set listed  0
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
    if {[regexp {^(\S+)} $line -> first] && $first eq $key} {
        set listed 1
    }
}
close $pending

if {$passed && !$listed} {
    puts "PASS  $text"
} elseif {$passed} {
    puts "FAIL  $text, met, so the pending row $key must go"
    error "utilization check failed"
} elseif {$listed} {
    puts "OPEN  $text, missed and listed in signoff/pending as $key"
} else {
    puts "FAIL  $text"
    error "utilization check failed"
}
