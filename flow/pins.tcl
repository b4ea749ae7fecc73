# ====================================================================
# pins.tcl
# Block pins by interface edge
# ====================================================================

set previous_stage 3_scan
source flow/setup.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Edges
# --------------------------------------------------------------------

# Samples enter on the west, the demodulator is on the east, the ring on
# the north, and scan with the core clock and reset on the south.
set edges {
    left   {^afe_}
    right  {^dm_}
    top    {^ring_}
    bottom {^(scan_|core_clk$|core_rst_n$)}
}

set placed {}
dict for {edge pattern} $edges {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
    lappend placed {*}$names
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no edge"
    }
}

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

# South pins stay clear of the macro row, whose M1 to M4 would turn
# their wires aside.
set dbu [$block getDbUnitsPerMicron]
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend excluded -exclude [format "bottom:%.3f-%.3f" \
        [expr {double([$box xMin]) / $dbu - 2.0}] [expr {double([$box xMax]) / $dbu + 2.0}]]
}

place_pins -hor_layers M4 -ver_layers M5 {*}$excluded

write_db  $results/4_pins.odb
write_def $results/4_pins.def
