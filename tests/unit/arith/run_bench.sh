#!/bin/sh
# usage: run_bench.sh [--corrupt UNIT]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_arith
vectors=$build/vectors
[ "$1" = "--corrupt" ] && vectors=$build/vectors_corrupt

python3 "$here/gen_vectors.py" "$vectors" "$@"

timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module arith_tb -Mdir "$build/obj" -o arith_tb \
  "$root"/rtl/common/fp_*.v "$here/arith_tb.v" > "$build/verilator.log" 2>&1

status=0
timeout 900 "$build/obj/arith_tb" +vectors="$vectors" > "$build/bench.log" 2>&1 || status=$?
cat "$build/bench.log"
exit $status
