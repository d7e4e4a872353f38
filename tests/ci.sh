#!/bin/bash
# Every check of a landing. Three lanes run side by side: the model and function checks, the mutant
# checks, and the layout at full size with the checks of each level as soon as its layout is done.
# Each step prints PASS or FAIL as it ends, and the run ends with every step's verdict in order
# and the count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  else
    { echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"; tail -15 "$log" | sed 's/^/    /'; } \
      > "build/ci/$name.result"
  fi
  head -1 "build/ci/$name.result"
}

# not_run NAME REASON: a step whose inputs are missing fails without running
not_run() {
  echo "FAIL $1 (not run: $2)" > "build/ci/$1.result"
  head -1 "build/ci/$1.result"
}

passed() {
  grep -q '^PASS' "build/ci/$1.result"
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

# MODEL AND FUNCTION
function_lane() {
  step model_tests python3 -m pytest -q -p no:cacheprovider model
  step farrow_design python3 model/farrow_design.py
  step chan_function signoff_only signoff/txcal_chan.toml lock,design,bench,coverage build/ci/chan_function
  step top_function signoff_only signoff/txcal.toml lock,design,bench,coverage build/ci/top_function
  step four_state tools/xcheck.sh
}

# MUTANTS, both levels at once on five cores each
mutant_lane() {
  step chan_mutants signoff_only signoff/txcal_chan.toml mutants build/ci/chan_mutants 5 &
  step top_mutants signoff_only signoff/txcal.toml mutants build/ci/top_mutants 5 &
  wait
  step mutant_proofs env PROOF_JOBS=4 make mutant-proofs
}

# LAYOUT AT FULL SIZE THROUGH ROUTING
# One partition is hardened and serves all four instances of the top, which starts from its views.
# The layout steps keep four threads; the checks of a finished level run beside the next one.
layout_lane() {
  local chan_checks=(chan_early chan_scan_shift chan_equivalence)
  local top_checks=(top_early floorplan_targets pin_order placed_slack routed top_scan_shift top_equivalence)
  step chan_layout make route-chan abstract-chan
  if passed chan_layout; then
    step chan_early signoff_early signoff/txcal_chan.toml build/txcal_chan/placed.def build/ci/chan_early &
    step chan_scan_shift tests/scan_shift.sh txcal_chan &
    step chan_equivalence tools/eqcheck.sh txcal_chan build/txcal_chan/final.v &
    step top_layout make route-top
  else
    for name in "${chan_checks[@]}" top_layout; do not_run "$name" "chan_layout failed"; done
  fi
  if passed top_layout; then
    step top_early signoff_early signoff/txcal.toml build/txcal/placed.def build/ci/top_early &
    {
      step floorplan_targets make check-floorplan
      step pin_order make pin-order PIN_ORDER_OUT=build/ci/lane_pin_order.rst
      step placed_slack tests/placed_slack.sh build/txcal_chan/timing_placed.txt build/txcal/timing_placed.txt
      step routed tests/routed_check.sh build/txcal_chan build/txcal
    } &
    step top_scan_shift tests/scan_shift.sh txcal &
    step top_equivalence tools/eqcheck.sh txcal build/txcal/final.v &
  else
    for name in "${top_checks[@]}"; do not_run "$name" "top_layout failed"; done
  fi
  wait
}

function_lane &
mutant_lane &
layout_lane &
wait

# VERDICTS IN ORDER
order=(model_tests farrow_design chan_function top_function four_state
  chan_layout chan_early chan_scan_shift chan_equivalence top_layout top_early floorplan_targets pin_order
  placed_slack routed top_scan_shift top_equivalence chan_mutants top_mutants mutant_proofs)
passed=0
failed=0
failures=()
echo
for name in "${order[@]}"; do
  if [ ! -f "build/ci/$name.result" ]; then
    echo "FAIL $name (no verdict)"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi
  cat "build/ci/$name.result"
  if passed "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
