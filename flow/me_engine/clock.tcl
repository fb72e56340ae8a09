source flow/me_engine/setup.tcl

read_db $build/place.odb
read_modes me_engine func
set_wire_estimates
set block [ord::get_db_block]

# WINDOW SRAM CLOCKS
# The macro's clock-to-output is 5.04 to 5.46 ns at slow, so each macro's clock buffer is joined to
# the tree about 0.4 ns ahead of the registers. That costs only address and data setup, which have
# several nanoseconds to spare.
set sram_clocks [detach_macro_clocks $block RM_IHPSG13_1P_256x64* {A_CLK A_BIST_CLK}]

# TREE
# The kit's fanout limit of 8 binds the tree too, so a leaf cluster drives eight sinks at most. With
# 5,000 sinks that takes five levels or more of 0.15 ns buffers at slow behind the root gate.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_options {}
if {[info exists ::env(TREE_HOOK)]} { source $::env(TREE_HOOK) }
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$tree_options
propagate_clocks
estimate_parasitics -placement
puts "window SRAM clock leads: [attach_macro_clocks $block $sram_clocks 0.4 sg13g2_buf_8]"
puts "ungated branch buffers and gap: [balance_ungated_branch $block u_root_gate.u_cell sg13g2_buf_8 0.1]"

# PORT BUDGETS AND TEST MODES BEHIND THE TREE
set ::clock_tree_built 1
read_modes me_engine $layout_modes
propagate_clocks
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
