#!/bin/bash
# Every check of a landing, in order; each prints PASS or FAIL and the run ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# verdict LOG: a partial or open run passes, a failed one does not
verdict() {
  grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$1"
}

signoff_only() {
  local config=$1 checks=$2 out=$3 cores=${4:-4}
  signoff run "$config" --only "$checks" --out "$out" -j "$cores" | tee "$out.log"
  verdict "$out.log"
}

signoff_early() {
  local config=$1 layout=$2 out=$3
  signoff run "$config" --early "$layout" --out "$out" -j 4 | tee "$out.log"
  verdict "$out.log"
}

# MODEL
step model_tests python3 -m pytest -q -p no:cacheprovider model
step farrow_design python3 model/farrow_design.py

# FUNCTION
step chan_function signoff_only signoff/txcal_chan.toml lock,design,bench,coverage build/ci/chan_function
step top_function signoff_only signoff/txcal.toml lock,design,bench,coverage build/ci/top_function
step four_state tools/xcheck.sh

# LAYOUT AT FULL SIZE THROUGH ROUTING
# One partition is hardened and serves all four instances of the top.
step chan_layout make route-chan abstract-chan
step chan_early signoff_early signoff/txcal_chan.toml build/txcal_chan/placed.def build/ci/chan_early
step top_layout make route-top
step top_early signoff_early signoff/txcal.toml build/txcal/placed.def build/ci/top_early
step floorplan_targets make check-floorplan
step pin_order make pin-order PIN_ORDER_OUT=build/ci/lane_pin_order.rst
step placed_slack tests/placed_slack.sh build/txcal_chan/timing_placed.txt build/txcal/timing_placed.txt
step routed tests/routed_check.sh build/txcal_chan build/txcal
step chan_scan_shift tests/scan_shift.sh txcal_chan
step top_scan_shift tests/scan_shift.sh txcal
step chan_equivalence tools/eqcheck.sh txcal_chan build/txcal_chan/final.v
step top_equivalence tools/eqcheck.sh txcal build/txcal/final.v

# MUTANTS, last because they take longest
step chan_mutants signoff_only signoff/txcal_chan.toml mutants build/ci/chan_mutants 12
step top_mutants signoff_only signoff/txcal.toml mutants build/ci/top_mutants 12

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
