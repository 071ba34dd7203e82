#!/bin/bash
# Full sign-off run
set -u
cd "$(dirname "$0")/.."
jobs=${JOBS:-8}

# With --eco1-only, the base's final database must already be built and signed off
eco1_only=0
if [ "${1:-}" = "--eco1-only" ]; then
    eco1_only=1
fi
results=build/signoff_run
if [ $eco1_only -eq 1 ]; then
    results=build/signoff_run_eco1
fi
final=build/flow/results/sky130hd/vd_slice/base
reports=build/flow/reports/sky130hd/vd_slice/base
rm -rf "$results"
mkdir -p "$results"
summary=$results/summary.txt
: > "$summary"
failed=0

# Read the keys that signoff/pending lists
pending_keys=$(awk '!/^#/ && NF { print $1 }' signoff/pending)

# Run one of the project's own checks and record its verdict
# A failing check whose key stands in signoff/pending counts as open.
check() {
    local key=$1
    shift
    echo "signoff: $key"
    local start=$SECONDS
    "$@" > "$results/$key.log" 2>&1
    local status=$?
    local verdict=PASS
    if [ $status -ne 0 ]; then
        if grep -qx "$key" <<< "$pending_keys"; then
            verdict=OPEN
        else
            verdict=FAIL
            failed=$((failed + 1))
        fi
    fi
    printf '%-4s %-22s %4d s  %s\n' "$verdict" "$key" $((SECONDS - start)) "$results/$key.log" \
        | tee -a "$summary"
}

if [ $eco1_only -eq 0 ]; then

# Rebuild to GDS
# Nothing else can run on a layout that did not build.
echo "signoff: building to GDS"
if ! make -s gds > "$results/build.log" 2>&1; then
    tail -n 40 "$results/build.log"
    echo "FAIL build                   see $results/build.log" | tee -a "$summary"
    echo "SIGNOFF RUN FAIL: the layout did not build"
    exit 1
fi

# Run the sign-off command on every check, both modes and the three corners
echo "signoff: signoff run signoff/vd_slice.toml"
signoff run signoff/vd_slice.toml --out build/signoff/vd_slice -j "$jobs" > "$results/signoff.log" 2>&1
verdict=$(tail -n 1 "$results/signoff.log")
echo "signoff: $verdict"
case $verdict in
    "SIGNOFF PASS"*) echo "PASS signoff                 $results/signoff.log" >> "$summary" ;;
    "SIGNOFF OPEN"*) echo "OPEN signoff                 $results/signoff.log" >> "$summary" ;;
    *) echo "FAIL signoff                 $results/signoff.log" >> "$summary"; failed=$((failed + 1)) ;;
esac

# Run the project's own checks on the final layout
check scan_shift bash scripts/run_scan_shift.sh --placed "$final/6_final.odb"
check xcheck bash scripts/run_xcheck.sh --netlist "$final/6_final.odb"
check xcheck_rtl make -s xcheck
check floorplan env VD_PLACED="$final/6_final.odb" VD_SYNTH_STAT="$reports/synth_stat.txt" \
    VD_REPORT="$results/floorplan_report.txt" MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
    openroad -exit -no_init -threads "$jobs" scripts/check_floorplan.tcl
check clock_skew env VD_FINAL="$final/6_final.odb" VD_SPEF="$final/6_final.spef" \
    VD_SDC=flow/constraints/vd_slice_func.sdc VD_REPORT="$results/clock_skew.txt" \
    openroad -exit -no_init -threads "$jobs" scripts/clock_skew.tcl
check spare_reach openroad -python -exit -threads 1 scripts/spare_reach.py --odb "$final/6_final.odb" \
    --report "$results/spare_reach.txt"
check strip_nets python3 scripts/strip_nets.py --def "$final/6_final.def" --report "$results/strip_nets.txt"
check cell_list_netlist python3 flow/celllist/check_cells.py --removed build/kit/removed_cells.txt \
    "$final/6_final.v" --report "$results/cell_list_netlist.txt"
check cell_list_gds python3 flow/celllist/check_cells.py --removed build/kit/removed_cells.txt \
    "$final/6_final.gds" --report "$results/cell_list_gds.txt"

fi
base_failed=$failed

