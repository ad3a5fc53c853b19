# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
# In shift mode the chip bypasses its divider and axi_clk follows clk
# edge for edge, so it is the same clock at the same period.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set axi [at_mean_arrival axi_clk]

# PORTS
# The tester holds every port to a quarter of the shift period. AXI ports and
# the chain of axi_clk registers count from axi_clk, the rest from clk.
set axi_inputs [get_ports {s_axi_* scan_in[4]} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq scan_out[4]} -filter "direction == output"]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $axi_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $axi_outputs $port] < 0} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
