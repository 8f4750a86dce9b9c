#!/bin/bash
# every step runs; the summary line counts them
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci/status

step() {
    local name=$1
    shift
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo pass > "build/ci/status/$name"
    else
        echo fail > "build/ci/status/$name"
    fi
    echo "$(cat "build/ci/status/$name"): $name"
}

tile_flow_steps() {
    step flow_tile timeout 5400 make ci
    step check_floorplan_tile timeout 900 openroad -python -no_init -exit tests/checks/floorplan.py qr_tile build/qr_tile_ci/results/3_5_place_dp.odb flow/qr_tile/config.mk
    step early_tile timeout 1800 signoff run signoff/qr_tile.toml --early build/qr_tile_ci/results/3_5_place_dp.odb --out build/ci/early_tile
    step check_withdrawn timeout 900 tests/checks/withdrawn.sh build/qr_tile_ci/results
}

top_synth_steps() {
    step flow_top_synth timeout 3600 make ci-top-synth
    step early_top timeout 1800 signoff run signoff/turriff_qr.toml --early build/turriff_qr_ci/results/1_2_yosys.v --out build/ci/early_top
}

# The tile's flow (eight threads), the top's synthesis and the mutants (four
# jobs) run beside the simulations, so the longest of them sets the time.
tile_flow_steps &
tile_flow=$!
top_synth_steps &
top_synth=$!
step signoff_mutants_top timeout 5400 signoff run signoff/turriff_qr.toml --only mutants -j 4 --out build/ci/signoff_mutants_top &
mutants=$!

# reference model
step model_arith timeout 900 python3 -m model.arith
step model_jobs timeout 900 python3 -m model.test_qr
step model_cases bash -c 'timeout 900 python3 -m model.gen_cases && git diff --exit-code -- tests/cases'

# unit benches
step unit_arith timeout 1800 tests/unit/arith/run_bench.sh
step unit_tile timeout 2700 tests/unit/tile/run_all.sh
step unit_top_star timeout 900 tests/unit/top/run.sh tb_star
step unit_top timeout 1800 tests/unit/top/run.sh tb_top
step check_bad_inputs timeout 900 tests/checks/run_bad_inputs.sh
step check_reset_x timeout 900 tests/checks/reset_x.sh

# sign-off: lock, design, bench and coverage
step signoff_bench_top timeout 3600 signoff run signoff/turriff_qr.toml --only lock,design,bench,coverage --out build/ci/signoff_bench_top
step signoff_bench_tile timeout 3600 signoff run signoff/qr_tile.toml --only lock,design,bench,coverage --out build/ci/signoff_bench_tile

wait $tile_flow $top_synth $mutants

passed=$(grep -l pass build/ci/status/* | wc -l)
failed=$(grep -l fail build/ci/status/* | wc -l)
echo
for file in $(grep -l fail build/ci/status/*); do
    echo "missed: $(basename "$file") (build/ci/$(basename "$file").log)"
    tail -15 "build/ci/$(basename "$file").log"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
