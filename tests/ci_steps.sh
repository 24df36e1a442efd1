#!/usr/bin/env bash
# runs each continuous-integration step, prints one line a step and the totals
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - started)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# the function checks run beside the flow
make --no-print-directory function > build/ci/function.log 2>&1 &
function_job=$!

step model-test make --no-print-directory model-test
step unit-registers make --no-print-directory unit-registers

# release 1.1.1 on the patched copy: the copy first, since a patch that no longer applies fails it
step eco-copy make --no-print-directory eco-copy
make --no-print-directory eco-bench > build/ci/eco-bench.log 2>&1 &
eco_bench_job=$!
step eco-unit-registers make --no-print-directory eco-unit-registers

step cells make --no-print-directory cells
step synth make --no-print-directory synth
step cells-synth make --no-print-directory check-cells
step place make --no-print-directory layout-place
step cells-place make --no-print-directory check-cells CHECK_NETLIST=$(make --no-print-directory -s print-placed-netlist)
step floorplan-check make --no-print-directory layout-check
step spare-check make --no-print-directory spare-check SPARE_STAGE=placed \
    SPARE_DEF=$(make --no-print-directory -s print-placed-def)
step early-place make --no-print-directory early-place
step equivalence-place make --no-print-directory equivalence-place
step scan-check make --no-print-directory scan-check
step four-state make --no-print-directory four-state

started=$SECONDS
if wait $function_job; then
    echo "PASS function (lock, design, bench, coverage, mutants)"
    passed=$((passed + 1))
else
    echo "FAIL function, last lines of build/ci/function.log:"
    tail -25 build/ci/function.log | sed 's/^/    /'
    failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/ci/function.log | sed 's/^/    /'

if wait $eco_bench_job; then
    echo "PASS eco-bench (release 1.1.1's bench on the patched copy)"
    passed=$((passed + 1))
else
    echo "FAIL eco-bench, last lines of build/ci/eco-bench.log:"
    tail -25 build/ci/eco-bench.log | sed 's/^/    /'
    failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/ci/eco-bench.log | sed 's/^/    /'

# the targets read the function run's bench figures
step targets-check make --no-print-directory targets-check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
