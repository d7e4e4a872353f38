#!/usr/bin/env bash
# Usage: tests/mutant_proof.sh BUILD CASE.patch...
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:?build folder}")
shift
cd "$root"

limit=${PROOF_SECONDS:-1200}
jobs=${PROOF_JOBS:-4}
mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
models="tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv"

# UNIT OF ONE SIDE
# The named instances of the top are moved into one module, whose other
# connections become its ports. SRAMs become ports too, so both sides share
# their read data, and clocks become inputs, so every clock edge order counts.
extract() {
  local side=$1 source=$2 unit=$3 work=$4
  local files="" selection=""
  for f in ${models} "${design[@]}"; do
    case $f in
      rtl/*) files="$files $source/$f" ;;
      *)     files="$files $root/$f" ;;
    esac
  done
  for cell in $unit; do
    selection="$selection txcal/$cell"
  done
  yosys -q -l "$work/$side.log" -p "read_slang --keep-hierarchy --top txcal \
      --blackboxed-module txcal_chan --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 $files; \
    hierarchy -top txcal; proc; submod -name unit $selection; hierarchy -top unit; flatten; \
    expose -evert unit/t:fakeregfile_128x64 unit/t:fakeram_256x64; delete t:\$scopeinfo; \
    rename unit $side; write_rtlil $work/$side.il" > /dev/null 2>&1
}

# ONE CASE
prove() {
  local patch=$1
  local name work unit expect verdict
  name=$(basename "$patch" .patch)
  work=$build/$name
  rm -rf "$work" && mkdir -p "$work/gate"
  unit=$(sed -n 's/^Unit: //p' "$patch")
  expect=$(sed -n 's/^Expect: //p' "$patch")
  if [ -z "$unit" ] || [ -z "$expect" ]; then
    echo "$name: FAIL (no Unit or Expect line)"
    return 1
  fi

  cp -r rtl "$work/gate/"
  if ! patch -s -p0 -d "$work/gate" < "$patch"; then
    echo "$name: FAIL (patch does not apply)"
    return 1
  fi
  if ! extract gold "$root" "$unit" "$work" || ! extract gate "$work/gate" "$unit" "$work"; then
    echo "$name: FAIL (unit not read; see $work/gold.log, $work/gate.log)"
    return 1
  fi
  if cmp -s "$work/gold.il" "$work/gate.il"; then
    echo "$name: FAIL (the change is not in the unit)"
    return 1
  fi

  # MITER FROM A START OF ZEROS
  yosys -q -l "$work/miter.log" -p "read_rtlil $work/gold.il; read_rtlil $work/gate.il; \
    miter -equiv -flatten gold gate miter; hierarchy -top miter; memory; clk2fflogic; \
    setundef -undriven -zero; setundef -init -zero; techmap; opt -fast; aigmap; opt_clean; \
    write_aiger -zinit $work/miter.aig" > /dev/null 2>&1 || {
    echo "$name: FAIL (miter not built; see $work/miter.log)"
    return 1
  }

  local start=$SECONDS
  timeout $((limit + 60)) yosys-abc -c "read_aiger $work/miter.aig; strash; print_stats; dprove -T $limit" \
    > "$work/proof.log" 2>&1 || true
  if grep -q "Networks are equivalent" "$work/proof.log"; then
    verdict=equal
  elif grep -q -i "Networks are NOT EQUIVALENT" "$work/proof.log"; then
    verdict=differ
  else
    verdict=undecided
  fi
  if [ "$verdict" = "$expect" ]; then
    echo "$name: pass ($verdict, expected $expect, $((SECONDS - start)) s)"
  else
    echo "$name: FAIL ($verdict, expected $expect, $((SECONDS - start)) s; see $work/proof.log)"
    return 1
  fi
}

mkdir -p "$build"
for patch in "$@"; do
  prove "$patch" > "$build/$(basename "$patch" .patch).result" 2>&1 &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
done
wait || true

passed=0
failed=0
for patch in "$@"; do
  result=$build/$(basename "$patch" .patch).result
  cat "$result"
  if grep -q ": pass" "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
