# ====================================================================
# eco1_routing.tcl
# Detailed routing and held nets of an ECO
# ====================================================================

# Nets whose pins all belong to cells of the start are held, so that
# repair leaves them as they are. Gives the held nets.
proc hold_start_nets {start_cells} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set own 1
        foreach iterm [$net getITerms] {
            if {![dict exists $start_cells [[$iterm getInst] getName]]} {
                set own 0
                break
            }
        }
        if {$own} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

# On a routed block the router can stop on a pin without an access
# point (DRT-1231), on a net that the ECO did not touch, because the
# new wires took its only way in. The wires of every net named in the
# message are then removed as well, and the router runs again on the
# guides that those nets still have.
proc route_in_detail {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set failed [catch {
            detailed_route \
                -bottom_routing_layer M2 \
                -top_routing_layer M7 \
                -output_drc $drc_report \
                -verbose 1
        } message]
        if {!$failed} {
            puts "eco1: detailed routing done in attempt $attempt"
            return
        }
        puts "eco1: detailed routing stopped in attempt $attempt: $message"
        set nets {}
        foreach word [regexp -all -inline {[^\s'",:()]+} $message] {
            set cut [string last / $word]
            if {$cut < 0} continue
            set inst [$block findInst [string range $word 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $word [expr {$cut + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] 1
        }
        if {![dict size $nets]} {
            error "eco1: no net found in the router's message: $message"
        }
        foreach name [dict keys $nets] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco1: wires of [dict size $nets] nets removed: [dict keys $nets]"
    }
    error "eco1: detailed routing did not finish"
}
