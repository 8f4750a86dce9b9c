#!/bin/bash
# usage: tests/checks/run_bad_inputs.sh (from the repository root)
set -u

cases=tests/cases/checks
out=build/checks/cases
kit_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
openroad_python="openroad -python -no_init"
wrong=0
mkdir -p "$out"

if ! command -v openroad >/dev/null; then
  echo "WRONG openroad is not installed, so no case can run"
  exit 1
fi

# A bad case must exit non-zero and print FAIL for its item.
expect_fail() {
  local case=$1 item=$2
  shift 2
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^FAIL $item " <<< "$output"; then
    echo "ok $case: $(grep -m1 "^FAIL $item " <<< "$output")"
  else
    echo "WRONG $case: expected FAIL $item and a non-zero exit, got exit $status"
    grep -E "^(PASS|FAIL) $item " <<< "$output" || tail -3 <<< "$output"
    wrong=$((wrong + 1))
  fi
}

# A good case must exit zero with every item passed.
expect_pass() {
  local case=$1
  shift
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ "$status" -eq 0 ] && grep -q "^PASS " <<< "$output" && ! grep -q "^FAIL " <<< "$output"; then
    echo "ok $case: every item passed ($(grep -c '^PASS ' <<< "$output"))"
  else
    echo "WRONG $case: expected every item to pass, got exit $status"
    grep "^FAIL " <<< "$output" || tail -3 <<< "$output"
    wrong=$((wrong + 1))
  fi
}

# The sparse tile fails utilization only, so every other item is seen to pass
# on the same layout that its bad cases alter.
expect_only_fail() {
  local case=$1 item=$2
  shift 2
  local output failed
  output=$("$@" 2>&1)
  failed=$(grep "^FAIL " <<< "$output" | awk '{print $2}' | tr '\n' ' ')
  if [ "$failed" = "$item " ] && [ "$(grep -c '^PASS ' <<< "$output")" -gt 0 ]; then
    echo "ok $case: only $item fails"
  else
    echo "WRONG $case: expected only $item to fail, got: ${failed:-nothing}"
    wrong=$((wrong + 1))
  fi
}

convert() {
  local name=$1
  shift
  if ! $openroad_python "$cases/make_odb.py" "$cases/$name.def" "$out/$name.odb" "$@" > "$out/$name.log" 2>&1; then
    echo "WRONG $name: the case database could not be built (see $out/$name.log)"
    wrong=$((wrong + 1))
  fi
}

floorplan() {
  $openroad_python tests/checks/floorplan.py "$@"
}

# case databases
for name in sparse pin_north pin_layer pin_m7 halo_row halo_cell macro_r0 macro_unstacked \
  plain_flop one_chain chain_branch scan_enable; do
  convert "qr_tile_$name"
done
convert qr_tile_macro_offgrid --grid 2
for name in base pin_east stream_west pin_order wide_channel third_row mixed_chain wrong_tile open_channels; do
  convert "turriff_qr_$name" --lef "$cases/qr_tile_standin.lef"
done
convert grid_top --lef "$cases/grid_tile.lef"
rm -rf "$out/withdrawn_odb"
mkdir -p "$out/withdrawn_odb"
if ! $openroad_python "$cases/make_odb.py" "$cases/withdrawn_odb.def" "$out/withdrawn_odb/qr_tile.odb" \
  --lef "$kit_lef/fakeram_256x128.lef" > "$out/withdrawn_odb.log" 2>&1; then
  echo "WRONG withdrawn_odb: the case database could not be built"
  wrong=$((wrong + 1))
fi

