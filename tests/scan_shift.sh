#!/usr/bin/env bash
set -euo pipefail
level=${1:?usage: tests/scan_shift.sh txcal_chan|txcal [BUILD]}
build=${2:-build}
cd "$(dirname "$0")/.."

# Routed netlist of a level where there is one, else its placed database.
layout() {
  if [ -s "$build/$1/final.v" ]; then
    echo "$build/$1/final.v"
  else
    echo "$build/$1/orfs/results/asap7/$1/base/3_place.odb"
  fi
}

inputs=("$(layout "$level")")
if [ "$level" = txcal ]; then
  inputs+=("$(layout txcal_chan)")
fi
echo "scan shift of $level from ${inputs[*]}"
SCAN_DIR=${SCAN_DIR:-$build/scan_shift/$level} exec tools/scan_shift.sh "$level" "$build/$level/scan_chains.txt" "${inputs[@]}"
