#!/usr/bin/env bash
# usage: scripts/ir_worst.sh [project root with a finished routed database]
set -u -o pipefail
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$scripts/..}" && pwd)
out=${IR_OUT:-$root/build/ir_worst}
source_config=${IR_CONFIG:-$root/signoff/rutland_jdc.toml}
view_lef=${IR_LEF:-$root/build/handoff/rutland_jdc.lef}
stamp=${IR_STAMP:-$root/build/rutland_jdc/stamps/eco-slew}

# the slew repair stamps its run only after the final database is written
if [ ! -f "$stamp" ]; then
  echo "ir_worst: FAIL no finished routed database ($stamp)"
  exit 1
fi
command -v signoff > /dev/null || { echo "ir_worst: FAIL no signoff"; exit 1; }

# worst bump position
# signoff names the design after the file, so the copy keeps the committed name
mkdir -p "$out"
config=$out/$(basename "$source_config")
if ! python3 "$scripts/bump_positions.py" --config "$source_config" \
    --lef "$view_lef" --write-config "$config" > "$out/bump_positions.txt"; then
  tail -n 1 "$out/bump_positions.txt"
  echo "ir_worst: FAIL no configuration written"
  exit 1
fi
grep "^worst:" "$out/bump_positions.txt"

# power and IR there
cd "$root"
signoff run "$config" --only power,ir --out "$out/run" -j 4 -v 2>&1 | tee "$out/signoff.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "ir_worst: FAIL signoff exit $status, see $out/signoff.log"
  exit 1
fi

python3 - "$out/run/report.json" <<'EOF'
import json
import sys

try:
    figures = json.load(open(sys.argv[1]))["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"ir_worst: FAIL no figures in {sys.argv[1]} ({error})")
    sys.exit(1)
missing = [name for name in ("ir_drop_mv", "ir_drop_pct") if figures.get(name) is None]
if missing:
    print(f"ir_worst: FAIL {sys.argv[1]} has no {' or '.join(missing)}")
    sys.exit(1)
print(f"ir_worst: drop {figures['ir_drop_mv']} mV, {figures['ir_drop_pct']}% of the supply, on the worse rail")
EOF
