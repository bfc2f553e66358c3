#!/bin/bash
# Runs each CI step as a make target and prints a pass/fail count.
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
    model-test
    bench
    mutants
    bench-stream
    bench-eco
    bridge-guard
    prove-eco
    pam4-ports
    xcheck
    slots
    ceg_stream-synth
    ceg_stream-floorplan
    ceg_stream-place
    ceg_stream-check
    ceg_stream-early
    lp-src-guard
    bench-lp
    ceg_stream_lp-synth
    ceg_stream_lp-early
    pemba_ceg-trial-views
    "pemba_ceg-place STREAM_VIEWS=build/pemba_ceg/views"
    "pemba_ceg-early STREAM_VIEWS=build/pemba_ceg/views"
    pemba_ceg_eco-synth
    pemba_ceg_eco-early
)

passed=0
failed=0
for step in "${steps[@]}"; do
    start=$(date +%s)
    log="build/ci/${step%% *}.log"
    if make --no-print-directory $step >"$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        tail -n 30 "$log"
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
