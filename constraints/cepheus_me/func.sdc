# CLOCKS
create_clock -name clk -period 6.45 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan controls low. test_mode low makes the clock mux pass clk, so tck
# reaches only the TAP.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk tck}]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# pixels
set_input_delay {*}$core -max 2.6 [get_ports {pix_valid pix_data[*] pix_engine[*] pix_frame pix_sof}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*] pix_engine[*] pix_frame pix_sof}]
set_output_delay {*}$core -max 2.9 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# coarse vectors
set_input_delay {*}$core -max 3.2 [get_ports {cvec_valid cvec_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cvec_valid cvec_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports cvec_ready]
set_output_delay {*}$core -min 0.0 [get_ports cvec_ready]

# temporal vectors and configuration
set_input_delay {*}$core -max 3.2 [get_ports {tvec_valid tvec_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tvec_valid tvec_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports tvec_ready]
set_output_delay {*}$core -min 0.0 [get_ports tvec_ready]

# refined vectors
set_input_delay {*}$core -max 3.2 [get_ports rvec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rvec_ready]
set_output_delay {*}$core -max 2.9 [get_ports {rvec_valid rvec_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rvec_valid rvec_data[*]}]

# scan chains
# Outside shift the chain ends carry functional registers, so they keep the vector budgets on clk.
set_input_delay {*}$core -max 3.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# test access port
set_input_delay {*}$test -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# rst_n reaches only the reset synchronizer and trst_n only the TAP, both asynchronous to their
# clocks. Their delay is bounded to one core period and their hold is not timed.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$test 0.0 [get_ports trst_n]
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# CLOCK CROSSINGS
# TAP controls reach the core through two-stage synchronizers, and core status is held static until
# the TAP reads it. Both directions are bounded to one core period and their hold is not timed.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
