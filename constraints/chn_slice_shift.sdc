# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode selects the scan data input of every flip-flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronisers.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PORTS
# The tester holds every port to a quarter of the shift period.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 10.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
