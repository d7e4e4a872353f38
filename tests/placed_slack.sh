#!/bin/bash
# Negative setup slack after placement fails unless signoff/pending lists it for that level.
set -uo pipefail
status=0
for report in "$@"; do
  level=$(basename "$(dirname "$report")")
  if [ ! -s "$report" ]; then
    echo "FAIL $level: no timing report $report"
    status=1
    continue
  fi
  slack=$(awk '/^worst slack max/ {print $4; exit}' "$report")
  if ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL $level: cannot read the worst slack in $report"
    status=1
    continue
  fi
  key=placed_setup_$level
  if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
    if grep -q "^$key " signoff/pending; then
      echo "listed $level: worst setup slack $slack ps after placement ($key)"
    else
      echo "FAIL $level: worst setup slack $slack ps after placement, not listed as $key in signoff/pending"
      status=1
    fi
  else
    echo "met $level: worst setup slack $slack ps after placement"
    if grep -q "^$key " signoff/pending; then
      echo "FAIL $level: $key is listed in signoff/pending but the slack is met; remove the row"
      status=1
    fi
  fi
done
exit $status
