#!/bin/bash
R=$(cd "$(dirname "$0")/../../.." && pwd)
cd $R
mkdir -p build/unit_tile
tests/unit/tile/build_bench.sh > build/unit_tile/build.log 2>&1 || { echo "0 passed, 1 failed: bench build, see build/unit_tile/build.log"; exit 1; }
passed=0
failed=0
check() {
  if timeout 1800 python3 tests/unit/tile/run_bench.py "$@" --dir build/unit_tile/run_$1$2$3$4$5$6 > build/unit_tile/last.log 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "MISS: $*"
  fi
  grep -E "FIGURE|FAIL" build/unit_tile/last.log
}
check --rows 32 --blocks 3 --seed 1
check --rows 64 --blocks 2 --seed 2
check --rows 128 --blocks 1 --seed 3
check --rows 512 --blocks 3 --seed 4
check --rows 64 --zero-column 0 --seed 5
check --rows 64 --zero-column 17 --seed 6
check --rows 32 --zero-column 31 --seed 7
check --rows 64 --abort 1500 --seed 8
check --rows 32 --abort 300 --blocks 2 --seed 9

# the comparison must see a single flipped bit
if timeout 600 python3 tests/unit/tile/run_bench.py --rows 32 --corrupt --dir build/unit_tile/run_corrupt > build/unit_tile/last.log 2>&1; then
  failed=$((failed + 1))
  echo "MISS: a corrupted result passed the comparison"
else
  passed=$((passed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
