source flow/me_engine/setup.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

read_db $build/final.odb
file mkdir $build/abstract

# The views are written from the mode's constraints without their driving cells, which name the
# slow library and would add the port driver's delay to every arc of every corner.
set source [open constraints/me_engine/$mode.sdc]
set views_sdc $build/abstract/${mode}_views_$corner.sdc
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views_sdc

# The routed tree and the corner's own parasitics give each view its insertion delay and arcs, at
# maximum RC for slow and minimum RC for fast.
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
report_clock_latency -digits 3 > $build/abstract/latency_${mode}_$corner.rpt
write_timing_model -library_name me_engine_${mode}_$corner $build/abstract/me_engine_${mode}_$corner.lib

# The top's layout and sign-off read the functional view under the corner's name alone.
if {$mode eq "func"} {
    write_timing_model -library_name me_engine_$corner $build/abstract/me_engine_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $build/abstract/me_engine.lef
    }
}
