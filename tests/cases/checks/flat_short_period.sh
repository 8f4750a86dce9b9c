#!/bin/bash
# usage: tests/cases/checks/flat_short_period.sh OUT_FOLDER (from the repository root)
set -u

out=$1
source_sdc=flow/turriff_qr/func.sdc
file=$out/func.sdc
line="create_clock -name clk -period 1176 [get_ports clk]"

mkdir -p "$out"
rm -f "$file"

# clk runs at 588 ps, half its period, and axi_aclk is left as it is
if [ "$(grep -cF "$line" "$source_sdc")" -ne 1 ]; then
  echo "flat_short_period: expected one clk of 1176 ps in $source_sdc"
  exit 1
fi
sed "s/^create_clock -name clk -period 1176 /create_clock -name clk -period 588 /" "$source_sdc" > "$file"
if ! grep -q "^create_clock -name clk -period 588 " "$file"; then
  echo "flat_short_period: the period of clk was not cut in $file"
  exit 1
fi
echo "flat_short_period: $file times clk at 588 ps"
