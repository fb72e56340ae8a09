# LAYOUT CONSTRAINTS
# The layout is built in the functional mode with scan_en left free, so that the chains' hold is
# repaired and scan_en gets a buffer tree. The sign-off modes hold scan_en by case analysis.
source constraints/me_engine/func.sdc
unset_case_analysis [get_ports scan_en]

# scan enable
# Timed on clk with the functional budget, which is far tighter than shift needs.
set scan_enable [at_mean_arrival clk]
set_input_delay {*}$scan_enable -max 3.0 [get_ports scan_en]
set_input_delay {*}$scan_enable -min 0.0 [get_ports scan_en]
