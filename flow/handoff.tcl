# ====================================================================
# handoff.tcl
# Abstract, constraints and timing model for integration
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)
set handoff  [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set corner   $::env(CORNER)

switch $corner {
    slow    { set process SS; set suffix ss }
    fast    { set process FF; set suffix ff }
    default { error "CORNER must be slow or fast, not '$corner'" }
}

file mkdir $handoff

# --------------------------------------------------------------------
# Database and timing views of one corner
# --------------------------------------------------------------------

# One corner a session, because with both corners loaded the fast
# model takes some of its figures from the slow corner (the minimum
# period of both clocks, for one), which can hide hold misses at the top.
read_db $results/final.odb

define_corners $corner
foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib

# --------------------------------------------------------------------
# Constraints without the input drivers
# --------------------------------------------------------------------

# The models are built from a copy of the functional constraints
# without set_driving_cell, so that no arc carries the port's driver,
# which the chip times with its own cells. The dropped lines go back in
# before the constraints are written out.
set scratch ${handoff}_work
file mkdir $scratch

set constraints [open constraints/func.sdc]
set kept    {}
set drivers {}
foreach line [split [read $constraints] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        lappend drivers $line
    } else {
        lappend kept $line
    }
}
close $constraints

if {![llength $drivers]} {
    error "constraints/func.sdc has no set_driving_cell line to take out"
}

set model_sdc $scratch/func_${corner}.sdc
set copy [open $model_sdc w]
puts $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

read_spef $results/final.spef

# --------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------

write_timing_model -corner $corner -library_name golay_sync_$suffix -cell_name golay_sync \
    $handoff/golay_sync_$suffix.lib

# --------------------------------------------------------------------
# Abstract and constraints
# --------------------------------------------------------------------

# Both come from the slow session only, so that two sessions never
# write the same file.
if {$corner eq "slow"} {
    foreach line $drivers {
        eval $line
    }
    write_sdc $handoff/golay_sync_func.sdc

    write_abstract_lef -bloat_occupied_layers $handoff/golay_sync.lef
}
