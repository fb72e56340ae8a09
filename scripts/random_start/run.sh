#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl_dir=${RANDOM_START_RTL_DIR:-$root/rtl}
work=${RANDOM_START_WORK:-$root/build/random_start}
seeds=${RANDOM_START_SEEDS:-1 2 3 4 5 6 7 8}
runs=${RANDOM_START_RUNS:-+test=resets}
jobs=${NUM_THREADS:-4}
time_limit=${RANDOM_START_TIMEOUT_S:-300}
design=${RANDOM_START_DESIGN:-designs/cepheus_me.json}

fail() {
  echo "RANDOM START FAIL: $*"
  exit 1
}

cd "$root" || fail "cannot enter $root"

# SOURCES
# The design's files in its own order, the kit's models of the cells and SRAMs, then the bench.
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_files=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
design_files() {
  /usr/bin/python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
names = design["bench"]["files"] if sys.argv[2] == "bench" else design["files"]
for name in names:
    print(os.path.join(sys.argv[3], os.path.basename(name)) if sys.argv[2] == "rtl" else name)
' "$root/$design" "$@"
}

mkdir -p "$work" || fail "cannot make $work"
filelist=$work/files.f
{
  design_files rtl "$rtl_dir" || exit 1
  printf '%s\n' "${kit_files[@]}"
  design_files bench || exit 1
} > "$filelist" || fail "cannot read the design's file list"
while read -r file; do
  [ -f "$file" ] || fail "source $file is missing"
done < "$filelist"

# RUNS
# Each run gets its own log. A run passes only with exit 0, a BENCH PASS line and no BENCH FAIL,
# so a failed design assertion fails it even where the bench itself passed.
rm -f "$work"/*.log "$work"/*.status
pids=()
for seed in $seeds; do
  for run in $runs; do
    name=$(echo "${run}_start$seed" | tr -c 'A-Za-z0-9_\n' '_')
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      sleep 1
    done
    (
      timeout "$time_limit" "$root/tools/bench_sim.sh" "$filelist" cepheus_me_tb cepheus_me "$seed" \
        "$work/$name.log" $run
      echo $? > "$work/$name.status"
    ) &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# VERDICT
total=0
failed=0
for seed in $seeds; do
  for run in $runs; do
    name=$(echo "${run}_start$seed" | tr -c 'A-Za-z0-9_\n' '_')
    log=$work/$name.log
    total=$((total + 1))
    status=$(cat "$work/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = 124 ]; then
      verdict="time-out after $time_limit s"
    elif [ ! -s "$log" ]; then
      verdict="no log (exit $status)"
    elif grep -q '^BENCH FAIL' "$log"; then
      verdict="bench failed: $(grep -m1 -B1 '^BENCH FAIL' "$log" | head -1 | sed 's/^ *//')"
    elif [ "$status" != 0 ]; then
      verdict="exit $status: $(grep -m1 -i 'error' "$log" || echo "see $log")"
    elif ! grep -q '^BENCH PASS' "$log"; then
      verdict="no BENCH PASS line"
    else
      echo "start seed $seed, $run: pass"
      continue
    fi
    failed=$((failed + 1))
    echo "start seed $seed, $run: FAIL, $verdict"
  done
done
[ "$total" -gt 0 ] || fail "no run was given"
[ "$failed" -eq 0 ] || fail "$failed of $total runs failed (logs in $work)"
echo "RANDOM START PASS: $total of $total runs from random start states"
