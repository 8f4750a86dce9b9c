#!/bin/sh
# usage: tests/unit/top/run.sh BENCH [PLUSARGS...]
set -e
bench=$1
shift
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/top
work=$root/build/unit_top/$bench
mkdir -p "$work"

# shared arithmetic from rtl/common where it exists, stand-ins otherwise
sources="$root/rtl/top/*.v $root/rtl/common/clock_gate.v $here/stand_in/icg_model.v $here/stand_in/qr_tile.sv"
for unit in fp_fma fp_add fp_rsqrt fp_recip fp_to32 fp_from32; do
  if [ -f "$root/rtl/common/$unit.v" ] && [ -z "$STAND_IN" ]; then
    sources="$sources $root/rtl/common/$unit.v"
  else
    echo "stand-in: $unit"
    sources="$sources $here/stand_in/$unit.v"
  fi
done
for helper in "$root"/rtl/common/fp_*tree.v; do
  sources="$sources $helper"
done

verilator --binary --timing -j 2 +1364-2005ext+v -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module "$bench" -I"$here/stand_in" -I"$root/rtl/common" \
  --Mdir "$work/obj" -o "$bench" $sources "$here/$bench.sv" > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; echo "FAIL: build"; exit 1; }
cd "$root"
if [ "$bench" = tb_star ]; then
  python3 "$here/star_vectors.py" "$root/build/unit_top/star_cases.hex"
fi
timeout 600 "$work/obj/$bench" "$@" | tee "$work/run.log"
grep -q '^PASS' "$work/run.log"
