#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl_dir=${FIELD_OPEN_RTL_DIR:-$root/rtl}
work=${FIELD_OPEN_WORK:-$root/build/field_open}
runs=${FIELD_OPEN_RUNS:-+case=all}
time_limit=${FIELD_OPEN_TIMEOUT_S:-300}

fail() {
  echo "FIELD OPEN FAIL: $*"
  exit 1
}

cd "$root" || fail "cannot enter $root"

# SOURCES
# The engine's files in their own order, the kit's models of the cells and SRAMs, then the bench.
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work" || fail "cannot make $work"
filelist=$work/files.f
{
  /usr/bin/python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
' designs/me_engine.json "$rtl_dir" || exit 1
  printf '%s\n' "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$root/tb/me_engine_open_tb.sv"
} > "$filelist" || fail "cannot read the engine's file list"
while read -r file; do
  [ -f "$file" ] || fail "source $file is missing"
done < "$filelist"

# RUNS
# A run passes only with exit 0, a BENCH PASS line and no BENCH FAIL.
total=0
failed=0
for run in $runs; do
  name=$(echo "$run" | tr -c 'A-Za-z0-9_\n' '_')
  log=$work/$name.log
  total=$((total + 1))
  timeout "$time_limit" "$root/tools/bench_sim.sh" "$filelist" me_engine_open_tb me_engine 0 "$log" $run
  status=$?
  if [ "$status" = 124 ]; then
    verdict="time-out after $time_limit s"
  elif [ ! -s "$log" ]; then
    verdict="no log (exit $status)"
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict="bench failed: $(grep -m1 '^failed cases' "$log" || echo "see $log")"
  elif [ "$status" != 0 ]; then
    verdict="exit $status: $(grep -m1 -i 'error' "$log" || echo "see $log")"
  elif ! grep -q '^BENCH PASS' "$log"; then
    verdict="no BENCH PASS line"
  else
    grep 'case .*: eng_active' "$log" | sed 's/^cycle [0-9]*  //'
    echo "$run: pass"
    continue
  fi
  failed=$((failed + 1))
  grep 'case .*: eng_active' "$log" | sed 's/^cycle [0-9]*  //'
  echo "$run: FAIL, $verdict"
done
[ "$total" -gt 0 ] || fail "no run was given"
[ "$failed" -eq 0 ] || fail "$failed of $total runs failed (logs in $work)"
echo "FIELD OPEN PASS: $total of $total runs of the engine's field-open bench"
