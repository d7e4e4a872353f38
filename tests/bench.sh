#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-build/bench}
shift || true
cd "$root"

# design files, bench files and runs from design.json
mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# models that sign-off takes from the kit and the macro configuration
models=(tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv)

mkdir -p "$build"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$build/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Irtl "${design[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -5 "$build/build.log"
  echo "bench build failed; see $build/build.log"
  exit 1
}
built=$(date +%s)
echo "built in $((built - start)) s"

# runs side by side, four at a time
failed=0
pids=()
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  timeout 600 "$build/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 &
  pids+=($!)
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    sleep 0.5
  done
done
cpu_total=0
for i in "${!pids[@]}"; do
  wait "${pids[$i]}" || true
  log="$build/run.${names[$i]}.log"
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1)
  cpu=$(grep -o -E '^- Verilator: cpu [0-9.]+' "$log" | awk '{print $4}' | tail -1)
  cpu=${cpu:-0}
  cpu_total=$(awk -v a="$cpu_total" -v b="$cpu" 'BEGIN { print a + b }')
  printf '%-22s %7.1f s  %s\n' "${names[$i]}" "$cpu" "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^/                       /' || true
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=1
  fi
done
printf 'all runs: %.1f s of processor time, %d s wall\n' "$cpu_total" "$(($(date +%s) - built))"
exit $failed
