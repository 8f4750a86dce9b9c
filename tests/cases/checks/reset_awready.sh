#!/bin/bash
# usage: tests/cases/checks/reset_awready.sh OUT_FOLDER (from the repository root)
set -u

out=$1
file=$out/rtl/top/axi_regs.v
line="s_axi_awready <= 1'b0;"

rm -rf "$out/rtl"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# s_axi_awready loses its reset value and keeps its unknown start
if [ "$(grep -cF "$line" "$file")" -ne 1 ]; then
  echo "reset_awready: expected one reset of s_axi_awready in $file"
  exit 1
fi
sed -i "/s_axi_awready <= 1'b0;/d" "$file"
if grep -qF "$line" "$file"; then
  echo "reset_awready: the reset of s_axi_awready is still in $file"
  exit 1
fi
echo "reset_awready: $file has no reset of s_axi_awready"
