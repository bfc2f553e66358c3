#!/bin/bash
# The ECO testbench's pam4 run with monitors on the ports of u_stream0 and u_stream1, which time
# every CTRL write from cfg_valid at the partition (eco/ports/pam4_ports_tb.patch). Sign-off's
# bench may not reach into the design, so this runs on its own, on the ECO RTL.
#   pam4_ports.sh ECO_SRC WORK [RTL]
# ECO_SRC is the patched copy of make eco-src, and RTL another folder of its RTL, for a fault.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "pam4_ports: FAIL, $1"
    exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: pam4_ports.sh ECO_SRC WORK [RTL]"
source=$(realpath -m "$1")
work=$(realpath -m "$2")
rtl=$(realpath -m "${3:-$source/rtl}")
command -v verilator > /dev/null || fail "verilator not found"
command -v patch > /dev/null || fail "patch not found"
[ -d "$source/tb" ] && [ -d "$rtl" ] || fail "no testbench in $source or no RTL in $rtl"

rm -rf "$work"
mkdir -p "$work"
cp -r "$source/tb" "$source/models" "$source/tests" "$work/"
patch -d "$work" -p1 --no-backup-if-mismatch --fuzz=0 < "$root/eco/ports/pam4_ports_tb.patch" > "$work/patch.log" 2>&1 \
    || fail "the port monitors do not apply (see $work/patch.log)"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DHISTOGRAM_PRESET -j 4 --top-module pemba_ceg_tb \
    --x-initial unique --x-assign unique --output-split 3000 --output-split-cfuncs 1000 -CFLAGS -O1 \
    -Mdir "$work/obj" -o sim -I"$work/tb" "$rtl"/*.sv "$work"/models/*.sv "$work/tests/cases/icgx1_standin.sv" \
    "$work/tb/pemba_ceg_tb_pkg.sv" "$work/tb/pemba_ceg_tb.sv" > "$work/build.log" 2>&1 \
    || fail "verilator build failed (see $work/build.log)"

(cd "$work" && timeout 600 obj/sim +test=pam4 +cases="$work/tests/cases" +period_ns=0.941) > "$work/pam4.log" 2>&1
status=$?
grep -E "against cfg_valid|line_sync [0-9]+ to [0-9]+ cycles after cfg_valid" "$work/pam4.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/pam4.log" || grep -q "^BENCH FAIL" "$work/pam4.log"; then
    grep -m 5 -i "error\|fail" "$work/pam4.log"
    fail "the pam4 run with port monitors did not pass (status $status, see $work/pam4.log)"
fi
echo "pam4_ports: PASS"
