source flow/cepheus_me/setup.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

read_db $build/final.odb
set views $build/abstract
file mkdir $views

# TIMING CONSTRAINTS
# The driving cells name the slow library and would add a port driver's delay to every arc of every
# corner, so the views' copy of the mode's SDC leaves them out.
set source [open constraints/cepheus_me/$mode.sdc]
set lines [split [read $source] \n]
close $source
set views_sdc $views/${mode}_views_$corner.sdc
set target [open $views_sdc w]
puts $target [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
close $target

# The parasitics come first, so that the port budgets' reference register is chosen on the routed wires.
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
# The functional view is also written under the corner's name alone, and the test modes' sessions
# write their view and nothing else.
write_timing_model -library_name cepheus_me_${mode}_$corner $views/cepheus_me_${mode}_$corner.lib
if {$mode ne "func"} { exit }
write_timing_model -library_name cepheus_me_$corner $views/cepheus_me_$corner.lib

# ABSTRACT
# The top's straps cover the die up to TopMetal2, so every layer in use is blocked whole and the chip
# routes over none of it. The blockage is then opened around each pin on the pin's own layer, because
# a chip router may keep a wire out of a pin that an obstruction covers.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cepheus_me_covered.lef
    open_pin_access $views/cepheus_me_covered.lef $views/cepheus_me.lef
}
