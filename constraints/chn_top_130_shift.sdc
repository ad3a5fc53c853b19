# Shift mode runs at the tester's 40 ns in every grade, so it is constrained as in release 1.0.
source constraints/chn_top_shift.sdc

# RESETS
# The tester holds rst_n and axi_rst_n inactive while it shifts, so here as in
# functional mode they are asynchronous inputs. Their release is never timed
# against a shift edge, so removal is not checked at the synchronisers, and
# their wires are bounded to a quarter of the shift period in its place.
unset_input_delay [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
