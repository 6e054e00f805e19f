#!/usr/bin/env bash
# usage: scripts/ci.sh NUM_CORES
set -uo pipefail
cores=${1:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# a verdict other than PARTIAL or PASS fails, whatever the exit code
signoff_step() {
    local log=$1
    shift
    signoff run signoff/rutland_jdc.toml "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    ((status == 0)) && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

mkdir -p build/ci

step model-checks python3 -m unittest model/test_model.py
step model-cases python3 model/make_cases.py --check
step function signoff_step build/ci/function.log --only lock,design,bench,coverage,mutants -j "$cores" --out build/ci/function
step sram-read scripts/sram_read_check.sh
step flow make ci-flow NUM_CORES="$cores"
step early signoff_step build/ci/early.log --early build/rutland_jdc/results/3_place.odb -j "$cores" --out build/ci/early

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
