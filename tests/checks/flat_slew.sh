#!/bin/bash
# usage: tests/checks/flat_slew.sh [FOLDER] (from the repository root; default build/flat_timing)
#
# Judges the slew that tests/checks/flat_timing.sh read in each of its four
# sessions (func and shift, slow and fast corners) on the flat design, both
# levels' netlists and parasitics together: every pin within its Liberty
# max_transition. The tile's timing view gives its input pins no slew limit,
# so neither the flow nor the sign-off of the top reads the slew that the
# top's nets bring to the cells inside a tile; this check does.
#
# Each session's log must hold exactly one line
#   SLEW <mode> <corner> <pins over> <of them in a tile> <worst ps> <worst pin>
# and its slew_violators.rpt must list as many pins. A missing session, report or line, or
# a line that doesn't parse, fails the check.
set -u
folder=${1:-build/flat_timing}
failed=0
total=0
fail() {
  echo "FAIL flat_slew $*"
  failed=1
}
for mode in func shift; do
  for corner in slow fast; do
    session=$folder/${mode}_$corner
    log=$session/session.log
    if [ ! -s "$log" ]; then
      fail "$mode/$corner: no session log $log"
      continue
    fi
    if [ ! -f "$session/slew_violators.rpt" ]; then
      fail "$mode/$corner: no report $session/slew_violators.rpt"
      continue
    fi
    lines=$(grep -c "^SLEW " "$log")
    if [ "$lines" -ne 1 ]; then
      fail "$mode/$corner: $lines SLEW lines in $log, not one"
      continue
    fi
    read -r _ line_mode line_corner count tile worst pin extra <<< "$(grep "^SLEW " "$log")"
    if [ "$line_mode" != "$mode" ] || [ "$line_corner" != "$corner" ] || [ -n "${extra:-}" ] || [ -z "${pin:-}" ] \
        || ! [[ $count =~ ^[0-9]+$ ]] || ! [[ $tile =~ ^[0-9]+$ ]] || ! [[ $worst =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
      fail "$mode/$corner: unparsed line in $log: $(grep "^SLEW " "$log")"
      continue
    fi
    listed=$(grep -c "VIOLATED" "$session/slew_violators.rpt")
    if [ "$listed" -ne "$count" ]; then
      fail "$mode/$corner: the SLEW line counts $count pins, $session/slew_violators.rpt lists $listed"
      continue
    fi
    echo "flat_slew: $mode $corner: $count pins over their limit, $tile of them in a tile, worst $worst ps at $pin"
    total=$((total + count))
    if [ "$count" -ne 0 ]; then
      fail "$mode/$corner: $count pins over their slew limit ($tile in a tile), worst $worst ps at $pin"
    fi
  done
done
if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "PASS flat_slew 0 (no pin over its slew limit in func and shift at the slow and fast corners)"
