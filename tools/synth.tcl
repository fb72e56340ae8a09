# Synthesis of one level. The make include passes the settings in the environment.

set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The standard cells come first, because the first library sets the units.
read_liberty $kit_cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MASTERS) {
    read_liberty $kit_srams/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wires come from the library's wire load model, which doubles a large block.
read_lef $kit_cells/lef/sg13g2_tech.lef
read_lef $kit_cells/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MASTERS) {
    read_lef $kit_srams/lef/$macro.lef
}

# Probe, spare-hold and the second-drive reset flop stay out of the netlist. The clock gates are barred
# only for inference beyond the one named below.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1}

# SOURCES
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off
# register check and the equivalence proof pair every register of the RTL with one cell.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LEAF CLOCK GATES
# Leaf gates go on the scan-enabled latch gate. Its test enable is tied off here and joined to
# scan_en by the scan step of the layout flow.
if {$::env(CLOCK_GATING)} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS AND NETLIST
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v

# EQUIVALENCE HINTS
# The hints are the stages together with notes on the registers that were gated or moved, which
# the proof of a clock-gated netlist reads.
write_hints $out_dir/hints
