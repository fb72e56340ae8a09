# CORE CLOCK
create_clock -name clk -period 6.45 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan controls low, which selects the functional data pin of every scan register.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Every engine port has a register next to its pin on both sides, so each side of a crossing of the
# engine edge gets a little under half the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# reset and control
set_input_delay {*}$core -max 3.0 [get_ports {rst_n eng_active}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n eng_active}]

# window fill
set_input_delay {*}$core -max 3.0 [get_ports {fill_valid fill_data[*] fill_row_start}]
set_input_delay {*}$core -min 0.0 [get_ports {fill_valid fill_data[*] fill_row_start}]
set_output_delay {*}$core -max 3.0 [get_ports fill_ready]
set_output_delay {*}$core -min 0.0 [get_ports fill_ready]

# candidates
set_input_delay {*}$core -max 3.0 [get_ports {cand_valid cand_type[*] cand_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cand_valid cand_type[*] cand_data[*]}]
set_output_delay {*}$core -max 3.0 [get_ports cand_ready]
set_output_delay {*}$core -min 0.0 [get_ports cand_ready]

# configuration
set_input_delay {*}$core -max 3.0 [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]

# result
set_input_delay {*}$core -max 3.0 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# memory BIST
set_input_delay {*}$core -max 3.0 [get_ports mbist_start]
set_input_delay {*}$core -min 0.0 [get_ports mbist_start]
set_output_delay {*}$core -max 3.0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail}]

# scan chains
# Outside shift the chain ends carry functional registers, so they keep the functional budget.
set_input_delay {*}$core -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
