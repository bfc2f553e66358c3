#!/bin/bash
# Four-state X check of pemba_ceg after reset, in Icarus Verilog. Exits non-zero on any X, a compile error or a missing tool.
# XCHECK_RTL names another RTL folder, such as the ECO copy.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=${XCHECK_BENCH:-$root/tests/xcheck_tb.sv}
work=${XCHECK_DIR:-$root/build/xcheck}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

result() {
    echo "xcheck: $1"
    exit "$2"
}

command -v iverilog > /dev/null || result "FAIL, iverilog not found" 2
command -v vvp > /dev/null || result "FAIL, vvp not found" 2
[ -f "$cells" ] || result "FAIL, clock gate model $cells not found" 2
mkdir -p "$work" || result "FAIL, cannot create $work" 2

# the clock gate cell that the RTL instantiates comes from the ASAP7 sequential library
iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" "$bench" "${XCHECK_RTL:-$root/rtl}"/*.sv "$root"/models/*.sv "$cells" \
    > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q "error" "$work/compile.log"; then
    grep -i "error" "$work/compile.log" | head -20
    result "FAIL, compile error (see $work/compile.log)" 1
fi

# Icarus Verilog before version 13 leaves the cell's timing-check delayed
# signals undriven, which stops every gated clock
if grep -q "will not be driven" "$work/compile.log"; then
    result "FAIL, $(iverilog -V 2>&1 | head -1) leaves the clock gate model undriven" 1
fi

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep "XCHECK" "$work/run.log" | head -20
if [ $status -ne 0 ]; then
    result "FAIL, simulator exit status $status (see $work/run.log)" 1
fi
if [ "$(grep "XCHECK" "$work/run.log" | tail -1)" != "XCHECK PASS" ]; then
    result "FAIL (see $work/run.log)" 1
fi
result "PASS, no X on control outputs or transmit data after reset" 0
