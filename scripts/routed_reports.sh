#!/usr/bin/env bash
# usage: scripts/routed_reports.sh [odb [sdc [spef]]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/rutland_jdc/results
export ROUTED_ODB=${1:-${ROUTED_ODB:-$results/6_final.odb}}
export ROUTED_SDC=${2:-${ROUTED_SDC:-$root/constraints/rutland_jdc_func.sdc}}
export ROUTED_SPEF=${3:-${ROUTED_SPEF:-$results/6_final.spef}}
logs=${REPORT_LOGS:-$root/build/rutland_jdc/logs}
mkdir -p "$logs" || exit 1
failed=""

# A script passes only with exit 0 and its PASS line, so that a crash that
# still exits 0 fails.
for name in loops clocks; do
    log=$logs/report_$name.log
    openroad -no_init -no_splash -exit "$root/scripts/report_$name.tcl" > "$log" 2>&1
    status=$?
    if ((status == 0)) && grep -qx "report_$name: PASS" "$log"; then
        echo "report_$name: PASS"
    else
        grep -E "^(FAIL |\[ERROR|Error)" "$log" | awk '!seen[$0]++'
        echo "report_$name: FAIL (exit $status), see $log"
        failed="$failed $name"
    fi
done

if [ -n "$failed" ]; then
    echo "routed_reports: FAILED:$failed"
    exit 1
fi
echo "routed_reports: every report passed"
