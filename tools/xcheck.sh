#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-rtl}
build=${XCHECK_DIR:-build/xcheck}
cd "$root"
mkdir -p "$build"

# design files from design.json, with another RTL folder when one is given
python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]' \
  | sed "s#^rtl/#$rtl/#" > "$build/files.f"
printf '%s\n' tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  tb/xcheck_tb.sv >> "$build/files.f"

status=0
poppy sim -f "$build/files.f" --top xcheck_tb --seed 1 --timescale 1ns/1ps --threads 4 > "$build/xcheck.log" 2>&1 || status=$?
grep -E '^(XCHECK|lane|apb_ready|read of)' "$build/xcheck.log" || true
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$build/xcheck.log"; then
  echo "four-state check failed; see $build/xcheck.log"
  exit 1
fi
