#!/usr/bin/env bash
# Runs a check on a bad input and passes only if it fails with the expected line. Usage: LOG PATTERN COMMAND...
set -uo pipefail

log=$1
pattern=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
cat "$log"

if [ $status -eq 0 ]; then
    echo "expected a failure, but the check passed"
    exit 1
fi
if ! grep -qE "$pattern" "$log"; then
    echo "the check failed (exit $status) without the expected line: $pattern"
    exit 1
fi
echo "failed as expected (exit $status)"
