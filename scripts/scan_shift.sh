#!/bin/bash
# Scan shift simulation of one level's netlist through every chain, in Icarus Verilog.
#   scan_shift.sh PARTITION.odb               the partition's four chains
#   scan_shift.sh TOP.odb PARTITION.odb       all 20 chains, the partition's netlist under each copy
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
library=$flow_home/platforms/asap7/lib/NLDM
threads=${SCAN_SHIFT_THREADS:-2}
python=${PYTHON:-python3}

result() {
    echo "scan_shift: $1"
    exit "$2"
}

[ $# -eq 1 ] || [ $# -eq 2 ] || result "FAIL, usage: scan_shift.sh DATABASE [PARTITION_DATABASE]" 2
for database in "$@"; do
    [ -f "$database" ] || result "FAIL, no database $database" 2
done
for tool in openroad yosys iverilog vvp "$python"; do
    command -v "$tool" > /dev/null || result "FAIL, $tool not found" 2
done

level=$([ $# -eq 2 ] && echo top || echo partition)
work=$(realpath -m "${SCAN_SHIFT_DIR:-$root/build/checks/scan_shift_$level}")
rm -rf "$work"
mkdir -p "$work" || result "FAIL, cannot create $work" 2

# netlists, ports and traced chains, the partition first
trace() {
    local database=$1 name=$2 block_chains=$3
    SCAN_NETLIST=$work/$name.v SCAN_PORTS=$work/$name.ports SCAN_CHAINS=$work/$name.chains \
        SCAN_BLOCK_CHAINS=$block_chains \
        openroad -exit -no_init -threads "$threads" \
        <(printf 'read_db {%s}\nsource {%s}\n' "$(realpath "$database")" "$root/scripts/scan_chains.tcl") \
        > "$work/$name.trace.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q "^scan_chains.tcl: " "$work/$name.trace.log" || [ ! -s "$work/$name.v" ]; then
        tail -5 "$work/$name.trace.log"
        result "FAIL, chain trace of $database (see $work/$name.trace.log)" 1
    fi
    grep "^scan_chains.tcl: " "$work/$name.trace.log"
}

if [ "$level" = top ]; then
    trace "$2" partition ""
    trace "$1" top "$work/partition.chains"
    netlists=("$work/top.v" "$work/partition.v")
    chains=$work/top.chains
    ports=$work/top.ports
else
    trace "$1" partition ""
    netlists=("$work/partition.v")
    chains=$work/partition.chains
    ports=$work/partition.ports
fi
grep "^chain .* broken" "$work"/*.chains

# cell models from the typical Liberty of every threshold voltage
liberty=()
for flavour in L R SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        file=$(ls "$library"/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_{211120,220122,220123}.lib* 2> /dev/null | head -1)
        [ -n "$file" ] || result "FAIL, no $group ${flavour}VT typical Liberty in $library" 2
        liberty+=("$file")
    done
done
{
    for file in "${liberty[@]}"; do
        echo "read_liberty -ignore_miss_func -ignore_miss_dir $file"
    done
    echo "write_verilog -noattr $work/cells_raw.v"
} > "$work/cells.ys"
TMPDIR=/tmp yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || result "FAIL, cell models (see $work/cells.log)" 1
{ echo '`timescale 1ns/1ps'; cat "$work/cells_raw.v"; } > "$work/cells.v"

# bench and clock gate models
# The kit's clock gates have no Liberty function, so the bench writes their models, which hold
# only for a positive-edge gate with its latch ahead of the AND.
"$python" "$root/scripts/scan_shift.py" bench "$work" "$chains" "$ports" "${netlists[@]}" \
    || result "FAIL, bench" 1
for gate in $(grep -o "^module ICG[A-Za-z0-9_]*" "$work/clock_gates.v" | cut -d' ' -f2); do
    flavour=${gate##*_}
    file=$(printf '%s\n' "${liberty[@]}" | grep "SEQ_${flavour}VT")
    kind=$(zcat -f "$file" | awk -v cell="cell ($gate)" 'index($0, cell) {found = 1} found && /clock_gating_integrated_cell/ {print $3; exit}')
    [ "$kind" = "latch_posedge_precontrol;" ] || result "FAIL, $gate is '${kind:-not found}' in Liberty, the model is a positive-edge precontrol gate" 1
done

# simulation
(
    cd "$work" || exit 2
    iverilog -g2012 -s scan_shift_tb -o scan_shift.vvp scan_shift_tb.sv "${netlists[@]}" cells.v clock_gates.v \
        "$root"/models/*.sv > compile.log 2>&1
) || { grep -i error "$work/compile.log" | head; result "FAIL, compile (see $work/compile.log)" 1; }
grep -qi "error" "$work/compile.log" && { grep -i error "$work/compile.log" | head; result "FAIL, compile (see $work/compile.log)" 1; }
start=$(date +%s)
(cd "$work" && timeout "${SCAN_SHIFT_TIMEOUT:-3600}" vvp -n scan_shift.vvp > run.log 2>&1)
status=$?
[ $status -eq 0 ] && grep -q "^SCAN_SHIFT DONE" "$work/run.log" \
    || result "FAIL, simulation status $status (see $work/run.log)" 1
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"

"$python" "$root/scripts/scan_shift.py" check "$work" "$chains" | tee "$work/result.txt"
exit "${PIPESTATUS[0]}"
