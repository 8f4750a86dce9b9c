#!/bin/bash
set -e
R=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p $R/build/unit_tile
cd $R/build/unit_tile
COMMON="$R/rtl/common/fp_fma.v $R/rtl/common/fp_booth_tree.v $R/rtl/common/fp_csa_tree.v $R/rtl/common/fp_mul_tree.v $R/rtl/common/sram_256x64.v $R/rtl/common/clock_gate.v $R/rtl/common/fp_from32.v $R/rtl/common/fp_to32.v"
timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN --x-assign unique --x-initial unique --top-module tile_bench -Mdir obj \
  $COMMON $R/rtl/tile/*.v $R/tests/unit/tile/ICGx1_ASAP7_75t_R.v $R/tests/unit/tile/fakeram_256x64.v $R/tests/unit/tile/tile_bench.sv
