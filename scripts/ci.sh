#!/bin/bash
# Runs each CI step as a make target and prints a pass/fail count.
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
    model-test
    bench
    mutants
    bench-stream
    xcheck
    slots
    ceg_stream-synth
    ceg_stream-floorplan
    ceg_stream-place
    ceg_stream-check
    ceg_stream-early
    pemba_ceg-views
    pemba_ceg-synth
    pemba_ceg-early
)

passed=0
failed=0
for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" >"build/ci/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        tail -n 30 "build/ci/$step.log"
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
