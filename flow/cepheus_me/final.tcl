source flow/cepheus_me/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_modes cepheus_me $layout_modes
propagate_clocks

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# REPORTS
report_stage_timing $build final $timing_groups
report_clock_skew > $build/final_skew.rpt
report_design_area
report_flow_checks $build

# HAND-OFF
save_stage $build final
write_verilog $build/final.v
write_sdc $build/final.sdc
