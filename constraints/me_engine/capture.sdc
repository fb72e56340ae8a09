# TEST CLOCK ON THE CORE CLOCK PIN
# In scan capture the top drives clk from the 25 MHz test clock through its clock mux.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan capture holds scan_en low, so every scan register takes its functional input and the clock
# gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# The chain ports run straight to the top's scan pins, which have 10 ns outside. The engine allows
# 3 ns more for the wires across the top's band.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk]

# scan chains
set_input_delay {*}$test -max 13.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 13.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# The top's tester drives and samples the functional pins on the test clock around the capture pulse.
set_input_delay {*}$test -max 13.0 [get_ports {rst_n eng_active fill_valid fill_data[*] fill_row_start}]
set_input_delay {*}$test -min 0.0 [get_ports {rst_n eng_active fill_valid fill_data[*] fill_row_start}]
set_input_delay {*}$test -max 13.0 [get_ports {cand_valid cand_type[*] cand_data[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$test -min 0.0 [get_ports {cand_valid cand_type[*] cand_data[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$test -max 13.0 [get_ports {res_ready mbist_start}]
set_input_delay {*}$test -min 0.0 [get_ports {res_ready mbist_start}]
set_output_delay {*}$test -max 13.0 [get_ports {fill_ready cand_ready res_valid res_data[*] mbist_done mbist_fail}]
set_output_delay {*}$test -min 0.0 [get_ports {fill_ready cand_ready res_valid res_data[*] mbist_done mbist_fail}]
