# CLOCKS
# test_mode high makes the clock mux pass tck to every scanned register and to the engines' clk pins,
# so the TAP's own tck and the muxed tree time each other as one clock. clk then reaches no register
# but is kept as the port's clock.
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
# Scan capture holds test_mode high and scan_en low, so every scan register takes its functional
# input on a tck pulse and the clock gates follow their functional enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk tck}]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

# scan chains
set_input_delay {*}$test -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0.0 [get_ports {scan_out[*]}]

# test access port
set_input_delay {*}$test -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# functional ports
# The tester drives and samples the functional pins on tck around the capture pulse, and the reset
# synchronizer is bypassed, so rst_n is timed to tck as well.
set_input_delay {*}$test -max 10.0 [get_ports {rst_n pix_valid pix_data[*] pix_engine[*] pix_frame pix_sof}]
set_input_delay {*}$test -min 0.0 [get_ports {rst_n pix_valid pix_data[*] pix_engine[*] pix_frame pix_sof}]
set_input_delay {*}$test -max 10.0 [get_ports {cvec_valid cvec_data[*] tvec_valid tvec_data[*] rvec_ready}]
set_input_delay {*}$test -min 0.0 [get_ports {cvec_valid cvec_data[*] tvec_valid tvec_data[*] rvec_ready}]
set_output_delay {*}$test -max 10.0 [get_ports {pix_ready cvec_ready tvec_ready rvec_valid rvec_data[*]}]
set_output_delay {*}$test -min 0.0 [get_ports {pix_ready cvec_ready tvec_ready rvec_valid rvec_data[*]}]

# ASYNCHRONOUS RESETS
# trst_n resets the TAP alone, asynchronously to tck. Its delay is bounded to one core period and its
# hold is not timed.
set_input_delay {*}$test 0.0 [get_ports trst_n]
set_max_delay 6.45 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
