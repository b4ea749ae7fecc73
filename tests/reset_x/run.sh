#!/bin/bash
# ====================================================================
# run.sh
# Four-state reset simulation of the control outputs
# ====================================================================

set -u
cd "$(dirname "$0")/../.."

BUILD=build/reset_x
mkdir -p "$BUILD"

# SOURCES may name another copy of the RTL, for a run on a patched unit,
# and REGISTERS the file of internal registers that it must have known
# after reset.
SOURCES=${SOURCES:-rtl/*.v}
REGISTERS=${REGISTERS:-tests/reset_x/registers.sv}

tools/simulate_four_state.sh "$BUILD/reset_x.log" reset_x_tb \
    tests/reset_x/reset_x_tb.sv "$REGISTERS" $SOURCES \
    models/fakeregfile_128x64.v tests/models/icg_cell.v
status=$?

if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$BUILD/reset_x.log"; then
    echo "PASS reset_x"
    echo "1 passed, 0 failed"
    exit 0
fi

echo "FAIL reset_x"
grep -E "ERROR|BENCH|rror" "$BUILD/reset_x.log" | head -20
echo "0 passed, 1 failed"
exit 1
