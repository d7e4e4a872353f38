#!/bin/bash
# swap_lane_pins.sh IN.def OUT.def [PIN PIN]: a copy of a routed DEF with two pins' places swapped
set -euo pipefail
in=$1
out=$2
first=${3:-tx3_data[7]}
second=${4:-tx3_data[8]}

awk -v first="$first" -v second="$second" '
  /^PINS / { pins = 1 }
  /^END PINS/ { pins = 0 }
  pins && $1 == "-" { name = $2 }
  pins && /\+ (FIXED|PLACED) \(/ && (name == first || name == second) {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    if (NR == FNR) { place[name] = substr($0, RSTART, RLENGTH) }
    else { $0 = substr($0, 1, RSTART - 1) place[name == first ? second : first] substr($0, RSTART + RLENGTH) }
  }
  NR != FNR { print }
  END { if (!(first in place) || !(second in place)) { print "pins not found: " first ", " second > "/dev/stderr"; exit 1 } }
' "$in" "$in" > "$out"
