#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 txcal_chan|txcal CHAINS NETLIST_OR_ODB..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
chains=$(realpath "$2")
shift 2
work=${SCAN_DIR:-$root/build/scan_shift/$level}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rm -rf "$work/cells"
mkdir -p "$work/cells"
work=$(realpath "$work")

case $level in
  txcal_chan) defines=() ;;
  txcal) defines=(+define+SCAN_TOP) ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac
[ -s "$chains" ] || { echo "FAIL: no chain list $chains"; exit 1; }

# NETLISTS
# A layout database (results/asap7/LEVEL/base/NAME.odb) is written out as Verilog first.
netlists=()
for input in "$@"; do
  input=$(realpath "$input")
  [ -s "$input" ] || { echo "FAIL: no netlist $input"; exit 1; }
  if [[ $input == *.odb ]]; then
    netlist=$work/$(basename "$(dirname "$(dirname "$input")")")_$(basename "$input" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$work/write_netlist.tcl"
    ${LAYOUT_TOOL:-/usr/local/bin/laypnr} -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -5 "$work/write_netlist.log"; echo "FAIL: cannot write a netlist from $input"; exit 1; }
    netlists+=("$netlist")
  else
    netlists+=("$input")
  fi
done

# CELL MODELS
# The kit models the RVT cells only, and the platform's empty.v stands in for the physical cells.
# The other thresholds are run-time copies under their own names. Flop outputs get 0.1 ns, so
# that a flop behind a clock gate or a clock buffer still takes the old value of its scan input
# in this run without cell delays.
for vt in L R SL; do
  for model in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.1) (\2, /' \
        "$model" > "$work/cells/$(basename "$model" .v)_$vt.v"
  done
done

{
  ls "$work"/cells/*.v
  printf '%s\n' "$root"/tb/macros/*.sv "${netlists[@]}" "$root/tb/scan_shift_tb.sv"
} > "$work/files.f"

# CHAIN LENGTHS
plusargs=$(awk '{ count[$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' "$chains")

status=0
poppy sim -f "$work/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 4 \
  --seed 1 "${defines[@]}" $plusargs +seed=1 > "$work/scan_shift.log" 2>&1 || status=$?
grep -E '^(chain|SCAN SHIFT)' "$work/scan_shift.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"; then
  echo "scan shift failed; see $work/scan_shift.log"
  exit 1
fi
