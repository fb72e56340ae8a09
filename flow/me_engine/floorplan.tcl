source flow/me_engine/setup.tcl

read_verilog $build/synth.v
link_design $design
read_modes me_engine func
set_wire_estimates
set block [ord::get_db_block]

# WINDOW SRAMS
# Previous-frame pair on the west edge, next-frame pair on the east edge. In each pair the even
# macro lies west of its channel in W orientation and the odd macro east of it in E orientation,
# so both face their pins into the channel.
set sram_master RM_IHPSG13_1P_256x64*
set prev_even [find_macro $block $sram_master *u_prev_even*]
set prev_odd  [find_macro $block $sram_master *u_prev_odd*]
set next_even [find_macro $block $sram_master *u_next_even*]
set next_odd  [find_macro $block $sram_master *u_next_odd*]
lassign [macro_size $prev_even] sram_length sram_depth

# CORE SIZE
# The core was sized for 62% of the cells, scan flops counted, outside the macros and their halos,
# at a height of 1.4 times the width. The top's outline, pins and supply taps are built on the
# engine's outline from that sizing, so the core is now held at its size, and the floorplan stops
# only where the cells would take more than 64% of its free rows.
set utilization 0.62
set most_utilization 0.64
set halo        5.0
set channel     90.0
set site_width  0.48
set row_height  3.78

set cell_area    [scan_cell_area $block]
set blocked_area [expr {4 * ($sram_depth + 2 * $halo) * ($sram_length + $halo)}]
set core_width   845.76
set core_height  1183.14
set core_share   [expr {$cell_area / ($core_width * $core_height - $blocked_area)}]
if {$core_share > $most_utilization} {
    error "the cells take [format %.1f [expr {100 * $core_share}]]% of the held core, over [expr {100 * $most_utilization}]%"
}
set margin_x     [expr {8 * $site_width}]
set margin_y     $row_height
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

set pair_width [expr {2 * $sram_depth + $channel}]
if {$core_width < 2 * $pair_width + 100.0 || $core_height < $sram_length + 150.0} {
    error "core $core_width x $core_height um leaves no room for the window SRAMs"
}
puts "core [format %.2f $core_width] x [format %.2f $core_height] um, cells [format %.0f $cell_area] um2 at [format %.1f [expr {100 * $core_share}]]% of the free rows, [expr {100 * $utilization}]% planned"

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

# The macros stand flush with the core's north edge and the outer ones with its west and east edges.
set core_left   $margin_x
set core_right  [expr {$margin_x + $core_width}]
set sram_bottom [expr {$margin_y + $core_height - $sram_length}]
place_macro -macro_name [$prev_even getName] -orientation R90 \
    -location [list $core_left $sram_bottom]
place_macro -macro_name [$prev_odd getName] -orientation R270 \
    -location [list [expr {$core_left + $sram_depth + $channel}] $sram_bottom]
place_macro -macro_name [$next_even getName] -orientation R90 \
    -location [list [expr {$core_right - $pair_width}] $sram_bottom]
place_macro -macro_name [$next_odd getName] -orientation R270 \
    -location [list [expr {$core_right - $sram_depth}] $sram_bottom]

# PIN EDGE CLEARANCE
# The SRAMs' Metal2 pins lie 0.25 um apart along the pin edge, so a Metal2 wire on the last track
# before that edge must keep its spacing to every pin. At 0.26 um from the edge it cannot, and the
# router left spacing faults between neighbouring pins' stubs there. Each macro moves away from the
# core's edge until its pin edge lies 0.46 um from that track, as at the macros that routed clean.
set track_xs [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridX]
set track_pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
set clearance [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
foreach {macro orientation toward} [list $prev_even R90 1 $prev_odd R270 -1 $next_even R90 1 $next_odd R270 -1] {
    set bounds [$macro getBBox]
    if {$toward > 0} {
        set edge [$bounds xMax]
        set track [lsearch -inline -integer -sorted -bisect $track_xs $edge]
        if {$track < $edge} { set track [expr {$track + $track_pitch}] }
        set gap [expr {$track - $edge}]
    } else {
        set edge [$bounds xMin]
        set track [lsearch -inline -integer -sorted -bisect $track_xs [expr {$edge - 1}]]
        set gap [expr {$edge - $track}]
    }
    set shift [expr {$toward * (($gap - $clearance) % $track_pitch)}]
    $macro setPlacementStatus PLACED
    place_macro -macro_name [$macro getName] -orientation $orientation \
        -location [list [ord::dbu_to_microns [expr {[$bounds xMin] + $shift}]] [ord::dbu_to_microns [$bounds yMin]]]
    puts "[$macro getName]: pin edge [ord::dbu_to_microns $gap] um from the last track, moved [ord::dbu_to_microns $shift] um"
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# From the pin order file, on the south edge. The clock group is centered, and the groups on either
# side of it share their half of the edge.
set pin_groups  [read_pin_order flow/me_engine/pins.cfg]
set clock_group [lsearch -index 0 -exact $pin_groups clk]
if {$clock_group < 0} { error "the pin order has no group that starts with clk" }
set middle      [snap [expr {$die_width / 2}] 0.48]
set clock_pins  [lindex $pin_groups $clock_group]
set clock_left  [expr {$middle - ([llength $clock_pins] - 1) * 0.96 / 2}]
set x $clock_left
foreach pin $clock_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list [snap $x 0.48] 0.4] -pin_size {0.2 0.8}
    set x [expr {$x + 0.96}]
}
set edge_gap 10.0
set west_pitch [place_pin_groups [lrange $pin_groups 0 [expr {$clock_group - 1}]] \
    [expr {$margin_x + $edge_gap}] [expr {$clock_left - $edge_gap}]]
set east_pitch [place_pin_groups [lrange $pin_groups [expr {$clock_group + 1}] end] \
    [expr {$x - 0.96 + $edge_gap}] [expr {$margin_x + $core_width - $edge_gap}]]
puts "pins at pitches of $west_pitch and $east_pitch um, clock at $middle um"

# SCAN FLOPS AND CLOCK GATES
# The swap comes before the grid, because swapping masters on IHP fails once the grid is built.
puts "scan flops swapped: [swap_scan_flops $block scan_en $scan_exclude]"
puts "leaf gate test enables joined: [join_gate_test_enables $block sg13g2_slgcp_1 scan_en $scan_exclude]"
if {[count_plain_flops $block $scan_exclude]} {
    error "[count_plain_flops $block $scan_exclude] flops have no scan twin"
}

source flow/me_engine/pdn.tcl
puts "SRAM edge blockages: [block_macro_edges $block RM_IHPSG13_1P_256x64* Metal1 0.5]"

save_stage $build floorplan
