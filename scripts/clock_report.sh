#!/usr/bin/env bash
# Clock report at the slow and fast corners. Usage: clock_report.sh DATABASE SPEF SDC WORK TIMER...
# The timer command takes scripts/clock_report.tcl as its last argument.
set -uo pipefail

database=$1
spef=$2
sdc=$3
work=$4
shift 4

mkdir -p "$work"
passed=0
failed=0
for corner in slow fast; do
    log=$work/$corner.log
    CLOCK_CORNER=$corner CLOCK_DESIGN=$database CLOCK_SPEF=$spef CLOCK_SDC=$sdc CLOCK_WORK=$work \
        "$@" scripts/clock_report.tcl > "$log" 2>&1
    status=$?
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$result" ]; then
        echo "$corner: no result, exit $status, log in $log"
        tail -n 10 "$log"
        failed=$((failed + 1))
        continue
    fi
    sed -n '/^clk at the/,$p' "$log" | grep -vE '^[0-9]+ passed, [0-9]+ failed$'
    corner_failed=${result##*, }
    corner_failed=${corner_failed%% *}
    if [ $status -ne 0 ] && [ "$corner_failed" -eq 0 ]; then
        corner_failed=1
    fi
    passed=$((passed + ${result%% *}))
    failed=$((failed + corner_failed))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
