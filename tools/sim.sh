#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tools/sim.sh FILELIST TOP SEED LOG [DEFINE...]" >&2
  exit 2
fi
filelist=$1
top=$2
seed=$3
log=$4
shift 4

if ! command -v poppy > /dev/null; then
  echo "sim.sh: the simulator (poppy) is not on PATH" >&2
  exit 127
fi

defines=()
for name in "$@"; do
  defines+=("+define+$name")
done

# The kit's cell models run without their specify blocks, in four states.
exec poppy sim -nospecify "${defines[@]}" -f "$filelist" --top "$top" --seed "$seed" > "$log" 2>&1
