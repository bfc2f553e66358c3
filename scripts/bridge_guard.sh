#!/bin/bash
# The bridge's tests on the spine of release 1.0.1, which lacks the mend: each of the three runs
# that carry them must fail, with the message of its fault.
#   bridge_guard.sh SRC WORK
# SRC is a copy of make eco-src built without eco/bridge_rtl.patch.
set -u

fail() {
    echo "bridge_guard: FAIL, $1"
    exit 1
}

[ $# -eq 2 ] || fail "usage: bridge_guard.sh SRC WORK"
source=$(realpath -m "$1")
work=$(realpath -m "$2")
command -v verilator > /dev/null || fail "verilator not found"
[ -d "$source/tb" ] && [ -d "$source/rtl" ] || fail "no testbench or RTL in $source"
[ -f "$source/tb/pemba_ceg_tb_bridge.svh" ] || fail "$source has no bridge tests"
grep -q "u_sync_fabric_reset" "$source/rtl/pemba_ceg.sv" || fail "$source/rtl carries the mend"

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DHISTOGRAM_PRESET -j 4 --top-module pemba_ceg_tb \
    --x-initial unique --x-assign unique --output-split 3000 --output-split-cfuncs 1000 -CFLAGS -O1 \
    -Mdir "$work/obj" -o sim -I"$source/tb" "$source"/rtl/*.sv "$source"/models/*.sv \
    "$source/tests/cases/icgx1_standin.sv" "$source/tb/pemba_ceg_tb_pkg.sv" "$source/tb/pemba_ceg_tb.sv" \
    > "$work/build.log" 2>&1 || fail "verilator build failed (see $work/build.log)"

# run, and the message that its fault must give
runs=(
    "fabric_reset|SCRATCH after an OKAY write in the first hclk cycle after the fabric reset) reads 11111111"
    "both_resets|SCRATCH after an OKAY write in the first hclk cycle after both resets) reads"
    "core_reset|core reset [0-9.]+ ns after the address edge\) (answers OKAY|reads 00000000)"
)
for entry in "${runs[@]}"; do
    run=${entry%%|*}
    message=${entry#*|}
    (cd "$source" && timeout 300 "$work/obj/sim" +test=$run +period_ns=0.941) > "$work/$run.log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "$run timed out (see $work/$run.log)"
    if grep -q "^BENCH PASS" "$work/$run.log"; then
        fail "$run passes on the spine without the mend (see $work/$run.log)"
    fi
    grep -m 1 -E "BENCH FAIL.*$message" "$work/$run.log" || fail "$run does not fail on its fault (see $work/$run.log)"
done
echo "bridge_guard: PASS, fabric_reset, both_resets and core_reset fail on the spine without the mend"
