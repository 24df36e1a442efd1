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

# release 1.1.2 on the patched copy: the copy first, since a patch that no longer applies fails it
step eco-copy make --no-print-directory eco-copy
make --no-print-directory eco-bench > build/ci/eco-bench.log 2>&1 &
eco_bench_job=$!
step eco-unit-registers make --no-print-directory eco-unit-registers
step eco-mend-tests make --no-print-directory eco-mend-tests

# the frozen design's placement leaves CI: its build inputs are held to release 1.1's commit
step frozen-inputs make --no-print-directory frozen-inputs

# the 1.1 GHz grade (release 1.3), from its own copy: bench at its period, then its flow
# through global placement
step fast-copy make --no-print-directory fast-copy
make --no-print-directory fast-bench > build/ci/fast-bench.log 2>&1 &
fast_bench_job=$!

# the same copy described at 1.0 ns, the die of release 1.3 as the 1.0 GHz product (release 1.4)
step gated-design make --no-print-directory gated-design
make --no-print-directory gated-bench > build/ci/gated-bench.log 2>&1 &
gated_bench_job=$!
step cells make --no-print-directory cells
step fast-synth make --no-print-directory fast-synth
step fast-cells-synth make --no-print-directory fast-cells-synth
step fast-place make --no-print-directory fast-place
step fast-cells-place make --no-print-directory fast-cells-place
step fast-floorplan-check make --no-print-directory fast-floorplan-check
step fast-spare-check make --no-print-directory fast-spare-check-placed
step fast-macro-clocks make --no-print-directory fast-macro-clocks-placed
# sign-off's early checks take longest, so they run beside the equivalence and the scan check,
# straight on the placed DEF, since two makes side by side race on the layout's stamps
signoff run signoff/fec_decoder_fast.toml --early build/fast/results/asap7/fec_decoder/base/3_place.def \
    --out build/signoff/fast/early-place > build/ci/fast-early-place.log 2>&1 &
early_job=$!
signoff run signoff/fec_decoder_gated.toml --early build/fast/results/asap7/fec_decoder/base/3_place.def \
    --out build/signoff/gated/early-place > build/ci/gated-early-place.log 2>&1 &
gated_early_job=$!
early_started=$SECONDS
step fast-equivalence-place make --no-print-directory fast-equivalence-place
step fast-scan-check make --no-print-directory fast-scan-check-placed
step four-state make --no-print-directory four-state
step fast-four-state make --no-print-directory fast-four-state
step fast-late-enable make --no-print-directory fast-late-enable
step fast-lint make --no-print-directory fast-lint
step fast-unit-benches make --no-print-directory fast-unit-benches
if wait $early_job; then
    echo "PASS fast-early-place ($((SECONDS - early_started)) s)"
    passed=$((passed + 1))
else
    echo "FAIL fast-early-place, last lines of build/ci/fast-early-place.log:"
    tail -25 build/ci/fast-early-place.log | sed 's/^/    /'
    failed=$((failed + 1))
fi
if wait $gated_early_job; then
    echo "PASS gated-early-place ($((SECONDS - early_started)) s)"
    passed=$((passed + 1))
else
    echo "FAIL gated-early-place, last lines of build/ci/gated-early-place.log:"
    tail -25 build/ci/gated-early-place.log | sed 's/^/    /'
    failed=$((failed + 1))
fi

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
    echo "PASS eco-bench (release 1.1.2's bench on the patched copy)"
    passed=$((passed + 1))
else
    echo "FAIL eco-bench, last lines of build/ci/eco-bench.log:"
    tail -25 build/ci/eco-bench.log | sed 's/^/    /'
    failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/ci/eco-bench.log | sed 's/^/    /'

if wait $fast_bench_job; then
    echo "PASS fast-bench (release 1.1.2's bench on the 1.1 GHz grade's copy, at 0.909 ns)"
    passed=$((passed + 1))
else
    echo "FAIL fast-bench, last lines of build/ci/fast-bench.log:"
    tail -25 build/ci/fast-bench.log | sed 's/^/    /'
    failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/ci/fast-bench.log | sed 's/^/    /'

if wait $gated_bench_job; then
    echo "PASS gated-bench (the grade's copy at 1.0 ns, the die as the 1.0 GHz product)"
    passed=$((passed + 1))
else
    echo "FAIL gated-bench, last lines of build/ci/gated-bench.log:"
    tail -25 build/ci/gated-bench.log | sed 's/^/    /'
    failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' build/ci/gated-bench.log | sed 's/^/    /'

# the targets read the grade's bench figures and placement
step fast-targets-check make --no-print-directory fast-targets-check-placed

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
