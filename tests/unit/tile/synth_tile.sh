#!/bin/bash
set -e
R=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$R/build/unit_tile/synth
mkdir -p $OUT
LIB=$FLOW_HOME/platforms/asap7/lib/NLDM
COMMON="$R/rtl/common/fp_fma.v $R/rtl/common/fp_csa_tree.v $R/rtl/common/fp_mul_tree.v $R/rtl/common/sram_256x64.v $R/rtl/common/clock_gate.v $R/rtl/common/fp_from32.v $R/rtl/common/fp_to32.v"
for f in AO INVBUF OA SIMPLE; do zcat $LIB/asap7sc7p5t_${f}_RVT_SS_nldm_2*.lib.gz > $OUT/${f}.lib; done
cp $LIB/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $OUT/SEQ.lib
timeout 3000 yosys -q -l $OUT/synth.log -p "
  read_liberty -lib $OUT/SEQ.lib
  read_liberty -lib $LIB/fakeram_256x64.lib
  read_verilog $COMMON $R/rtl/tile/qr_tile.v $R/rtl/tile/tile_lane.v $R/rtl/tile/tile_base.v
  synth -top qr_tile
  tee -o $OUT/generic_stat.txt stat
  dfflibmap -liberty $OUT/SEQ.lib
  abc -liberty $OUT/SIMPLE.lib -liberty $OUT/INVBUF.lib -liberty $OUT/AO.lib -liberty $OUT/OA.lib
  opt_clean
  tee -o $OUT/mapped_stat.txt stat -liberty $OUT/SEQ.lib -liberty $OUT/SIMPLE.lib -liberty $OUT/INVBUF.lib -liberty $OUT/AO.lib -liberty $OUT/OA.lib
"
grep -E "Number of cells|Chip area" $OUT/generic_stat.txt $OUT/mapped_stat.txt | head
