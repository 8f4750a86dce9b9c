#!/bin/bash
# whole sign-off of both levels on the routed results; every step runs
cd "$(dirname "$0")/.."
out=build/signoff_all
rm -rf "$out"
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

# sign-off command, the tile first
# A whole rebuild is the run whose figures runs/signoff.csv keeps, so both
# levels are recorded.
# The top's levels check reads the tile's report, so the top starts after the
# tile and runs beside the project's own checks.
step signoff_tile signoff run signoff/qr_tile.toml --record
step signoff_top signoff run signoff/turriff_qr.toml --record &
top_signoff=$!

# own checks
step floorplan_tile openroad -python -no_init -exit tests/checks/floorplan.py qr_tile $tile/6_final.odb flow/qr_tile/config.mk
step floorplan_top openroad -python -no_init -exit tests/checks/floorplan.py turriff_qr $top/6_final.odb flow/turriff_qr/config.mk
step slvt_tile openroad -python -no_init -exit tests/checks/slvt_share.py $tile/6_final.odb
step slvt_top openroad -python -no_init -exit tests/checks/slvt_share.py $top/6_final.odb
step withdrawn_tile tests/checks/withdrawn.sh $tile
step withdrawn_top tests/checks/withdrawn.sh $top
step reset_x tests/checks/reset_x.sh
step scan_shift_tile python3 tests/checks/scan_shift.py --work build/scan_sim/qr_tile_final $tile/6_final.odb
step scan_shift_top python3 tests/checks/scan_shift.py --work build/scan_sim/turriff_qr_final $top/6_final.odb $tile/6_final.odb
step flat_timing tests/checks/flat_timing.sh
wait $top_signoff

passed=$(grep -l pass "$out"/status/* | wc -l)
failed=$(grep -l fail "$out"/status/* | wc -l)
for file in $(grep -l fail "$out"/status/*); do
    echo "missed: $(basename "$file") ($out/$(basename "$file").log)"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