# floorplan, tile
tile_config=$cases/qr_tile.mk
expect_only_fail qr_tile_sparse utilization floorplan qr_tile "$out/qr_tile_sparse.odb" "$tile_config"
expect_fail qr_tile_pin_north pin_sides floorplan qr_tile "$out/qr_tile_pin_north.odb" "$tile_config"
expect_fail qr_tile_pin_layer pin_layers floorplan qr_tile "$out/qr_tile_pin_layer.odb" "$tile_config"
expect_fail qr_tile_pin_m7 routing_layers floorplan qr_tile "$out/qr_tile_pin_m7.odb" "$tile_config"
expect_fail qr_tile_m6 routing_layers floorplan qr_tile "$out/qr_tile_sparse.odb" "$cases/qr_tile_m6.mk"
expect_fail qr_tile_halo_row keepouts floorplan qr_tile "$out/qr_tile_halo_row.odb" "$tile_config"
expect_fail qr_tile_halo_cell keepouts floorplan qr_tile "$out/qr_tile_halo_cell.odb" "$tile_config"
expect_fail qr_tile_no_halo keepouts floorplan qr_tile "$out/qr_tile_sparse.odb" "$cases/qr_tile_no_halo.mk"
expect_fail qr_tile_other_die outline floorplan qr_tile "$out/qr_tile_sparse.odb" "$cases/qr_tile_other_die.mk"
expect_fail qr_tile_macro_r0 macro_arrangement floorplan qr_tile "$out/qr_tile_macro_r0.odb" "$tile_config"
expect_fail qr_tile_macro_unstacked macro_arrangement floorplan qr_tile "$out/qr_tile_macro_unstacked.odb" "$tile_config"
expect_fail qr_tile_macro_offgrid macro_grid floorplan qr_tile "$out/qr_tile_macro_offgrid.odb" "$tile_config"
expect_fail qr_tile_plain_flop scan_flops floorplan qr_tile "$out/qr_tile_plain_flop.odb" "$tile_config"
expect_fail qr_tile_one_chain scan_chains floorplan qr_tile "$out/qr_tile_one_chain.odb" "$tile_config"
expect_fail qr_tile_chain_branch scan_chains floorplan qr_tile "$out/qr_tile_chain_branch.odb" "$tile_config"
expect_fail qr_tile_scan_enable scan_enable floorplan qr_tile "$out/qr_tile_scan_enable.odb" "$tile_config"
expect_fail qr_tile_missing database floorplan qr_tile "$out/no_such.odb" "$tile_config"
expect_fail qr_tile_no_config config floorplan qr_tile "$out/qr_tile_sparse.odb" "$cases/no_such.mk"

# floorplan, top
top_config=$cases/turriff_qr.mk
expect_pass turriff_qr_base floorplan turriff_qr "$out/turriff_qr_base.odb" "$top_config"
expect_fail turriff_qr_pin_east pin_sides floorplan turriff_qr "$out/turriff_qr_pin_east.odb" "$top_config"
expect_fail turriff_qr_stream_west pin_sides floorplan turriff_qr "$out/turriff_qr_stream_west.odb" "$top_config"
expect_fail turriff_qr_pin_order pin_order floorplan turriff_qr "$out/turriff_qr_pin_order.odb" "$top_config"
expect_fail turriff_qr_pin_list south_pins floorplan turriff_qr "$out/turriff_qr_pin_order.odb" "$top_config"
expect_fail turriff_qr_open_channels channel_blockage floorplan turriff_qr "$out/turriff_qr_open_channels.odb" "$top_config"
expect_fail turriff_qr_wide_channel tile_channels floorplan turriff_qr "$out/turriff_qr_wide_channel.odb" "$top_config"
expect_fail turriff_qr_third_row tile_rows floorplan turriff_qr "$out/turriff_qr_third_row.odb" "$top_config"
expect_fail turriff_qr_mixed_chain scan_domains floorplan turriff_qr "$out/turriff_qr_mixed_chain.odb" "$top_config"
expect_fail turriff_qr_wrong_tile scan_chains floorplan turriff_qr "$out/turriff_qr_wrong_tile.odb" "$top_config"
expect_fail turriff_qr_chains scan_chains floorplan turriff_qr "$out/turriff_qr_base.odb" "$cases/turriff_qr_chains.mk"

# withdrawn macro
expect_fail withdrawn_netlist withdrawn tests/checks/withdrawn.sh "$cases/withdrawn/netlist"
expect_fail withdrawn_odb withdrawn tests/checks/withdrawn.sh "$out/withdrawn_odb"
expect_fail withdrawn_empty withdrawn tests/checks/withdrawn.sh "$cases/withdrawn/empty"
expect_pass withdrawn_clean tests/checks/withdrawn.sh "$cases/withdrawn/clean"

# SLVT share
expect_fail slvt_40 slvt_share python3 tests/checks/slvt_share.py "$cases/slvt_40.v"
expect_fail slvt_hierarchy slvt_share python3 tests/checks/slvt_share.py "$cases/slvt_hierarchy.v"
expect_fail slvt_empty slvt_share python3 tests/checks/slvt_share.py "$cases/slvt_empty.v"
expect_fail slvt_missing slvt_share python3 tests/checks/slvt_share.py "$cases/no_such.v"
expect_pass slvt_20 python3 tests/checks/slvt_share.py "$cases/slvt_20.v"

