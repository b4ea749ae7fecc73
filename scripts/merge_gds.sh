#!/bin/sh
# ====================================================================
# merge_gds.sh
# Final GDS from the routed DEF and cell layouts
# ====================================================================

set -eu

platform=$FLOW_HOME/platforms/asap7
results=${FLOW_RESULTS:-build/flow}

# --------------------------------------------------------------------
# Technology file with this run's LEF paths
# --------------------------------------------------------------------

# The layout viewer finds the LEF files relative to the DEF's folder,
# so the technology file is made there for each run.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$results/klayout.lyt" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
                "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
                "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
                "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
                "$platform/lef/fakeregfile_128x64.lef" \
    --reference-dir "$results"

# --------------------------------------------------------------------
# Merge
# --------------------------------------------------------------------

# The lag memory model has no layout. Its cell stays empty in the GDS
# and is judged at its pins and obstructions.
rm -f "$results/final.gds"
GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz \
    -rd design_name=golay_sync \
    -rd in_def="$results/final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file= \
    -rd out_file="$results/final.gds" \
    -rd tech_file="$results/klayout.lyt" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py"

test -s "$results/final.gds"
