# ====================================================================
# setup.tcl
# Views, design and constraints for every layout stage
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)

# --------------------------------------------------------------------
# Physical views, or the previous stage's database
# --------------------------------------------------------------------

if {[info exists previous_stage]} {
    read_db $results/$previous_stage.odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
}

# --------------------------------------------------------------------
# Timing views at the slow corner
# --------------------------------------------------------------------

# Standard cells first, because the first library sets the units of the
# constraints (ps, fF).
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# --------------------------------------------------------------------
# Netlist and constraints
# --------------------------------------------------------------------

if {![info exists previous_stage]} {
    read_verilog $::env(SYNTH_NETLIST)
    link_design golay_sync
}

read_sdc constraints/func.sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which the power grid
# analysis refuses. These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# As in synthesis, every flop that repair may choose has a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN*}
