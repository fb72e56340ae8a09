source flow/cepheus_me/setup.tcl

read_db $build/place.odb
read_modes cepheus_me func
set_wire_estimates
set block [ord::get_db_block]

# TOP SRAM CLOCKS
# As in the engines, the SRAM clocks are tapped about 0.4 ns ahead of the register tree.
set sram_clocks [detach_macro_clocks $block RM_IHPSG13_1P_256x32* {A_CLK A_BIST_CLK}]

# TREE
# clk enters at the middle of the south edge, passes the clock mux and a root buffer, and runs along
# the band to the engines' clk pins and the top's leaf clusters. The tree balances the top's registers
# against the engines' own insertion delay, which their timing views carry.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_options {}
if {[info exists ::env(TREE_HOOK)]} { source $::env(TREE_HOOK) }
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$tree_options
propagate_clocks
estimate_parasitics -placement
puts "top SRAM clock leads: [attach_macro_clocks $block $sram_clocks 0.4 sg13g2_buf_8]"

# PORT BUDGETS AND TEST MODES BEHIND THE TREE
set ::clock_tree_built 1
read_modes cepheus_me $layout_modes
propagate_clocks
estimate_parasitics -placement

# REPAIR
repair_timing -hold -hold_margin 0.1
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build/clock_skew.rpt
report_stage_timing $build clock $timing_groups

save_stage $build clock
