#!/bin/bash
# whole sign-off of both levels on the routed results; every step runs
# Usage: tests/signoff.sh [tile|top]. The tile part needs only the routed tile,
# so make runs it before the top is built; the top part ends with the summary
# of both. With no argument both parts run.
cd "$(dirname "$0")/.."
part=${1:-all}
out=build/signoff_all
if [ "$part" != top ]; then
    rm -rf "$out"
fi
mkdir -p "$out/status"

step() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/status/$name"
    else
        echo fail > "$out/status/$name"
    fi
    echo "$(cat "$out/status/$name"): $name"
}

tile=build/qr_tile/results
top=build/turriff_qr/results

# A whole rebuild is the run whose figures runs/signoff.csv keeps, so both
# levels are recorded.
if [ "$part" != top ]; then
    step signoff_tile signoff run signoff/qr_tile.toml --record
    step floorplan_tile openroad -python -no_init -exit tests/checks/floorplan.py qr_tile $tile/6_final.odb flow/qr_tile/config.mk
    step slvt_tile openroad -python -no_init -exit tests/checks/slvt_share.py $tile/6_final.odb
    step withdrawn_tile tests/checks/withdrawn.sh $tile
    step scan_shift_tile python3 tests/checks/scan_shift.py --work build/scan_sim/qr_tile_final $tile/6_final.odb
fi
if [ "$part" = tile ]; then
    exit 0
fi

# The top's levels check reads the tile's report, so the top starts after the
# tile and runs beside the project's own checks.
if [ ! -f "$out/status/signoff_tile" ]; then
    echo "no sign-off of the tile in $out: run tests/signoff.sh tile first"
    exit 1
fi
step signoff_top signoff run signoff/turriff_qr.toml --record &
top_signoff=$!
step floorplan_top openroad -python -no_init -exit tests/checks/floorplan.py turriff_qr $top/6_final.odb flow/turriff_qr/config.mk
step slvt_top openroad -python -no_init -exit tests/checks/slvt_share.py $top/6_final.odb
step withdrawn_top tests/checks/withdrawn.sh $top
step reset_x tests/checks/reset_x.sh
step scan_shift_top python3 tests/checks/scan_shift.py --work build/scan_sim/turriff_qr_final $top/6_final.odb $tile/6_final.odb
step flat_timing tests/checks/flat_timing.sh
step flat_slew tests/checks/flat_slew.sh
wait $top_signoff

# The sign-off loads each tile's current at one node, so the top's share of
# the drop at the tile pins is judged by the project's own grid model.
step grid_drop_top openroad -python -no_init -exit tests/checks/grid_drop.py turriff_qr $top/6_final.odb \
    --bumps signoff/turriff_qr.bumps.toml --tile-report build/signoff/qr_tile/report.json \
    --instances build/signoff/turriff_qr/power/instances.tsv

passed=$(grep -l pass "$out"/status/* | wc -l)
failed=$(grep -l fail "$out"/status/* | wc -l)
for file in $(grep -l fail "$out"/status/*); do
    echo "missed: $(basename "$file") ($out/$(basename "$file").log)"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
