#!/bin/bash
# Power, clock network and hold buffers of one level, from its routed database and sign-off run.
#   power_analysis.sh partition DATABASE SIGNOFF_RUN OUT
#   power_analysis.sh top DATABASE SIGNOFF_RUN OUT PARTITION_SIGNOFF_RUN PARTITION_VIEWS
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
libraries=/opt/orfs/flow/platforms/asap7/lib/NLDM

fail() {
    echo "power_analysis: FAIL, $1"
    exit 1
}

level=${1:-}
case $level in
    partition) [ $# -eq 4 ] || fail "usage: power_analysis.sh partition DATABASE SIGNOFF_RUN OUT" ;;
    top) [ $# -eq 6 ] || fail "usage: power_analysis.sh top DATABASE SIGNOFF_RUN OUT PARTITION_SIGNOFF_RUN PARTITION_VIEWS" ;;
    *) fail "the level must be partition or top" ;;
esac
database=$2
run=$3
out=$4
for input in "$database" "$run/report.json" "$run/power/instances.tsv" "$run/parasitics/TT.spef" "$run/parasitics/FF.spef"; do
    [ -f "$input" ] || fail "no file $input"
done
mkdir -p "$out" || fail "cannot create $out"

# The sign-off adds the specification's allowance to each memory, and counts each partition copy at
# the power of its own run.
if [ "$level" = partition ]; then
    sdc=flow/ceg_stream/ceg_stream.sdc
    added=(--macro-mw fakeram7_64x28=1.0 --macro-mw fakeregfile_128x64=3.0 --macro-mw fakeregfile_64x64=2.0)
    clock_libraries=(--lib $libraries/fakeram7_64x28.lib --lib $libraries/fakeregfile_128x64.lib
                     --lib $libraries/fakeregfile_64x64.lib)
    hold_libraries=()
else
    [ -f "$5/report.json" ] || fail "no file $5/report.json"
    sdc=${TOP_SDC:-flow/pemba_ceg/pemba_ceg.sdc}
    added=(--macro-mw "ceg_stream=$5/report.json")
    clock_libraries=(--lib "$6/ceg_stream_{corner}.lib")
    hold_libraries=(--lib "$6/ceg_stream_ff.lib")
fi

cd "$root"
openroad -python -no_splash -exit scripts/power_breakdown.py "$run/power/instances.tsv" "$database" \
    --report "$run/report.json" "${added[@]}" --out "$out/power" > "$out/power.log" 2>&1 \
    || fail "power breakdown, see $out/power.log"
openroad -threads 1 -python -no_splash -exit scripts/clock_network.py "$database" --sdc $sdc \
    --instances "$run/power/instances.tsv" --out "$out/clock" "${clock_libraries[@]}" \
    --spef-dir "$run/parasitics" --compare SS > "$out/clock.log" 2>&1 \
    || fail "clock network, see $out/clock.log"
openroad -python -no_splash -exit -threads 1 scripts/hold_buffers.py "$database" "$out/hold" \
    --spef "$run/parasitics/FF.spef" "${hold_libraries[@]}" > "$out/hold.log" 2>&1 \
    || fail "hold buffers, see $out/hold.log"
echo "power_analysis: tables in $out/power, $out/clock and $out/hold"
