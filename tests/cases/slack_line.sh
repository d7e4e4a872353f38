#!/bin/bash
# slack_line.sh IN OUT GROUP KIND [SLACK]: a copy of a timing report with the worst slack of GROUP
# (lane_window or other_paths) for KIND (max or min) set to SLACK, or without that line. A SLACK
# below the level's worst slack becomes the worst slack too.
set -euo pipefail
in=$1
out=$2
group=$3
kind=$4
slack=${5:-}

awk -v group="$group" -v kind="$kind" -v slack="$slack" '
  NR == FNR {
    if ($1 == group && $3 == "slack" && $4 == kind) { found = 1 }
    next
  }
  $1 == "worst" && $2 == "slack" && $3 == kind && slack != "" && slack + 0 < $4 + 0 { $4 = slack }
  $1 == group && $3 == "slack" && $4 == kind {
    if (slack == "") { next }
    $5 = slack
  }
  { print }
  END { if (!found) { print "no " group " " kind " line in the report" > "/dev/stderr"; exit 1 } }
' "$in" "$in" > "$out"
