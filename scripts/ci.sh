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
    local config=$1 log=$2
    shift 2
    signoff run "$config" "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    ((status == 0)) && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

mkdir -p build/ci

step model-checks python3 -m unittest model/test_model.py
step model-cases python3 model/make_cases.py --check

# The bench, coverage and mutant runs, those of release 1.3's patched
# sources and the store read check need no layout: they run beside the flow
# in two groups of three eighths of its threads, and their output follows the
# flow's. Each group writes its verdict to a file of its own, so that a group
# that dies without one fails.
side_jobs=$(( cores * 3 / 8 > 1 ? cores * 3 / 8 : 1 ))
rm -f build/ci/side_*.log build/ci/side_*.status
(
    passed=0
    failed=0
    failures=()
    step function signoff_step signoff/rutland_jdc.toml build/ci/function.log \
        --only lock,design,bench,coverage,mutants -j "$side_jobs" --out build/ci/function || true
    step sram-read scripts/sram_read_check.sh || true
    echo "$passed $failed ${failures[*]}" > build/ci/side_release.status
) > build/ci/side_release.log 2>&1 &
side_release=$!
(
    passed=0
    failed=0
    failures=()
    if step r13-source scripts/eco_source.sh; then
        step r13-model-checks bash -c 'cd build/rutland_jdc_13/source && python3 -m unittest model/test_model.py'
        step r13-function signoff_step signoff/rutland_jdc_13.toml build/ci/r13_function.log \
            --only lock,design,bench,coverage,mutants -j "$side_jobs" --out build/ci/r13_function || true
    fi
    echo "$passed $failed ${failures[*]}" > build/ci/side_r13.status
) > build/ci/side_r13.log 2>&1 &
side_r13=$!

step flow make ci-flow NUM_CORES="$cores"
step early signoff_step signoff/rutland_jdc.toml build/ci/early.log \
    --early build/rutland_jdc/results/3_place.odb -j "$cores" --out build/ci/early

for group in release r13; do
    side=side_$group
    wait "${!side}"
    cat "build/ci/side_$group.log"
    if [ -s "build/ci/side_$group.status" ]; then
        read -r side_passed side_failed side_failures < "build/ci/side_$group.status"
        passed=$((passed + side_passed))
        failed=$((failed + side_failed))
        [ -n "${side_failures:-}" ] && failures+=($side_failures)
    else
        failed=$((failed + 1))
        failures+=("side-$group (no verdict)")
    fi
done

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
