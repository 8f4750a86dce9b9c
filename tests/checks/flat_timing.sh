#!/bin/bash
# usage: tests/checks/flat_timing.sh [options] (from the repository root; --help lists them)
set -u

here=$(dirname "$0")
tile_netlist=build/qr_tile/results/6_final.v
top_netlist=build/turriff_qr/results/6_final.v
tile_spef=build/qr_tile/results/6_final.spef
top_spef=build/turriff_qr/results/6_final.spef
tile_odb=
top_odb=
read_tile_spef=1
read_top_spef=1
func_sdc=flow/turriff_qr/func.sdc
shift_sdc=flow/turriff_qr/shift.sdc
out=build/flat_timing
threads=2

usage() {
  cat <<EOF
usage: tests/checks/flat_timing.sh [options]
  --tile-netlist FILE    (default $tile_netlist)
  --top-netlist FILE     (default $top_netlist)
  --tile-odb FILE        write the tile's netlist from this database instead
  --top-odb FILE         write the top's netlist from this database instead
  --tile-spef FILE       (default $tile_spef)
  --top-spef FILE        (default $top_spef)
  --no-parasitics        read no SPEF; the run then always fails
  --no-top-parasitics    read the tile's SPEF only; the run then always fails
  --sdc MODE=FILE        constraints of mode func or shift (default flow/turriff_qr/MODE.sdc)
  --out FOLDER           (default $out)
  --threads N            threads of each session (default $threads)
EOF
}

while [ $# -gt 0 ]; do
  option=$1
  value=
  case $option in
    --no-parasitics | --no-top-parasitics | --help) ;;
    *)
      if [ $# -lt 2 ]; then
        usage
        echo "FAIL flat_timing usage: $option needs a value"
        exit 1
      fi
      value=$2
      shift ;;
  esac
  shift
  case $option in
    --tile-netlist) tile_netlist=$value ;;
    --top-netlist) top_netlist=$value ;;
    --tile-odb) tile_odb=$value ;;
    --top-odb) top_odb=$value ;;
    --tile-spef) tile_spef=$value ;;
    --top-spef) top_spef=$value ;;
    --no-parasitics) read_tile_spef=0; read_top_spef=0 ;;
    --no-top-parasitics) read_top_spef=0 ;;
    --sdc)
      case $value in
        func=*) func_sdc=${value#func=} ;;
        shift=*) shift_sdc=${value#shift=} ;;
        *) echo "FAIL flat_timing usage: --sdc takes func=FILE or shift=FILE"; exit 1 ;;
      esac ;;
    --out) out=$value ;;
    --threads) threads=$value ;;
    --help) usage; exit 0 ;;
    *) usage; echo "FAIL flat_timing usage: unknown option $option"; exit 1 ;;
  esac
done

failed=0
fail() {
  echo "FAIL flat_timing $*"
  failed=1
}

# tools
for tool in sta make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL flat_timing tools: $tool is not on PATH"
    exit 1
  fi
done
if [ -n "$tile_odb$top_odb" ] && ! command -v openroad > /dev/null; then
  echo "FAIL flat_timing tools: openroad is needed to write netlists from a database"
  exit 1
fi

# inputs
mkdir -p "$out"
rm -rf "$out"/func_* "$out"/shift_* "$out/summary.txt" "$out/worst.txt"
inputs="$here/flat_timing.tcl /opt/signoff/sdc.tcl $func_sdc $shift_sdc flow/qr_tile/config.mk"
if [ -n "$tile_odb" ]; then inputs="$inputs $tile_odb"; else inputs="$inputs $tile_netlist"; fi
if [ -n "$top_odb" ]; then inputs="$inputs $top_odb"; else inputs="$inputs $top_netlist"; fi
if [ "$read_tile_spef" = 1 ]; then inputs="$inputs $tile_spef"; fi
if [ "$read_top_spef" = 1 ]; then inputs="$inputs $top_spef"; fi
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "FAIL flat_timing inputs: $file is missing or empty"
    exit 1
  fi
done

# parasitics left out
if [ "$read_tile_spef" = 0 ]; then
  fail "parasitics: the tile's SPEF was not read, so this run can't pass"
  tile_spef=
fi
if [ "$read_top_spef" = 0 ]; then
  fail "parasitics: the top's SPEF was not read, so this run can't pass"
  top_spef=
fi

# netlists from databases
# Physical-only cells (taps, fillers, decaps) have no Liberty view, so they are
# left out, as in the flow's final netlist.
if [ -n "$tile_odb$top_odb" ]; then
  mkdir -p "$out/netlists"
  cat > "$out/netlists/write.tcl" <<'EOF'
