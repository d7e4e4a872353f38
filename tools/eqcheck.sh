#!/usr/bin/env bash
set -euo pipefail

usage="usage: tools/eqcheck.sh txcal_chan|txcal NETLIST"
level=${1:?$usage}
netlist=${2:?$usage}
[ -f "$netlist" ] || { echo "eqcheck: no netlist $netlist" >&2; exit 2; }
netlist=$(readlink -f "$netlist")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# eqcheck refuses paths through symbolic links, and build is one
build=$(readlink -f "${BUILD:-build}")
work=$build/$level/eqcheck
budget_s=${EQCHECK_BUDGET_S:-540}

make_value() {
  make -s --no-print-directory --eval 'print-%: ; @echo $($*)' "print-$1"
}

case $level in
  txcal_chan)
    files=$(make_value CHAN_FILES)
    libs=$(make_value SYNTH_LIBS_SS)
    clocks="'clk'"
    ;;
  txcal)
    # The partition enters as the cell of its own timing view, as in synthesis, so that the
    # synthesis stages read it as well. It has no function and is compared at its pins.
    files=$(make_value TOP_FILES)
    partition_lib=$build/txcal_chan/abstract/txcal_chan_slow.lib
    [ -f "$partition_lib" ] || { echo "eqcheck: no partition timing view $partition_lib" >&2; exit 2; }
    libs="$(make_value SYNTH_LIBS_SS) $(make_value SRAM_LIBS) $partition_lib"
    clocks="'clk', 'obs_clk', 'pclk'"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The RTL ties scan_out low, while the layout drives it from the chains, so the port is compared
# on neither side. Scan enable and test mode are held low in the job.
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_args[@]}" --ignore-assertions --remove-port scan_out \
  --threads 4 -o "$work/in/ref.v" --findings "$work/in/findings.txt" $files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "eqcheck: the reference of $level could not be written"; exit 4; }

# NETLIST COPY WITHOUT SCAN_OUT
# Tap and fill cells stay in the copy. eqcheck drops cells that the libraries lack when none of
# their pins is connected, and refuses any other unknown cell.
strip_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, close, body = text.partition(");")
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, declarations = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
                             body, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit(f"{sys.argv[1]}: no output port scan_out in the first module")
open(sys.argv[2], "w").write(header + close + body)
EOF
}

# The routed partition copies clock gates, one copy for each tile of a gate's registers, which a
# proof against the RTL did not pair within its budget. Its netlist is therefore proved in two
# steps: the synthesized netlist against the RTL, then the routed netlist against the synthesized
# one, register by register, with the copies of a gate taken to power up as the gate does.
synthesized=$(readlink -f "$build/$level/synth/synth.v")
two_steps=0
if [ "$level" = txcal_chan ] && [ "$netlist" != "$synthesized" ]; then
  [ -f "$synthesized" ] || { echo "eqcheck: no synthesized netlist $synthesized" >&2; exit 2; }
  two_steps=1
  mkdir -p "$work/routed/in"
  strip_scan_out "$synthesized" "$work/in/net.v"
  cp "$work/in/net.v" "$work/routed/in/synthesized.v"
  strip_scan_out "$netlist" "$work/routed/in/routed.v"
else
  strip_scan_out "$netlist" "$work/in/net.v"
fi

# SYNTHESIS STAGES AS HINTS
# Hints are only a guide, so stages of another run cost time but never pass a wrong netlist.
hints=
stages=$build/$level/synth/stages
if [ -f "$stages/hints.lec" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  echo "eqcheck: no synthesis stages in $stages, the proof runs without hints"
fi

# JOBS
# Several clocks need control_rule off, so glitches on clocks and resets and the clock domain
# crossings are not checked here. In the second step of the partition the rule is off too: the
# layout rebuilds the enable logic of the gate copies, which gives control registers readers that
# the synthesized netlist lacks. A gate's latch holds its enable while the clock is high, so a
# pulse on an enable does not reach a clock.
control_rule=
[ "$level" = txcal ] && control_rule="control_rule: off"
liberty=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
$control_rule
constants: {scan_en: 0, test_mode: 0}
$hints
threads: 4
budget_wall_s: $budget_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

if [ $two_steps -eq 1 ]; then
  cat > "$work/routed/job.yaml" <<EOF
input_paths:
  - ['in/synthesized.v']
  - ['in/routed.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
registers: paired
cloned_gates: allow
control_rule: off
clock: [$clocks]
constants: {scan_en: 0, test_mode: 0}
threads: 4
budget_wall_s: $budget_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
fi

# PROOF
# prove FOLDER WHAT: one job, passed only on exit 0 with an equivalent verdict
prove() {
  local status=0
  local start=$SECONDS
  ( cd "$1" && timeout $((budget_s + 60)) eqcheck --config job.yaml ) > "$1/eqcheck.out" 2>&1 || status=$?
  grep -h "Verdict:" "$1/eqcheck.out" || true
  if [ $status -eq 124 ]; then
    echo "eqcheck: $2 timed out after $((SECONDS - start)) s"
  elif [ $status -eq 0 ] && grep -q '"verdict": *"EQUIVALENT"' "$1/report.json"; then
    echo "eqcheck: $2 proved in $((SECONDS - start)) s"
    return 0
  fi
  echo "eqcheck: $2 NOT proved, exit $status; see $1/eqcheck.out"
  return $((status == 0 ? 1 : status))
}

if [ $two_steps -eq 1 ]; then
  prove "$work" "$level synthesized netlist against its RTL" || exit $?
  prove "$work/routed" "$level routed netlist against the synthesized one ($netlist)" || exit $?
else
  prove "$work" "$level netlist against its RTL ($netlist)" || exit $?
fi
echo "eqcheck: $level proved equal to its RTL ($netlist)"
