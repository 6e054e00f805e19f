#!/usr/bin/env bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
handoff=${HANDOFF:-$root/build/handoff}

export TECH_LEF=${TECH_LEF:-$platform/lef/asap7_tech_1x_201209.lef}
export CELL_LEF=${CELL_LEF:-$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef}
export TRACKS_TCL=${TRACKS_TCL:-$platform/openRoad/make_tracks.tcl}
export RC_TCL=${RC_TCL:-$platform/setRC.tcl}
export BLOCK_LEF=${BLOCK_LEF:-$handoff/rutland_jdc.lef}
export SS_LIB=${SS_LIB:-$handoff/rutland_jdc_SS.lib}
export FF_LIB=${FF_LIB:-$handoff/rutland_jdc_FF.lib}
# 18 steps of the 8.64 um pin grid, the fewest that leave the channel its tracks
export STACK_STEP=${STACK_STEP:-155.52}
export REPORT=${REPORT:-$root/build/four_leg/four_leg.rpt}

if ! command -v openroad >/dev/null; then
  echo "four_leg: FAIL no openroad"
  exit 1
fi
mkdir -p "$(dirname "$REPORT")"
log=${REPORT%.rpt}.log
openroad -no_splash -no_init -threads 1 -exit "$root/scripts/four_leg.tcl" 2>&1 | tee "$log"
status=$?

# only a clean exit that ends on the pass line counts
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "four_leg: PASS" ]; then
  echo "four_leg: FAIL (exit $status, log $log)"
  exit 1
fi
