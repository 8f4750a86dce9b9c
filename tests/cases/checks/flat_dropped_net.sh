#!/bin/bash
# usage: tests/cases/checks/flat_dropped_net.sh OUT_FOLDER [TILE_SPEF] (from the repository root)
set -u

out=$1
source_spef=${2:-build/qr_tile/results/6_final.spef}
file=$out/qr_tile.spef

mkdir -p "$out"
rm -f "$file" "$out/dropped.txt"
if [ ! -s "$source_spef" ]; then
  echo "flat_dropped_net: $source_spef is missing"
  exit 1
fi

# the first net from a cell output to a cell input loses its parasitics
awk -v report="$out/dropped.txt" '
  /^\*D_NET / { name = $2; held = $0 "\n"; inside = 1; next }
  inside {
    held = held $0 "\n"
    if (/^\*I .* O( |$)/) driven = 1
    if (/^\*I .* I( |$)/) loaded = 1
    if (/^\*END/) {
      if (driven && loaded && !dropped) { dropped = 1; print name > report }
      else printf "%s", held
      inside = 0; driven = 0; loaded = 0
    }
    next
  }
  { print }
' "$source_spef" > "$file"
if [ ! -s "$out/dropped.txt" ]; then
  echo "flat_dropped_net: no net with a load in $source_spef"
  exit 1
fi
echo "flat_dropped_net: $file lacks net $(cat "$out/dropped.txt")"