# reset four-state simulation
if tests/cases/checks/reset_awready.sh "$out/reset_awready" > "$out/reset_awready.log" 2>&1; then
  expect_fail reset_awready reset_x tests/checks/reset_x.sh "$out/reset_awready/rtl" "$out/reset_awready/sim"
else
  echo "WRONG reset_awready: the case could not be generated (see $out/reset_awready.log)"
  wrong=$((wrong + 1))
fi
expect_fail reset_missing reset_x tests/checks/reset_x.sh "$out/no_such_rtl" "$out/reset_missing"

# scan shift
scan() {
  python3 tests/checks/scan_shift.py --work "$out/scan_$1" "${@:2}"
}
expect_pass scan_tile scan tile "$cases/scan_tile.v"
expect_pass scan_top scan top "$cases/scan_top.v" "$cases/scan_tile.v"
expect_fail scan_tile_skip scan_chain_0 scan tile_skip "$cases/scan_tile_skip.v"
expect_fail scan_tile_cut scan_chain_0 scan tile_cut "$cases/scan_tile_cut.v"
expect_fail scan_tile_enable scan_chain_0 scan tile_enable "$cases/scan_tile_enable.v"
expect_fail scan_tile_gate scan_chain_1 scan tile_gate "$cases/scan_tile_gate.v"
expect_fail scan_tile_orphan chained_flops scan tile_orphan "$cases/scan_tile_orphan.v"
expect_fail scan_top_crossed scan_chain_0 scan top_crossed "$cases/scan_top_crossed.v" "$cases/scan_tile.v"
expect_fail scan_top_long chain_lengths scan top_long "$cases/scan_top_long.v" "$cases/scan_tile.v"
expect_fail scan_top_no_tile scan_shift scan top_no_tile "$cases/scan_top.v"
expect_fail scan_missing scan_shift scan missing "$cases/no_such.v"

# static drop of the top's grid
grid_drop() {
  $openroad_python tests/checks/grid_drop.py turriff_qr "$@"
}
grid_inputs=(--tile-mw 4 --instances "$cases/grid_instances.tsv")
expect_pass grid_good grid_drop "$out/grid_top.odb" "${grid_inputs[@]}" --bumps "$cases/grid_good.bumps.toml"
expect_fail grid_corner drop_VDD grid_drop "$out/grid_top.odb" "${grid_inputs[@]}" --bumps "$cases/grid_corner.bumps.toml"
expect_fail grid_no_power instances grid_drop "$out/grid_top.odb" --tile-mw 4 --bumps "$cases/grid_good.bumps.toml"
expect_fail grid_missing database grid_drop "$out/no_such.odb" "${grid_inputs[@]}" --bumps "$cases/grid_good.bumps.toml"

# view timing
if tests/cases/checks/view_raw.sh "$out/view_raw" > "$out/view_raw.log" 2>&1; then
  expect_fail view_raw view_optimism tests/checks/view_ports.sh view_block --design view_block \
    --config flow/qr_tile/config.mk --views "$out/view_raw" --odb "$out/view_raw/view_block.odb" \
    --spef "$cases/view_block.spef" --sdc "$cases/view_block.sdc" --corners slow --out "$out/view_raw/check"
else
  echo "WRONG view_raw: the case could not be generated (see $out/view_raw.log)"
  wrong=$((wrong + 1))
fi
expect_fail view_missing view_ports tests/checks/view_ports.sh qr_tile --odb "$out/no_such.odb"

# flat slew (session logs and reports written by hand in the form that
# flat_timing.tcl writes)
expect_pass flat_slew_good tests/checks/flat_slew.sh "$cases/flat_slew/good"
expect_fail flat_slew_over flat_slew tests/checks/flat_slew.sh "$cases/flat_slew/over"
expect_fail flat_slew_unparsed flat_slew tests/checks/flat_slew.sh "$cases/flat_slew/unparsed"
expect_fail flat_slew_missing flat_slew tests/checks/flat_slew.sh "$cases/flat_slew/missing"
expect_fail flat_slew_uncounted flat_slew tests/checks/flat_slew.sh "$cases/flat_slew/uncounted"

if [ "$wrong" -ne 0 ]; then
  echo "$wrong cases went wrong"
  exit 1
fi
echo "every case gave its expected result"
