#!/bin/bash
# Runs the workload with three and with four codewords in flight and checks that
# cycles per worst-case codeword follow the ring: 64/3 with three, and the writer's
# bunched rate of about 20 with four.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/slots
python=${PYTHON:-python3}

fail() {
    echo "check_slots: FAIL, $1"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

declare -A figure
for slots in 3 4; do
    copy=$work/$slots
    rm -rf "$copy"
    mkdir -p "$copy/rtl" "$copy/tests/cases"
    cp "$root"/rtl/*.sv "$copy/rtl/"
    sed -i "s/parameter int CODEWORDS_IN_FLIGHT = [0-9]/parameter int CODEWORDS_IN_FLIGHT = $slots/" "$copy/rtl/ceg_stream.sv"
    grep -q "CODEWORDS_IN_FLIGHT = $slots" "$copy/rtl/ceg_stream.sv" || fail "could not set CODEWORDS_IN_FLIGHT"
    "$python" "$root/model/gen_cases.py" --in-flight "$slots" --output "$copy/tests/cases" > "$copy/cases.log" 2>&1 \
        || fail "gen_cases.py failed for $slots"

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pemba_ceg_tb \
        --output-split 3000 --output-split-cfuncs 300 -CFLAGS -O1 -Mdir "$copy/obj" -o sim \
        "$copy"/rtl/*.sv "$root"/models/*.sv "$root/tests/cases/icgx1_standin.sv" \
        "$root/tb/pemba_ceg_tb_pkg.sv" "$root/tb/pemba_ceg_tb.sv" > "$copy/build.log" 2>&1 \
        || fail "verilator build failed for $slots (see $copy/build.log)"

    (cd "$copy" && timeout 300 obj/sim +test=workload +period_ns=0.941) > "$copy/workload.log" 2>&1
    status=$?
    grep -q "^BENCH PASS" "$copy/workload.log" || fail "workload did not pass with $slots in flight (status $status, see $copy/workload.log)"
    value=$(awk '/^FIGURE codeword_cycles/ {print $3}' "$copy/workload.log")
    [ -n "$value" ] || fail "no FIGURE codeword_cycles with $slots in flight"
    figure[$slots]=$value
    echo "check_slots: $slots in flight, $value cycles per worst-case codeword"
done

# three slots are ring bound (64 steps / 3), four are writer bound
"$python" - "${figure[3]}" "${figure[4]}" <<'PY' || fail "figures out of range"
import sys
three, four = map(float, sys.argv[1:])
assert abs(three - 64 / 3) < 0.2, f"three in flight gives {three}, expected 21.3"
assert 19.0 < four < 21.0, f"four in flight gives {four}, expected about 20"
assert four < three, "four in flight must be faster than three"
PY
echo "check_slots: PASS"
