#!/usr/bin/env bash
# Scan shift simulation of a netlist against its chain map. Usage: scan_shift.sh NETLIST MAP ORDER WORK SIMULATOR...
# ORDER may be "-" to skip the order file. The simulator command takes the file lists and runs scan_shift_tb.
set -uo pipefail

netlist=$1
map=$2
order=$3
work=$4
shift 4

cannot_run() {
    echo "scan shift: $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ $# -gt 0 ] || cannot_run "no simulator command"
mkdir -p "$work" || cannot_run "no folder $work"

# Cell models and chain plusargs
python3 scripts/sim_cell_models.py --kit "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" \
    --netlist "$netlist" --output "$work/cells.v" || cannot_run "no cell models"
order_args=()
[ "$order" = "-" ] || order_args=(--order "$order")
python3 scripts/scan_chain_args.py --map "$map" "${order_args[@]}" --netlist "$netlist" \
    --output "$work/chains.f" || cannot_run "the chain map does not fit the netlist"
printf '%s\n' "$(realpath "$work/cells.v")" "$(realpath rtl/fakeregfile_64x64_model.sv)" \
    "$(realpath "$netlist")" "$(realpath scripts/scan_shift_tb.sv)" > "$work/files.f"

# Simulation
start=$(date +%s.%N)
"$@" -f "$work/files.f" -f "$work/chains.f" > "$work/sim.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

grep -E '^(PASS|FAIL|chain [0-9]+:|shifted)' "$work/sim.log"
printf 'simulation took %.1f s of wall time (exit %d), log in %s\n' "$seconds" "$status" "$work/sim.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$result" ]; then
    tail -n 20 "$work/sim.log"
    cannot_run "the simulation gave no result"
fi
echo "$result"
if [ $status -ne 0 ] || [[ ! $result =~ ' 0 failed'$ ]]; then
    exit 1
fi