read_db $::env(FLAT_ODB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
EOF
  for level in tile top; do
    if [ "$level" = tile ]; then odb=$tile_odb; name=qr_tile; else odb=$top_odb; name=turriff_qr; fi
    [ -n "$odb" ] || continue
    netlist=$out/netlists/$name.v
    if ! FLAT_ODB=$odb FLAT_NETLIST=$netlist timeout 900 openroad -threads "$threads" -no_init -exit \
        "$out/netlists/write.tcl" > "$out/netlists/$name.log" 2>&1 || [ ! -s "$netlist" ]; then
      echo "FAIL flat_timing netlists: no netlist written from $odb (see $out/netlists/$name.log)"
      exit 1
    fi
    echo "flat_timing: $name netlist written from $odb"
    if [ "$level" = tile ]; then tile_netlist=$netlist; else top_netlist=$netlist; fi
  done
fi

# liberty
# The tile's flow lists the cells of every Vt and the SRAM views. The top's
# list would add the tile's own Liberty view, which must not stand in for its
# netlist here.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$(make -s -C "$flow_home" DESIGN_CONFIG="$PWD/flow/qr_tile/config.mk" \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES 2> "$out/libraries.log")
slow_libraries=$(sed -n 's/^SLOW_LIB_FILES: //p' <<< "$libraries")
fast_libraries=$(sed -n 's/^FAST_LIB_FILES: //p' <<< "$libraries")
if [ -z "$slow_libraries" ] || [ -z "$fast_libraries" ]; then
  echo "FAIL flat_timing liberty: the flow gave no library list (see $out/libraries.log)"
  exit 1
fi
for file in $slow_libraries $fast_libraries; do
  if [ ! -s "$file" ]; then
    echo "FAIL flat_timing liberty: $file is missing"
    exit 1
  fi
done

# one session for each mode and corner
session_limit=3600
summary=$out/summary.txt
worst=$out/worst.txt
: > "$worst"
printf '%-6s %-5s %12s %14s %8s %12s %14s %8s %8s\n' mode corner "setup (ps)" "setup tns" failing \
  "hold (ps)" "hold tns" failing seconds > "$summary"
for mode in func shift; do
  if [ "$mode" = func ]; then sdc=$func_sdc; else sdc=$shift_sdc; fi
  for corner in slow fast; do
    if [ "$corner" = slow ]; then list=$slow_libraries; else list=$fast_libraries; fi
    session=$out/${mode}_$corner
    mkdir -p "$session"
    echo "flat_timing: $mode at the $corner corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session FLAT_LIBS=$list FLAT_SDC=$sdc \
      FLAT_TILE_NETLIST=$tile_netlist FLAT_TOP_NETLIST=$top_netlist \
      FLAT_TILE_SPEF=$tile_spef FLAT_TOP_SPEF=$top_spef \
      timeout "$session_limit" sta -threads "$threads" -no_init -no_splash -exit "$here/flat_timing.tcl" \
      > "$session/session.log" 2>&1
    status=$?
    grep "^FAIL flat_timing" "$session/session.log"
    result=$(grep "^RESULT $mode $corner " "$session/session.log")
    if [ "$status" -eq 124 ]; then
      fail "$mode/$corner session: timed out after $session_limit s"
    elif [ "$status" -ne 0 ] && ! grep -q "^FAIL flat_timing" "$session/session.log"; then
      fail "$mode/$corner session: sta exit $status with no finding (see $session/session.log)"
    elif [ "$status" -ne 0 ]; then
      failed=1
    fi

    # Any error or warning means that a library, netlist, SPEF or SDC was not
    # read as written, so each one fails the run.
    errors=$(grep -E "^(Error|Warning)" "$session/session.log" | head -3)
    if [ -n "$errors" ]; then
      fail "$mode/$corner tool: $(head -1 <<< "$errors") (see $session/session.log)"
    fi

    if [ -z "$result" ]; then
      fail "$mode/$corner session: no RESULT line (see $session/session.log)"
      printf '%-6s %-5s %12s\n' "$mode" "$corner" "no result" >> "$summary"
    else
      read -r _ _ _ _ setup setup_tns setup_failing _ hold hold_tns hold_failing _ seconds <<< "$result"
      printf '%-6s %-5s %12s %14s %8s %12s %14s %8s %8s\n' "$mode" "$corner" "$setup" "$setup_tns" \
        "$setup_failing" "$hold" "$hold_tns" "$hold_failing" "$seconds" >> "$summary"
    fi
    grep "^WORST " "$session/session.log" | cut -d' ' -f2- >> "$worst"
  done
done

cat "$summary" "$worst"
if [ "$failed" -ne 0 ]; then
  echo "FAIL flat_timing (reports under $out)"
  exit 1
fi
echo "PASS flat_timing 0 (setup and hold met in func and shift at the slow and fast corners)"
