#!/bin/sh
# usage: run_timing.sh TOP [RVT|LVT]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
export TOP=$1
export VT=${2:-RVT}
export BUILD=$root/build/unit_arith
export RTL=$root/rtl/common

mkdir -p "$BUILD/lib"
for group in AO OA INVBUF SIMPLE; do
  for source in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${VT}_SS_nldm_2*.lib.gz; do
    target=$BUILD/lib/$(basename "$source" .gz)
    [ -f "$target" ] || gunzip -c "$source" > "$target"
  done
done
cp -u "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${VT}_SS_nldm_220123.lib "$BUILD/lib/"

timeout 1800 yosys -q -l "$BUILD/$TOP.$VT.synth.log" -c "$here/synth.tcl" > /dev/null
timeout 600 sta -no_init -exit "$here/timing.tcl" > "$BUILD/$TOP.$VT.timing.rpt"
grep -E "^ +[0-9]+ +[0-9.]+ cells" "$BUILD/$TOP.$VT.stat"
grep -E "worst slack|tns" "$BUILD/$TOP.$VT.timing.rpt"
