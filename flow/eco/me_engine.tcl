source flow/me_engine/setup.tcl
source flow/eco/spare_eco.tcl

# The base is the level's own final database unless BASE_DB names another.
read_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "$build/final.odb"}]
set block [ord::get_db_block]
set name  [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "spare_eco"}]
set cells [base_layers $block]

# GLOBAL ROUTE
# The edit's nets are routed on Metal1 to Metal3 only, so that Via3 and every layer above stay as
# they are: the global route keeps their guides below Metal4, with the route stage's adjustments.
set route_layers Metal2-Metal5
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5

# EDIT
set nets [apply_spare_edit $block $::env(EDIT) [expr {[info exists ::env(ECO_KEEP_GAINED)] && $::env(ECO_KEEP_GAINED)}] $build/${name}_edit.def 1]
puts "nets routed again: [join [lmap net $nets { $net getName }] {, }]"
set out [open $build/${name}_nets.txt w]
foreach net $nets { puts $out [$net getName] }
close $out

# DETAILED ROUTE
# The detailed router may leave the guides' layers, so the held layers' free space around the edit is
# obstructed while it runs, a clearance off every shape there. Its layer range stays the route stage's,
# since a lower top layer would take up every net wired above it.
set before [llength [$block getObstructions]]
set held [hold_layers $block $build $name $nets $build/${name}_edit.def {Via3 0.5 Metal4 0.65 Via4 0.5 Metal5 0.65} 40]
detailed_route -output_drc $build/${name}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
puts "router violations left: [reroute_violations $block $build/${name}_drc.rpt {Metal1 Metal5} 2]"
release_layers $block $held $before
check_antennas -report_file $build/${name}_antennas.rpt

# CHECKS
check_placement -verbose
puts "placement check passed"
puts "cells unchanged: [check_base_layers $block $cells]"
report_route_summary $build $name

save_stage $build $name
write_verilog $build/$name.v
