# ====================================================================
# check_slvt.tcl
# SLVT share of the cells of a saved stage
# ====================================================================

set results  [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set database [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "$results/$stage.odb"}]

# The leakage budget caps SLVT cells at 28% of all cells.
set slvt_limit 0.28

if {![file exists $database]} {
    error "no database $database"
}
read_db $database

# --------------------------------------------------------------------
# Count by flavor
# --------------------------------------------------------------------

# Macros, taps and fillers carry no logic and are left out.
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        incr other
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
if {$cells == 0 || $other} {
    error "$database: $cells cells, $other of no known flavor"
}

set share [expr {double([dict get $counts SL]) / $cells}]
puts [format "%s: %d cells, RVT %d, LVT %d, SLVT %d" $database $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]

set text [format "SLVT share %.1f%% of %d cells, at most %.0f%%" [expr {100 * $share}] $cells [expr {100 * $slvt_limit}]]
if {$share <= $slvt_limit} {
    puts "PASS  $text"
} else {
    puts "FAIL  $text"
    error "SLVT share over the limit"
}
