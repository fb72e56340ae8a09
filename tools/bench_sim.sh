#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: tools/bench_sim.sh FILELIST TOP DUT START_SEED LOG [PLUSARG...]" >&2
  exit 2
fi
filelist=$1
top=$2
dut=$3
start_seed=$4
log=$5
shift 5

if ! command -v poppy > /dev/null; then
  echo "bench_sim.sh: the simulator (poppy) is not on PATH" >&2
  exit 127
fi

# A start seed of 0 runs in four states. Any other starts every register and memory of the DUT
# module at random two-state values drawn from that seed, and leaves the bench as written.
start=()
if [ "$start_seed" != 0 ]; then
  start=(--two-state="random:$start_seed" --two-state-module "$dut")
fi

exec poppy sim -nospecify +define+FUNCTIONAL -f "$filelist" --top "$top" --seed 1 --threads 1 \
  "${start[@]}" "$@" > "$log" 2>&1
