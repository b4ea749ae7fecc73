#!/bin/bash
# ====================================================================
# simulate_four_state.sh
# Four-state simulation of a testbench
# ====================================================================

# Arguments: log file, top module, then sources and plusargs
log=$1
top=$2
shift 2

poppy sim --top "$top" --seed 1 --threads 2 --build-threads 4 \
    --timescale 1ns/1ps "$@" > "$log" 2>&1
