#!/bin/bash
# Negative setup slack after placement fails unless signoff/pending lists it for that level. The
# paths that end at a lane port are judged apart from all other paths, each under a key of its own.
set -uo pipefail
status=0
number='-?[0-9]+(\.[0-9]+)?'

for report in "$@"; do
  level=$(basename "$(dirname "$report")")
  if [ ! -s "$report" ]; then
    echo "FAIL $level: no timing report $report"
    status=1
    continue
  fi

  # SPLIT FIGURES
  # Every line of the split must read, and each group must stand exactly once.
  unread=$(grep -E '^(lane_window|other_paths) ' "$report" | grep -vE "^(lane_window|other_paths) worst slack max $number \S+$")
  if [ -n "$unread" ]; then
    echo "FAIL $level: cannot read in $report: $unread"
    status=1
    continue
  fi
  declare -A slack=()
  for group in lane_window other_paths; do
    count=$(grep -c "^$group worst slack max " "$report")
    if [ "$count" -ne 1 ]; then
      echo "FAIL $level: $count lines of $group setup slack in $report, expected 1"
      status=1
      continue 2
    fi
    slack[$group]=$(awk -v group=$group '$1 == group {print $5}' "$report")
  done

  # The two groups together must give the level's worst slack, or a path is in neither.
  worst=$(awk '/^worst slack max/ {print $4; exit}' "$report")
  if ! [[ $worst =~ ^$number$ ]]; then
    echo "FAIL $level: cannot read the worst slack in $report"
    status=1
    continue
  fi
  if ! awk -v w="$worst" -v l="${slack[lane_window]}" -v o="${slack[other_paths]}" \
       'BEGIN { m = (l < o) ? l : o; d = m - w; exit !(d < 0.11 && d > -0.11) }'; then
    echo "FAIL $level: worst slack $worst ps is neither the lane window's nor that of the other paths"
    status=1
    continue
  fi

  # JUDGE EACH GROUP
  for group in lane_window other_paths; do
    value=${slack[$group]}
    if [ $group = lane_window ]; then
      key=placed_setup_${level}_lane
      what="lane window setup slack $value ps after placement"
    else
      key=placed_setup_$level
      what="setup slack of all other paths $value ps after placement"
    fi
    if awk -v s="$value" 'BEGIN {exit !(s < 0)}'; then
      if grep -q "^$key " signoff/pending; then
        echo "listed $level: $what ($key)"
      else
        echo "FAIL $level: $what, not listed as $key in signoff/pending"
        status=1
      fi
    else
      echo "met $level: $what"
      if grep -q "^$key " signoff/pending; then
        echo "FAIL $level: $key is listed in signoff/pending but the slack is met; remove the row"
        status=1
      fi
    fi
  done
done
exit $status
