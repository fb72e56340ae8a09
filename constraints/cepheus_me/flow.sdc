# LAYOUT CONSTRAINTS
# The layout is built in the functional mode with scan_en left free, so that the chains' hold is
# repaired and scan_en gets a buffer tree. The sign-off modes hold scan_en by case analysis.
source constraints/cepheus_me/func.sdc
unset_case_analysis [get_ports scan_en]

# scan enable
# Timed on clk from the clock's source, since it also reaches the clock gates at the root of the
# tree. The budget is far tighter than shift needs. scan_en only changes while the clocks are
# stopped between shift and capture, so its hold is not timed, which keeps hold repair off its tree.
set_input_delay -clock clk -max 1.0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# slew
# The column decodes of the coarse store fan out across the band, and sign-off's slow corner
# reads their wires 12% heavier than the layout's extraction, where a 1.4 ns edge costs half a
# nanosecond. Layout repair keeps data edges under 0.6 ns, which sign-off does not ask for.
set_max_transition 0.6 [current_design]
