#!/usr/bin/env bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build

export NETLIST=${NETLIST:-$build/rutland_jdc/results/6_final.v}
export SS_SPEF=${SS_SPEF:-$build/signoff/rutland_jdc/parasitics/SS.spef}
export FF_SPEF=${FF_SPEF:-$build/signoff/rutland_jdc/parasitics/FF.spef}
export BLOCK_SDC=${BLOCK_SDC:-$root/constraints/rutland_jdc_func.sdc}
export LIB_DIR=${LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
# one copy's clocks against its neighbours', in ps
export COPY_SKEW=${COPY_SKEW:-20}
# the 6.48 um channel crossing on M5, the more resistive of the two bus layers
export HOP_OHMS=${HOP_OHMS:-125.1}
export HOP_FF=${HOP_FF:-1.112}
export REPORT=${REPORT:-$build/flat_four/flat_four.rpt}
limit=${FLAT_FOUR_TIMEOUT:-3600}

work=$(dirname "$REPORT")
rm -f "$REPORT"
mkdir -p "$work"
if ! command -v sta >/dev/null; then
  echo "flat_four: FAIL no sta"
  exit 1
fi
for file in "$NETLIST" "$SS_SPEF" "$FF_SPEF" "$BLOCK_SDC"; do
  if [ ! -f "$file" ]; then
    echo "flat_four: FAIL no file $file"
    exit 1
  fi
done

# The block alone writes the constraints and figures that the stack of four
# then reads, so each corner runs its two sessions in turn.
run_corner() {
  local corner=$1 spef=$2 step status log warnings
  rm -rf "${work:?}/$corner"
  mkdir -p "$work/$corner"
  for step in alone flat; do
    log=$work/$corner/$step.log
    STEP=$step CORNER=$corner SPEF=$spef WORK=$work/$corner \
      timeout "$limit" sta -no_splash -no_init -threads 2 -exit "$root/scripts/flat_four.tcl" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
      echo "flat_four: FAIL $corner $step timed out after $limit s (log $log)"
      return 1
    fi
    if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "flat_four: $corner $step PASS" ]; then
      echo "flat_four: FAIL $corner $step (exit $status, log $log)"
      return 1
    fi
    # a warning of the readers can mean a net or pin left out
    warnings=$(grep -c -E '^(Warning|Error)' "$log")
    if [ "$warnings" -ne 0 ]; then
      echo "flat_four: FAIL $corner $step with $warnings warnings (log $log)"
      return 1
    fi
  done
}

start=$(date +%s)
run_corner SS "$SS_SPEF" > "$work/SS.status" & ss=$!
run_corner FF "$FF_SPEF" > "$work/FF.status" & ff=$!
wait $ss
ss_status=$?
wait $ff
ff_status=$?

{
  echo "# written by scripts/flat_four.sh"
  echo "# netlist $NETLIST"
  echo "# SS parasitics $SS_SPEF"
  echo "# FF parasitics $FF_SPEF"
  echo "# constraints $BLOCK_SDC"
  for corner in SS FF; do
    echo
    if [ -f "$work/$corner/figures.rpt" ]; then
      cat "$work/$corner/figures.rpt"
    else
      echo "$corner: no figures"
    fi
    cat "$work/$corner.status"
  done
  echo
  echo "runtime $(( $(date +%s) - start )) s"
} > "$REPORT"
cat "$REPORT"

if [ "$ss_status" -ne 0 ] || [ "$ff_status" -ne 0 ]; then
  echo "flat_four: FAIL (report $REPORT)" | tee -a "$REPORT"
  exit 1
fi
echo "flat_four: PASS" | tee -a "$REPORT"
