#!/bin/bash
# usage: tests/cases/checks/view_raw.sh OUT_FOLDER (from the repository root)
set -u

out=$1
cases=tests/cases/checks
flow_home=${FLOW_HOME:-/opt/orfs/flow}

mkdir -p "$out"
rm -f "$out"/view_block*
settings=$(make -s -C "$flow_home" DESIGN_CONFIG="$PWD/flow/qr_tile/config.mk" print-TECH_LEF print-SC_LEF \
  print-SLOW_LIB_FILES 2> "$out/settings.log")
tech_lef=$(sed -n 's/^TECH_LEF: //p' <<< "$settings")
cell_lef=$(sed -n 's/^SC_LEF: //p' <<< "$settings")
libraries=$(sed -n 's/^SLOW_LIB_FILES: //p' <<< "$settings")
if [ ! -s "$tech_lef" ] || [ ! -s "$cell_lef" ] || [ -z "$libraries" ]; then
  echo "view_raw: the flow gave no LEF or library list (see $out/settings.log)"
  exit 1
fi

# The block's database, and its view as write_timing_model gives it, with
# nothing added. The timer writes every arc without the SDC's derates.
cat > "$out/write.tcl" <<'EOF'
read_lef $::env(CASE_TECH_LEF)
read_lef $::env(CASE_CELL_LEF)
foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CASE_DIR)/view_block.v
link_design view_block
write_db $::env(CASE_OUT)/view_block.odb
read_spef $::env(CASE_DIR)/view_block.spef
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(CASE_DIR)/view_block.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name view_block_slow $::env(CASE_OUT)/view_block_slow.lib
EOF
if ! CASE_TECH_LEF=$tech_lef CASE_CELL_LEF=$cell_lef CASE_LIBS=$libraries CASE_DIR=$cases CASE_OUT=$out \
    openroad -threads 2 -no_init -exit "$out/write.tcl" > "$out/write.log" 2>&1; then
  echo "view_raw: the session failed (see $out/write.log)"
  exit 1
fi
if [ ! -s "$out/view_block.odb" ] || ! grep -q "setup_rising" "$out/view_block_slow.lib"; then
  echo "view_raw: no database or no setup arc written (see $out/write.log)"
  exit 1
fi
cp "$cases/view_block.lef" "$out/view_block.lef"
echo "view_raw: $out/view_block_slow.lib is the block's view without derates"
