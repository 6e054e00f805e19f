#!/usr/bin/env bash
# usage: scripts/sram_read_check.sh [rtl folder] [work folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/sram_read_check}
bench=${SRAM_READ_BENCH:-$root/tb/rutland_jdc_tb.sv}
design=${SRAM_READ_DESIGN:-$root/design.json}
model=$root/scripts/sram_read_model.v
jobs=4
start=$SECONDS

fail() {
    echo "sram_read_check: FAIL ($*)"
    exit 1
}

# inputs
for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -f "$bench" ] || fail "no testbench $bench"
[ -f "$model" ] || fail "no store model $model"
[ -d "$root/tests/cases" ] || fail "no case folder $root/tests/cases"
sources=("$rtl"/*.v)
[ -f "${sources[0]}" ] || fail "no RTL in $rtl"
[ -f "$rtl/rutland_jdc.v" ] || fail "no top rutland_jdc in $rtl"
rm -rf "$work/obj" "$work/tests"
mkdir -p "$work/tests" || fail "cannot create $work"

# read window in clk periods, 1 unless a shorter one is set to see the check fail
window=${SRAM_READ_WINDOW:-1}
[[ $window =~ ^[0-9]*\.?[0-9]+$ ]] || fail "SRAM_READ_WINDOW=$window is not a number of periods"
[ "$window" = 1 ] || echo "note: read window of $window periods"

# tests, and the time limit of each unless SRAM_READ_TIMEOUT is set
mapfile -t tests < <(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
print(int(bench["seconds"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
' "$design")
[ ${#tests[@]} -ge 2 ] || fail "no bench tests in design.json"
limit=${SRAM_READ_TIMEOUT:-${tests[0]}}
tests=("${tests[@]:1}")

# build
# Icarus Verilog cannot read this testbench (unpacked structs and default
# patterns), so it is built with Verilator. The C++ is compiled without
# optimisation, which saves more time in the build than the runs lose.
verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
    --top-module rutland_jdc_tb --Mdir "$work/obj" -o sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$bench" "$model" "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "verilator, see $work/build.log"
[ -x "$work/obj/sim" ] || fail "no simulator built, see $work/build.log"
echo "build: $((SECONDS - start)) s"

# run, four tests at a time
# the bench opens its case files from the checkout's root
run_test() {
    local index=$1
    shift
    local begin=$SECONDS
    (cd "$root" && timeout -k 5 "$limit" "$work/obj/sim" "$@" "+sram_read_window=$window") \
        > "$work/tests/$index.log" 2>&1
    echo "$? $((SECONDS - begin))" > "$work/tests/$index.status"
}

running=0
for index in "${!tests[@]}"; do
    if [ $running -ge $jobs ]; then
        wait -n
        running=$((running - 1))
    fi
    read -ra plusargs <<< "${tests[$index]}"
    run_test "$index" "${plusargs[@]}" &
    running=$((running + 1))
done
wait

# verdicts
# every line of a log must be one the bench, the store model or Verilator
# prints, and a test passes only with the bench's PASS and a clean summary
# from each store
stores=6
summary='^sram_model: ([^ ]+): ([0-9]+) edges, ([0-9]+) reads, ([0-9]+) writes, ([0-9]+) read words expired, ([0-9]+) errors$'
failed=()
for index in "${!tests[@]}"; do
    name=${tests[$index]#+test=}
    log=$work/tests/$index.log
    verdict=""
    status=unknown
    seconds=0
    [ -f "$work/tests/$index.status" ] && read -r status seconds < "$work/tests/$index.status"
    passes=0
    bench_error=""
    summaries=0
    reads=0
    expired=0
    while IFS= read -r line; do
        if [[ $line == "BENCH PASS" ]]; then
            passes=$((passes + 1))
        elif [[ $line =~ ^BENCH\ FAIL\  ]]; then
            verdict=${verdict:-$line}
        elif [[ $line =~ ^ERROR\ at\ clk\ edge\ [0-9]+:\  ]]; then
            bench_error=${bench_error:-$line}
        elif [[ $line =~ $summary ]]; then
            summaries=$((summaries + 1))
            reads=$((reads + BASH_REMATCH[3]))
            expired=$((expired + BASH_REMATCH[5]))
            [ "${BASH_REMATCH[6]}" -eq 0 ] || verdict=${verdict:-"store model errors in ${BASH_REMATCH[1]}"}
        elif [[ $line =~ ^sram_model:\ error ]]; then
            verdict=${verdict:-$line}
        elif [[ $line =~ ^(info|note):\  || $line =~ ^FIGURE\ [a-z_]+\ [0-9.]+$ ]]; then
            :
        elif [[ $line =~ ^-\ (.+:[0-9]+:\ Verilog\ \$finish$|S\ i\ m\ u\ l\ a\ t\ i\ o\ n\ |Verilator:\ ) ]]; then
            :
        else
            verdict=${verdict:-"unparsed line: $line"}
        fi
    done < "$log"

    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
        verdict="no verdict within $limit s"
    elif [ -n "$bench_error" ]; then
        verdict=$bench_error
    elif [ "$status" != 0 ]; then
        verdict=${verdict:-"exit status $status"}
    elif [ $passes -ne 1 ]; then
        verdict=${verdict:-"$passes BENCH PASS lines"}
    elif [ $summaries -ne $stores ]; then
        verdict=${verdict:-"$summaries store summaries, expected $stores"}
    fi

    if [ -z "$verdict" ]; then
        echo "$name: PASS in ${seconds} s, $reads reads, $expired read words expired"
    else
        echo "$name: FAIL, $verdict (see $log)"
        failed+=("${name%% *}")
    fi
done

echo "runtime: $((SECONDS - start)) s"
[ ${#failed[@]} -eq 0 ] || fail "${#failed[@]} of ${#tests[@]} tests: ${failed[*]}"
echo "sram_read_check: PASS"
