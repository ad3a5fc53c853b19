# CLOCKS
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronisers in the path.
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# RESET
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# SAMPLES
set_input_delay {*}$core -max 5.3 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]

# COEFFICIENTS
set_input_delay {*}$core -max 2.0 [get_ports coef_*]
set_input_delay {*}$core -min 0.0 [get_ports coef_*]

# CHANNEL OUTPUT
set_output_delay {*}$core -max 2.5 [get_ports {chan_data* chan_index* chan_flag chan_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {chan_data* chan_index* chan_flag chan_valid}]
set_input_delay {*}$core -max 3.5 [get_ports chan_ready]
set_input_delay {*}$core -min 0.0 [get_ports chan_ready]

# CONTROL AND STATUS
set_input_delay {*}$core -max 2.5 [get_ports cfg_*]
set_input_delay {*}$core -min 0.0 [get_ports cfg_*]
set_output_delay {*}$core -max 3.0 [get_ports sts_*]
set_output_delay {*}$core -min 0.0 [get_ports sts_*]

# SCAN
set_input_delay {*}$core -max 1.923 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 1.923 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
