#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl_dir=${XCHECK_RTL_DIR:-$root/rtl}
work=${XCHECK_WORK:-$root/build/xcheck}
seed=${XCHECK_SEED:-1}
time_limit=${XCHECK_TIMEOUT_S:-600}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# KIT MODELS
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
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || fail "kit model $file is missing"
done

# DESIGN SOURCES
# Packages are compiled ahead of the modules that import them.
shopt -s nullglob
rtl_files=("$rtl_dir"/*.sv)
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL in $rtl_dir"
grep -qlw "module cepheus_me" "${rtl_files[@]}" || fail "no module cepheus_me in $rtl_dir"
packages=()
modules=()
for file in "${rtl_files[@]}"; do
  if grep -qE '^\s*package\s' "$file"; then
    packages+=("$file")
  else
    modules+=("$file")
  fi
done

mkdir -p "$work" || fail "cannot make $work"
filelist=$work/files.f
log=$work/sim.log
rm -f "$log"
printf '%s\n' "${packages[@]}" "${modules[@]}" "${kit_files[@]}" "$root/scripts/xcheck/xcheck_tb.sv" > "$filelist"

# SIMULATION
timeout "$time_limit" "$root/tools/sim.sh" "$filelist" xcheck_tb "$seed" "$log" FUNCTIONAL
status=$?

# VERDICT
[ $status -ne 124 ] || fail "time-out after $time_limit s (log $log)"
[ -f "$log" ] || fail "the simulator wrote no log (exit $status)"
unknown=$(grep -m1 '^XCHECK UNKNOWN' "$log")
[ -z "$unknown" ] || fail "first unknown output: ${unknown#XCHECK UNKNOWN }"
if [ $status -ne 0 ]; then
  first_error=$(grep -m1 -iE 'error|fatal' "$log")
  if grep -q '^XCHECK CLEAN' "$log"; then
    fail "no output was unknown, but the run ended with exit $status: ${first_error:-see $log}"
  fi
  fail "simulator exit $status: ${first_error:-see $log}"
fi
! grep -q '^XCHECK TIMEOUT' "$log" || fail "the harness watchdog expired (log $log)"
grep -q '^XCHECK CLEAN' "$log" || fail "the harness printed no verdict (log $log)"
echo "XCHECK PASS: $(grep -m1 '^XCHECK CLEAN' "$log" | sed 's/^XCHECK CLEAN //')"
