#!/bin/bash
# ====================================================================
# run.sh
# Builds and runs the two-channel testbench
# ====================================================================

set -u
cd "$(dirname "$0")/../.."

BUILD=build/channels2
mkdir -p "$BUILD"

# --------------------------------------------------------------------
# Build
# --------------------------------------------------------------------

# SOURCES may name another copy of the RTL, for a run on a patched unit.
SOURCES=${SOURCES:-rtl/*.v}

verilator --binary --timing --assert -j 4 --threads 1 \
    -Wno-fatal -Wno-LATCH \
    --top-module channels2_tb -Mdir "$BUILD/obj" -o channels2_tb \
    tests/channels2/channels2_tb.sv $SOURCES \
    models/fakeregfile_128x64.v tests/models/icg_cell.v \
    > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$BUILD/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# --------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------

passed=0
failed=0
for phase in 0 1 2 3 4 5 6; do
    log="$BUILD/phase$phase.log"
    "$BUILD/obj/channels2_tb" +phase=$phase > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
        passed=$((passed + 1))
        echo "PASS phase $phase"
    else
        failed=$((failed + 1))
        echo "FAIL phase $phase"
        grep -E "ERROR|BENCH" "$log" | head -20
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