# ECO 1 on the base's final database
# Its own configuration judges it against the same limits and against the base it starts from.
eco1=build/flow/results/sky130hd/vd_slice/eco1
echo "signoff: building ECO 1"
if ! make -s eco1 > "$results/eco1_build.log" 2>&1; then
    tail -n 40 "$results/eco1_build.log"
    echo "FAIL eco1_build             see $results/eco1_build.log" | tee -a "$summary"
    failed=$((failed + 1))
else
    echo "signoff: signoff run signoff/vd_slice_eco1.toml"
    signoff run signoff/vd_slice_eco1.toml --out build/signoff/vd_slice_eco1 -j "$jobs" \
        > "$results/eco1_signoff.log" 2>&1
    verdict=$(tail -n 1 "$results/eco1_signoff.log")
    echo "signoff: $verdict"
    case $verdict in
        "SIGNOFF PASS"*) echo "PASS eco1_signoff            $results/eco1_signoff.log" >> "$summary" ;;
        "SIGNOFF OPEN"*) echo "OPEN eco1_signoff            $results/eco1_signoff.log" >> "$summary" ;;
        *) echo "FAIL eco1_signoff            $results/eco1_signoff.log" >> "$summary"; failed=$((failed + 1)) ;;
    esac
    check eco1_rerouted python3 scripts/eco_rerouted.py --base-def "$final/6_final.def" \
        --final-def "$eco1/6_final.def" --changed build/eco1/changed_nets.txt \
        --report build/signoff/vd_slice_eco1/report.json --out "$results/eco1_rerouted.txt"
    check eco1_crossing bash -c '
        fields=$(awk "\$2 ~ /^(force_set[0-3]|set_force)\$/ { print \$1 }" build/eco1/spares_used.txt | tr "\n" " ")
        [ -n "$fields" ] || { echo "no CONTROL field flip-flops in build/eco1/spares_used.txt"; exit 1; }
        : > "$1"
        for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
            VD_FINAL="$2/6_final.odb" VD_KIT=build/kit VD_CORNER=$corner \
                VD_SPEF=build/signoff/vd_slice_eco1/parasitics/$corner.spef \
                VD_SDC=flow/constraints/vd_slice_func.sdc VD_FROM="$fields" VD_REPORT="$1" \
                openroad -exit -no_init -threads 1 scripts/crossing_slack.tcl || exit 1
        done
        ! grep -q "worst slack -" "$1"' _ "$results/eco1_crossing.txt" "$eco1"
    check eco1_scan_shift bash scripts/run_scan_shift.sh --placed "$eco1/6_final.odb"
    check eco1_xcheck bash scripts/run_xcheck.sh --netlist "$eco1/6_final.odb" --id 56440205
    check eco1_xcheck_rtl bash scripts/run_xcheck.sh --design build/eco1/src/design.json --id 56440205
    check eco1_floorplan env VD_PLACED="$eco1/6_final.odb" VD_SYNTH_STAT="$reports/synth_stat.txt" \
        VD_REPORT="$results/eco1_floorplan_report.txt" MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
        openroad -exit -no_init -threads "$jobs" scripts/check_floorplan.tcl
    check eco1_spare_reach openroad -python -exit -threads 1 scripts/spare_reach.py --odb "$eco1/6_final.odb" \
        --touched build/eco1/touched_registers.txt --report "$results/eco1_spare_reach.txt"
    check eco1_cell_list_netlist python3 flow/celllist/check_cells.py --removed build/kit/removed_cells.txt \
        "$eco1/6_final.v" --report "$results/eco1_cell_list_netlist.txt"
    check eco1_cell_list_gds python3 flow/celllist/check_cells.py --removed build/kit/removed_cells.txt \
        "$eco1/6_final.gds" --report "$results/eco1_cell_list_gds.txt"
fi

echo "signoff: summary"
cat "$summary"
base_verdict=$(tail -n 1 "$results/signoff.log" 2>/dev/null || echo "not run here (--eco1-only)")
eco1_verdict=$(tail -n 1 "$results/eco1_signoff.log" 2>/dev/null || echo "not run")
echo "base:  $base_verdict; $base_failed project checks failed outside signoff/pending"
echo "ECO 1: $eco1_verdict; $((failed - base_failed)) checks failed"
if [ $failed -gt 0 ]; then
    echo "SIGNOFF RUN FAIL: $failed checks failed outside signoff/pending"
    exit 1
fi
echo "SIGNOFF RUN DONE: every miss is listed in signoff/pending"
