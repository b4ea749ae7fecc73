#!/usr/bin/env bash
# ====================================================================
# run_checks.sh
# Runs named check commands and counts the results
# ====================================================================

# Arguments come in pairs: a check name and the command that runs it.
# Every check runs, so one failure does not hide the next.
set -u
mkdir -p build/checks

passed=0
failed=0
failures=""

# Machine memory in use, sampled while a check runs
memory_in_use() {
    awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print int((total - free) / 1024)}' /proc/meminfo
}

sample_memory() {
    local peak=0
    local now
    while true; do
        now=$(memory_in_use)
        if [ "$now" -gt "$peak" ]; then
            peak=$now
            echo "$peak" > "$1"
        fi
        sleep 5
    done
}

while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2

    log=build/checks/$name.log
    usage=build/checks/$name.time
    peak=build/checks/$name.memory
    memory_in_use > "$peak"
    sample_memory "$peak" &
    sampler=$!

    start=$(date +%s)
    if /usr/bin/time -f "%M" -o "$usage" bash -c "$command" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    seconds=$(( $(date +%s) - start ))
    kill "$sampler" 2> /dev/null
    wait "$sampler" 2> /dev/null

    # Largest single process, and the machine's peak in use
    largest=$(tail -1 "$usage" 2> /dev/null)
    if ! [[ "$largest" =~ ^[0-9]+$ ]]; then
        largest=0
    fi
    echo "$result  $name  ($seconds s, largest process $(( largest / 1024 )) MB, machine peak $(cat "$peak") MB, log $log)"
    if [ $result = FAIL ]; then
        tail -15 "$log" | sed 's/^/    /'
    fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
