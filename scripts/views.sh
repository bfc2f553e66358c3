#!/bin/bash
# Liberty views of the top from the flat context of a hand-off folder, and the check of both
# levels' views against the timing of the same context.
#   views.sh write HANDOFF WORK    writes HANDOFF/pemba_ceg/pemba_ceg_{ss,tt,ff}.lib
#   views.sh check HANDOFF WORK [GROUP=PS ...]
#                                  compares both levels' views with their timing at every corner,
#                                  with other bounds for some of the top's port groups
# HANDOFF holds ceg_stream/ and pemba_ceg/, each with its netlist and SPEF. The top is flat, with
# the partition's netlist and SPEF under u_stream0 to u_stream3, and the partition alone.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${VIEWS_THREADS:-4}

result() {
    echo "views: $1"
    exit "$2"
}

[ $# -ge 3 ] || result "FAIL, usage: views.sh write|check HANDOFF WORK [GROUP=PS ...]" 2
action=$1
handoff=$(realpath -m "$2")
work=$(realpath -m "$3")
shift 3
top_bounds=""
for bound in "$@"; do
    top_bounds="$top_bounds --group-bound $bound"
done
[ "$action" = write ] || [ "$action" = check ] || result "FAIL, unknown action $action" 2
command -v sta > /dev/null || result "FAIL, sta not found" 2
for file in pemba_ceg/pemba_ceg.v pemba_ceg/pemba_ceg.spef ceg_stream/ceg_stream.v ceg_stream/ceg_stream.spef; do
    [ -s "$handoff/$file" ] || result "FAIL, no $handoff/$file" 2
done
mkdir -p "$work" || result "FAIL, cannot create $work" 2

top_netlists="$handoff/pemba_ceg/pemba_ceg.v $handoff/ceg_stream/ceg_stream.v"
top_spefs="$handoff/pemba_ceg/pemba_ceg.spef {}"
for partition in u_stream0 u_stream1 u_stream2 u_stream3; do
    top_spefs="$top_spefs $handoff/ceg_stream/ceg_stream.spef $partition"
done

# session LEVEL CORNER SCRIPT NAME, in the background
session() {
    local level=$1 corner=$2 script=$3 name=$4
    local netlists=$handoff/ceg_stream/ceg_stream.v spefs="$handoff/ceg_stream/ceg_stream.spef {}"
    if [ "$level" = pemba_ceg ]; then
        netlists=$top_netlists
        spefs=$top_spefs
    fi
    VIEW_CORNER=$corner VIEW_LEVEL=$level VIEW_NETLISTS=$netlists VIEW_SPEFS=$spefs \
        VIEW_LIBRARY=$flow_home/platforms/asap7/lib/NLDM \
        VIEW_FILE=$handoff/$level/${level}_${corner,,}.lib VIEW_FIGURES=$work/$name.txt \
        timeout "${VIEWS_TIMEOUT:-1800}" sta -no_splash -threads "$threads" -exit "$root/scripts/$script" \
        > "$work/$name.log" 2>&1 &
}

failed=0
if [ "$action" = write ]; then
    for corner in SS TT FF; do
        rm -f "$handoff/pemba_ceg/pemba_ceg_${corner,,}.lib"
        session pemba_ceg $corner write_view.tcl write_pemba_ceg_$corner
    done
    wait
    for corner in SS TT FF; do
        view=$handoff/pemba_ceg/pemba_ceg_${corner,,}.lib
        if ! grep -q "^write_view: $view$" "$work/write_pemba_ceg_$corner.log" || [ ! -s "$view" ]; then
            tail -3 "$work/write_pemba_ceg_$corner.log"
            echo "views: no view of pemba_ceg at $corner"
            failed=$((failed + 1))
        fi
    done
    [ $failed -eq 0 ] || result "FAIL, $failed of 3 views not written (logs in $work)" 1
    result "PASS, pemba_ceg views at SS, TT and FF written" 0
fi

for level in ceg_stream pemba_ceg; do
    for corner in SS TT FF; do
        session $level $corner view_timing.tcl timing_${level}_$corner
    done
    wait
    for corner in SS TT FF; do
        name=timing_${level}_$corner
        if ! grep -q "^view_timing: $work/$name.txt$" "$work/$name.log"; then
            tail -3 "$work/$name.log"
            echo "views: no timing of $level at $corner"
            failed=$((failed + 1))
            continue
        fi
        bounds=""
        [ "$level" = pemba_ceg ] && bounds=$top_bounds
        python3 "$root/scripts/check_views.py" --level $level --corner $corner $bounds \
            --view "$handoff/$level/${level}_${corner,,}.lib" --figures "$work/$name.txt" \
            || failed=$((failed + 1))
    done
done
[ $failed -eq 0 ] || result "FAIL, $failed of 6 views differ from their timing or were not checked" 1
result "PASS, both levels' views agree with their timing at SS, TT and FF" 0
