#!/usr/bin/env bash
# usage: tools/equiv.sh LEVEL STAGE [INSTANCE=CELL]
# Proves the netlist of a stage's database equal to the RTL. Exit 0 only on a proof.
# INSTANCE=CELL swaps the cell of one instance in the netlist first, to see the proof fail.
set -euo pipefail

level=$1
stage=$2
fault=${3:-}
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The top's RTL reads past the end of three arrays: the upsampler's coarse store, whose indexes are
# clamped as they are loaded, and above_written and written, whose indexes pass 239 when
# stripe_blocks is set outside 1 to 60. The RTL gives x there and the checker does not prove the
# clamps, so the top takes golden_x: dont_care. Its search also needs the synthesis stages as hints
# to finish. The engine proves faster without them.
case $level in
  me_engine)
    srams=(RM_IHPSG13_1P_256x64_c2_bm_bist)
    boxes=()
    clocks="[clk]"
    hints=0
    constants="{scan_en: 0}"
    extra="golden_x: free"
    ;;
  cepheus_me)
    srams=(RM_IHPSG13_1P_256x32_c2_bm_bist)
    boxes=(--blackbox me_engine)
    clocks="[clk, tck]"
    hints=1
    constants="{scan_en: 0, test_mode: 0}"
    extra=$'golden_x: dont_care\ncontrol_rule: off\nreset: {rst_n: 0, trst_n: 0}\nreset_cycles: 4\nunset_registers: chosen_after_reset'
    ;;
  *) echo "equiv: unknown level $level" >&2; exit 2 ;;
esac
libs=(--lib "$cell_lib")
lib_list="'$cell_lib'"
for sram in "${srams[@]}"; do
  libs+=(--lib "$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib")
  lib_list="$lib_list, '$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib'"
done

# The checker refuses paths through a link and inputs in its working folder.
build=$(realpath "${BUILD_DIR:-build}")
work=$build/$level/equiv${fault:+_fault}
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# RTL_DIR names a patched copy of the RTL.
rtl_dir=$(realpath "${RTL_DIR:-$root/rtl}")
rtl=$(ls "$rtl_dir"/*_pkg.sv; ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')
# The chains are stitched in the layout while the RTL ties the scan outputs low, so scan_out is
# compared at neither side. The chain order is checked by the scan shift simulation.
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/findings.txt" $rtl > "$work/ref.log" 2>&1

# HINTS
if [ $hints = 1 ]; then
  if [ ! -f "$build/$level/hints/hints.lec" ]; then
    echo "equiv: no hints from synthesis in $build/$level/hints" >&2
    exit 2
  fi
  cp -r "$build/$level/hints" "$work/in/hints"
  extra=$'hints: [\'in/hints\']\n'"$extra"
fi

# CANDIDATE
cat > "$work/write_netlist.tcl" <<TCL
read_db $build/$level/$stage.odb
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$port getName]]} { odb::dbBTerm_destroy \$port }
}
write_verilog $work/in/net.v
TCL
laypnr -exit -no_init "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1

# FAULT
if [ -n "$fault" ]; then
  instance=${fault%%=*}
  cell=${fault#*=}
  count=$(grep -cE "^ *sg13g2_[a-z0-9_]+ $instance \(" "$work/in/net.v" || true)
  if [ "$count" != 1 ]; then
    echo "equiv: instance $instance found $count times in the netlist" >&2
    exit 2
  fi
  sed -i -E "s/^( *)sg13g2_[a-z0-9_]+ $instance \(/\1$cell $instance (/" "$work/in/net.v"
  echo "fault: $(grep -E "^ *$cell $instance \(" "$work/in/net.v")"
fi

# JOB
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
coarse_cells: true
clock: $clocks
constants: $constants
clock_gates: as_enables
report_json: report.json
log_file: eqcheck.log
budget_wall_s: ${EQUIV_BUDGET_S:-600}
threads: ${NUM_THREADS:-4}
$extra
YAML

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -eq 0 ]; then
  echo "EQUIV PASS $level $stage"
else
  echo "EQUIV FAIL $level $stage (exit $status)"
fi
exit $status
