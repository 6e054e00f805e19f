#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [rtl folder] [work folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/reset_xcheck}
bench=$root/tb/reset_xcheck_tb.v

fail() {
    echo "reset_xcheck: FAIL ($*)"
    exit 1
}

# inputs
[ -f "$bench" ] || fail "no testbench $bench"
sources=("$rtl"/*.v)
[ -f "${sources[0]}" ] || fail "no RTL in $rtl"
[ -f "$rtl/rutland_jdc.v" ] || fail "no top rutland_jdc in $rtl"
mkdir -p "$work" || fail "cannot create $work"

# build
iverilog -g2012 -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" "$bench" "${sources[@]}" \
    > "$work/build.log" 2>&1 || fail "iverilog, see $work/build.log"

# run
timeout 900 vvp -n "$work/reset_xcheck.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exit status $status, see $work/run.log"

# every line of the log must be one of the testbench's own
phases="power_up core_alone axil_alone both"
declare -A seen=()
unknown=0
while IFS= read -r line; do
    if [[ $line =~ ^phase\ ([a-z_]+):\ ([0-9]+)\ checks,\ ([0-9]+)\ unknown$ ]]; then
        name=${BASH_REMATCH[1]}
        [[ " $phases " == *" $name "* ]] || fail "unexpected phase $name"
        [ -z "${seen[$name]:-}" ] || fail "phase $name reported twice"
        [ "${BASH_REMATCH[2]}" -gt 0 ] || fail "phase $name made no checks"
        seen[$name]=1
        unknown=$((unknown + BASH_REMATCH[3]))
        echo "$line"
    elif [[ $line =~ ^unknown\ [a-z_]+\ =\ [01xz]+\ at\ clk\ edge\ [0-9]+\ in\ [a-z_]+$ ]]; then
        echo "$line"
    elif [[ $line =~ ^done:\ [0-9]+\ clk\ edges,\ ([0-9]+)\ unknown$ ]]; then
        seen[done]=1
        [ "${BASH_REMATCH[1]}" -eq "$unknown" ] || fail "phase totals disagree with the summary"
        echo "$line"
    else
        fail "unparsed line in $work/run.log: $line"
    fi
done < "$work/run.log"

for name in $phases done; do
    [ -n "${seen[$name]:-}" ] || fail "no $name line in $work/run.log"
done
[ "$unknown" -eq 0 ] || fail "$unknown unknown control outputs after reset"
echo "reset_xcheck: PASS"
