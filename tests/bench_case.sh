#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: $0 CASE.patch BUILD MESSAGE [RUN ...]" >&2
  exit 2
fi
case_patch=$(realpath "$1")
name=$(basename "$case_patch" .patch)
build=$(realpath -m "$2")
message=$3
shift 3

# copy of the RTL and bench with the case applied
copy="$build/tree"
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$copy/"
cp "$root/tests/bench.sh" "$copy/tests/"
patch -s -p1 -d "$copy" < "$case_patch"

# the bench on the copy must fail, and with the message
if "$copy/tests/bench.sh" "$build/bench" "$@"; then
  echo "FAIL $name: every run passed"
  exit 1
fi
if ! grep -q -F "$message" "$build"/bench/run.*.log; then
  echo "FAIL $name: no run reported \"$message\""
  exit 1
fi
grep -m 1 -H -F "$message" "$build"/bench/run.*.log | sed "s|^$build/bench/run\.||; s|\.log:|: |"
echo "PASS $name: caught by \"$message\""
