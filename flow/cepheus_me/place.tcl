source flow/cepheus_me/setup.tcl

read_db $build/floorplan.odb
read_modes cepheus_me func
set_wire_estimates

# PLANNED CLOCK ARRIVALS
# Clocks stay ideal until the tree is built. The engines' routed trees take about 1.6 ns from the
# clk pin to the registers at slow, and the top's registers will be balanced to them, so the engines'
# clk pins are reached 1.6 ns ahead of the top's registers. The SRAM clocks are tapped 0.4 ns ahead
# of the registers.
set engine_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == me_engine"] -filter "name == clk"]
set sram_clock_pins   [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_256x32*"] \
                           -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_latency -1.6 $engine_clock_pins
set_clock_latency -0.4 $sram_clock_pins

# BIST CAPTURE REGISTERS
# One BIST controller serves all four SRAMs, 2.8 mm apart, and captures their read data in the cycle
# after the read, with 5.2 ns of clock-to-output gone. Each capture register is kept in the band just
# north of its own SRAM.
set block [ord::get_db_block]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_1P_256x32*"] {
    set macro [$block findInst [get_full_name $sram]]
    set registers [macro_read_registers $block $sram {u_mbist.read_word*/D}]
    set name compare_[string map {. _} [get_full_name $sram]]
    puts "$name: [fence_capture_registers $block $macro $registers 40.0 $name] registers"
}

# GLOBAL PLACEMENT
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
buffer_ports -inputs -outputs
global_placement -timing_driven -density 0.60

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
