#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}


for target in ${CI_STEPS:-docs docs_bad lanes lanes_bad function xcheck flow early floorplan floorplan_bad equiv checks checks_bad probes probes_bad eco eco_equiv eco_checks eco_checks_bad eco152 eco152_equiv eco152_checks revision_a revision_a_bad functional functional_equiv reset layout eco_layout eco152_layout reset_equiv reset_checks functional_checks_bad views_bad}; do
    case $target in
        docs)          step docs make docs ;;
        docs_bad)      step docs_bad make docs-bad ;;
        lanes)         step lanes bash scripts/check_lanes.sh ;;
        lanes_bad)     step lanes_bad bash -c '! REFUSED=2 bash scripts/check_lanes.sh' ;;
        function)      step function signoff run signoff/bdof.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function ;;
        xcheck)        step xcheck make xcheck ;;
        flow)          step flow make final ;;
        early)         step early make early ;;
        floorplan)     step floorplan make check-floorplan ;;
        floorplan_bad) step floorplan_bad make check-floorplan-bad ;;
        layout)        step layout signoff run signoff/bdof.toml --only placement,macros,grid,routing,frozen,slack -j 8 --out build/signoff/ci-layout ;;
        equiv)         step equiv make equiv ;;
        checks)        step checks make -k checks ;;
        checks_bad)    step checks_bad make -k checks-bad ;;
        probes)        step probes make probes ;;
        probes_bad)    step probes_bad make probes-bad ;;
        eco)           step eco make eco148 ;;
        eco_layout)    step eco_layout signoff run signoff/bdof_eco148.toml --only frozen,routing,slack -j 8 --out build/signoff/ci-eco148 ;;
        eco_equiv)     step eco_equiv make equiv-eco148 ;;
        eco_checks)    step eco_checks make -k checks-eco148 ;;
        eco_checks_bad) step eco_checks_bad make -k checks-eco148-bad ;;
        eco152)        step eco152 make eco152 ;;
        eco152_layout) step eco152_layout signoff run signoff/bdof_eco152.toml --only frozen,routing,slack -j 8 --out build/signoff/ci-eco152 ;;
        eco152_equiv)  step eco152_equiv make equiv-eco152 ;;
        eco152_checks) step eco152_checks make -k checks-eco152 ;;
        revision_a)    step revision_a make check-revision-a ;;
        revision_a_bad) step revision_a_bad make check-revision-a-bad ;;
        functional)    step functional make functional ;;
        functional_equiv) step functional_equiv make -k equiv-functional-base equiv-functional-eco148 equiv-functional-eco152 ;;
        reset)         step reset make reset reset-synth ;;
        reset_equiv)   step reset_equiv make -k equiv-reset-base equiv-reset-eco148 equiv-reset-eco152 ;;
        reset_checks)  step reset_checks make -k checks-reset-base checks-reset-eco148 checks-reset-eco152 ;;
        functional_checks_bad) step functional_checks_bad make -k checks-functional-bad ;;
        views_bad)     step views_bad make handoff-correlate-bad ;;
        *)             echo "unknown CI step $target"; failed=$((failed + 1)) ;;
    esac
done

[ "${#failures[@]}" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
