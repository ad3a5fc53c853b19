# CLOCKS
create_clock -name clk -period 7.692 [get_ports clk]
# axi_clk is made from clk outside the block by a divide-by-two whose rising
# edges line up with those of clk, so the two are timed together.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set axi [at_mean_arrival axi_clk]

# RESETS
# Both resets are asynchronous and are released through their own two-stage
# synchronisers, so only their wires are bounded, to one period of their
# clock, and removal is not checked at the synchronisers.
set_max_delay -ignore_clock_latency 7.692 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 15.384 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# SAMPLES
set_input_delay {*}$core -max 3.9 [get_ports smp*]
set_input_delay {*}$core -min 0.0 [get_ports smp*]

# MERGED OUTPUT
set_output_delay {*}$core -max 3.1 [get_ports {out_data* out_tag* out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {out_data* out_tag* out_valid}]
set_input_delay {*}$core -max 3.1 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# AXI4-LITE
set_input_delay {*}$axi -max 8.7 [get_ports s_axi_*  -filter "direction == input"]
set_input_delay {*}$axi -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi -max 8.7 [get_ports {s_axi_* irq} -filter "direction == output"]
set_output_delay {*}$axi -min 0.0 [get_ports {s_axi_* irq} -filter "direction == output"]

# SCAN
set_input_delay {*}$core -max 1.923 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 1.923 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
