# ====================================================================
# eco3_map.tcl
# Loss timeout and refusal flag mapped onto 1.2 spares
# ====================================================================

set previous_stage 0_start
source flow/views.tcl

# --------------------------------------------------------------------
# Nets of release 1.2 that the fix reads or redrives
# --------------------------------------------------------------------

# Each net is named as in the 1.2 netlist and checked against the cell
# that drives it and one register that it is known to reach, so that a
# different start database stops the stage instead of mapping onto the
# wrong logic.
set known_nets {
    count_step       _128100_     AND3x1_ASAP7_75t_L   {u_arbiter.state[1]$_SDFFE_PP0P_}
    count_hold       _128101_     AND3x1_ASAP7_75t_R   {u_arbiter.state[1]$_SDFFE_PP0P_}
    count_not_last   _096935_     OR4x1_ASAP7_75t_SL   {u_arbiter.loss_count_q[9]$_SDFFE_PP0P_}
    core_running     net9555      BUFx4_ASAP7_75t_R    {}
    stop_command     _055214_     INVx1_ASAP7_75t_R    {u_core_config.command_q[1]$_SDFFE_PP0P_}
    copy_not_last    eco1_n236_Y  OR5x1_ASAP7_75t_R    {u_arbiter.loss_count_q[9]$_SDFFE_PP0P_}
    status_address   eco1_n901_Y  AND3x1_ASAP7_75t_R   {u_ring_node.addr_q[1]$_DFFE_PP_}
    data_next_n      _043022_     SDFHx1_ASAP7_75t_R   {u_ring_node.data_next$_DFFE_PP_}
    read_hit_n       _043023_     SDFHx1_ASAP7_75t_R   {u_ring_node.read_hit$_DFFE_PP_}
    word_running     _081962_     AND2x2_ASAP7_75t_R   {u_ring_reset.stage2_q$_DFF_P_}
    refusal_status   eco1_n1129_Y OAI21x1_ASAP7_75t_R  {}
    header_execute   eco1_n1009_Y AND3x1_ASAP7_75t_R   {}
    ring_running     eco1_n843_Y  INVx1_ASAP7_75t_R    {u_ring_reset.stage2_q$_DFF_P_}
    data_term        eco1_n1166_Y AO332x1_ASAP7_75t_R  {}
}

# Registers within four gates behind a net
proc fanin_registers {net} {
    set found {}
    set front [list $net]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach current $front {
            set driver [$current getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [string map {\\ {}} [$inst getName]]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return $found
}

set nets {}
foreach {role name master source} $known_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco3: no net $name ($role) in the start database"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "eco3: net $name ($role) is not driven by a $master"
    }
    if {$source ne "" && [lsearch -exact [fanin_registers $net] $source] < 0} {
        error "eco3: net $name ($role) is not driven from $source"
    }
    dict set nets $role $net
}

# --------------------------------------------------------------------
# Spare map
# --------------------------------------------------------------------

# Loss timeout (arbiter cluster). The flop is the top bit of the loss
# count, loaded as the ten low bits are: D = core_running &
# (count_step & (bit | count at 1,023) | count_hold & bit), where
# count_step and count_hold are the counter's own terms for counting in
# SELECTED and for holding elsewhere, both false at a clear. Its QN then
# gates both copies of the loss term: the 1.0 one through the stop
# command input of its OR4, whose inputs are all ORed, and ECO 1's at
# its compare, so the loss needs the bit set.
#
# Refusal flag (ring_clk flop of the ring cluster, gates of r5c6 beside
# the node's header and output logic). D = ring_running & flag &
# !(STATUS read) | refusal at an executed header, where the STATUS read
# is the data word of a read hit (read_hit & data_next & valid, out of
# reset) at the STATUS address. The flag then joins the data term of
# bit 9 of the ring output register in that cycle.
#
# Every 1.2 net here, tie nets included, runs on M4 or below, so that
# routing them again leaves the layers above M4 as they are.
#
# Each entry: spare, pin, net (a role above, or a new net of the fix,
# or the QN net of a taken flop as flop:NAME).
set spare_inputs {
    spare_arbiter_nand2_0  A   flop:spare_arbiter_flop_0
    spare_arbiter_nand2_0  B   count_not_last
    spare_arbiter_inv_0    A   flop:spare_arbiter_flop_0
    spare_arbiter_and2_0   A   eco3_loss_half
    spare_arbiter_and2_0   B   core_running
    spare_arbiter_ao32_0   A1  count_step
    spare_arbiter_ao32_0   A2  eco3_loss_half_set
    spare_arbiter_ao32_0   A3  core_running
    spare_arbiter_ao32_0   B1  count_hold
    spare_arbiter_ao32_0   B2  eco3_loss_half_kept
    spare_arbiter_flop_0   D   eco3_loss_half_next
    spare_arbiter_or2_0    A   stop_command
    spare_arbiter_or2_0    B   flop:spare_arbiter_flop_0
    spare_arbiter_ao21_0   A1  copy_not_last
    spare_arbiter_ao21_0   A2  copy_not_last
    spare_arbiter_ao21_0   B   flop:spare_arbiter_flop_0
    spare_r5c6_inv_1       A   flop:spare_ring_flop_0
    spare_r5c6_nor2_0      A   data_next_n
    spare_r5c6_nor2_0      B   read_hit_n
    spare_r5c6_and2_0      A   eco3_read_hit_data
    spare_r5c6_and2_0      B   word_running
    spare_r5c6_and2_1      A   eco3_read_word
    spare_r5c6_and2_1      B   status_address
    spare_r5c6_inv_3       A   eco3_status_read
    spare_r5c6_ao32_0      A1  ring_running
    spare_r5c6_ao32_0      A2  eco3_refused
    spare_r5c6_ao32_0      A3  eco3_status_read_n
    spare_r5c6_ao32_0      B1  refusal_status
    spare_r5c6_ao32_0      B2  header_execute
    spare_ring_flop_0      D   eco3_refused_next
    spare_r5c6_ao21_0      A1  eco3_refused
    spare_r5c6_ao21_0      A2  eco3_status_read
    spare_r5c6_ao21_0      B   data_term
}

