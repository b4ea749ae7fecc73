# ====================================================================
# synthesize.tcl
# gatesyn script for golay_sync at the slow corner
# ====================================================================

lassign $argv out threads
file mkdir $out
set_thread_count $threads

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

# The macro's Liberty comes last, because the first library sets the
# units (ps, fF) and the macro's is in ns and pF.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# --------------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------------

# Every flop must have a scan twin (DFFHQN to SDFH), so the Q-output,
# falling-edge and set/reset flops stay out. Scan flops are swapped in
# after the floorplan.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    SDF*
}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

read_rtl -top golay_sync [glob rtl/*.v]

# Registers keep their names, polarity and count, so that the layout
# can be proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset and the commit clear are the last gate in front of each
# register that they reach, as the RTL writes them. That keeps both
# broadcasts short and clears an unknown value in four-state simulation.
set_reset_gates -as_written

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The ICG inside every clock_gate wrapper stays as the RTL places it,
# also where its enable is constant.
set_dont_touch [get_cells -hierarchical *.u_icg]

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

synthesize -effort high -stages $out/stages

report_results               > $out/results.txt
report_estimate              > $out/estimate.txt
report_cell_usage            > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/golay_sync.v
write_register_record $out/registers.tsv
