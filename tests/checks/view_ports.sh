#!/bin/bash
# usage: tests/checks/view_ports.sh LEVEL [options] (from the repository root; --help lists them)
set -u

here=$(dirname "$0")
if [ $# -lt 1 ] || [ "${1#-}" != "$1" ]; then
  echo "FAIL view_ports usage: tests/checks/view_ports.sh LEVEL [options]"
  exit 1
fi
level=$1
shift
design=$level
config=flow/$level/config.mk
views=build/$level/handoff
odb=build/$level/results/6_final.odb
spef=build/$level/results/6_final.spef
sdc=flow/$level/func.sdc
corners="slow typical fast"
out=build/view_ports/$level
threads=2

usage() {
  cat <<EOF
usage: tests/checks/view_ports.sh LEVEL [options]
  --design NAME      block name in the database and the views (default LEVEL)
  --config FILE      flow settings that give the libraries (default $config)
  --views FOLDER     NAME_CORNER.lib and NAME.lef (default $views)
  --odb FILE         routed database (default $odb)
  --spef FILE        its parasitics (default $spef)
  --sdc FILE         functional constraints (default $sdc)
  --corners LIST     (default "$corners")
  --out FOLDER       (default $out)
  --threads N        threads of each session (default $threads)
EOF
}

while [ $# -gt 0 ]; do
  option=$1
  if [ "$option" = --help ]; then
    usage
    exit 0
  fi
  if [ $# -lt 2 ]; then
    usage
    echo "FAIL view_ports usage: $option needs a value"
    exit 1
  fi
  value=$2
  shift 2
  case $option in
    --design) design=$value ;;
    --config) config=$value ;;
    --views) views=$value ;;
    --odb) odb=$value ;;
    --spef) spef=$value ;;
    --sdc) sdc=$value ;;
    --corners) corners=$value ;;
    --out) out=$value ;;
    --threads) threads=$value ;;
    *) usage; echo "FAIL view_ports usage: unknown option $option"; exit 1 ;;
  esac
done

for tool in openroad make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL view_ports tools: $tool is not on PATH"
    exit 1
  fi
done
for file in "$here/view_ports.tcl" "$config" "$odb" "$spef" "$sdc"; do
  if [ ! -s "$file" ]; then
    echo "FAIL view_ports inputs: $file is missing or empty"
    exit 1
  fi
done
if [ -z "$corners" ]; then
  echo "FAIL view_ports usage: no corner given"
  exit 1
fi

# libraries of each corner, from the flow's settings
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
settings=$(make -s -C "$flow_home" DESIGN_CONFIG="$PWD/$config" print-TECH_LEF print-SLOW_LIB_FILES \
  print-TYPICAL_LIB_FILES print-FAST_LIB_FILES 2> "$out/settings.log")
tech_lef=$(sed -n 's/^TECH_LEF: //p' <<< "$settings")
if [ ! -s "$tech_lef" ]; then
  echo "FAIL view_ports settings: the flow gave no technology LEF (see $out/settings.log)"
  exit 1
fi

failed=0
session_limit=1800
for corner in $corners; do
  case $corner in
    slow | typical | fast) ;;
    *) echo "FAIL view_ports usage: unknown corner $corner"; exit 1 ;;
  esac
  variable=$(tr '[:lower:]' '[:upper:]' <<< "$corner")_LIB_FILES
  libraries=$(sed -n "s/^$variable: //p" <<< "$settings")
  if [ -z "$libraries" ]; then
    echo "FAIL view_ports settings: the flow gave no $variable (see $out/settings.log)"
    exit 1
  fi

  # The full run and the view need a session each, because OpenSTA stops when
  # a second design is linked in one session.
  table=$out/$corner
  rm -f "$table".*
  for side in full view; do
    log=$out/${corner}_$side.log
    started=$(date +%s)
    VIEW_PORTS_SIDE=$side VIEW_CORNER=$corner VIEW_DESIGN=$design VIEW_DIR=$views VIEW_PORTS_TABLE=$table \
      VIEW_LIBS=$libraries VIEW_SDC=$sdc VIEW_ODB=$odb VIEW_SPEF=$spef VIEW_TECH_LEF=$tech_lef \
      timeout "$session_limit" openroad -threads "$threads" -no_init -no_splash -exit "$here/view_ports.tcl" \
      > "$log" 2>&1
    status=$?
    echo "view_ports: $corner $side session, exit $status, $(( $(date +%s) - started )) s"
    grep -E "^(view_ports |FAIL |PASS )" "$log"
    if [ "$status" -eq 124 ]; then
      echo "FAIL view_ports $corner $side: timed out after $session_limit s"
      failed=1
      break
    fi
    errors=$(grep -E "^\[ERROR|^Error" "$log" | head -1)
    if [ -n "$errors" ]; then
      echo "FAIL view_ports $corner $side: $errors (see $log)"
      failed=1
      break
    fi
    if [ "$status" -ne 0 ]; then
      grep -q "^FAIL " "$log" || echo "FAIL view_ports $corner $side: exit $status with no finding (see $log)"
      failed=1
      break
    fi
    if [ "$side" = view ] && ! grep -q "^PASS view_ports $corner " "$log"; then
      echo "FAIL view_ports $corner view: no result (see $log)"
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL view_ports $level (logs under $out)"
  exit 1
fi
echo "PASS view_ports $level at $corners"