# Outputs of the taken gates
set spare_outputs {
    spare_arbiter_nand2_0  eco3_loss_half_set
    spare_arbiter_inv_0    eco3_loss_half
    spare_arbiter_and2_0   eco3_loss_half_kept
    spare_arbiter_ao32_0   eco3_loss_half_next
    spare_arbiter_or2_0    eco3_loss_gated
    spare_arbiter_ao21_0   eco3_copy_gated
    spare_r5c6_inv_1       eco3_refused
    spare_r5c6_nor2_0      eco3_read_hit_data
    spare_r5c6_and2_0      eco3_read_word
    spare_r5c6_and2_1      eco3_status_read
    spare_r5c6_inv_3       eco3_status_read_n
    spare_r5c6_ao32_0      eco3_refused_next
    spare_r5c6_ao21_0      eco3_status_bit9
}

# Loads moved from a 1.2 net to a new one
set moved_loads {
    _196331_    D   eco3_loss_gated
    eco1_c238   A   eco3_copy_gated
    eco1_c1167  C   eco3_status_bit9
}

# --------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------

set changed {}
proc mark {net} {
    global changed
    dict set changed [$net getName] $net
}

proc net_of {name} {
    global nets block
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    if {[string match flop:* $name]} {
        set flop [$block findInst [string range $name 5 end]]
        return [[$flop findITerm QN] getNet]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set taken {}
foreach {spare net} $spare_outputs {
    dict set taken $spare 1
}
foreach {spare pin net} $spare_inputs {
    dict set taken $spare 1
}
dict for {spare unused} $taken {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        error "eco3: no spare $spare"
    }
    # Spare flops carry no dont_touch, which would stop the tree
    # builder; their D pin on a tie below shows that they are free.
    if {![$inst isDoNotTouch] && ![string match *_flop_* $spare]} {
        error "eco3: spare $spare is not dont_touch, so it may already be in use"
    }
    $inst setDoNotTouch 0
}

foreach {spare name} $spare_outputs {
    set iterm [[$block findInst $spare] findITerm Y]
    if {[$iterm getNet] ne "NULL"} {
        error "eco3: output of $spare is already in use"
    }
    set net [net_of $name]
    $iterm connect $net
    mark $net
}

foreach {spare pin name} $spare_inputs {
    set iterm [[$block findInst $spare] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match TIELO* [[[[$old getFirstOutput] getInst] getMaster] getName]]} {
        error "eco3: $spare/$pin is not on a tie cell"
    }
    mark $old
    $iterm disconnect
    set net [net_of $name]
    $iterm connect $net
    mark $net
}

foreach {load pin name} $moved_loads {
    set iterm [[$block findInst $load] findITerm $pin]
    mark [$iterm getNet]
    $iterm disconnect
    set net [net_of $name]
    $iterm connect $net
    mark $net
}

# The QN net of each taken flop gains loads beside its scan hop.
foreach flop {spare_arbiter_flop_0 spare_ring_flop_0} {
    mark [[[$block findInst $flop] findITerm QN] getNet]
}

# A gate left with no load would be a dangling output of the 1.2 logic.
foreach {role name master source} $known_nets {
    set net [dict get $nets $role]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    puts [format "eco3: %-16s %-14s %d loads" $role $name $loads]
}

# --------------------------------------------------------------------
# Report and patched layout
# --------------------------------------------------------------------

# A changed net loses its whole wire, so one that reaches above M4
# would change those masks too.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set list [open $results/1_map_nets.txt w]
dict for {name net} $changed {
    puts $list $name
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 4} {
            error "eco3: net $name has wiring on [$layer getName], above the layers of the fix"
        }
    }
    odb::dbWire_destroy $wire
}
close $list
puts "eco3: [dict size $taken] spares taken, [dict size $changed] nets to route again"

set list [open $results/1_map_spares.txt w]
foreach spare [lsort [dict keys $taken]] {
    set inst [$block findInst $spare]
    set box [$inst getBBox]
    puts $list [format "%-24s %-20s %7.2f %7.2f" $spare [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $list

write_db  $results/1_map.odb
write_def $results/1_map.def
