source flow/cepheus_me/setup.tcl

read_db $build/clock.odb
set ::clock_tree_built 1
read_modes cepheus_me $layout_modes
set_wire_estimates
propagate_clocks
set block [ord::get_db_block]

# ENGINE EDGE DIODES
# The engines' abstracts carry no antenna figures, so a net that crosses an engine's edge can break
# the ratio in the GDS while the router's own check passes. A diode goes beside every engine input
# pin and beside every gate that an engine output drives.
puts "engine edge diodes: [place_edge_diodes $block me_engine sg13g2_antennanp]"
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Signals run from Metal2 to TopMetal1. Metal2 is cut back most, because the cells' pins crowd it.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_report_file $build/route_congestion.rpt -allow_congestion

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
# The SRAMs' inputs take at most 0.6 ns of slew at slow, and their outputs drive at most 64 fF.
# Sign-off reads the slow corner's wire capacitance 12% above the extraction, which reads a little
# above the estimates, so repair keeps a fifth of both in hand.
repair_design -slew_margin 20 -cap_margin 20
# Sign-off's slow corner takes the extraction's capacitance 12% higher than the flow's, which costs
# the longest band paths about 0.25 ns, so setup is repaired with that much in hand.
repair_timing -setup -setup_margin 0.25 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas
check_placement -verbose

# FILL
# Plain fill cells only, since the kit's decap cells break the Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -save_guide_updates -verbose 1

# ANTENNAS ON THE ROUTED WIRES
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets"
    if {!$violations} break
    repair_antennas
    check_placement -verbose
    detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
}
check_antennas -report_file $build/route_antennas.rpt

# LAST VIOLATIONS
# A few spacing faults can stay where pins crowd at an SRAM's edge. Their nets are routed again.
puts "router violations left: [reroute_violations [ord::get_db_block] $build/route_drc.rpt {Metal1 TopMetal1} 2]"

# REPORTS
estimate_parasitics -global_routing
report_stage_timing $build route $timing_groups
report_route_summary $build route

save_stage $build route
