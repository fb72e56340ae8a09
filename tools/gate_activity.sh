#!/usr/bin/env bash
set -uo pipefail

# SEGMENT narrows the idle run's window to one of its parts: blank (from the last vector before
# field 1 to field 1's first beat), bypass (from there to the open of field 2) or open (from that
# open to field 2's first beat). Without it the idle window spans all three.
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tools/gate_activity.sh TEST OUT_DIR [SEGMENT]" >&2
  exit 2
fi
test_name=$1
out=$2
segment=${3:-whole}
build=${BUILD_DIR:-build}
# RTL_DIR and BENCH_FILE name a patched copy of the design and its testbench.
rtl_dir=${RTL_DIR:-rtl}
bench=${BENCH_FILE:-tb/cepheus_me_tb.sv}
threads=${NUM_THREADS:-3}
time_limit=${ACTIVITY_TIMEOUT_S:-5400}

fail() {
  echo "ACTIVITY FAIL $test_name: $*"
  exit 1
}

command -v poppy > /dev/null || fail "the simulator (poppy) is not on PATH"
mkdir -p "$out" || fail "cannot make $out"

# KIT MODELS AND SOURCES
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_files=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
netlists=("$build/me_engine/final.v" "$build/cepheus_me/final.v")
for file in "${kit_files[@]}" "${netlists[@]}" "$bench" scripts/power/activity_window.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

rtl_files=()
for file in "$rtl_dir"/*.sv; do
  if grep -qE '^\s*package\s' "$file"; then rtl_files=("$file" "${rtl_files[@]}"); else rtl_files+=("$file"); fi
done
printf '%s\n' "${rtl_files[@]}" "${kit_files[@]}" "$bench" scripts/power/activity_window.sv > "$out/rtl.f"
printf '%s\n' "${kit_files[@]}" "${netlists[@]}" "$bench" scripts/power/activity_window.sv > "$out/gate.f"

tops=(--top cepheus_me_tb --top activity_window)

# WINDOW FROM THE RTL
# The routed netlist is equal to the RTL cycle for cycle, so the RTL run gives the times of the
# window's bounds, and the gate run is checked against them.
poppy sim -nospecify +define+FUNCTIONAL -f "$out/rtl.f" "${tops[@]}" --seed 1 --threads 1 \
  "+test=$test_name" > "$out/rtl.log" 2>&1 || fail "the RTL run failed (log $out/rtl.log)"
grep -q '^BENCH PASS' "$out/rtl.log" || fail "the RTL run did not pass (log $out/rtl.log)"

# Times are printed in ns with one decimal and the simulator counts in ps.
window=$(awk -v test="$test_name" -v segment="$segment" '
  $1 == "WINDOW" && $2 == "field"  { field[$3] = $4 }
  $1 == "WINDOW" && $2 == "open"   { open[$3] = $4 }
  $1 == "WINDOW" && $2 == "vector" { vector[$3] = $4; last = $3 }
  END {
    if (test != "idle" && segment == "whole") { from = vector[1]; to = vector[last] }
    else if (test == "idle") {
      if (!(1 in field) || !(2 in field) || !(2 in open)) exit 1
      for (n = 1; n <= last; n++) if (vector[n] < field[1]) blank = vector[n]
      if (segment == "whole")       { from = blank;    to = field[2] }
      else if (segment == "blank")  { from = blank;    to = field[1] }
      else if (segment == "bypass") { from = field[1]; to = open[2] }
      else if (segment == "open")   { from = open[2];  to = field[2] }
    }
    if (from == "" || to == "" || to <= from) exit 1
    printf "%d %d\n", from * 1000, to * 1000
  }' "$out/rtl.log") || fail "no $segment window found in the RTL run"
read -r from_ps to_ps <<< "$window"
echo "$test_name $segment window $from_ps to $to_ps ps" > "$out/window.txt"

# GATE RUN
# The run ends at the window's end, so the simulator's time-out exit is expected there.
saif=$out/$test_name.saif
rm -f "$saif"
start=$(date +%s)
timeout "$time_limit" poppy sim -nospecify +define+FUNCTIONAL -f "$out/gate.f" "${tops[@]}" --seed 1 \
  --threads "$threads" --activity "$saif" --activity-scope cepheus_me_tb.dut \
  --activity-from "$from_ps" -timeout "$to_ps" "+test=$test_name" > "$out/gate.log" 2>&1
status=$?
echo "gate run exit $status after $(( $(date +%s) - start )) s" >> "$out/window.txt"
[ $status -ne 124 ] || fail "time-out after $time_limit s (log $out/gate.log)"
[ $status -le 1 ] || fail "the gate run crashed with exit $status (log $out/gate.log)"
if grep -qE 'BENCH FAIL|^Error|error:' "$out/gate.log"; then
  fail "the gate run reported an error (log $out/gate.log)"
fi
[ -s "$saif" ] || fail "the gate run wrote no activity"
# The simulator stops at the last event before the time-out, which lies within a clk period of it.
duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$saif" | head -1)
[ -n "$duration" ] || fail "the activity has no duration"
short=$(( to_ps - from_ps - duration ))
[ $short -ge 0 ] && [ $short -lt 6450 ] || fail "the activity spans $duration ps of a $(( to_ps - from_ps )) ps window"

# Every window event of the RTL run must come at the same time in the gate run.
grep '^WINDOW' "$out/rtl.log" | awk -v to="$to_ps" '$4 * 1000 < to' > "$out/rtl_events.txt"
grep '^WINDOW' "$out/gate.log" | awk -v to="$to_ps" '$4 * 1000 < to' > "$out/gate_events.txt"
cmp -s "$out/rtl_events.txt" "$out/gate_events.txt" || fail "the gate run's transfers differ from the RTL's"

echo "ACTIVITY PASS $test_name: $(wc -l < "$out/gate_events.txt") transfers matched, $(cat "$out/window.txt" | tr '\n' ' ')"
