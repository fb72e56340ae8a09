source flow/cepheus_me/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_modes cepheus_me $layout_modes
propagate_clocks
set block [ord::get_db_block]

# ENGINE PIN GATE AREAS
# The route stage's diode beside an engine input pin can be pushed far off by legalization in the
# crowded band and then joins the pin only over the upper layers. With the pins' gate areas known,
# the antenna repair below finds such nets.
source flow/cepheus_me/diodes.tcl
puts "engine input pins given gate areas: [engine_gate_areas $block me_engine $::env(BUILD_DIR)/me_engine/final.def]"

# EXTRACTED TIMING
# The route stage repairs on global-route estimates, which read the band's port paths about 0.2 ns
# faster than the extraction at maximum RC. A hold buffer that went onto such a path there cost it
# its setup slack. Setup is repaired once more on the extracted wires of each corner.
file mkdir $build/eco
write_corner_parasitics $build/eco
read_scene_parasitics $build/eco/final
report_stage_timing $build eco_before $timing_groups

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Sizing and buffers only, so that every changed net touches a new or resized cell.
remove_fillers
repair_timing -setup -setup_margin 0.05 -sequence {size buffer} -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
# Hold that is met on the extracted wires is left alone: padding it put delay cells onto port
# paths that had met setup.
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
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
repair_antennas
check_placement -verbose
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
check_antennas -report_file $build/eco_antennas.rpt
puts "router violations left: [reroute_violations $block $build/eco_drc.rpt {Metal1 TopMetal1} 2]"

# REPORTS
report_route_summary $build eco
save_stage $build eco
