source flow/me_engine/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_modes me_engine $layout_modes
propagate_clocks
set block [ord::get_db_block]

# EXTRACTED LOADS
# The route stage repairs slew and load on global-route estimates. A net that the router leads round
# the crowd in an SRAM channel comes out longer than its estimate: one window SRAM output drove
# 67.5 fF at slow against its 64 fF limit. Slew and load are repaired once more on the extracted
# wires of each corner.
file mkdir $build/eco
write_corner_parasitics $build/eco
read_scene_parasitics $build/eco/final
report_stage_timing $build eco_before $timing_groups

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
set hold_slack [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { worst_slack -min -scene $scene }]]
if {$hold_slack < 0} { repair_timing -hold -hold_margin 0 }

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "cells added or resized: [llength $changed]"

# The other cells are held while the new ones are legalized.
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ECO ROUTE
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
        lappend nets $net
    }
}
puts "nets routed again: [llength $nets]"
global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
repair_antennas
check_placement -verbose
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/eco_antennas.rpt
puts "router violations left: [reroute_violations $block $build/eco_drc.rpt {Metal1 Metal5} 2]"

# REPORTS
report_route_summary $build eco
save_stage $build eco
