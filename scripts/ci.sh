#!/bin/bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: step $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
}

step model make -s model-test
step cases make -s cases-check
step xcheck make -s xcheck
step xcheck_fault make -s xcheck-fault
step function make -s function
step eco1_bench make -s eco1-bench
step stage_inputs make -s check-stage-inputs
step wire_turns make -s test-wire-turns
step eco_checks_fault make -s test-eco-checks
step flow make -s ci-flow
step cell_check_fault make -s test-cell-check
step floorplan_check_fault make -s test-floorplan-check
step xcheck_netlist make -s xcheck-netlist
step xcheck_netlist_fault make -s xcheck-netlist-fault
step scan_shift make -s scan-shift
step scan_shift_fault make -s scan-shift-fault

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
