source flow/me_engine/setup.tcl
source flow/eco/spare_eco.tcl

# The base is the level's own final database unless BASE_DB names another.
read_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "$build/final.odb"}]
set block [ord::get_db_block]
set name  [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "spare_eco"}]
set cells [base_layers $block]

# GLOBAL ROUTE
# The route stage's layers and adjustments, so that the new guides follow the old ones.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# EDIT
set nets [apply_spare_edit $block $::env(EDIT) [expr {[info exists ::env(ECO_KEEP_GAINED)] && $::env(ECO_KEEP_GAINED)}]]
puts "nets routed again: [join [lmap net $nets { $net getName }] {, }]"
set out [open $build/${name}_nets.txt w]
foreach net $nets { puts $out [$net getName] }
close $out

# DETAILED ROUTE
detailed_route -output_drc $build/${name}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
puts "router violations left: [reroute_violations $block $build/${name}_drc.rpt {Metal1 Metal5} 2]"
check_antennas -report_file $build/${name}_antennas.rpt

# CHECKS
check_placement -verbose
puts "placement check passed"
puts "cells unchanged: [check_base_layers $block $cells]"
report_route_summary $build $name

save_stage $build $name
write_verilog $build/$name.v
