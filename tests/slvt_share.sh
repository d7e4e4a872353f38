#!/bin/bash
# SLVT share of the standard cells in each level's final netlist, as figure lines for tests/judge.sh.
set -uo pipefail
if [ $# -eq 0 ]; then
  echo "usage: $0 LEVEL_BUILD..."
  exit 1
fi
checks=$(dirname "$1")/checks
mkdir -p "$checks"
report=$checks/slvt_share.txt
rm -f "$report"

status=0
figures=()
{
  echo "SLVT share of the standard cells in each routed netlist, fill, tap and decap cells excluded"
  echo
  printf "%-12s %8s %8s %8s\n" level cells SLVT "share %"
  for level_build in "$@"; do
    level=$(basename "$level_build")
    netlist=$level_build/final.v
    share=none

    # An instance line starts with its cell name. Macros and partitions are not counted.
    if [ -s "$netlist" ]; then
      read -r cells slvt < <(awk '
        $1 ~ /_ASAP7_75t_(L|R|SL|SRAM)$/ && $1 !~ /^(TAPCELL|FILLER|DECAP)/ {
          cells++
          if ($1 ~ /_SL$/) slvt++
        }
        END { print cells + 0, slvt + 0 }' "$netlist")
      if [ "$cells" -gt 0 ]; then
        share=$(awk -v s="$slvt" -v c="$cells" 'BEGIN { printf "%.2f", 100 * s / c }')
        printf "%-12s %8d %8d %8s\n" "$level" "$cells" "$slvt" "$share"
      else
        echo "$level: no standard cell in $netlist"
        status=1
      fi
    else
      echo "$level: no netlist $netlist"
      status=1
    fi
    figures+=("figure slvt_share_$level share_pct $share <= 25")
  done
  echo
  printf "%s\n" "${figures[@]}"
} > "$report"
cat "$report"
exit $status
