source flow/me_engine/setup.tcl

read_db $build/place.odb
read_sdc constraints/me_engine/flow.sdc
set_wire_estimates
set block [ord::get_db_block]

# WINDOW SRAM CLOCKS
# The macro's clock-to-output is 5.04 to 5.46 ns at slow, so its clock is tapped about 0.4 ns ahead
# of the register tree, on the first net up from the nearest leaf that leads by that much. That costs only address and data setup,
# which have several nanoseconds to spare.
set sram_clocks [detach_macro_clocks $block RM_IHPSG13_1P_256x64* {A_CLK A_BIST_CLK}]

# TREE
# The kit's fanout limit of 8 binds the tree too, so a leaf cluster drives eight sinks at most. The
# tree is planned at about 1.0 ns from the clk pin to the registers.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_options {}
if {[info exists ::env(TREE_HOOK)]} { source $::env(TREE_HOOK) }
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "window SRAM clock leads: [attach_macro_clocks $block $sram_clocks 0.4 sg13g2_buf_8]"

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc constraints/me_engine/flow.sdc
estimate_parasitics -placement

# REPAIR
# Hold into the SRAMs needs a margin of 0.1 ns.
repair_timing -hold -hold_margin 0.1
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build/clock_skew.rpt
report_stage_timing $build clock $timing_groups

save_stage $build clock
