#!/bin/bash
# ====================================================================
# run_netlist.sh
# Four-state reset simulation of a routed netlist
# ====================================================================

set -u

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
    echo "FAIL reset_x_netlist: netlist ${1:-(none given)} is missing"
    echo "0 passed, 1 failed"
    exit 1
fi
netlist=$(realpath -s "$1")

cd "$(dirname "$0")/../.."

BUILD=${RESET_X_NETLIST_DIR:-build/reset_x_netlist}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$BUILD"

passed=0
failed=0

# --------------------------------------------------------------------
# Cell models from the slow-corner Liberty
# --------------------------------------------------------------------

# Every cell keeps its Liberty function, and every flop becomes a reg
# with no initial value, so it starts unknown. The clock gates have only
# a state table, which the reader skips, so the project's own model
# stands in for them.
liberty=""
for vt in RVT LVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        liberty="$liberty read_liberty $library/asap7sc7p5t_$file;"
    done
    liberty="$liberty read_liberty -ignore_miss_func $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib;"
done

start=$(date +%s)
yosys -q -p "$liberty opt_clean; write_verilog -noattr $BUILD/cells.v" > "$BUILD/cells.log" 2>&1 || {
    echo "FAIL reset_x_netlist: cell models not built"
    tail -5 "$BUILD/cells.log"
    echo "0 passed, 1 failed"
    exit 1
}
modelled=$(date +%s)

# --------------------------------------------------------------------
# Flop models alone
# --------------------------------------------------------------------

tools/simulate_netlist.sh "$BUILD/cell_models.log" cell_models_tb \
    tests/reset_x/cell_models_tb.sv "$BUILD/cells.v"
status=$?

if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$BUILD/cell_models.log"; then
    echo "PASS cell_models"
    passed=$((passed + 1))
else
    echo "FAIL cell_models"
    grep -E "ERROR|BENCH|rror" "$BUILD/cell_models.log" | head -20
    failed=$((failed + 1))
fi

# --------------------------------------------------------------------
# Spare flops of the netlist
# --------------------------------------------------------------------

# A spare flop that an ECO puts to use holds a register with a reset,
# and an unused one has its D tied, so the testbench expects every one
# to be known once both resets are over. This also covers a spare whose
# clear is missing but whose first use clears it anyway, which the ports
# cannot show.
grep -oE '^ *[A-Za-z0-9_]+ +spare_[A-Za-z0-9_]*flop_[0-9]+ *\(' "$netlist" \
    | awk '{ print $2 }' > "$BUILD/spare_flops.txt"
awk -v source="$netlist" '
    BEGIN {
        print "// spare_flops.sv, the spare flops of " source
        print "module spare_flops;"
        print "    task automatic check(output integer count, output integer unknown);"
        print "        count   = 0;"
        print "        unknown = 0;"
    }
    {
        qn = "reset_x_tb.dut." $1 ".QN"
        print "        count = count + 1;"
        print "        if ($isunknown(" qn ")) begin"
        print "            unknown = unknown + 1;"
        print "            $display(\"ERROR " $1 " QN %b after reset\", " qn ");"
        print "        end"
    }
    END {
        print "    endtask"
        print "endmodule"
    }' "$BUILD/spare_flops.txt" > "$BUILD/spare_flops.sv"

# --------------------------------------------------------------------
# Whole netlist
# --------------------------------------------------------------------

# A hung run counts as a failure.
timeout 1200 tools/simulate_netlist.sh "$BUILD/reset_x.log" reset_x_tb \
    tests/reset_x/reset_x_tb.sv "$BUILD/spare_flops.sv" "$netlist" "$BUILD/cells.v" \
    models/fakeregfile_128x64.v tests/models/icg_cell.v
status=$?
simulated=$(date +%s)

if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$BUILD/reset_x.log"; then
    echo "PASS reset_x_netlist"
    passed=$((passed + 1))
else
    if [ $status -ne 0 ]; then
        echo "FAIL reset_x_netlist: simulator exit $status"
    else
        echo "FAIL reset_x_netlist"
    fi
    grep -E "ERROR|BENCH|rror" "$BUILD/reset_x.log" | head -20
    failed=$((failed + 1))
fi

echo "reset_x_netlist: $netlist, models $((modelled - start)) s, simulations $((simulated - modelled)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
