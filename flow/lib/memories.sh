#!/bin/sh
# Lists the fakeram views of the installed kit, less the shape that the
# current memory release withdraws.
set -eu

kit="$FLOW_HOME/platforms/asap7"
withdrawn="fakeram_256x128"

case "${1:-}" in
  lef) folder="$kit/lef"; suffix=lef ;;
  lib) folder="$kit/lib/NLDM"; suffix=lib ;;
  *) echo "usage: $0 lef|lib" >&2; exit 2 ;;
esac

found=0
for view in "$folder"/fakeram*."$suffix"; do
  [ -e "$view" ] || continue
  [ "$(basename "$view" ."$suffix")" = "$withdrawn" ] && continue
  echo "$view"
  found=1
done

if [ "$found" = 0 ]; then
  echo "$0: no fakeram views under $folder" >&2
  exit 1
fi
