# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps across and TopMetal1 straps up. The TopMetal1 straps are the block's
# supply pins, where the top's TopMetal2 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 45.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# WINDOW SRAM GRID
# The macros bring VDD!, VDDARRAY! and VSS! on Metal4 straps at an 11.24 um pitch, which run east to
# west once the macro stands upright. Metal5 runs the same way, so each stripe lies along every third
# pair of pins, and the TopMetal1 straps above take it down. The two halves of the array put their
# pins on lattices 2.4 um apart, so the stripe is centered between them and overlaps both (the
# grid's offset is the stripe's center line). A macro turned east swaps the two lattices, so one
# offset serves both orientations.
set window_sram   [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set pin_pitch     [supply_pin_pitch $window_sram VDD! Metal4]
set stripe_width  3.2
lassign [supply_pin_phases $window_sram VDD! Metal4 $pin_pitch] phase_a phase_b
if {abs($phase_a - $phase_b) > $stripe_width} {
    error "VDD! pin lattices at $phase_a and $phase_b um are too far apart for one stripe"
}
set stripe_center [expr {($phase_a + $phase_b) / 2}]

define_pdn_grid -name window_srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} -halo $halo -grid_over_boundary
add_pdn_stripe -grid window_srams -layer Metal5 -width $stripe_width -pitch [expr {3 * $pin_pitch}] \
    -spacing [expr {$pin_pitch / 2 - $stripe_width}] -offset $stripe_center -starts_with POWER
add_pdn_connect -grid window_srams -layers {Metal4 Metal5}
add_pdn_connect -grid window_srams -layers {Metal5 TopMetal1}

pdngen

# WIDE TOPMETAL1 STRAPS
# The straps also carry the current of the top's north taps down to the engine's middle and on to
# the top's TopMetal2 straps further south, so they are widened for it once the grid is built (plan,
# Power grid). Widened by pdngen, the via stacks from the rails would grow as wide and block routing
# tracks on Metal2 to Metal5 below, so the stacks keep a 4 um strap's width.
puts "TopMetal1 straps widened: [widen_strap_pins $block TopMetal1 14.0 {VDD VSS}]"

# Every shape and supply pin of each rail must hang together.
check_power_grid -net VDD
check_power_grid -net VSS
