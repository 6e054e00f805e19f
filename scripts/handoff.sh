#!/usr/bin/env bash
# usage: [FUNC_SDC=file] [SHIFT_SDC=file] scripts/handoff.sh [results [output]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -m "${1:-$root/build/rutland_jdc/results}")
output=$(realpath -m "${2:-$root/build/handoff}")
func_sdc=${FUNC_SDC:-$root/constraints/rutland_jdc_func.sdc}
shift_sdc=${SHIFT_SDC:-$root/constraints/rutland_jdc_shift.sdc}
logs=$output/logs
lib=$root/flow/lib

# A failed run leaves no view behind, neither its own nor an earlier one,
# only its logs.
views=(rutland_jdc.lef rutland_jdc_SS.lib rutland_jdc_FF.lib pin_order.csv
    rutland_jdc_func.sdc rutland_jdc_shift.sdc rutland_jdc.gds rutland_jdc.spef rutland_jdc.v)
remove_views() {
    for view in "${views[@]}"; do
        rm -f "$output/$view" "$output/$view.body" "$output/$view.sdc"
    done
}
mkdir -p "$output" "$logs"
rm -f "$logs"/*.log
remove_views
passed=0
trap '((passed)) || remove_views' EXIT

# inputs and tools
for input in "$results/6_final.odb" "$results/6_final.spef" "$results/6_final.gds" "$func_sdc" "$shift_sdc"; do
    if [ ! -s "$input" ]; then
        echo "handoff: FAIL no input $input"
        exit 1
    fi
done
command -v openroad > /dev/null || { echo "handoff: FAIL no openroad"; exit 1; }
command -v sta > /dev/null || { echo "handoff: FAIL no sta"; exit 1; }

# A step passes only with exit 0 and its PASS line, so that a crash that
# still exits 0 fails.
step() {
    local name=$1 log=$logs/$2.log
    shift 2
    local start=$SECONDS
    if "$@" > "$log" 2>&1 && grep -qx "$name: PASS.*" "$log"; then
        echo "$(basename "$log" .log): $((SECONDS - start)) s"
    else
        grep -E "^(FAIL |\[ERROR|Error)" "$log" | awk '!seen[$0]++' || true
        echo "handoff: FAIL $name, see $log"
        return 1
    fi
}

run_openroad() {
    openroad -no_init -no_splash -threads 1 -exit "$@"
}

# abstract and pin table
export RESULTS_DIR=$results
VIEW_LEF=$output/rutland_jdc.lef step write_lef write_lef run_openroad "$lib/write_lef.tcl"
PIN_ORDER=$output/pin_order.csv step pin_order pin_order run_openroad "$lib/pin_order.tcl"

# sample bus: dac_in on the north edge in bit order from west to east, and
# each dac_out bit on the south edge at the x of its dac_in bit
awk -F, '
    /^#/ || $1 == "name" { next }
    match($1, /^dac_(in|out)\[[0-9]+\]$/) {
        kind = ($1 ~ /^dac_in/) ? "in" : "out"
        bit = $1; gsub(/[^0-9]/, "", bit); bit += 0
        x[kind, bit] = $5; side[kind, bit] = $3
        count[kind]++
        if (bit > last) last = bit
    }
    END {
        bad = 0
        if (count["in"] == 0 || count["in"] != count["out"] || count["in"] != last + 1) {
            printf "FAIL sample bus has %d dac_in and %d dac_out pins, highest bit %d\n", count["in"], count["out"], last
            exit 1
        }
        for (bit = 0; bit <= last; bit++) {
            if (!(("in", bit) in x) || !(("out", bit) in x)) {
                printf "FAIL dac_in[%d] or dac_out[%d] is missing\n", bit, bit; bad++; continue
            }
            if (side["in", bit] != "north" || side["out", bit] != "south") {
                printf "FAIL dac_in[%d] is on the %s edge and dac_out[%d] on the %s edge\n", bit, side["in", bit], bit, side["out", bit]; bad++
            }
            if (x["out", bit] != x["in", bit]) {
                printf "FAIL dac_out[%d] is at x %s, dac_in[%d] at x %s\n", bit, x["out", bit], bit, x["in", bit]; bad++
            }
            if (bit > 0 && x["in", bit] + 0 <= x["in", bit - 1] + 0) {
                printf "FAIL dac_in[%d] at x %s is not east of dac_in[%d] at x %s\n", bit, x["in", bit], bit - 1, x["in", bit - 1]; bad++
            }
        }
        if (bad) exit 1
        printf "sample bus: %d bits in order, each dac_out at the x of its dac_in\n", last + 1
    }' "$output/pin_order.csv" || { echo "handoff: FAIL pin order"; exit 1; }

# timing views, one session a corner, both at once
pids=()
for corner in SS FF; do
    VIEW_CORNER=$corner VIEW_SDC=$func_sdc VIEW_LIB=$output/rutland_jdc_$corner.lib \
        step write_liberty "write_liberty_$corner" run_openroad "$lib/write_liberty.tcl" &
    pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
if ((failed)); then
    exit 1
fi

# constraints as sign-off reads them
for mode in func shift; do
    source_sdc=${mode}_sdc
    {
        echo "# Copied by scripts/handoff.sh from constraints/rutland_jdc_$mode.sdc, which"
        echo "# the block's sign-off reads for mode $mode. Do not edit."
        cat "${!source_sdc}"
    } > "$output/rutland_jdc_$mode.sdc"
done

# layout, parasitics and the netlist without physical cells
cp "$results/6_final.gds" "$output/rutland_jdc.gds"
cp "$results/6_final.spef" "$output/rutland_jdc.spef"
NETLIST=$output/rutland_jdc.v step final_netlist final_netlist run_openroad "$lib/final_netlist.tcl"

# every view present and not empty
for view in "${views[@]}"; do
    if [ ! -s "$output/$view" ]; then
        echo "handoff: FAIL $view is missing or empty"
        exit 1
    fi
done

# abstract: the macro, each pin of the table and the supplies, obstructions
# on every metal layer
awk '
    FNR == NR { if ($0 !~ /^#/ && FNR > 2) { split($0, field, ","); wanted[field[1]] = 1 }; next }
    /^MACRO rutland_jdc$/ { macro = 1 }
    /^  PIN / { pins[$2] = 1 }
    /^  OBS/ { obstruction = 1 }
    obstruction && /^    LAYER / { layers[$2] = 1 }
    END {
        bad = !macro
        if (!macro) print "FAIL no MACRO rutland_jdc"
        wanted["VDD"] = 1; wanted["VSS"] = 1
        for (name in wanted) if (!(name in pins)) { print "FAIL pin " name " is not in the abstract"; bad = 1 }
        for (name in pins) if (!(name in wanted)) { print "FAIL pin " name " of the abstract is not in the table"; bad = 1 }
        for (level = 1; level <= 9; level++) if (!(("M" level) in layers)) { print "FAIL no obstruction on M" level; bad = 1 }
        exit bad
    }' "$output/pin_order.csv" "$output/rutland_jdc.lef" || { echo "handoff: FAIL abstract"; exit 1; }

# timing views read back as a chip reads them
VIEW_DIR=$output step check_views check_views sta -no_init -no_splash -exit "$lib/check_views.tcl"
grep -E "^(SS|FF):|^clk to |^highest " "$logs/check_views.log"

passed=1
echo "handoff: PASS"
