#!/bin/bash
# swap_netlist_gate.sh IN.v OUT.v [FROM TO]: a copy of a netlist with its first FROM cell made a TO cell
set -euo pipefail
in=$1
out=$2
from=${3:-AND2x2_ASAP7_75t_R}
to=${4:-OR2x2_ASAP7_75t_R}

awk -v from="$from" -v to="$to" '
  !done && $1 == from { sub(from, to); done = 1; print "swapped " $2 > "/dev/stderr" }
  { print }
  END { if (!done) { print "no " from " cell in the netlist" > "/dev/stderr"; exit 1 } }
' "$in" > "$out"
