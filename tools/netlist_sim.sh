#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/netlist_sim.sh FILELIST TOP LOG [PLUSARG...]" >&2
  exit 2
fi
filelist=$1
top=$2
log=$3
shift 3

if ! command -v poppy > /dev/null; then
  echo "netlist_sim.sh: the simulator (poppy) is not on PATH" >&2
  exit 127
fi

# Cell models run without their specify blocks, from X, in four states. The simulator keeps every
# bit behind a zero-delay clock tree, which Icarus does not.
exec poppy sim -nospecify --threads "${NUM_THREADS:-1}" -f "$filelist" --top "$top" "$@" > "$log" 2>&1
