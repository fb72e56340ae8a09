# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TAP SIZE
# Each tap carries its measured share of a rail's current at 1.25 times peak power, within 70% of the
# technology LEF's DC limit on TopMetal2 (16 mA/um). On the 415 um band the two north taps carried
# 33.8% to 38.1% of a rail each and the three south taps 7.7% to 10.1%, at a workload peak of 230 mW
# by sign-off. The shares below keep a tenth of the rail in hand.
set peak_power 0.23
set supply     1.2
set tap_shares {south 0.2 north 0.48}
set tap_widths [dict create]
foreach {edge share} $tap_shares {
    set current [expr {$share * 1.25 * $peak_power / $supply}]
    dict set tap_widths $edge [expr {ceil($current / (0.7 * 0.016))}]
}
set tap_spacing 6.0

# CORE GRID
# Metal1 rails, Metal5 and TopMetal1 straps in the band, and TopMetal2 straps over the whole die,
# where they land on the engines' TopMetal1 pins. The first TopMetal2 pair lies on the south edge of
# the core and the last on its north edge, so that the taps reach them.
# The east engine lies furthest from the taps, and with 15 sets of 13 um it dropped 1.67% of VSS
# against the top's 1% share, so the sets stand at about half that pitch and each strap, with its
# tap, is at least 20 um wide.
set strap_sets  27
dict for {edge width} $tap_widths { dict set tap_widths $edge [expr {max($width, 20.0)}] }
set tap_width   [tcl::mathfunc::max {*}[dict values $tap_widths]]
set set_height  [expr {2 * $tap_width + $tap_spacing}]
set core_height [expr {$core_top - $core_low}]
set tm2_pitch   [snap [expr {($core_height - 2.0 - $set_height) / ($strap_sets - 1)}] 0.01]

# The TopMetal1 pitch divides the engines' pitch, so that one pair of straps stands at the foot of
# every channel between the engines, where the channel straps continue it.
set engine_x       [lsort -real [lmap engine $engines { lindex [$engine getLocation] 0 }]]
set engine_pitch   [expr {([lindex $engine_x 1] - [lindex $engine_x 0]) / double([$block getDbUnitsPerMicron])}]
set tm1_width      4.0
set tm1_spacing    6.0
set tm1_pitch      [snap [expr {$engine_pitch / round($engine_pitch / 45.0)}] 0.01]
set channel_center [expr {[lindex $engine_x 0] / double([$block getDbUnitsPerMicron]) + $engine_width + $channel / 2}]
set tm1_offset     [expr {fmod($channel_center - ($tm1_width + $tm1_spacing) / 2 - $core_left, $tm1_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch \
    -offset $tm1_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $tap_width -pitch $tm2_pitch \
    -spacing $tap_spacing -offset [expr {1.0 + $tap_width / 2}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TOP SRAM GRID
# The flipped macros keep their Metal4 supply straps upright, so Metal5 stripes cross them.
define_pdn_grid -name band_srams -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} -halo $halo -grid_over_boundary
add_pdn_stripe -grid band_srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid band_srams -layers {Metal4 Metal5}
add_pdn_connect -grid band_srams -layers {Metal5 TopMetal1}

# ENGINE GRID
# The engines' supply pins are their TopMetal1 straps. Vias alone join them to the TopMetal2 straps.
define_pdn_grid -name engines -macro -cells {me_engine} -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

pdngen

source flow/cepheus_me/taps.tcl
source flow/cepheus_me/channels.tcl

# Every shape and supply pin of each rail must hang together.
check_power_grid -net VDD
check_power_grid -net VSS
