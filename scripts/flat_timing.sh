#!/bin/bash
# Flat timing of both levels in OpenSTA, one session for each mode and corner.
#   flat_timing.sh TOP PARTITION TOP_PARASITICS PARTITION_PARASITICS
#   flat_timing.sh --no-parasitics TOP PARTITION
# TOP and PARTITION are netlists (.v) or databases (.odb), and a parasitics folder holds SS.spef,
# TT.spef and FF.spef. A run without parasitics times nothing that sign-off would accept, so it
# always fails.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${FLAT_THREADS:-2}
work=$(realpath -m "${FLAT_DIR:-$root/build/checks/flat_timing}")

result() {
    echo "flat_timing: $1"
    exit "$2"
}

parasitics=1
if [ "${1:-}" = "--no-parasitics" ]; then
    parasitics=0
    shift
    [ $# -eq 2 ] || result "FAIL, usage: flat_timing.sh --no-parasitics TOP PARTITION" 2
else
    [ $# -eq 4 ] || result "FAIL, usage: flat_timing.sh TOP PARTITION TOP_PARASITICS PARTITION_PARASITICS" 2
fi
for tool in sta openroad; do
    command -v $tool > /dev/null || result "FAIL, $tool not found" 2
done
rm -rf "$work"
mkdir -p "$work" || result "FAIL, cannot create $work" 2

# netlists, written from a database where one is given
netlist() {
    local input=$1 name=$2
    [ -f "$input" ] || result "FAIL, no file $input" 2
    case $input in
        *.v) written=$(realpath "$input") ;;
        *.odb)
            NETLIST_FILE=$work/$name.v openroad -exit -no_init -threads "$threads" \
                <(printf 'read_db {%s}\nsource {%s}\n' "$(realpath "$input")" "$root/scripts/write_netlist.tcl") \
                > "$work/$name.netlist.log" 2>&1 && [ -s "$work/$name.v" ] \
                || result "FAIL, cannot write a netlist from $input (see $work/$name.netlist.log)" 1
            written=$work/$name.v ;;
        *) result "FAIL, $input is neither a netlist nor a database" 2 ;;
    esac
}
netlist "$1" top
top_netlist=$written
netlist "$2" partition
stream_netlist=$written

# one session for each mode and corner
failed=0
for corner in SS TT FF; do
    top_spef=""
    stream_spef=""
    if [ $parasitics -eq 1 ]; then
        top_spef=$(realpath -m "$3/$corner.spef")
        stream_spef=$(realpath -m "$4/$corner.spef")
        for file in "$top_spef" "$stream_spef"; do
            [ -s "$file" ] || result "FAIL, no parasitics $file" 1
        done
    fi
    for mode in func shift; do
        session=$work/$mode/$corner
        mkdir -p "$session"
        (
            cd "$session" || exit 2
            FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_ROOT=$root FLAT_OUT=$session \
                FLAT_LIBRARY=$flow_home/platforms/asap7/lib/NLDM \
                FLAT_TOP_NETLIST=$top_netlist FLAT_STREAM_NETLIST=$stream_netlist \
                FLAT_TOP_SPEF=$top_spef FLAT_STREAM_SPEF=$stream_spef \
                timeout "${FLAT_TIMEOUT:-3600}" sta -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl"
        ) > "$session/sta.log" 2>&1
        status=$?
        grep "^flat: " "$session/sta.log"
        if [ $status -ne 0 ] || ! grep -q "^flat: $corner $mode PASS$" "$session/sta.log"; then
            grep -q "^flat: $corner $mode \(PASS\|FAIL\)" "$session/sta.log" \
                || { tail -5 "$session/sta.log"; echo "flat: FAIL $corner $mode stopped with status $status"; }
            failed=$((failed + 1))
        fi
    done
done

[ $parasitics -eq 1 ] || result "FAIL, development run without parasitics" 1
[ $failed -eq 0 ] || result "FAIL, $failed of 6 sessions (reports in $work)" 1
result "PASS, setup at SS and hold at SS, TT and FF in func and shift" 0
