#!/usr/bin/env bash
# ====================================================================
# equivalence.sh
# eqcheck of a layout netlist against the RTL
# ====================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

synth_dir=${SYNTH_DIR:-build/synth}
flow_dir=${FLOW_DIR:-build/flow}
work=${EQUIV_DIR:-build/equiv}
threads=${THREADS:-8}
budget=${EQUIV_BUDGET_S:-1800}
stage=${STAGE:-6_place}
rtl_dir=${RTL_DIR:-rtl}
library=$FLOW_HOME/platforms/asap7/lib/NLDM

# --------------------------------------------------------------------
# Work folder
# --------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real path with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# --------------------------------------------------------------------
# Netlist of the stage, without scan outputs
# --------------------------------------------------------------------

env FLOW_RESULTS="$flow_dir" STAGE="$stage" \
    laypnr -threads "$threads" -no_splash -exit flow/netlist.tcl > "$work/netlist.log" 2>&1

# The RTL ties scan_out low and the chains are stitched in the layout,
# so the outputs are taken off both designs and compared nowhere.
# EQUIV_RENAME (pairs SPARE=REGISTER) gives a taken spare flop the name
# of the register that it holds, in this copy only, because the checker
# pairs a register with no partner of its own name by behaviour alone
# and gave no answer on the two flops of ECO 3.
python3 - "$flow_dir/$stage.v" "$work/in/netlist.v" "${EQUIV_RENAME:-}" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text, header = re.subn(r",\n\s*scan_out\);", ");", text, count=1)
text, declaration = re.subn(r"\n\s*output \[\d+:0\] scan_out;", "", text, count=1)
text, drivers = re.subn(r"\.(\w+)\(scan_out\[\d+\]\)", r".\1()", text)
if header != 1 or declaration != 1 or drivers == 0:
    sys.exit("scan_out not found where expected in the netlist")
for pair in sys.argv[3].split():
    spare, register = pair.split("=", 1)
    text, found = re.subn(rf"(\n\s*\w+ ){re.escape(spare)} \(", lambda match: f"{match.group(1)}\\{register}  (", text)
    if found != 1:
        sys.exit(f"{spare} found {found} times in the netlist, not once")
open(sys.argv[2], "w").write(text)
PYTHON

# --------------------------------------------------------------------
# Reference from the RTL
# --------------------------------------------------------------------

gatesyn ref --top golay_sync \
    --lib "$library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$library/fakeregfile_128x64.lib" \
    --remove-port scan_out \
    --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" \
    "$rtl_dir"/*.v > "$work/ref.log" 2>&1

# --------------------------------------------------------------------
# Job
# --------------------------------------------------------------------

liberty=""
for vt in RVT LVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        liberty="$liberty'$library/asap7sc7p5t_$file', "
    done
done
liberty="$liberty'$library/fakeregfile_128x64.lib'"

# The synthesis stages guide the search and are not believed. Hard
# links spare a copy where both folders share a file system.
hints=""
if [ -d "$synth_dir/stages" ]; then
    cp -rl "$synth_dir/stages" "$work/in/stages" 2> /dev/null || cp -r "$synth_dir/stages" "$work/in/stages"
    hints="'in/stages'"
fi

sed -e "s|@LIBERTY@|$liberty|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/equivalence.yaml > "$work/job.yaml"

# --------------------------------------------------------------------
# Check
# --------------------------------------------------------------------

# Only exit 0 is a pass. 1 is a difference, 2 no answer within the
# budget, 3 to 5 a refused input or a tool fault.
cd "$work"
start=$(date +%s)
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep "Verdict" eqcheck.out || tail -5 eqcheck.out
echo "equivalence: exit $status after $(( $(date +%s) - start )) s, log $work/eqcheck.log"
exit $status
