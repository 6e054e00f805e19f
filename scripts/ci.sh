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

# The bench, coverage and mutant runs and the store read check need no
# layout: they run beside the flow on half as many threads, and their
# output follows the flow's. Each writes its verdict to a file of its own,
# so that a side job that dies without one fails.
side_jobs=$(( cores / 2 > 1 ? cores / 2 : 1 ))
rm -f build/ci/side.log build/ci/side.status
(
    passed=0
    failed=0
    failures=()
    step function signoff_step build/ci/function.log --only lock,design,bench,coverage,mutants -j "$side_jobs" --out build/ci/function || true
    step sram-read scripts/sram_read_check.sh || true
    echo "$passed $failed ${failures[*]}" > build/ci/side.status
) > build/ci/side.log 2>&1 &
side=$!

step flow make ci-flow NUM_CORES="$cores"
step early signoff_step build/ci/early.log --early build/rutland_jdc/results/3_place.odb -j "$cores" --out build/ci/early

wait "$side"
cat build/ci/side.log
if [ -s build/ci/side.status ]; then
    read -r side_passed side_failed side_failures < build/ci/side.status
    passed=$((passed + side_passed))
    failed=$((failed + side_failed))
    [ -n "${side_failures:-}" ] && failures+=($side_failures)
else
    failed=$((failed + 1))
    failures+=("side-jobs (no verdict)")
fi

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
