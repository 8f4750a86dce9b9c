#!/bin/bash
# usage: tests/checks/reset_x.sh [RTL_FOLDER [OUT_FOLDER]] (from the repository root)
set -u

rtl=${1:-rtl}
out=${2:-build/reset_x}
benches=tests/checks
models=tb/models
failed=0
runs=0

# tools and sources
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL reset_x tools: $tool is not on PATH"
    exit 1
  fi
done
for file in "$benches/reset_x_tb.v" "$benches/reset_x_tile_tb.v" "$models/ICGx1_ASAP7_75t_R.v" \
  "$models/fakeram_256x64.v" "$rtl/top/turriff_qr.v" "$rtl/tile/qr_tile.v" "$rtl/common/clock_gate.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL reset_x sources: $file is missing"
    exit 1
  fi
done

mkdir -p "$out"
rm -f "$out"/*.vvp "$out"/*.log

# build
# Every register starts unknown in Icarus, and the SRAM model reads unknown
# from every word not yet written, so nothing here may set an initial value.
tile_sources="$models/ICGx1_ASAP7_75t_R.v $models/fakeram_256x64.v $rtl/common/*.v $rtl/tile/*.v"
if ! iverilog -g2005 -o "$out/tile.vvp" -s reset_x_tile_tb "$benches/reset_x_tile_tb.v" $tile_sources \
  > "$out/build_tile.log" 2>&1; then
  cat "$out/build_tile.log"
  echo "FAIL reset_x build: the tile bench does not compile (see $out/build_tile.log)"
  exit 1
fi
if ! iverilog -g2005 -o "$out/top.vvp" -s reset_x_tb "$benches/reset_x_tb.v" $tile_sources $rtl/top/*.v \
  > "$out/build_top.log" 2>&1; then
  cat "$out/build_top.log"
  echo "FAIL reset_x build: the top bench does not compile (see $out/build_top.log)"
  exit 1
fi

# A run passes on its own PASS line followed by the END line, and nothing else.
simulate() {
  local name=$1
  local program=$2
  shift 2
  local log=$out/$name.log
  local status
  runs=$((runs + 1))
  timeout 600 vvp -n "$program" "$@" > "$log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL) reset_x " "$log"
  if [ "$status" -ne 0 ]; then
    echo "FAIL reset_x $name: vvp exit $status (see $log)"
    failed=$((failed + 1))
  elif ! grep -q "^END reset_x" "$log"; then
    echo "FAIL reset_x $name: the simulation ended early (see $log)"
    failed=$((failed + 1))
  elif grep -q "^FAIL reset_x " "$log" || ! grep -q "^PASS reset_x " "$log"; then
    failed=$((failed + 1))
  fi
}

# runs
simulate tile "$out/tile.vvp"
for scenario in together core_first axi_first; do
  for phase in 0 1; do
    simulate "top_${scenario}_$phase" "$out/top.vvp" +scenario=$scenario +phase=$phase +seed=$((phase + 7))
  done
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL reset_x: $failed of $runs runs failed"
  exit 1
fi
echo "PASS reset_x: $runs runs, no control output unknown after reset"
