#!/bin/bash
# Router DRC markers and negative setup or hold slack of a routed level fail unless signoff/pending
# lists them. Arguments: level build folders (build/txcal_chan build/txcal).
set -uo pipefail
status=0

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

  for kind in max min; do
    slack=$(awk -v kind=$kind '$1 == "worst" && $2 == "slack" && $3 == kind {print $4; exit}' "$timing")
    if ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      echo "FAIL $level: cannot read the worst $kind slack in $timing"
      status=1
      continue
    fi
    name=$([ $kind = max ] && echo setup || echo hold)
    judge "routed_${name}_$level" "$slack ps" "$(awk -v s="$slack" 'BEGIN {print (s < 0) ? 1 : 0}')" "$level worst $name slack after routing"
  done
done
exit $status
