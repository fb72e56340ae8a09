source flow/me_engine/setup.tcl

read_db $build/place.odb
file mkdir $build/abstract

# The views are written from the functional constraints without their driving cells, which name the
# slow library and would add the port driver's delay to every arc of every corner.
set source [open constraints/me_engine/func.sdc]
set views_sdc $build/abstract/func_views_$corner.sdc
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $views_sdc
set_wire_estimates

# PLANNED INSERTION DELAY
# Until the tree is built the clock is ideal. The views carry the planned 1.0 ns from the clk pin
# to the registers and 0.6 ns to the window SRAMs, so that the top balances against them.
set_clock_latency 1.0 [get_clocks clk]
set_clock_latency 0.6 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_256x64*"] \
                           -filter "name == A_CLK || name == A_BIST_CLK"]

estimate_parasitics -placement
write_timing_model -library_name me_engine_$corner $build/abstract/me_engine_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/me_engine.lef
}
