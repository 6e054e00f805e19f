#!/usr/bin/env bash
# usage: scripts/eco_timing.sh [results]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -m "${1:-$root/build/rutland_jdc_eco1/results}")
reports=$(dirname "$results")/reports
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export RESULTS_DIR=$results

fail() {
    echo "eco_timing: FAIL ($*)"
    exit 1
}

for input in "$results/6_final.odb" "$results/6_final.spef" "$results/eco1_spares.txt"; do
    [ -s "$input" ] || fail "no input $input"
done
mkdir -p "$reports" || fail "cannot create $reports"

# one session a mode and corner, all four at once
pids=()
for mode in func shift; do
    for corner in SS FF; do
        ECO_MODE=$mode ECO_CORNER=$corner ECO_SDC=$root/constraints/rutland_jdc_$mode.sdc \
            openroad -no_init -no_splash -threads 1 -exit "$root/flow/rutland_jdc/eco_hold_timing.tcl" \
            > "$reports/eco1_timing_${mode}_$corner.log" 2>&1 &
        pids+=($!)
    done
done
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

for mode in func shift; do
    for corner in SS FF; do
        log=$reports/eco1_timing_${mode}_$corner.log
        grep -qx "eco_timing: PASS $mode $corner" "$log" || { echo "eco_timing: FAIL $mode $corner, see $log"; failed=1; }
        grep '^eco_timing: ' "$log" | grep -v PASS
    done
done
((failed == 0)) || exit 1
echo "eco_timing: PASS"
