source flow/me_engine/setup.tcl

read_db $build/floorplan.odb
read_modes me_engine func
set_wire_estimates

# PLANNED CLOCK ARRIVALS
# Clocks stay ideal until the tree is built. The tree will clock the window SRAMs about 0.4 ns ahead
# of the registers, so their clock pins carry that lead here and the read capture is judged as it
# will be.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_256x64*"] \
                         -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_latency -0.4 $sram_clock_pins

# GLOBAL PLACEMENT
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
buffer_ports -inputs -outputs
global_placement -timing_driven -density 0.70

# SCAN CHAINS
# Stitched by location once the cells have places. Repair then buffers the chain wires and scan_en.
set block [ord::get_db_block]
set chain_lengths [stitch_scan_chains $block \
    [lmap chain $scan_chains { format {scan_in[%d]} $chain }] \
    [lmap chain $scan_chains { format {scan_out[%d]} $chain }] $scan_exclude]
puts "scan chains: $chain_lengths"

# REPAIR
estimate_parasitics -placement
# The SRAMs' inputs take at most 0.6 ns of slew at slow, and extraction reads a little slower
# than the estimates, so repair keeps a fifth in hand.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement

# SPARE CELLS
# Added once the chains are stitched and the cells repaired and legal, so that none is swapped,
# stitched or repaired. Added ahead of repair, they changed the repairs and the tree that followed
# and cost the engine's BIST compare path 0.3 ns. The record is what the final stage holds them to.
puts "spare cells: [insert_spares $block $spare_regions]"
write_spare_record $block $build/spares.tsv
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage_timing $build place $timing_groups
report_design_area

save_stage $build place
