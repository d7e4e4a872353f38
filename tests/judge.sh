#!/bin/bash
# Holds the figure lines of the own checks' reports to their limits: a key with a missed figure fails
# unless signoff/pending lists it, and a listed key whose figures are all met fails too.
set -uo pipefail
pending=$(dirname "$0")/../signoff/pending
if [ ! -f "$pending" ]; then
  echo "FAIL: no signoff/pending"
  exit 1
fi

status=0
declare -A missed=()
declare -A counted=()
keys=()

for report in "$@"; do
  if [ ! -s "$report" ]; then
    echo "FAIL: no report $report"
    status=1
    continue
  fi
  if ! grep -q '^figure ' "$report"; then
    echo "FAIL: no figure in $report"
    status=1
    continue
  fi

  # figure KEY NAME VALUE RELATION LIMIT
  while read -r word key name value relation limit extra; do
    if [ -z "$key" ]; then
      echo "FAIL: a figure line without a key in $report"
      status=1
      continue
    fi
    if [ -z "${counted[$key]:-}" ]; then
      counted[$key]=0
      missed[$key]=0
      keys+=("$key")
    fi
    counted[$key]=$((counted[$key] + 1))
    if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ && $limit =~ ^-?[0-9]+(\.[0-9]+)?$ ]] \
       || [[ $relation != "<=" && $relation != ">=" ]] || [ -n "$extra" ]; then
      echo "FAIL $key: cannot read $name in $report"
      status=1
      missed[$key]=$((missed[$key] + 1))
      continue
    fi
    if ! awk -v v="$value" -v l="$limit" -v r="$relation" 'BEGIN { exit !(r == "<=" ? v <= l : v >= l) }'; then
      echo "missed $key: $name $value, limit $relation $limit"
      missed[$key]=$((missed[$key] + 1))
    fi
  done < <(grep '^figure ' "$report")
done

for key in "${keys[@]}"; do
  listed=$(awk -v k="$key" '$1 == k' "$pending")
  tally="${missed[$key]} of ${counted[$key]} figures missed"
  if [ "${missed[$key]}" -ne 0 ]; then
    if [ -n "$listed" ]; then
      echo "listed $key: $tally"
    else
      echo "FAIL $key: $tally, not listed in signoff/pending"
      status=1
    fi
  elif [ -n "$listed" ]; then
    echo "FAIL $key: all ${counted[$key]} figures met, but signoff/pending lists it; remove the row"
    status=1
  else
    echo "met $key: all ${counted[$key]} figures within the limits"
  fi
done
exit $status
