#!/bin/sh
# usage: tests/checks/withdrawn.sh FOLDER
set -u

withdrawn=fakeram_256x128
here=$(dirname "$0")

if [ $# -ne 1 ] || [ ! -d "$1" ]; then
  echo "FAIL withdrawn - usage: withdrawn.sh FOLDER (an existing folder)"
  exit 1
fi
folder=$1

netlists=$(find -H "$folder" -type f -name '*.v' | sort)
databases=$(find -H "$folder" -type f -name '*.odb' | sort)
count_netlists=$(printf '%s' "$netlists" | grep -c . || true)
count_databases=$(printf '%s' "$databases" | grep -c . || true)
if [ "$count_netlists" -eq 0 ] && [ "$count_databases" -eq 0 ]; then
  echo "FAIL withdrawn 0 no netlist or database under $folder"
  exit 1
fi

failed=0

# netlists
for file in $netlists; do
  if grep -q -E "(^|[^A-Za-z0-9_])${withdrawn}([^A-Za-z0-9_]|\$)" "$file"; then
    echo "FAIL withdrawn $file names $withdrawn"
    failed=1
  fi
done

# databases
# The masters are listed in one session, and every database must report
# itself as read, so a crash or a truncated list can't pass.
if [ "$count_databases" -gt 0 ]; then
  if ! command -v openroad >/dev/null; then
    echo "FAIL withdrawn - openroad is needed to read the databases"
    exit 1
  fi
  listing=$(mktemp)
  trap 'rm -f "$listing"' EXIT
  if ! openroad -python -no_init "$here/masters.py" $databases > "$listing" 2>&1; then
    echo "FAIL withdrawn - openroad could not list the masters"
    tail -5 "$listing"
    exit 1
  fi
  read_count=$(grep -c '^read ' "$listing" || true)
  if [ "$read_count" -ne "$count_databases" ]; then
    echo "FAIL withdrawn - $read_count of $count_databases databases were read"
    exit 1
  fi
  for file in $databases; do
    if awk -v file="$file" -v master="$withdrawn" \
      '($1 == "library" || $1 == "instance") && $2 == file && $3 == master { found = 1 } END { exit !found }' \
      "$listing"; then
      echo "FAIL withdrawn $file holds $withdrawn"
      failed=1
    fi
  done
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "PASS withdrawn 0 ($count_netlists netlists and $count_databases databases under $folder)"
