source flow/me_engine/setup.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_modes me_engine $layout_modes
propagate_clocks

# PARASITICS
write_corner_parasitics $build
read_scene_parasitics $build/final

# REPORTS
report_stage_timing $build final $timing_groups
report_clock_skew > $build/final_skew.rpt
report_design_area
report_flow_checks $build

# SPARE CELLS
puts "spare cells: [check_spares [ord::get_db_block] $spare_regions $build/spares.tsv $build/final_spares.rpt]"

# HAND-OFF
save_stage $build final
write_verilog $build/final.v
write_sdc $build/final.sdc
