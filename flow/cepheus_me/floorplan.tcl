source flow/cepheus_me/setup.tcl

read_verilog $build/synth.v
link_design $design
read_modes cepheus_me func
set_wire_estimates
set block [ord::get_db_block]

# OUTLINE
# The engines stand in a row along the north edge, with channels between them, over a band that holds
# the top's logic and SRAMs. The engines and channels set the die width, and the band's height is
# what the outline's aspect ratio leaves below the engines.
# u_engine0 takes the west stripe, so the engines stand in the order of their names.
set engine_names [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "me_engine"} continue
    $inst getName
}]]
set engines [lmap name $engine_names { $block findInst $name }]
if {[llength $engines] != 4} {
    error "[llength $engines] engines found"
}
lassign [macro_size [lindex $engines 0]] engine_width engine_height

set channel      20.0
set edge         20.0
set halo         10.0
set aspect       2.25
set site_width   0.48
set row_height   3.78

set sram_master RM_IHPSG13_1P_256x32*
set prevfield0 [find_macro $block $sram_master *u_prevfield0_ram*]
set prevfield1 [find_macro $block $sram_master *u_prevfield1_ram*]
set above      [find_macro $block $sram_master *u_above_ram*]
set reorder    [find_macro $block $sram_master *u_reorder_ram*]
lassign [macro_size $prevfield0] sram_width sram_height

set die_width    [expr {4 * $engine_width + 3 * $channel + 2 * $edge}]
set band_width   [expr {$die_width - 2 * $edge}]
set cell_area    [scan_cell_area $block]
set sram_area    [expr {4 * ($sram_width + 2 * $halo) * ($sram_height + $halo)}]
set die_height   [expr {$die_width / $aspect}]
set core_height  [snap [expr {$die_height - 2 * $edge}] $row_height]
set die_height   [expr {$core_height + 2 * $edge}]
set band_height  [expr {$core_height - $engine_height - $halo}]
if {$band_height < $sram_height + $halo + 20 * $row_height} {
    error "a band of [format %.1f $band_height] um leaves too few rows above the SRAMs"
}
set band_density [expr {$cell_area / ($band_height * $band_width - $sram_area)}]
puts "die [format %.2f $die_width] x [format %.2f $die_height] um, band [format %.1f $band_height] um, cells [format %.0f $cell_area] um2 at [format %.3f $band_density] of the band's free area"

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$edge + $core_height}]]
make_kit_tracks

# The rows snap the core inward, so positions count from the core as made.
set dbu        [$block getDbUnitsPerMicron]
set core_box   [$block getCoreArea]
set core_left  [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_low   [expr {[$core_box yMin] / double($dbu)}]
set core_top   [expr {[$core_box yMax] / double($dbu)}]
set channel    [expr {($core_right - $core_left - 4 * $engine_width) / 3}]

# ENGINES
# Flush with the core's north edge, pins facing south into the band.
set engine_bottom [expr {$core_top - $engine_height}]
foreach engine $engines index {0 1 2 3} {
    place_macro -macro_name [$engine getName] -orientation R0 \
        -location [list [expr {$core_left + $index * ($engine_width + $channel)}] $engine_bottom]
}

# TOP SRAMS
# Against the south edge in two pairs, flipped so that their pins face north into the band. The
# east pair stands a site in from the edge, so that snapping its pins to the tracks keeps it inside. The
# previous-field rows sit at the west end beside the temporal vector pins, the reorder buffer and
# the above row at the east end beside the refined vector pins.
set west_outer $core_left
set west_inner [expr {$core_left + $sram_width + $halo}]
set east_inner [expr {$core_right - 2 * $sram_width - $halo - $site_width}]
set east_outer [expr {$core_right - $sram_width - $site_width}]
foreach {sram x} [list $prevfield0 $west_outer $prevfield1 $west_inner $reorder $east_inner $above $east_outer] {
    place_macro -macro_name [$sram getName] -orientation MX -location [list $x $core_low]
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# From the pin order file, spread evenly over the south edge between the SRAM pairs.
set pin_groups [read_pin_order flow/cepheus_me/pins.cfg]
set pin_left   [expr {$west_inner + $sram_width + 2 * $halo}]
set pin_right  [expr {$east_inner - 2 * $halo}]
set pin_pitch  [place_pin_groups $pin_groups $pin_left $pin_right]
puts "[llength [concat {*}$pin_groups]] pins at a pitch of $pin_pitch um from $pin_left to $pin_right um"

# SCAN FLOPS AND CLOCK GATES
puts "scan flops swapped: [swap_scan_flops $block scan_en $scan_exclude]"
puts "leaf gate test enables joined: [join_gate_test_enables $block sg13g2_slgcp_1 scan_en $scan_exclude]"
if {[count_plain_flops $block $scan_exclude]} {
    error "[count_plain_flops $block $scan_exclude] flops have no scan twin"
}

source flow/cepheus_me/pdn.tcl
puts "SRAM edge blockages: [block_macro_edges $block RM_IHPSG13_1P_256x32* Metal1 0.5]"

save_stage $build floorplan
