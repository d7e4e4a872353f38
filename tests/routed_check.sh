#!/bin/bash
# Router DRC markers and negative setup or hold slack of a routed level fail unless signoff/pending
# lists them. The paths that end at a lane port are judged apart from all other paths, each under a
# key of its own. Arguments: level build folders (build/txcal_chan build/txcal).
set -uo pipefail
status=0
number='-?[0-9]+(\.[0-9]+)?'

# judge KEY FIGURE BAD DESCRIPTION: BAD is 1 when the figure misses
judge() {
  local key=$1 figure=$2 bad=$3 what=$4
  if [ "$bad" -eq 1 ]; then
    if grep -q "^$key " signoff/pending; then
      echo "listed $what $figure ($key)"
    else
      echo "FAIL $what $figure, not listed as $key in signoff/pending"
      status=1
    fi
  else
    echo "met $what $figure"
    if grep -q "^$key " signoff/pending; then
      echo "FAIL $key is listed in signoff/pending but $what is met; remove the row"
      status=1
    fi
  fi
}

for folder in "$@"; do
  level=$(basename "$folder")
  drc=$folder/orfs/reports/asap7/$level/base/5_route_drc.rpt
  # A level with an ECO stage is judged on the ECO's last routing
  if [ -d "$folder/orfs/results/asap7/$level/eco" ]; then
    drc=$folder/orfs/reports/asap7/$level/eco/6_0_eco_drc.rpt
  fi
  timing=$folder/timing_final.txt
  for file in "$drc" "$timing"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $level: $file is missing"
      status=1
      continue 2
    fi
  done

  markers=$(grep -c "violation type" "$drc")
  judge "router_drc_$level" "$markers" "$([ "$markers" -gt 0 ] && echo 1 || echo 0)" "$level router DRC markers"

  # SPLIT FIGURES
  # The paths that end at a lane port are judged apart from all other paths. Every line of the
  # split must read, and each group must stand exactly once for setup and for hold.
  unread=$(grep -E '^(lane_window|other_paths) ' "$timing" | grep -vE "^(lane_window|other_paths) worst slack (max|min) $number \S+$")
  if [ -n "$unread" ]; then
    echo "FAIL $level: cannot read in $timing: $unread"
    status=1
    continue
  fi
  for kind in max min; do
    name=$([ $kind = max ] && echo setup || echo hold)
    declare -A slack=()
    for group in lane_window other_paths; do
      count=$(grep -c "^$group worst slack $kind " "$timing")
      if [ "$count" -ne 1 ]; then
        echo "FAIL $level: $count lines of $group $name slack in $timing, expected 1"
        status=1
        continue 2
      fi
      slack[$group]=$(awk -v group=$group -v kind=$kind '$1 == group && $4 == kind {print $5}' "$timing")
    done

    # The two groups together must give the level's worst slack, or a path is in neither.
    worst=$(awk -v kind=$kind '$1 == "worst" && $2 == "slack" && $3 == kind {print $4; exit}' "$timing")
    if ! [[ $worst =~ ^$number$ ]]; then
      echo "FAIL $level: cannot read the worst $kind slack in $timing"
      status=1
      continue
    fi
    if ! awk -v w="$worst" -v l="${slack[lane_window]}" -v o="${slack[other_paths]}" \
         'BEGIN { m = (l < o) ? l : o; d = m - w; exit !(d < 0.11 && d > -0.11) }'; then
      echo "FAIL $level: worst $name slack $worst ps is neither the lane window's nor that of the other paths"
      status=1
      continue
    fi

    value=${slack[lane_window]}
    judge "routed_${name}_${level}_lane" "$value ps" "$(awk -v s="$value" 'BEGIN {print (s < 0) ? 1 : 0}')" \
      "$level lane window $name slack after routing"
    value=${slack[other_paths]}
    judge "routed_${name}_$level" "$value ps" "$(awk -v s="$value" 'BEGIN {print (s < 0) ? 1 : 0}')" \
      "$level $name slack of all other paths after routing"
  done
done
exit $status
