#!/usr/bin/env bash
# The top elaborates at LANES = 2 and 4 and refuses 3.
set -uo pipefail
cd "$(dirname "$0")/.."

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="rtl/fakeregfile_64x64_model.sv tb/icg_cell_model.sv tb/inv_cell_model.sv tb/ao22_cell_model.sv"
failed=0

for lanes in 2 3 4; do
    if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes --top-module bdof $models $files \
        > build/check_lanes_$lanes.log 2>&1; then
        result=elaborates
    else
        result=refused
    fi
    expected=elaborates
    [ "$lanes" = "${REFUSED:-3}" ] && expected=refused
    echo "LANES=$lanes: $result (expected $expected)"
    [ "$result" = "$expected" ] || failed=1
done

exit $failed
