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

while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2

    log=build/checks/$name.log
    start=$(date +%s)
    if bash -c "$command" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    echo "$result  $name  ($(( $(date +%s) - start )) s, log $log)"
    if [ $result = FAIL ]; then
        tail -15 "$log" | sed 's/^/    /'
    fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
