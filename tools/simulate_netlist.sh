#!/bin/bash
# ====================================================================
# simulate_netlist.sh
# Four-state simulation of a testbench on a netlist
# ====================================================================

# Arguments as for simulate_four_state.sh. The testbench sees GATE_LEVEL
# defined, and the cell models' timing is off.
log=$1
top=$2
shift 2

exec "$(dirname "$0")/simulate_four_state.sh" "$log" "$top" \
    -D GATE_LEVEL -nospecify "$@"
