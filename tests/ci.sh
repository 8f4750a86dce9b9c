#!/bin/bash
# every step runs; the summary line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass: $name"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL: $name (build/ci/$name.log)"
        tail -20 "build/ci/$name.log"
    fi
}

# reference model
step model_arith timeout 900 python3 -m model.arith
step model_jobs timeout 900 python3 -m model.test_qr
step model_cases bash -c 'timeout 900 python3 -m model.gen_cases && git diff --exit-code -- tests/cases'

# unit benches
step unit_arith timeout 1800 tests/unit/arith/run_bench.sh
step unit_tile timeout 2700 tests/unit/tile/run_all.sh
step unit_top_star timeout 900 tests/unit/top/run.sh tb_star
step unit_top timeout 1800 tests/unit/top/run.sh tb_top

# sign-off: lock, design and bench on both levels
step signoff_bench_top timeout 3600 signoff run signoff/turriff_qr.toml --only lock,design,bench --out build/ci/signoff_bench_top
step signoff_bench_tile timeout 3600 signoff run signoff/qr_tile.toml --only lock,design,bench --out build/ci/signoff_bench_tile

# flow of the tile through global placement, with its own checks
step flow_tile timeout 5400 make ci
step check_floorplan_tile timeout 900 tests/checks/run_ci.sh
step check_bad_inputs timeout 900 tests/checks/run_bad_inputs.sh

# sdc and taps before routing
step early_tile timeout 1800 signoff run signoff/qr_tile.toml --early build/qr_tile_ci/results/3_3_place_gp.odb --out build/ci/early_tile
step early_top timeout 1800 signoff run signoff/turriff_qr.toml --early build/ci/turriff_qr_synth.v --out build/ci/early_top

echo
for name in "${missed[@]}"; do
    echo "missed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
